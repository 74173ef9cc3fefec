# banff_tile: one 64-bit slice tile, hardened once and placed eight times
kind = "block"
kit = "asap7"
# twice the specification's estimate of 37,000 cells a tile
cells = 74000

[limits]
# 3% at 1.25 times the power-virus power is 2.4% at that power, since static
# drop is linear in current; the tile's share is 1.0% and the top's 1.4%
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"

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
