# ----------------------------------------------------------------------------
# port_leaves.tcl   run R038, on R037's final database
# flow/banff_rtr/port_clocks.tcl's leaf step on a routed database, with its figures
# ----------------------------------------------------------------------------
# Measurement script of runs/R038, kept as it was run from the repository's
# root, with the inputs in environment variables: LEFS, SLOW_LIBS, FAST_LIBS,
# DEF or ODB, SPEF, SDC (constraints/banff_rtr.func.sdc), and where read
# PLATFORM_DIR, TILE_FAST_REPORT, MARGIN, OUT and the leaf step's variables.

set_thread_count 4
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ODB)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/banff_rtr/clock_common.tcl
source flow/banff_rtr/port_clocks.tcl
puts "setup [sta::worst_slack -max] hold [sta::worst_slack -min]"
set t0 [clock seconds]
delay_port_clocks
puts "setup [sta::worst_slack -max] hold [sta::worst_slack -min] t=[expr [clock seconds]-$t0]"
report_checks -path_delay max -group_path_count 8 -format end
