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

# The strip lies between tiles 3 and 4, less the channels, which the soft
# blockages mark.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_tile [[$block findInst u_tile3] getBBox]
set east_tile [[$block findInst u_tile4] getBBox]
set strip_west  [$west_tile xMax]
set strip_east  [$east_tile xMin]
set strip_south [$west_tile yMin]
set strip_north [$west_tile yMax]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    if {[$box xMin] == $strip_west} {
        set strip_west [$box xMax]
    } elseif {[$box xMax] == $strip_east} {
        set strip_east [$box xMin]
    }
}

set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $strip_west && $x < $strip_east && $y > $strip_south && $y < $strip_north} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
        incr cells
    }
}
set strip_area [expr {double($strip_east - $strip_west) * ($strip_north - $strip_south)}]

set summary [open $::env(REPORTS_DIR)/place_strip.rpt w]
puts $summary [format "strip          %.3f x %.3f um" \
    [expr {($strip_east - $strip_west) / double($dbu)}] \
    [expr {($strip_north - $strip_south) / double($dbu)}]]
puts $summary [format "cells          %d" $cells]
puts $summary [format "cell area      %.1f um2" [expr {$cell_area / $dbu / $dbu}]]
puts $summary [format "utilization    %.1f %%" [expr {100 * $cell_area / $strip_area}]]
close $summary

# ============================================================================
# Layout for checks and pictures
# ============================================================================

write_def $::env(RESULTS_DIR)/3_place.def
