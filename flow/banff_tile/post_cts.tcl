# ----------------------------------------------------------------------------
# post_cts.tcl
# Port budgets on the built tree, then timing repair
# ----------------------------------------------------------------------------

# Control register leaves
# The strip's broadcast leaves the control registers a window of a few ps
# between setup at the slow corner and hold at the fast one. Their leaf
# buffers are turned to RVT, whose delay grows more from the fast to the
# slow corner than that of the LVT tree, so that these registers are
# clocked later at the slow corner with little change at the fast one.
set leaves {}
foreach reg [get_cells {wr_ctrl_q* rd_ctrl_q* xbar_ctrl_q* cfg_rsp_q*}] {
    set clock_net [get_nets -of_objects [get_pins -of_objects $reg -filter "name == CLK"]]
    lappend leaves [get_cells -of_objects \
                        [get_pins -of_objects $clock_net -filter "direction == output"]]
}
foreach leaf [lsort -unique $leaves] {
    set master [get_property [get_lib_cells -of_objects $leaf] name]
    if {[regexp {^(BUFx\w+_ASAP7_75t)_L$} $master -> base]} {
        replace_cell $leaf ${base}_R
    }
}

# Port budgets
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The scan enable is held by case analysis in both modes, so no repair sees
# the slew of its tree, which sign-off still holds to the library limit.
# Its tree is repaired with the case analysis lifted, and with a wide
# margin, because the placement estimate read 250 ps on a branch that came
# to 450 ps once routed. post_route.tcl repairs it again on extracted wires.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 40
set_case_analysis 0 [get_ports scan_en]

# Setup and hold at both corners
repair_timing_helper

# Legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
