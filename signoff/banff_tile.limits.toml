# banff_tile: one 64-bit slice tile, hardened once and placed eight times
kind = "block"
kit = "asap7"
# twice the specification's estimate of 37,000 cells a tile
cells = 74000

[limits]
# 3% at 1.25 times the power-virus power is 2.4% at that power, since static
# drop is linear in current; the tile's share is 0.5% and the top's 1.9%,
# shared out from the drops that each level measured with the tile's straps
# at twice the density (tile 0.25%, top 1.66% on VSS)
ir_drop_pct = 0.5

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

# Outline at RTL freeze: 63.072 x 108.540 um, sized for 68% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6845.84
