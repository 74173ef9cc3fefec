# ----------------------------------------------------------------------------
# extraction_timing.tcl
# Timing of the routed top on a given extraction
# ----------------------------------------------------------------------------

set report $::env(TIMING_REPORT)

set_thread_count $::env(NUM_CORES)

# ============================================================================
# Design
# ============================================================================

# One corner, with the tile's view of it, as in the final report
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(TIMING_DEF)]} {
    foreach lef $::env(TIMING_LEFS) {
        read_lef $lef
    }
    read_def $::env(TIMING_DEF)
} else {
    read_db $::env(TIMING_DB)
}
read_spef $::env(TIMING_SPEF)

set ::clock_tree_built 1
read_sdc constraints/banff_rtr.func.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Reports
# ============================================================================

set reference [lindex [at_mean_arrival clk] end]

set summary [open $report w]
puts $summary [format "%-28s %10s" "corner" $::env(TIMING_CORNER)]
puts $summary [format "%-28s %10s" "extraction" $::env(TIMING_EXTRACTION)]
puts $summary [format "%-28s %10.1f" "setup WNS (ps)" [sta::worst_slack -max]]
puts $summary [format "%-28s %10.1f" "hold WNS (ps)" [sta::worst_slack -min]]
puts $summary [format "%-28s %10.1f" "mean clock arrival (ps)" [mean_clock_arrival clk]]
puts $summary [format "%-28s %s" "reference" [get_full_name $reference]]
close $summary

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format end                                      > [file rootname $report].rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format end                                      >> [file rootname $report].rpt

# Every constrained end by its worst path, for the split by class of end
set ends [open [file rootname $report].ends w]
foreach side {max min} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 \
                          -endpoint_path_count 1] {
        puts $ends [format "%s\t%.3f\t%s\t%s" $side [get_property $path_end slack] \
                        [get_full_name [get_property $path_end endpoint]] \
                        [get_full_name [get_property $path_end startpoint]]]
    }
}
close $ends
