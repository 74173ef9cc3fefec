# ----------------------------------------------------------------------------
# timing_eco.tcl
# Hold and setup mends on sign-off's extraction, as a patch
# ----------------------------------------------------------------------------

# The session times the routed top on the parasitics that sign-off extracts
# (ECO_SPEF, written by scripts/handoff_extract.tcl from the same DEF), with
# both corners loaded, mends each end short of its class's target and
# writes the mends as an odb patch, which flow/banff_rtr/eco_route.tcl then
# routes with every other net held. Nothing here changes the DEF.

set_thread_count $::env(NUM_CORES)

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
# Both corners for a pass that mends, one for a pass that judges, as
# sign-off times them
set corners $::env(ECO_CORNERS)
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set libs $::env(ECO_[string toupper $corner]_LIBS)
    foreach lib $libs {
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $lib
        } else {
            read_liberty $lib
        }
    }
}
read_def $::env(ECO_BASE_DEF)
if {[llength $corners] > 1} {
    foreach corner $corners {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
} else {
    read_spef $::env(ECO_SPEF)
}

# ============================================================================
# Port budgets
# ============================================================================

# Sign-off times one corner a session, so the register that the port
# budgets count from (at_mean_arrival) is the one nearest the mean at that
# corner alone, and the two corners choose different registers. With both
# corners loaded here, the setup budgets (-max) count from the slow
# corner's choice and the hold budgets (-min) from the fast one's.
proc clock_sinks {clock} {
    if {[info commands ::clock_arrival::sinks] ne ""} {
        return [::clock_arrival::sinks $clock]
    }
    lassign [::clock_arrival::measure $clock] name pins means
    set found {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $rising $name]} {
            dict for {corner time} [dict get $rising $name] {
                dict set found $corner $pin $time
            }
        }
    }
    return $found
}

proc nearest_register {clock corner} {
    set found [clock_sinks $clock]
    if {![dict exists $found $corner]} {
        error "timing_eco: no clock arrival at corner $corner (corners [dict keys $found])"
    }
    set pins [dict get $found $corner]
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / double([dict size $pins])}]
    set ranked {}
    dict for {pin time} $pins {
        lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
    }
    lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2
}

set references [dict create]
proc port_delay {real args} {
    upvar #0 references references
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0} {
        return [$real {*}$args]
    }
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    set sides {}
    foreach side {max min} {
        if {[lsearch -exact $args -$side] >= 0} {
            lappend sides $side
        }
    }
    if {$sides eq ""} {
        set sides {max min}
    }
    foreach side $sides {
        set corner [dict get {max slow min fast} $side]
        if {![dict exists $references $clock $corner]} {
            set pin [nearest_register $clock $corner]
            dict set references $clock $corner $pin
            puts "timing_eco: $side budgets of $clock count from [get_full_name $pin] ($corner)"
        }
        set call [lreplace $args [expr {$at + 1}] [expr {$at + 1}] [dict get $references $clock $corner]]
        if {[lsearch -exact $call -$side] < 0} {
            set call [linsert $call 0 -$side]
        }
        $real {*}$call
    }
}
if {[llength $corners] > 1} {
    foreach command {set_input_delay set_output_delay} {
        rename ::$command ::real_$command
        interp alias {} ::$command {} port_delay ::real_$command
    }
}

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set pass  $::env(ECO_PASS)
set mode  $::env(ECO_MODE)

# ============================================================================
# Classes and targets
# ============================================================================

# Targets in ps by class of end, as "class hold setup" triples
set targets [dict create]
foreach {class hold setup} $::env(ECO_TARGETS) {
    dict set targets $class [list $hold $setup]
}
foreach class {input tile strip output} {
    if {![dict exists $targets $class]} {
        error "timing_eco: ECO_TARGETS gives no target for class $class"
    }
}

# An end at an output port, at a tile's pin, at a strip register from an
# input port, or at a strip register from a register
proc end_class {path_end} {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} {
        return output
    }
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_macro]} {
        return tile
    }
    set start [get_property $path_end startpoint]
    if {[get_property $start is_port]} {
        return input
    }
    return strip
}

proc worst_by_class {side} {
    set worst [dict create]
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 200] {
        set class [end_class $path_end]
        set slack [expr {[get_property $path_end slack] * 1.0}]
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack [get_full_name [get_property $path_end endpoint]]]
        }
    }
    return $worst
}

proc class_table {title {channel stdout}} {
    upvar #0 pass pass mode mode corners corners
    set hold [worst_by_class min]
    set setup [worst_by_class max]
    puts "timing_eco: pass $pass, $mode at $corners, $title"
    puts $channel [format "%-6s %-10s %-7s %10s %10s  %s" mode corner class "hold ps" "setup ps" \
                       "worst hold end / worst setup end"]
    foreach class {input tile strip output} {
        set h [expr {[dict exists $hold $class] ? [lindex [dict get $hold $class] 0] : "-"}]
        set s [expr {[dict exists $setup $class] ? [lindex [dict get $setup $class] 0] : "-"}]
        set names [list [expr {[dict exists $hold $class] ? [lindex [dict get $hold $class] 1] : "-"}] \
                        [expr {[dict exists $setup $class] ? [lindex [dict get $setup $class] 1] : "-"}]]
        puts $channel [format "%-6s %-10s %-7s %10s %10s  %s" $mode [join $corners +] $class \
                           [expr {$h eq "-" ? "-" : [format %.2f $h]}] \
                           [expr {$s eq "-" ? "-" : [format %.2f $s]}] [join $names " / "]]
    }
}

# ============================================================================
# Mends
# ============================================================================

set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set chain_cells [concat $delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L}]

# Worst hold and setup ends of a pin, each with its class
proc pin_score {pin} {
    upvar #0 targets targets
    set score 1e9
    foreach side {min max} index {0 1} {
        foreach path_end [find_timing_paths -path_delay $side -to $pin \
                              -endpoint_path_count 1 -group_path_count 1] {
            set target [lindex [dict get $targets [end_class $path_end]] $index]
            set score [expr {min($score, [get_property $path_end slack] - $target)}]
        }
    }
    return $score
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
        if {![regexp {^(BUFx|HB)} [master_of $inst]] || [get_property $inst is_macro]} {
            break
        }
        lappend chain $inst
        set load [get_pins -of_objects $inst -filter "direction == input"]
    }
    return $chain
}

set inserted {}
set serial 0

# Best single change for one end: a chain cell of another size, or a new
# delay cell in front of the pin where hold is short. Returns 1 if it made one.
proc mend_end {pin hold_short} {
    upvar #0 chain_cells chain_cells delay_cells delay_cells inserted inserted serial serial pass pass \
        mode mode
    set best_score [pin_score $pin]
    set best_move {}
    foreach inst [feeding_chain $pin] {
        set master [master_of $inst]
        foreach cell $chain_cells {
            if {$cell eq $master} {
                continue
            }
            replace_cell $inst $cell
            set trial [pin_score $pin]
            if {$trial > $best_score + 0.05} {
                set best_score $trial
                set best_move [list $inst $cell]
            }
        }
        replace_cell $inst $master
    }
    if {$best_score < 0 && $hold_short} {
        set name eco_timing_${pass}_${mode}_[incr serial]
        set delay [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $pin] \
                       -buffer_name $name -net_name $name]
        set delay_cell ""
        foreach cell $delay_cells {
            replace_cell $delay $cell
            set trial [pin_score $pin]
            if {$trial > $best_score + 0.05} {
                set best_score $trial
                set delay_cell $cell
            }
        }
        if {$delay_cell ne ""} {
            replace_cell $delay $delay_cell
            lappend inserted [list [get_full_name $delay] [get_full_name $pin]]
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

proc short_ends {} {
    upvar #0 targets targets
    set ends [dict create]
    foreach side {min max} index {0 1} {
        foreach path_end [find_timing_paths -path_delay $side -slack_max 40 \
                              -group_path_count 100000 -endpoint_path_count 1] {
            set target [lindex [dict get $targets [end_class $path_end]] $index]
            if {[get_property $path_end slack] < $target} {
                set pin [get_property $path_end endpoint]
                set name [get_full_name $pin]
                dict set ends $name [expr {[dict exists $ends $name] ? 1 : ($side eq "min")}]
            }
        }
    }
    return $ends
}

# ============================================================================
# Pass
# ============================================================================

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

class_table "before, sign-off's extraction"
if {[info exists ::env(ECO_REPORT)]} {
    report_checks {*}$::env(ECO_REPORT) -format full_clock_expanded -fields {slew cap fanout} -digits 4
}

# A judging pass writes its table and stops
if {[llength $corners] == 1} {
    set summary [open $::env(ECO_SUMMARY) w]
    class_table "judged" $summary
    close $summary
    exit
}
set ends [short_ends]
puts "timing_eco: pass $pass, [dict size $ends] ends short of their class's target"

set changes 0
set unmended {}
dict for {name hold_short} $ends {
    set pin [get_pins $name]
    if {[get_property $pin is_port]} {
        lappend unmended $name
        continue
    }
    for {set round 0} {$round < 3 && [pin_score $pin] < 0} {incr round} {
        if {![mend_end $pin $hold_short]} {
            break
        }
        incr changes
    }
    if {[pin_score $pin] < 0} {
        lappend unmended $name
    }
}
puts "timing_eco: pass $pass, $changes changes, [llength $unmended] ends left short\
      on estimated wires: [lrange $unmended 0 9]"
class_table "after, new wires unextracted"

# ============================================================================
# Patch
# ============================================================================

# A new cell stands at the pin that it feeds, and the router's session
# legalizes it there.
set patch [open $::env(ECO_PATCH) w]
puts $patch "# Written by flow/banff_rtr/timing_eco.tcl, pass $pass, from [file tail $::env(ECO_BASE_DEF)]."
puts $patch ""
puts $patch {set block [ord::get_db_block]}
puts $patch {set db    [ord::get_db]}
puts $patch {
proc eco_pin {block inst_name pin} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "timing patch: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "timing patch: no pin $inst_name/$pin" }
    return $iterm
}
}

set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        puts $patch "\[$block findInst {$name}\] swapMaster \[\$db findMaster [[$inst getMaster] getName]\]"
        incr resized
    }
}
foreach {item} $inserted {
    lassign $item name load
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set cut [string last / $load]
    set load_inst [string range $load 0 [expr {$cut - 1}]]
    set load_pin [string range $load [expr {$cut + 1}] end]
    set box [[[$block findInst $load_inst] findITerm $load_pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $patch ""
    puts $patch "set inst \[odb::dbInst_create \$block \[\$db findMaster [[$inst getMaster] getName]\] $name\]"
    puts $patch "\$inst setLocation $x $y"
    puts $patch "\$inst setPlacementStatus PLACED"
    puts $patch "set net \[odb::dbNet_create \$block [$output getName]\]"
    puts $patch "\[eco_pin \$block {$load_inst} $load_pin\] disconnect"
    puts $patch "\[eco_pin \$block {$load_inst} $load_pin\] connect \$net"
    puts $patch "\[\$inst findITerm A\] connect \[\$block findNet {[$input getName]}\]"
    puts $patch "\[\$inst findITerm Y\] connect \$net"
}
close $patch

set summary [open $::env(ECO_SUMMARY) w]
puts $summary [format "%-20s %d" "ends short" [dict size $ends]]
puts $summary [format "%-20s %d" "cells resized" $resized]
puts $summary [format "%-20s %d" "cells inserted" [llength $inserted]]
puts $summary [format "%-20s %d" "ends left short" [llength $unmended]]
close $summary
puts "timing_eco: pass $pass, patch with $resized resized and [llength $inserted] inserted cells"
