# ----------------------------------------------------------------------------
# report_final.tcl
# Final timing and figures of the routed top
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The committed constraints, read once the extracted tree is in place, so
# that the port budgets count from its mean arrival as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(RTR_SDC_FILE)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set details $::env(REPORTS_DIR)/final_$corner.rpt
set summary [open $::env(REPORTS_DIR)/final_$corner.txt w]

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

# ============================================================================
# Cells and wires
# ============================================================================

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
figure $summary "cells" $cells
figure $summary "cell area (um2)" [format %.1f [expr {$cell_area / $units / $units}]]

source [file join [file dirname [info script]] strip_use.tcl]
lassign [strip_use $block] - - - - utilization
figure $summary "strip utilization (%)" [format %.1f $utilization]

set length 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr length [[$net getWire] getLength]
    }
}
figure $summary "signal wire length (um)" [format %.0f [expr {$length / $units}]]

set markers 0
set listing [open $::env(REPORTS_DIR)/5_route_drc.rpt]
while {[gets $listing line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $listing
figure $summary "router markers" $markers
close $summary
