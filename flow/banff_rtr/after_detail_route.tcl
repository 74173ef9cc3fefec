# ----------------------------------------------------------------------------
# after_detail_route.tcl
# Hold and setup repair of single ends on extracted wires
# ----------------------------------------------------------------------------

# No repair runs on the global routes (see before_global_route.tcl), so the
# ends left short once routed are mended here, one at a time. The flow's
# repair_timing padded every end near its margin instead, with 3,900 hold
# cells for 31 short ends. An end is mended by a delay cell of another size
# in the chain that feeds it alone, or else by a new LVT delay cell in front
# of its pin, whichever leaves the most slack on the worse side. The touched
# nets are routed again, and a later pass mends what the new wires moved.
# Ends short of setup are mended the same way, since the tree's repair
# times the trunk on estimated wires, and delay cells that it put in front
# of the tiles can be more than the routed trunk needs.
# Flat timing through the tile's own netlist read the rx paths into the
# tiles about 11 ps shorter of setup than the tile's view does, so setup is
# mended up to a wider margin than hold.
source [file join [file dirname [info script]] clock_common.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]

set ::hold_target  2.0
set ::setup_target 15.0

# Sign-off's extraction reads the tile clock pins 7 to 11 ps later than the
# router's does, and the ends at the tiles' pins read up to 8 ps less hold
# at FF there (R022), so those ends are mended to a margin of their own.
set ::tile_pin_hold_target $::env(TILE_PIN_HOLD_TARGET)
set ::delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
                   HB4xp67_ASAP7_75t_L}
set ::chain_cells [concat $::delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L}]

# ============================================================================
# Helpers
# ============================================================================

proc extract_routed {} {
    set spef $::env(OBJECTS_DIR)/after_detail_route.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
}

proc hold_target {pin} {
    if {![catch {get_cells -quiet -of_objects $pin} cell] && $cell ne "" &&
        [get_property $cell is_macro]} {
        return $::tile_pin_hold_target
    }
    return $::hold_target
}

proc tile_pin_hold {} {
    set worst 1e9
    foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 \
                          -endpoint_path_count 1] {
        set pin [get_property $path_end endpoint]
        if {[hold_target $pin] == $::tile_pin_hold_target} {
            set worst [expr {min($worst, [get_property $path_end slack])}]
        }
    }
    return $worst
}

proc score {pin} {
    expr {min([get_property $pin slack_min] - [hold_target $pin],
              [get_property $pin slack_max] - $::setup_target)}
}

proc short_ends {} {
    set ends {}
    set hold_search [expr {max($::hold_target, $::tile_pin_hold_target)}]
    foreach {side target} [list min $hold_search max $::setup_target] {
        foreach path_end [find_timing_paths -path_delay $side -slack_max $target \
                              -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $path_end endpoint]
            if {[score $pin] < 0} {
                lappend ends $pin
            }
        }
    }
    return [lsort -unique $ends]
}

proc master_of {inst} {
    get_property [get_lib_cells -of_objects $inst] name
}

# Buffers and delay cells that feed the end alone, from its pin backwards
proc feeding_chain {pin} {
    set chain {}
    set load $pin
    while {1} {
        set net [get_nets -quiet -of_objects $load]
        if {$net eq "" ||
            [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 1} {
            break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set inst [get_cells -of_objects $driver]
        if {![regexp {^(BUFx|HB)} [master_of $inst]]} {
            break
        }
        lappend chain $inst
        set load [get_pins -of_objects $inst -filter "direction == input"]
    }
    return $chain
}

# Best single change for one end; returns 1 if it made one
proc mend_end {pin} {
    set best_score [score $pin]
    set best_move {}
    foreach inst [feeding_chain $pin] {
        set master [master_of $inst]
        foreach cell $::chain_cells {
            if {$cell eq $master} {
                continue
            }
            replace_cell $inst $cell
            set trial [score $pin]
            if {$trial > $best_score} {
                set best_score $trial
                set best_move [list $inst $cell]
            }
        }
        replace_cell $inst $master
    }

    # A new delay cell only where resizing leaves hold short
    if {$best_score < 0 && [get_property $pin slack_min] < [hold_target $pin]} {
        set delay [insert_buffer -buffer_cell [lindex $::delay_cells 0] -load_pins [list $pin] \
                       -buffer_name end_hold -net_name end_hold]
        set delay_cell ""
        foreach cell $::delay_cells {
            replace_cell $delay $cell
            set trial [score $pin]
            if {$trial > $best_score} {
                set best_score $trial
                set delay_cell $cell
            }
        }
        if {$delay_cell ne ""} {
            replace_cell $delay $delay_cell
            return 1
        }
        # An empty list would strip every buffer of the design.
        if {[llength $delay] == 1} {
            remove_buffers [list $delay]
        }
    }

    if {$best_move eq ""} {
        return 0
    }
    replace_cell {*}$best_move
    return 1
}

# The two spines' routes differ by up to 15 ps of wire to the centre, which
# the tree's estimate cannot see. Their buffers are sized again on the
# extracted wires, so that both halves of the tiles see the same arrival.
proc spine_arrival {tiles} {
    set arrivals {}
    foreach tile $tiles {
        lappend arrivals [get_property [get_pins u_tile$tile/clk] arrival_max_rise]
    }
    expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}

proc balance_spines {} {
    set sizes {BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    set spines {clock_spine_west clock_spine_east}
    unset_dont_touch [get_cells $spines]
    set start [expr {[spine_arrival {0 1 2 3}] - [spine_arrival {4 5 6 7}]}]
    set best_gap [expr {abs($start)}]
    set best [lmap spine $spines {master_of [get_cells $spine]}]
    foreach west $sizes {
        foreach east $sizes {
            replace_cell [get_cells clock_spine_west] $west
            replace_cell [get_cells clock_spine_east] $east
            set gap [expr {abs([spine_arrival {0 1 2 3}] - [spine_arrival {4 5 6 7}])}]
            if {$gap < $best_gap - 0.5} {
                set best_gap $gap
                set best [list $west $east]
            }
        }
    }
    replace_cell [get_cells clock_spine_west] [lindex $best 0]
    replace_cell [get_cells clock_spine_east] [lindex $best 1]
    set_dont_touch [get_cells $spines]
    puts [format "after_detail_route: spines %s and %s, west tiles %.1f ps after the east ones\
                  (%.1f before)" {*}$best [expr {[spine_arrival {0 1 2 3}] - \
                  [spine_arrival {4 5 6 7}]}] $start]
}

# The port budgets count from a strip register at the mean arrival, and
# sign-off's extraction reads the tile pins about 3 ps later against the
# strip than the router's does (R018), which leaves the rx ends into the
# tiles that much less hold there. Their setup has about 34 ps and the tx
# outputs' hold about 60, so the strip's branch is made later on the
# extracted wires by CLOCK_STRIP_LAG, by sizing its last two stages.
proc strip_arrival {} {
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {![get_property [$pin instance] is_macro]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    mean $arrivals
}

proc lag_strip {lag} {
    set stages [list [get_cells clock_strip_tap]]
    set last ""
    foreach name [lsort -dictionary [lmap cell [get_cells clock_strip_*] {get_full_name $cell}]] {
        if {$name ne "clock_strip_tap"} {
            set last $name
        }
    }
    lappend stages [get_cells $last]
    unset_dont_touch $stages
    set start [strip_arrival]
    set best [lmap cell $stages {master_of $cell}]
    set best_error [expr {abs($lag)}]
    foreach tap {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
        foreach stage {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
            replace_cell [lindex $stages 0] $tap
            replace_cell [lindex $stages 1] $stage
            set error [expr {abs([strip_arrival] - $start - $lag)}]
            if {$error < $best_error - 0.1} {
                set best_error $error
                set best [list $tap $stage]
            }
        }
    }
    replace_cell [lindex $stages 0] [lindex $best 0]
    replace_cell [lindex $stages 1] [lindex $best 1]
    set_dont_touch $stages
    puts [format "after_detail_route: strip tap %s and %s %s, strip registers %.1f ps later (aim %.1f)" \
              [lindex $best 0] $last [lindex $best 1] [expr {[strip_arrival] - $start}] $lag]
}

# ============================================================================
# Passes
# ============================================================================

for {set pass 1} {$pass <= 3} {incr pass} {
    extract_routed
    set ::clock_tree_built 1
    read_sdc $::env(RTR_SDC_FILE)
    set_propagated_clock [all_clocks]

    set ends [short_ends]
    puts [format "after_detail_route: pass %d, setup %.1f ps, hold %.1f ps, %d ends under\
                  %.1f ps of setup or %.1f ps of hold" $pass [sta::worst_slack -max] \
              [sta::worst_slack -min] [llength $ends] $::setup_target $::hold_target]
    puts [format "after_detail_route: pass %d, hold at the tile pins %.1f ps (target %.1f)" $pass \
              [tile_pin_hold] $::tile_pin_hold_target]
    if {([llength $ends] == 0 && $pass > 1) || $pass == 3} {
        break
    }

    global_route -start_incremental
    if {$pass == 1} {
        balance_spines
        lag_strip $::env(CLOCK_STRIP_LAG)
        if {[info exists ::env(CLOCK_PORT_OFFSET)] && $::env(CLOCK_PORT_OFFSET) ne ""} {
            delay_port_clocks
        }
        set late_ends [expr {[info exists ::env(CLOCK_LATE_ENDS)] && $::env(CLOCK_LATE_ENDS) ne ""}]
        set port_delay [expr {[info exists ::env(CLOCK_PORT_DELAY)] && $::env(CLOCK_PORT_DELAY) ne ""}]
        if {$late_ends || $port_delay} {
            set ::latest_arrival [latest_register_arrival]
        }
        if {$late_ends} {
            delay_late_ends
        }
        if {$port_delay} {
            delay_port_registers
        }
        set ends [short_ends]
    }
    set changes 0
    foreach pin $ends {
        for {set round 0} {$round < 3 && [score $pin] < 0} {incr round} {
            if {![mend_end $pin]} {
                break
            }
            incr changes
        }
    }
    puts "after_detail_route: pass $pass, $changes changes"
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}

# ============================================================================
# Markers left by the last route
# ============================================================================

# The incremental routes above can leave a notch in a wide clock net. Each
# net on a marker loses its wires and is routed again in detail inside the
# guides that it has, which keep a trunk net on its layers and its rule, a
# few rounds at most, so that the routed database closes without a hand
# edit.
proc marker_nets {report} {
    set names {}
    if {![file exists $report]} {
        return $names
    }
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        foreach {match name} [regexp -all -inline {net:([^ ]+)} $line] {
            lappend names $name
        }
    }
    close $file
    return [lsort -unique $names]
}

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
    set names [marker_nets $drc_report]
    if {[llength $names] == 0} {
        break
    }
    puts "after_detail_route: markers on [llength $names] nets, routed again (round $round): $names"
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $drc_report -verbose 1
}
