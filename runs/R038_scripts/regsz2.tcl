# ----------------------------------------------------------------------------
# regsz2.tcl   run R038, on R037's final database
# The same registers at SDFHx4, then the repair aimed at 3 ps with registers held and sizes alone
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
foreach size {SDFHx4_ASAP7_75t_L} {
  set n 0
  foreach c [get_cells -hier {u_ctrl.u_config.dim_port_q*}] { replace_cell $c [lindex [get_lib_cells */$size] 0]; incr n }
  puts "dim_port_q ($n) -> $size: setup [sta::worst_slack -max] tns [sta::total_negative_slack -max]"
}
foreach size {SDFHx4_ASAP7_75t_L} {
  set n 0
  foreach c [get_cells -hier {u_ctrl.g_output*.u_output.credit_ready_q*}] { replace_cell $c [lindex [get_lib_cells */$size] 0]; incr n }
  puts "+credit_ready_q ($n) -> $size: setup [sta::worst_slack -max] tns [sta::total_negative_slack -max]"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_touch [get_cells -quiet spare_*]
set_dont_touch [get_cells -quiet clock*]
set_dont_touch [get_cells -quiet clkbuf*]
set_dont_touch [get_nets -quiet clk*]
set_dont_touch [get_nets -quiet clock*]
set_dont_touch [all_registers]
set_routing_layers -signal M2-M7
global_route -start_incremental
set t0 [clock seconds]
catch {repair_timing -setup -setup_margin 3 -skip_buffer_removal -skip_buffering -skip_vt_swap -skip_crit_vt_swap -max_passes 10 -max_utilization 90} m
puts "repair: $m took [expr [clock seconds]-$t0]"
puts "after setup [sta::worst_slack -max] tns [sta::total_negative_slack -max]"
report_checks -path_delay max -group_path_count 5 -format end
