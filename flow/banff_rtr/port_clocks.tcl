# ----------------------------------------------------------------------------
# port_clocks.tcl
# Sizes of the strip's leaf buffers that bring its port registers within
# the port register offset at FF
# ----------------------------------------------------------------------------

# Sourced by after_detail_route.tcl in its first pass, once the strip's lag
# is set, inside the incremental route that then places and routes the
# changed cells again.
#
# The specification holds every register on a port path within 30 ps of the
# mean clock arrival of all registers at every corner (section 8). The
# strip's registers sit about 20 ps ahead of that mean at FF, where the
# trunk's and the tiles' wires weigh more than at SS, and the strip's leaves
# spread its registers by about 22 ps at SS. On the layout of the VC 0
# repair (R037) the credit registers of the inputs and outputs below three
# early leaves read 29 to 32 ps ahead at FF. A later strip does not mend
# this: lagging all of it by 7.8 ps at SS brought those registers only
# 3.1 ps nearer at FF and cost the port paths into the tiles 7.8 ps of
# setup, and a buffer in front of one register's clock pin moved it 13 ps
# at FF and 28 ps at SS.
#
# So each leaf with a port register whose estimate lies more than
# CLOCK_PORT_OFFSET ahead takes another size or threshold voltage of its
# buffer (CLOCK_PORT_LEAVES): of those that bring every port register below
# it within, keep its registers' clock slew under CLOCK_LEAF_SLEW and hold
# above the worse of 0 and where it stood, the one that leaves the most
# setup on the paths that start or end at its registers; where none brings
# them within, the one that comes nearest. Setup that the later leaves cost
# is won back by the later passes here and the timing ECO's repair.
#
# The FF arrivals are estimated from the fast corner's early arrival, which
# is what the session gives with both corners loaded: a register's mean of
# late and early arrival at FF is its early arrival times the mean of
# 1.05 / 0.95 and 1 (the SDC's derates), and the tiles' mean is that of
# their clock pins, taken the same way, plus the tile's own mean insertion
# at FF from its final report. The mean over all registers lies below the
# tiles' mean by the strip's share, about 1.5 ps on R037, so the estimate
# reads each offset that much larger than the clock figures do.

set ::fast_mid [expr {(1.05 / 0.95 + 1.0) / 2.0}]

proc tiles_fast_mean {} {
    lassign [tile_insertion $::env(TILE_FAST_REPORT)] - inside -
    set pins {}
    for {set tile 0} {$tile < 8} {incr tile} {
        lappend pins [expr {[get_property [get_pins u_tile$tile/clk] arrival_min_rise] \
                                * $::fast_mid}]
    }
    expr {[mean $pins] + $inside}
}

proc strip_clock_pin {inst} {
    if {$inst eq "" || [get_property $inst is_macro]} {
        return ""
    }
    get_pins -quiet -of_objects $inst -filter "name == CLK"
}

# Clock pins of the strip's registers on port paths, as the clock figures
# find them: data from an input port, or an output that reaches one
proc strip_port_clock_pins {} {
    set pins [dict create]
    foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                     -group_path_count 100000000] {
        if {[$end is_check] && ![$end is_path_delay]} {
            set pin [get_property $end endpoint_clock_pin]
            if {![get_property [get_cells -of_objects $pin] is_macro]} {
                dict set pins [get_full_name $pin] 1
            }
        }
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000000 \
                     -endpoint_path_count 100000 -unique_paths_to_endpoint] {
        set start [get_property $end startpoint]
        if {![$end is_output_delay] || [get_property $start is_port]} {
            continue
        }
        set pin [strip_clock_pin [get_cells -of_objects $start]]
        if {$pin ne ""} {
            dict set pins [get_full_name $pin] 1
        }
    }
    dict keys $pins
}

proc port_offset {tiles_mean pin} {
    expr {$tiles_mean - [get_property [get_pins $pin] arrival_min_rise] * $::fast_mid}
}

proc leaf_of {pin} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin]] \
                    -filter "direction == output"]
    if {[llength $driver] != 1} {
        return ""
    }
    set cell [get_full_name [get_cells -of_objects $driver]]
    if {![string match clkbuf_leaf_*_clock_strip_tap_out $cell]} {
        return ""
    }
    return $cell
}

proc leaf_clock_pins {leaf} {
    get_pins -quiet -of_objects [get_nets -of_objects \
        [get_pins -of_objects [get_cells $leaf] -filter "direction == output"]] -filter "direction == input"
}

# Worst slack of the paths that start or end at the registers below a leaf
proc leaf_slack {clock_pins side} {
    set worst 1e9
    foreach end [find_timing_paths -from $clock_pins -path_delay $side -group_path_count 1 \
                     -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $end slack])}]
    }
    set data {}
    foreach pin $clock_pins {
        foreach data_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] \
                              -filter "direction == input && name != CLK"] {
            lappend data $data_pin
        }
    }
    foreach end [find_timing_paths -to $data -path_delay $side -group_path_count 1 \
                     -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $end slack])}]
    }
    return $worst
}

proc leaf_slew {clock_pins} {
    tcl::mathfunc::max {*}[lmap pin $clock_pins {get_property $pin slew_max_rise}]
}

proc delay_port_clocks {} {
    set tiles_mean [tiles_fast_mean]
    set limit $::env(CLOCK_PORT_OFFSET)
    set pins [strip_port_clock_pins]
    if {[llength $pins] == 0} {
        error "port_clocks: no strip register on a port path"
    }
    set worst_before [tcl::mathfunc::max {*}[lmap pin $pins {port_offset $tiles_mean $pin}]]
    set ahead [dict create]
    foreach pin $pins {
        if {[port_offset $tiles_mean $pin] > $limit} {
            set leaf [leaf_of $pin]
            if {$leaf eq ""} {
                error "port_clocks: [get_full_name $pin] hangs from no leaf of the strip's tree"
            }
            dict lappend ahead $leaf $pin
        }
    }
    set changes {}
    dict for {leaf port_pins} $ahead {
        set inst [get_cells $leaf]
        unset_dont_touch $inst
        set clock_pins [leaf_clock_pins $leaf]
        set master [get_property [get_lib_cells -of_objects $inst] name]
        set hold_floor [expr {min([leaf_slack $clock_pins min], 0.0)}]
        set slew_limit [expr {max($::env(CLOCK_LEAF_SLEW), [leaf_slew $clock_pins])}]
        set best {}
        foreach cell $::env(CLOCK_PORT_LEAVES) {
            replace_cell $inst $cell
            if {[leaf_slew $clock_pins] > $slew_limit || [leaf_slack $clock_pins min] < $hold_floor} {
                continue
            }
            set over [tcl::mathfunc::max {*}[lmap pin $port_pins {port_offset $tiles_mean $pin}]]
            set trial [list $cell [expr {max($over - $limit, 0.0)}] [leaf_slack $clock_pins max]]
            if {$best eq "" || [lindex $trial 1] < [lindex $best 1] - 0.01
                || ([lindex $trial 1] <= [lindex $best 1] + 0.01 && [lindex $trial 2] > [lindex $best 2])} {
                set best $trial
            }
        }
        if {$best eq ""} {
            set best [list $master]
        }
        replace_cell $inst [lindex $best 0]
        set_dont_touch $inst
        if {[lindex $best 0] ne $master} {
            lappend changes "$leaf [lindex $best 0]"
        }
    }
    set worst_after [tcl::mathfunc::max {*}[lmap pin $pins {port_offset $tiles_mean $pin}]]
    puts [format "after_detail_route: %d of %d strip port registers lay over %.1f ps ahead of the\
                  tiles' mean at FF, below %d leaves; %d leaves changed (%s); the furthest ahead\
                  now %.1f ps (%.1f before)" [tcl::mathop::+ 0 {*}[lmap {l p} $ahead {llength $p}]] \
              [llength $pins] $limit [dict size $ahead] [llength $changes] [join $changes {, }] \
              $worst_after $worst_before]
}

# ============================================================================
# Clock buffers of single registers
# ============================================================================

# A register can take a clock buffer of its own (CLOCK_DELAY_CELL) in front
# of its clock pin, which moves it later at every corner. On R037's final
# DEF and sign-off's extraction, a BUFx2 LVT in front of removed_q[2] of
# input 1 moved its clock 26.6 ps later at SS, and the setup of the paths
# that the register ends and starts by 16.7 ps each way (-5.2 to +11.5 ps
# and +29.6 to +13.0 ps); R038 read 13 ps at FF. Two kinds of strip
# register take one:
# - a port register that still lies more than CLOCK_PORT_DELAY ps ahead of
#   the tiles' mean at FF, where the paths that it starts keep
#   CLOCK_DELAY_SETUP ps of setup before the buffer. On R037's layout those
#   were the inputs' credit registers, which start only the rx credit
#   ports, and not the outputs' credit registers, which start switch
#   allocation.
# - the capture register of a setup end under CLOCK_LATE_ENDS ps, where the
#   worse of the setup that it ends and starts rises once each moves by
#   CLOCK_DELAY_SHIFT ps. On R037's layout with the DIM_MAP exception those
#   were the crossbar registers of output 3 at the west tiles, with about
#   200 ps of setup on the paths that they start, the VC state of inputs 2
#   and 4 and removed_q[2] of input 1.
# Either must keep CLOCK_DELAY_HOLD ps of hold on the paths that it ends.

proc register_slack {clock_pin side} {
    if {$side eq "max"} {
        set ends [find_timing_paths -from [list $clock_pin] -path_delay max -group_path_count 1 \
                      -endpoint_path_count 1]
    } else {
        set data [get_pins -quiet -of_objects [get_cells -of_objects $clock_pin] \
                      -filter "direction == input && name != CLK"]
        set ends [find_timing_paths -to $data -path_delay min -group_path_count 1 \
                      -endpoint_path_count 1]
    }
    set worst 1e9
    foreach end $ends {
        set worst [expr {min($worst, [get_property $end slack])}]
    }
    return $worst
}

# The latest late clock arrival at SS that a strip register may reach: that
# of the tiles' latest registers, their clock pins' arrival and the tile's
# own latest insertion from its final report, less CLOCK_DELAY_MARGIN ps.
# The skew over all registers then grows no further than the tiles set it.
# On R039's layout a strip register with a buffer on a late leaf reached
# 624.3 ps, 7.4 ps after the tiles' latest, and the skew read 126.2 ps.
proc latest_register_arrival {} {
    lassign [tile_insertion $::env(TILE_SLOW_REPORT)] - - inside
    set latest 0.0
    for {set tile 0} {$tile < 8} {incr tile} {
        set latest [expr {max($latest, [get_property [get_pins u_tile$tile/clk] arrival_max_rise])}]
    }
    expr {$latest + $inside - $::env(CLOCK_DELAY_MARGIN)}
}

# Adds the buffer where the register's paths and the latest arrival allow
# it, and returns whether it did. A setup end's capture register gives its
# slack, and a port register none.
proc delay_register {clock_pin reason {capture ""}} {
    set setup [register_slack $clock_pin max]
    set hold [register_slack $clock_pin min]
    set name [get_full_name $clock_pin]
    if {$capture eq ""} {
        set allowed [expr {$setup >= $::env(CLOCK_DELAY_SETUP)}]
    } else {
        set shift $::env(CLOCK_DELAY_SHIFT)
        set allowed [expr {min($capture + $shift, $setup - $shift) > $capture}]
    }
    set arrival [expr {[get_property $clock_pin arrival_max_rise] + $::env(CLOCK_DELAY_ARRIVAL)}]
    if {$arrival > $::latest_arrival} {
        set allowed 0
        set reason [format "%s, %.1f ps late at SS over %.1f" $reason $arrival $::latest_arrival]
    }
    if {!$allowed || $hold < $::env(CLOCK_DELAY_HOLD)} {
        puts [format "after_detail_route: no clock buffer at %s, %s (setup %.1f, hold %.1f)" \
                  $name $reason $setup $hold]
        return 0
    }
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [list $clock_pin] \
                    -buffer_name register_clock -net_name register_clock]
    set_dont_touch $buffer
    puts [format "after_detail_route: clock buffer at %s, %s (setup %.1f, hold %.1f)" \
              $name $reason $setup $hold]
    return 1
}

# A port register that cannot take a buffer can move to a nearby leaf of the
# strip's tree that reaches it later, within CLOCK_LEAF_REACH um, where that
# brings it within CLOCK_LEAF_OFFSET ps at FF for at most CLOCK_LEAF_SHIFT
# ps later at SS. Of those, the one that costs the least at SS is taken. The
# leaves' arrivals at FF and SS are compared at their outputs. On R039's
# routed top, the outputs' credit registers of output 7 below clkbuf_leaf_116
# had leaves 2 to 4 ps later at both corners within 25 um.
proc later_leaf {clock_pin offset} {
    set leaf [leaf_of $clock_pin]
    if {$leaf eq ""} {
        return ""
    }
    set here [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $clock_pin]]] getLocation]
    set reach [expr {$::env(CLOCK_LEAF_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set from [get_pins $leaf/Y]
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {$name eq $leaf || ![string match clkbuf_leaf_*_clock_strip_tap_out $name]} {
            continue
        }
        set there [$inst getLocation]
        if {abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])
            > $reach} {
            continue
        }
        set to [get_pins $name/Y]
        set fast [expr {([get_property $to arrival_min_rise] - [get_property $from arrival_min_rise])
                        * $::fast_mid}]
        set slow [expr {[get_property $to arrival_max_rise] - [get_property $from arrival_max_rise]}]
        if {$offset - $fast <= $::env(CLOCK_LEAF_OFFSET) && $slow <= $::env(CLOCK_LEAF_SHIFT)
            && [get_property [get_pins $clock_pin] arrival_max_rise] + $slow <= $::latest_arrival
            && ($best eq "" || $slow < [lindex $best 2])} {
            set best [list $name $fast $slow]
        }
    }
    if {$best eq ""} {
        return ""
    }
    set pin [get_pins $clock_pin]
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin [get_nets -of_objects [get_pins [lindex $best 0]/Y]] $pin
    return $best
}

proc delay_port_registers {} {
    set tiles_mean [tiles_fast_mean]
    set limit $::env(CLOCK_PORT_DELAY)
    set pins [strip_port_clock_pins]
    if {[llength $pins] == 0} {
        error "port_clocks: no strip register on a port path"
    }
    set worst_before [tcl::mathfunc::max {*}[lmap pin $pins {port_offset $tiles_mean $pin}]]
    set moved 0
    set over 0
    foreach pin $pins {
        set offset [port_offset $tiles_mean $pin]
        if {$offset > $limit} {
            incr over
            if {[delay_register [get_pins $pin] [format "port register %.1f ps ahead" $offset]]} {
                incr moved
            } elseif {$::env(CLOCK_LEAF_OFFSET) ne "" && $offset > $::env(CLOCK_LEAF_OFFSET)} {
                set move [later_leaf $pin $offset]
                if {$move ne ""} {
                    lassign $move leaf fast slow
                    puts [format "after_detail_route: %s moved to %s, %.1f ps later at FF and %.1f ps\
                                  at SS" $pin $leaf $fast $slow]
                    incr moved
                }
            }
        }
    }
    set worst_after [tcl::mathfunc::max {*}[lmap pin $pins {port_offset $tiles_mean $pin}]]
    puts [format "after_detail_route: %d of %d strip port registers over %.1f ps ahead of the\
                  tiles' mean at FF took a clock buffer or a later leaf; the furthest ahead now\
                  %.1f ps (%.1f before)" \
              $moved $over $limit $worst_after $worst_before]
}

# A setup end's capture register that cannot take a buffer can move to the
# nearby leaf within CLOCK_LEAF_REACH um whose later arrival at SS raises
# the worse of the setup that the register ends and starts the most, where
# that rises by 1 ps at least and the register stays before the latest
# arrival.
proc late_end_leaf {clock_pin capture} {
    set leaf [leaf_of [get_full_name $clock_pin]]
    if {$leaf eq ""} {
        return ""
    }
    set launch [register_slack $clock_pin max]
    set hold [register_slack $clock_pin min]
    set here [[sta::sta_to_db_inst [get_cells -of_objects $clock_pin]] getLocation]
    set reach [expr {$::env(CLOCK_LEAF_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set from [get_pins $leaf/Y]
    set arrival [get_property $clock_pin arrival_max_rise]
    set best ""
    set best_score [expr {$capture + 1.0}]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {$name eq $leaf || ![string match clkbuf_leaf_*_clock_strip_tap_out $name]} {
            continue
        }
        set there [$inst getLocation]
        if {abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])
            > $reach} {
            continue
        }
        set to [get_pins $name/Y]
        set slow [expr {[get_property $to arrival_max_rise] - [get_property $from arrival_max_rise]}]
        set fast [expr {[get_property $to arrival_min_rise] - [get_property $from arrival_min_rise]}]
        set score [expr {min($capture + $slow, $launch - $slow)}]
        if {$slow > 0 && $arrival + $slow <= $::latest_arrival && $hold - $fast >= $::env(CLOCK_DELAY_HOLD)
            && $score > $best_score} {
            set best [list $name $slow $score]
            set best_score $score
        }
    }
    if {$best eq ""} {
        return ""
    }
    disconnect_pin [get_nets -of_objects $clock_pin] $clock_pin
    connect_pin [get_nets -of_objects [get_pins [lindex $best 0]/Y]] $clock_pin
    return $best
}

proc delay_late_ends {} {
    set moved 0
    set over 0
    foreach path_end [find_timing_paths -path_delay max -slack_max $::env(CLOCK_LATE_ENDS) \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path_end endpoint]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [get_property $cell is_macro]} {
            continue
        }
        set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        if {$clock_pin eq "" || [string match register_clock* [get_full_name \
                [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] \
                     -filter "direction == output"]]]]} {
            continue
        }
        incr over
        set slack [get_property $path_end slack]
        if {[delay_register $clock_pin [format "setup end %.1f ps" $slack] $slack]} {
            incr moved
            continue
        }
        set move [late_end_leaf $clock_pin $slack]
        if {$move ne ""} {
            lassign $move leaf slow score
            puts [format "after_detail_route: %s moved to %s, %.1f ps later at SS, its worse side\
                          %.1f ps" [get_full_name $clock_pin] $leaf $slow $score]
            incr moved
        }
    }
    puts [format "after_detail_route: %d of %d strip setup ends under %.1f ps took a clock buffer\
                  or a later leaf" \
              $moved $over $::env(CLOCK_LATE_ENDS)]
}
