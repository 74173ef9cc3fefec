# banff_rtr: the router top, with the control strip and eight banff_tile partitions
kind = "block"
kit = "asap7"
# twice the specification's estimate of 25,000 cells at the top
cells = 50000

[limits]
# 3% at 1.25 times the power-virus power is 2.4% at that power, since static
# drop is linear in current; the top's share is 1.9% and the tile's 0.5%,
# shared out from the drops that each level measured with the tile's straps
# at twice the density (tile 0.25%, top 1.66% on VSS)
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Local port, fabric adjacent
[[timing.port]]
name = "rx7_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tx7_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Dimension ports, link controllers at the die edge
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tx*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports, half the shift period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clocks, reset and test controls
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput under uniform random traffic, in percent of one flit per port per cycle
[[goal]]
figure = "bench_uniform_throughput_pct"
min = 60

# Head flit in to out, without contention
[[goal]]
figure = "bench_head_latency_cycles"
max = 7

# Power virus, every output granted each cycle
[[goal]]
figure = "bench_peak_throughput_pct"
min = 100

# Outline at RTL freeze: 633.906 x 119.610 um, eight tiles for 68% starting
# utilization in one row with the strip between the fourth and fifth
[[goal]]
figure = "die_area_um2"
max = 75821.5
