# ----------------------------------------------------------------------------
# report_tile.tcl
# Final timing and figures of the routed tile
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The committed constraints, read once the extracted tree is in place, so
# that the port budgets count from its mean arrival as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set details $::env(REPORTS_DIR)/final_$corner.rpt
set summary [open $::env(REPORTS_DIR)/final_$corner.txt w]

# ============================================================================
# Slack
# ============================================================================

proc figure {channel name value} {
    puts $channel [format "%-28s %10s" $name $value]
}

figure $summary "corner" $corner
figure $summary "setup WNS (ps)" [format %.1f [sta::worst_slack -max]]
figure $summary "setup TNS (ps)" [format %.1f [sta::total_negative_slack -max]]
figure $summary "hold WNS (ps)" [format %.1f [sta::worst_slack -min]]
figure $summary "hold TNS (ps)" [format %.1f [sta::total_negative_slack -min]]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format end                                          >  $details
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format end                                          >> $details
report_checks -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1                  >> $details
report_checks -path_delay min -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1                  >> $details
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                         >> $details

# ============================================================================
# Clock tree
# ============================================================================

# Each register's arrival is taken midway between its early and late one,
# as the port budgets take it, so that skew leaves the derates out.
set latest 0.0
set earliest 1e9
set latest_mid 0.0
set earliest_mid 1e9
set sharpest 0.0
foreach pin [all_registers -clock clk -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set mid [expr {($late + $early) / 2}]
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $early)}]
    set latest_mid [expr {max($latest_mid, $mid)}]
    set earliest_mid [expr {min($earliest_mid, $mid)}]
    set sharpest [expr {max($sharpest, [get_property $pin slew_max_rise])}]
}
figure $summary "insertion mean (ps)" [format %.1f [mean_clock_arrival clk]]
figure $summary "insertion early min (ps)" [format %.1f $earliest]
figure $summary "insertion late max (ps)" [format %.1f $latest]
figure $summary "register skew (ps)" [format %.1f [expr {$latest_mid - $earliest_mid}]]
figure $summary "clock slew at flops (ps)" [format %.1f $sharpest]

report_clock_latency                                     >> $details
report_clock_skew -setup                                 >> $details
report_clock_skew -hold                                  >> $details

# ============================================================================
# Cells
# ============================================================================

set block [ord::get_db_block]
set core [$block getCoreArea]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    if {[regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    if {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
        incr slvt
    }
}
figure $summary "cells" $cells
figure $summary "cell area (um2)" [format %.1f $cell_area]
figure $summary "utilization (%)" \
    [format %.1f [expr {100 * ($cell_area + $tap_area) / $core_area}]]
figure $summary "SLVT share (%)" [format %.1f [expr {100.0 * $slvt / $cells}]]
close $summary
