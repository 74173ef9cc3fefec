# ----------------------------------------------------------------------------
# clock_figures.tcl
# Flat clock arrival, skew and slew at one corner
# ----------------------------------------------------------------------------

set started [clock milliseconds]
set_thread_count $::env(NUM_CORES)

# ============================================================================
# Libraries and netlists
# ============================================================================

foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}

# The tile's netlist stands under every tile instance, so each tile register
# is timed from the top's clock port through the trunk, the spine and the
# tile's own tree.
read_verilog $::env(CLOCK_TILE_NETLIST)
read_verilog $::env(CLOCK_TOP_NETLIST)
link_design -hier banff_rtr

# ============================================================================
# Parasitics
# ============================================================================

read_spef $::env(CLOCK_TOP_SPEF)
for {set tile 0} {$tile < 8} {incr tile} {
    read_spef -path u_tile$tile $::env(CLOCK_TILE_SPEF)
}

# ============================================================================
# Constraints
# ============================================================================

# The committed SDC holds the clock, the 5% derates and the case analysis
# of func mode. It is read behind the built trees, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# A clock net without parasitics would be timed without its wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare_clock_drivers {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[llength $name] != 1 || [catch {get_pins $name} pin] || [llength $pin] != 1} {
        continue
    }
    if {[llength [get_property $pin clocks]] > 0} {
        lappend bare_clock_drivers $name
    }
}
if {[llength $bare_clock_drivers] > 0} {
    error "clock_figures: [llength $bare_clock_drivers] clock drivers have no parasitics,\
           [join [lrange $bare_clock_drivers 0 4] {, }] among them"
}

# ============================================================================
# Register arrivals
# ============================================================================

proc group_of {name} {
    if {[regexp {^(u_tile[0-7])/} $name -> tile]} {
        return $tile
    }
    return strip
}

set groups [list all strip]
for {set tile 0} {$tile < 8} {incr tile} {
    lappend groups u_tile$tile
}
foreach group $groups {
    set late($group) {}
    set early($group) {}
    set middle($group) {}
}

# A register's arrival is the pair of late and early arrivals of the rising
# edge of clk at its clock pin, and its middle is the mean of the two, as
# sign-off's port budgets take it. Skew runs from the earliest early arrival
# to the latest late one.
set clock_pins [all_registers -rise_clock clk -edge_triggered -clock_pins]
if {[llength $clock_pins] == 0} {
    error "clock_figures: clk reaches no register"
}
set worst_slew 0.0
set worst_slew_pin ""
foreach pin $clock_pins {
    set name [get_full_name $pin]
    set pin_late [get_property $pin arrival_max_rise]
    set pin_early [get_property $pin arrival_min_rise]
    if {$pin_late eq "" || $pin_early eq ""} {
        error "clock_figures: no arrival of clk at $name"
    }
    dict set mid $name [expr {($pin_late + $pin_early) / 2.0}]
    dict set register_clock [get_full_name [get_property $pin instance]] $name
    foreach group [list all [group_of $name]] {
        lappend late($group) $pin_late
        lappend early($group) $pin_early
        lappend middle($group) [dict get $mid $name]
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin $name
    }
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ============================================================================
# Registers on port paths
# ============================================================================

# Registers whose data comes from an input port, or whose output reaches an
# output port, through logic alone. Clock ports are left out, because a
# search from clk would return every register.
set input_pins {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                 -group_path_count 100000000] {
    if {[$end is_check] && ![$end is_path_delay]} {
        dict set input_pins [get_full_name [get_property $end endpoint_clock_pin]] 1
    }
}

set output_pins {}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000000 \
                 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    if {![$end is_output_delay]} {
        continue
    }
    set start [get_property $end startpoint]
    if {[get_property $start is_port]} {
        continue
    }
    set register [get_full_name [get_property $start instance]]
    if {![dict exists $register_clock $register]} {
        error "clock_figures: [get_full_name $start] starts a port path but is no register on clk"
    }
    dict set output_pins [dict get $register_clock $register] 1
}
set port_pins [dict merge $input_pins $output_pins]

set all_mean [mean $middle(all)]
set worst_offset 0.0
set worst_offset_pin ""
set port_offsets {}
dict for {name -} $port_pins {
    if {![dict exists $mid $name]} {
        error "clock_figures: $name starts or ends a port path but is no register on clk"
    }
    set offset [expr {abs([dict get $mid $name] - $all_mean)}]
    lappend port_offsets [list $name $offset]
    if {$offset > $worst_offset} {
        set worst_offset $offset
        set worst_offset_pin $name
    }
}
if {[dict size $port_pins] == 0} {
    error "clock_figures: no register on a port path"
}

# The same offsets from the mean over the strip's registers alone, which is
# the mean of the integration notes (section 2) and the only one that the
# sign-off command sees, since it times the tiles through their Liberty
# views. They are printed, not judged.
set strip_mean [mean $middle(strip)]
foreach group {strip tile} {
    set strip_offset($group) 0.0
    set strip_offset_pin($group) ""
}
dict for {name -} $port_pins {
    set group [expr {[group_of $name] eq "strip" ? "strip" : "tile"}]
    set offset [expr {abs([dict get $mid $name] - $strip_mean)}]
    if {$offset > $strip_offset($group)} {
        set strip_offset($group) $offset
        set strip_offset_pin($group) $name
    }
}

# ============================================================================
# Report
# ============================================================================

set out [open $::env(CLOCK_REPORT) w]
puts $out "Clock clk at $::env(CLOCK_CORNER) in func mode, flat, with the SDC's derates; ps"
puts $out "top netlist   $::env(CLOCK_TOP_NETLIST)"
puts $out "tile netlist  $::env(CLOCK_TILE_NETLIST)"
puts $out "top SPEF      $::env(CLOCK_TOP_SPEF)"
puts $out "tile SPEF     $::env(CLOCK_TILE_SPEF)"
puts $out ""

puts $out [format "%-10s %9s %9s %9s %9s %9s" \
    group registers "early min" "late max" mean skew]
foreach group $groups {
    set first [tcl::mathfunc::min {*}$early($group)]
    set last [tcl::mathfunc::max {*}$late($group)]
    puts $out [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f" $group [llength $late($group)] \
        $first $last [mean $middle($group)] [expr {$last - $first}]]
}
puts $out ""

puts $out [format "%-14s %9s %9s %9s" pin late early slew]
for {set tile 0} {$tile < 8} {incr tile} {
    set pin [get_pins u_tile$tile/clk]
    puts $out [format "%-14s %9.2f %9.2f %9.2f" u_tile$tile/clk \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
        [get_property $pin slew_max_rise]]
}
puts $out ""

# Every pin that clk passes on its way to each tile's clock pin
puts $out [format "%-14s %-30s %9s %9s" path pin late slew]
for {set tile 0} {$tile < 8} {incr tile} {
    set tile_pin [get_pins u_tile$tile/clk]
    set steps [list [list [get_property $tile_pin arrival_max_rise] u_tile$tile/clk \
        [get_property $tile_pin slew_max_rise]]]
    foreach pin [get_fanin -to $tile_pin -flat] {
        set name [get_full_name $pin]
        if {$name ne "u_tile$tile/clk" && [llength [get_property $pin clocks]] > 0} {
            lappend steps [list [get_property $pin arrival_max_rise] $name \
                [get_property $pin slew_max_rise]]
        }
    }
    foreach step [lsort -real -index 0 $steps] {
        lassign $step arrival name slew
        puts $out [format "path %-9s %-30s %9.1f %9.1f" u_tile$tile $name $arrival $slew]
    }
}
puts $out ""

puts $out [format "%-22s %9d" "instances" [llength [get_cells -hierarchical *]]]
puts $out [format "%-22s %9d" "port registers" [dict size $port_pins]]
puts $out [format "%-22s %9d" "  from inputs" [dict size $input_pins]]
puts $out [format "%-22s %9d" "  to outputs" [dict size $output_pins]]
puts $out [format "%-22s %9.1f  %s" "port offset" $worst_offset $worst_offset_pin]
foreach item [lrange [lsort -real -decreasing -index 1 $port_offsets] 1 19] {
    puts $out [format "%-22s %9.1f  %s" "" [lindex $item 1] [lindex $item 0]]
}
foreach group {strip tile} {
    puts $out [format "%-22s %9.1f  %s" "strip-mean offset, $group" $strip_offset($group) \
        $strip_offset_pin($group)]
}
puts $out [format "%-22s %9.1f  %s" "clock pin slew" $worst_slew $worst_slew_pin]
puts $out [format "%-22s %9.1f" "session time (s)" [expr {([clock milliseconds] - $started) / 1000.0}]]
puts $out "end"
close $out
