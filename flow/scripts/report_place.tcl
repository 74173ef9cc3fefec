# ----------------------------------------------------------------------------
# report_place.tcl
# Slow-corner timing after global placement
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/place_timing.rpt

report_tns                                       >  $report
report_wns                                       >> $report
report_worst_slack -max                          >> $report
report_worst_slack -min                          >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format end                                  >> $report
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1          >> $report
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 \
    -digits 1                                    >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                 >> $report
report_design_area                               >> $report

# Placed layout for the sign-off's early checks and for pictures
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
