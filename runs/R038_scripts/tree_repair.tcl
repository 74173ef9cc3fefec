# ----------------------------------------------------------------------------
# tree_repair.tcl   run R038, on R037's final database
# The router's own tree repair on the routed top, in the flow's environment (make ... run RUN_SCRIPT=)
# ----------------------------------------------------------------------------
# Measurement script of runs/R038, kept as it was run from the repository's
# root, with the inputs in environment variables: LEFS, SLOW_LIBS, FAST_LIBS,
# DEF or ODB, SPEF, SDC (constraints/banff_rtr.func.sdc), and where read
# PLATFORM_DIR, TILE_FAST_REPORT, MARGIN, OUT and the leaf step's variables.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(RTR_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
proc show {tag} {
  puts "$tag setup [sta::worst_slack -max] hold [sta::worst_slack -min] tns [sta::total_negative_slack -max]"
  foreach p {u_ctrl.u_config.dim_port_q[0][4]$_DFFE_PP_/CLK u_ctrl.g_input[0].u_input.active_q[1]$_DFF_P_/CLK u_ctrl.g_input[5].u_input.rx_credit_q[0]$_DFF_P_/CLK} {
    puts "$tag pin $p [get_property [get_pins $p] arrival_max_rise] [get_property [get_pins $p] arrival_min_rise]"
  }
}
show before
set_routing_layers -signal $::env(RTR_SIGNAL_LAYERS) -clock $::env(RTR_CLOCK_LAYERS)
set t0 [clock seconds]
repair_clock_tree -useful_skew 20 -judge_by worst_slack -rounds 2 -extract_args "-ext_model_file $::env(RCX_RULES)"
puts "took [expr [clock seconds]-$t0]"
show after
foreach c [get_cells clkbuf_*_clock_strip_tap_out] { puts "size [get_full_name $c] [get_property [get_lib_cells -of_objects $c] name]" }
