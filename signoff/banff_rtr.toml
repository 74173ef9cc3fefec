# ============================================================================
# banff_rtr.toml   sign-off of the router top
# ============================================================================

# The bumps' feed points come from the floorplan script, which writes them
# with the outline.
include = ["signoff/banff_rtr.limits.toml", "signoff/banff_rtr.power.toml"]
design  = "design.json"
patience = 2

[files]
synth = "build/banff_rtr/synth/banff_rtr.v"
def   = "build/banff_rtr/flow/results/asap7/banff_rtr/base/6_final.def"
gds   = "build/banff_rtr/flow/results/asap7/banff_rtr/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/banff_rtr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/banff_rtr.shift.sdc"]

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# rst_n comes from the reset controller beside the link controllers and
# takes the dimension ports' budget.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.44]

# In functional mode the scan ports keep only their hold check, which the
# SDC's 400 ps delays hold them to.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]

# While shifting, the link ports keep their functional budgets.
[[timing.port]]
name = "rx7_*"
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "tx7_*"
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "rx*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "tx*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# ============================================================================
# Crossings
# ============================================================================

# The scan inputs have no setup check in functional mode, so they count as
# asynchronous there. They reach the tiles' chain inputs, whose first scan
# flops take their functional input while scan_en is held at 0.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_tile*.scan_in"]
modes  = ["func"]
reason = "scan data; with scan_en held at 0 every chain's first flop inside the tile takes its functional input, so scan_in is never captured in functional mode"

# ============================================================================
# Hardened tile
# ============================================================================

[[macro]]
name = "banff_tile"
lef  = "build/banff_rtr/abstract/banff_tile.lef"
gds  = "build/banff_tile/flow/results/asap7/banff_tile/base/6_final.gds"
lib  = { slow = "build/banff_rtr/abstract/banff_tile_ss.lib", typical = "build/banff_rtr/abstract/banff_tile_tt.lib", fast = "build/banff_rtr/abstract/banff_tile_ff.lib" }

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=power_virus"

# Each tile's power is at least the higher of the tile's power under its
# own power virus (sign-off's power check of the tile) and under the
# activity of u_tile0 in this level's power virus, on the tile's netlist
# with sign-off's parasitics (make tile-power), rounded up: 20.989 and
# 20.993 mW with the virus on VC 1 and VC 2 of every link (runs/R037).
macro_mw.banff_tile = 21.00

[[rebuilt]]
committed = "signoff/banff_rtr.power.toml"
built     = "build/banff_rtr/floorplan/power_sources.toml"

# ============================================================================
# Coverage
# ============================================================================

# The strip issues read indexes below 3 x DEPTH and crossbar sources up to 8
# only, so these defaults are never taken. They keep the read defined for
# every index rather than leaving it to each tool.
[[coverage.exclude]]
module = "banff_tile_input"
text = ["read_entry < 4'(ENTRIES)"]
reason = "the strip never issues an entry index of 3 x DEPTH or more"

[[coverage.exclude]]
module = "banff_tile_xbar"
text = ["output_source < 4'(SOURCES)"]
reason = "the strip never issues a crossbar source above 8"

# ============================================================================
# Mutants
# ============================================================================

# The clock gate wrapper holds only the kit's gate cell. Read through Yosys
# its gated clock loses the simulator's order against the flops it clocks,
# and the tile's entries then capture nothing.
[[mutants.keep]]
module = "banff_clock_gate"
reason = "wrapper of the kit's clock gate cell, whose gated clock needs the simulator's event order"
