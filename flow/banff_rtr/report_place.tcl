# ----------------------------------------------------------------------------
# report_place.tcl
# Slow-corner timing and strip use after placement
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# ============================================================================
# Timing
# ============================================================================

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

# ============================================================================
# Strip utilization
# ============================================================================

source [file join [file dirname [info script]] strip_use.tcl]
lassign [strip_use [ord::get_db_block]] width height cells cell_area utilization

set summary [open $::env(REPORTS_DIR)/place_strip.rpt w]
puts $summary [format "strip          %.3f x %.3f um" $width $height]
puts $summary [format "cells          %d" $cells]
puts $summary [format "cell area      %.1f um2" $cell_area]
puts $summary [format "utilization    %.1f %%" $utilization]
close $summary

# ============================================================================
# Layout for checks and pictures
# ============================================================================

write_def $::env(RESULTS_DIR)/3_place.def
