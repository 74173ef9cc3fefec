# ----------------------------------------------------------------------------
# post_route.tcl
# Port path and scan enable repair on extracted wires
# ----------------------------------------------------------------------------

# The control and data inputs leave a window of a few ps between hold at the
# fast corner and setup at the slow one, and the flow's repair, which takes
# all its hold fixes back when one of them costs setup, leaves some ends
# short. Each end that misses either target is mended here on its own, on
# extracted parasitics: a buffer that drives it alone is resized or swapped
# in threshold voltage, or a delay cell is put in front of its pin,
# whichever leaves the most slack on the worse side. The touched nets are
# routed again, and a second pass mends what the new wires moved.
#
# The scan enable is held by case analysis in both modes, so no repair
# sees the slew of its tree, which sign-off holds to the library limit.
# post_cts.tcl repairs it on placement estimates, which read a branch at
# 250 ps that came to 450 ps once routed, so it is repaired here again.

set ::hold_target  3.0
set ::setup_target 2.0

set delay_cells {HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L HB2xp67_ASAP7_75t_L
                 HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set buffer_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
                  BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
                  BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                  HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
                  HB4xp67_ASAP7_75t_L}

# ============================================================================
# Helpers
# ============================================================================

proc extract_for_timing {} {
    set spef $::env(OBJECTS_DIR)/post_route.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
}

# The smaller of an end's hold and setup slack above its target
proc score {pin} {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    expr {min($hold - $::hold_target, $setup - $::setup_target)}
}

proc short_ends {} {
    set ends {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] \
                     -filter "direction == input"] {
        if {![get_property $pin is_clock] && [score $pin] < 0} {
            lappend ends $pin
        }
    }
    return $ends
}

# Buffers that drive the end alone, from the pin back towards its port
proc buffer_chain {pin} {
    set chain {}
    set load $pin
    while {1} {
        set net [get_nets -quiet -of_objects $load]
        if {$net eq ""} {
            break
        }
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 1} {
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

proc master_of {inst} {
    get_property [get_lib_cells -of_objects $inst] name
}

# Best single change for one end; returns 1 if it made one
proc mend_end {pin delay_cells buffer_cells} {
    set best_score [score $pin]
    set best_move {}

    foreach inst [buffer_chain $pin] {
        set master [master_of $inst]
        foreach cell $buffer_cells {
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

    # A delay cell can only help hold.
    if {[get_property $pin slack_min] < $::hold_target} {
        set delay [insert_buffer -buffer_cell [lindex $delay_cells 0] \
                       -load_pins [list $pin] -buffer_name port_hold \
                       -net_name port_hold]
        set delay_cell {}
        foreach cell $delay_cells {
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

# ============================================================================
# Passes
# ============================================================================

set ::clock_tree_built 1
for {set pass 1} {$pass <= 2} {incr pass} {
    extract_for_timing
    read_sdc $::env(TILE_SDC_FILE)
    set_propagated_clock [all_clocks]
    global_route -start_incremental

    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 10
    set_case_analysis 0 [get_ports scan_en]

    set ends [short_ends]
    puts "post_route: pass $pass, [llength $ends] ends short, setup\
          [sta::worst_slack -max] hold [sta::worst_slack -min]"
    set changes 0
    foreach pin $ends {
        for {set round 0} {$round < 6 && [score $pin] < 0} {incr round} {
            if {![mend_end $pin $delay_cells $buffer_cells]} {
                break
            }
            incr changes
        }
    }
    puts "post_route: pass $pass, $changes changes, setup\
          [sta::worst_slack -max] hold [sta::worst_slack -min]"

    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}
