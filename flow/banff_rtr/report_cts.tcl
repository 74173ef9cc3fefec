# ----------------------------------------------------------------------------
# report_cts.tcl
# Timing of one corner after the clock tree
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] clock_wires.tcl]
estimate_parasitics -placement

# The committed constraints, read behind the tree as in the flow's hook
set ::clock_tree_built 1
read_sdc $::env(RTR_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set corner $::env(CORNERS)
set details $::env(REPORTS_DIR)/cts_timing_$corner.rpt
set summary [open $::env(REPORTS_DIR)/cts_timing_$corner.txt w]

proc figure {channel name value} {
    puts $channel [format "%-28s %10s" $name $value]
}

# ============================================================================
# Slack
# ============================================================================

figure $summary "corner" $corner
figure $summary "setup WNS (ps)" [format %.1f [sta::worst_slack -max]]
figure $summary "setup TNS (ps)" [format %.1f [sta::total_negative_slack -max]]
figure $summary "hold WNS (ps)" [format %.1f [sta::worst_slack -min]]
figure $summary "hold TNS (ps)" [format %.1f [sta::total_negative_slack -min]]
close $summary

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format end                                          >  $details
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -format end                                          >> $details
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $details
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $details
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                         >> $details
report_clock_skew -setup -include_internal_latency       >> $details
report_clock_skew -hold -include_internal_latency        >> $details
report_design_area                                       >> $details
