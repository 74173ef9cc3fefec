# ----------------------------------------------------------------------------
# flat_timing.tcl
# Timing of the top with the tiles' own netlists
# ----------------------------------------------------------------------------

set started [clock seconds]
set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)

set_thread_count $::env(NUM_CORES)

# ============================================================================
# Libraries and netlists
# ============================================================================

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_lef $::env(FLAT_TECH_LEF)
foreach lef $::env(FLAT_CELL_LEFS) {
    read_lef $lef
}

# The tile's netlist stands in for its abstract, so every tile register is
# timed against the top's tree and wires.
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier banff_rtr

# ============================================================================
# Parasitics
# ============================================================================

# Each level's SPEF as sign-off extracts it, the top's with the tiles as
# boxes, and the tile's once for every copy
read_spef $::env(FLAT_TOP_SPEF)
for {set tile 0} {$tile < 8} {incr tile} {
    read_spef -path u_tile$tile $::env(FLAT_TILE_SPEF)
}

# ============================================================================
# Constraints
# ============================================================================

# The port budgets count from the mean clock arrival at the strip's own
# registers (banff-rtr integration notes, section 2). With the tiles as
# netlists, at_mean_arrival would count their registers too, so the
# committed SDC is read with strip_reference in its place.
proc strip_reference {clock} {
    set_propagated_clock [all_clocks]
    # The strip is flat, so every hierarchical instance of the top is a tile.
    set tiles [lmap cell [get_cells -filter "is_hierarchical == 1" *] {get_full_name $cell}]

    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[lindex [split $name /] 0] in $tiles} {
            continue
        }

        # Clock gates are no sinks of the tree
        set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
        if {1 in [lmap output $outputs {sta::is_clock $output}]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        lappend arrivals [list [expr {($early + $late) / 2.0}] $name $pin]
    }
    if {![llength $arrivals]} {
        error "strip_reference: no strip register of $clock has a clock arrival"
    }

    # The register nearest the mean, as at_mean_arrival picks it
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
    set ranked [lmap entry $arrivals {
        list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1] [lindex $entry 2]
    }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name pin
    set ::strip_mean($clock) [list $mean [llength $arrivals] $name $offset]
    return [list -clock $clock -reference_pin $pin]
}

set sdc_file constraints/banff_rtr.$mode.sdc
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
if {[regsub -all {\[at_mean_arrival } $sdc_text {[strip_reference } sdc_text] == 0} {
    error "$sdc_file sets no port delay with at_mean_arrival"
}
set strip_sdc [file rootname $report].sdc
set channel [open $strip_sdc w]
puts -nonewline $channel $sdc_text
close $channel

set ::clock_tree_built 1
read_sdc $strip_sdc
set_propagated_clock [all_clocks]
foreach clock [array names ::strip_mean] {
    lassign $::strip_mean($clock) mean count name offset
    puts [format "flat_timing: %s mean arrival %.1f ps over %d strip registers, reference %s (%.2f ps off)" \
              $clock $mean $count $name $offset]
}

# ============================================================================
# Reports
# ============================================================================

set summary [open $report w]
puts $summary [format "%-28s %10s" "corner" $corner]
puts $summary [format "%-28s %10s" "mode" $mode]
puts $summary [format "%-28s %10.1f" "setup WNS (ps)" [sta::worst_slack -max]]
puts $summary [format "%-28s %10.1f" "setup TNS (ps)" [sta::total_negative_slack -max]]
puts $summary [format "%-28s %10.1f" "hold WNS (ps)" [sta::worst_slack -min]]
puts $summary [format "%-28s %10.1f" "hold TNS (ps)" [sta::total_negative_slack -min]]
close $summary

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format end                                      > [file rootname $report].rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format end                                      >> [file rootname $report].rpt
report_checks -path_delay max -fields {slew cap} -digits 1 \
                                                     >> [file rootname $report].rpt
report_checks -path_delay min -fields {slew cap} -digits 1 \
                                                     >> [file rootname $report].rpt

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

puts [format "flat_timing: %s %s timed in %d s on %d threads" $corner $mode \
          [expr {[clock seconds] - $started}] $::env(NUM_CORES)]
