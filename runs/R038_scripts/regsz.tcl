# ----------------------------------------------------------------------------
# regsz.tcl   run R038, on R037's final database
# The configuration and credit registers at larger sizes, setup at SS on the wires as they stand
# ----------------------------------------------------------------------------
# Measurement script of runs/R038, kept as it was run from the repository's
# root, with the inputs in environment variables: LEFS, SLOW_LIBS, FAST_LIBS,
# DEF or ODB, SPEF, SDC (constraints/banff_rtr.func.sdc), and where read
# PLATFORM_DIR, TILE_FAST_REPORT, MARGIN, OUT and the leaf step's variables.

set_thread_count 4
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "base setup [sta::worst_slack -max] tns [sta::total_negative_slack -max]"
foreach size {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L} {
  set n 0
  foreach c [get_cells -hier {u_ctrl.u_config.dim_port_q*}] { replace_cell $c [lindex [get_lib_cells */$size] 0]; incr n }
  puts "dim_port_q ($n) -> $size: setup [sta::worst_slack -max] tns [sta::total_negative_slack -max]"
}
foreach size {SDFHx2_ASAP7_75t_L SDFHx4_ASAP7_75t_L} {
  set n 0
  foreach c [get_cells -hier {u_ctrl.g_output*.u_output.credit_ready_q*}] { replace_cell $c [lindex [get_lib_cells */$size] 0]; incr n }
  puts "+credit_ready_q ($n) -> $size: setup [sta::worst_slack -max] tns [sta::total_negative_slack -max]"
}
report_checks -path_delay max -group_path_count 5 -format end
