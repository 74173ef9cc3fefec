# ----------------------------------------------------------------------------
# rt.tcl   run R038, on R037's final database
# The repair aimed at MARGIN ps on the final DEF at the slow corner alone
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
puts "before setup [sta::worst_slack -max] tns [sta::total_negative_slack -max]"
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_touch [get_cells -quiet spare_*]
set_dont_touch [get_cells -quiet clock*]
set_dont_touch [get_cells -quiet clkbuf*]
set_dont_touch [get_nets -quiet clk*]
set_dont_touch [get_nets -quiet clock*]
set_routing_layers -signal M2-M7
global_route -start_incremental
set t0 [clock seconds]
repair_timing -setup -setup_margin $::env(MARGIN) -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -max_passes 10 -max_utilization 90 -verbose
puts "took [expr [clock seconds]-$t0]"
puts "after setup [sta::worst_slack -max] tns [sta::total_negative_slack -max]"
report_checks -path_delay max -group_path_count 5 -format end
