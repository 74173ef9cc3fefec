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
