# ============================================================================
# banff_tile.toml   sign-off of the slice tile
# ============================================================================

include = "signoff/banff_tile.limits.toml"
design  = "designs/banff_tile.json"

[files]
synth = "build/banff_tile/synth/banff_tile.v"
def   = "build/banff_tile/flow/results/asap7/banff_tile/base/6_final.def"
gds   = "build/banff_tile/flow/results/asap7/banff_tile/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/banff_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/banff_tile.shift.sdc"]

# ============================================================================
# Partition budgets
# ============================================================================

# Slice data from the top's port buffers
[[timing.port]]
name = "rx_flit*"
input_ns = [0.0, 0.515]

# Slice data to the top's port buffers
[[timing.port]]
name = "tx_flit*"
output_ns = [0.0, 0.51]

# Broadcast registers of the strip
[[timing.port]]
name = "wr_ctrl*"
input_ns = [0.0, 0.575]

[[timing.port]]
name = "rd_ctrl*"
input_ns = [0.0, 0.575]

[[timing.port]]
name = "xbar_ctrl*"
input_ns = [0.0, 0.575]

[[timing.port]]
name = "cfg_rsp*"
input_ns = [0.0, 0.575]

# Configuration read data to the strip
[[timing.port]]
name = "cfg_req*"
output_ns = [0.0, 0.575]

# Scan ports, half the shift period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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

# ============================================================================
# Router bench
# ============================================================================

# The router's testbench with the tile where it stands. It counts for
# coverage and mutants beside the tile's own bench, but not at a release,
# and the strip never drives the tile's two branch points into their
# default arms.
[[extra_bench]]
top   = "banff_tb"
files = ["rtl/banff_clock_mux.sv",
         "rtl/banff_rr_arbiter.sv",
         "rtl/banff_route.sv",
         "rtl/banff_vc_alloc.sv",
         "rtl/banff_sw_alloc.sv",
         "rtl/banff_input_ctrl.sv",
         "rtl/banff_output_ctrl.sv",
         "rtl/banff_config.sv",
         "rtl/banff_ctrl.sv",
         "rtl/banff_rtr.sv",
         "tb/banff_tb.sv"]
plusargs = ["+test=smoke",
            "+test=latency",
            "+test=uniform",
            "+test=power_virus",
            "+test=config +cases=1",
            "+test=remap",
            "+test=reset",
            "+test=routing +cases=1",
            "+test=starvation",
            "+test=enable"]

# ============================================================================
# Mutants
# ============================================================================

# The clock gate wrapper holds only the kit's gate cell. Read through Yosys
# its gated clock loses the simulator's order against the flops it clocks,
# and the tile's entries then capture nothing.
[[mutants.keep]]
module = "banff_clock_gate"
reason = "wrapper of the kit's clock gate cell, whose gated clock needs the simulator's event order"
