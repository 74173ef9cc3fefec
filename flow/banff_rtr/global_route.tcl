# ----------------------------------------------------------------------------
# global_route.tcl
# Trial global route of the placed top, for congestion
# ----------------------------------------------------------------------------

# The clock tree is not built yet, so the clock nets are routed as they
# stand. The result shows where the flit and broadcast wires crowd.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

global_route -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt

orfs_write_db $::env(RESULTS_DIR)/3_7_place_grt.odb

estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/place_grt_timing.rpt
report_tns           >  $report
report_wns           >> $report
report_worst_slack   >> $report
