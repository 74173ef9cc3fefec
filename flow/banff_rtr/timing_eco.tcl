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

# Ends that the flat run read lower than sign-off in a comparison run
# (ECO_END_GAPS, written by scripts/end_gaps.py), each with its hold and
# setup gap in ps. Such an end's target is at least the flat run's bar
# (ECO_FLAT_FLOOR, its +2 ps and half a ps) plus its gap.
set end_gaps [dict create]
if {[info exists ::env(ECO_END_GAPS)] && $::env(ECO_END_GAPS) ne ""} {
    set stream [open $::env(ECO_END_GAPS)]
    foreach line [split [read $stream] "\n"] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]]
                || ![string is double -strict [lindex $line 2]]} {
            error "timing_eco: unparsed line of $::env(ECO_END_GAPS): $line"
        }
        dict set end_gaps [lindex $line 0] [lrange $line 1 2]
    }
    close $stream
    puts "timing_eco: [dict size $end_gaps] ends with a flat gap from $::env(ECO_END_GAPS)"
}

# The target of a path end, hold (index 0) or setup (1)
proc end_target {path_end index} {
    upvar #0 targets targets end_gaps end_gaps
    set target [lindex [dict get $targets [end_class $path_end]] $index]
    set name [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $end_gaps $name]} {
        set floor [expr {$::env(ECO_FLAT_FLOOR) + [lindex [dict get $end_gaps $name] $index]}]
        set target [expr {max($target, $floor)}]
    }
    return $target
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
# A setup pass (ECO_SETUP_PASS) times the slow corner alone and mends setup
# alone; the other passes mend hold and setup at both corners.
set setup_pass [expr {[info exists ::env(ECO_SETUP_PASS)] && $::env(ECO_SETUP_PASS) eq "1"}]
set score_sides [expr {$setup_pass ? {max 1} : {min 0 max 1}}]

proc pin_score {pin} {
    upvar #0 targets targets score_sides score_sides
    set score 1e9
    foreach {side index} $score_sides {
        foreach path_end [find_timing_paths -path_delay $side -to $pin \
                              -endpoint_path_count 1 -group_path_count 1] {
            set target [end_target $path_end $index]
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
                       -buffer_name $name -net_name ${name}_net]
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
    upvar #0 targets targets score_sides score_sides
    set ends [dict create]
    foreach {side index} $score_sides {
        foreach path_end [find_timing_paths -path_delay $side -slack_max 40 \
                              -group_path_count 100000 -endpoint_path_count 1] {
            set target [end_target $path_end $index]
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

# The netlist before the mends, which the patch is the difference from
proc netlist_state {block} {
    set masters [dict create]
    set pins [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set masters $name [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set pins [list $name [[$iterm getMTerm] getName]] [$net getName]
            }
        }
    }
    set ports [dict create]
    foreach bterm [$block getBTerms] {
        dict set ports [$bterm getName] [[$bterm getNet] getName]
    }
    list $masters $pins $ports
}
lassign [netlist_state $block] masters base_pins base_ports

class_table "before, sign-off's extraction"
if {[info exists ::env(ECO_REPORT)]} {
    report_checks {*}$::env(ECO_REPORT) -format full_clock_expanded -fields {slew cap fanout} -digits 4
}

# A judging pass writes its table and stops
if {[llength $corners] == 1 && !$setup_pass} {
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
    # A setup pass leaves the chain mends, which weigh hold too, to the
    # passes at both corners.
    if {[get_property $pin is_port] || $setup_pass} {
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
# Setup ends that no chain cell mends are logic paths, which the repair
# takes on by sizing, Vt and buffering. The spares and the clock network
# must stay as they are, and the DEF carries no dont-touch, so both are
# set here. The repair estimates the wires that it changes from the
# platform's wire values.
set setup_short 0
foreach name $unmended {
    if {[pin_score [get_pins $name]] < 0} {
        incr setup_short
    }
}
# The repair runs in setup passes alone: with both corners loaded it took
# over ten times as long a step (R038).
if {$setup_short > 0 && $setup_pass && $::env(ECO_REPAIR_SETUP)} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_touch [get_cells -quiet spare_*]
    set_dont_touch [get_cells -quiet clock*]
    set_dont_touch [get_cells -quiet clkbuf_*]
    # A larger register can find no place among its held neighbours in the
    # patch's legalization (R038); ECO_REPAIR_KEEP_REGISTERS keeps their size.
    if {$::env(ECO_REPAIR_KEEP_REGISTERS)} {
        set_dont_touch [all_registers]
    }
    set_dont_touch [get_nets -quiet clk*]
    set_dont_touch [get_nets -quiet clock*]
    # The repair's connection changes mark nets for the global router, which
    # must have routed the design once in this session.
    set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS)
    global_route -start_incremental
    # The repair aims at ECO_REPAIR_MARGIN, below the class targets, so that
    # it takes on the ends that sizing can mend (timing_eco.mk).
    set margin $::env(ECO_REPAIR_MARGIN)
    # ECO_REPAIR_ARGS adds options, such as -skip_buffering. A step that
    # stops the repair keeps the changes made before it: a buffering step
    # stopped it on R038's routed DEF (RSZ-0074, a tree from the global
    # routes that reached 1 of 5 pins).
    if {[catch {repair_timing -setup -setup_margin $margin -skip_buffer_removal \
                    -skip_vt_swap -skip_crit_vt_swap -max_passes 10 -max_utilization 90 \
                    {*}$::env(ECO_REPAIR_ARGS)} message]} {
        puts "timing_eco: pass $pass, the repair stopped: $message"
    }
    set still {}
    foreach name $unmended {
        if {[pin_score [get_pins $name]] < 0} {
            lappend still $name
        }
    }
    puts "timing_eco: pass $pass, setup repair on $setup_short ends, [llength $still] left short\
          on estimated wires"
    set unmended $still
}
# Setup ends still short on logic paths get the LVT cell of the same
# footprint for every RVT gate and register on their worst path. The pins
# stay where they are, so no wire changes, and the patch's route keeps such
# a swap in place without legalizing it (eco_route.tcl). Clock gates and
# latches keep their cell. Hold through the swapped cells is judged again in
# the next pass.
# The cells are gathered from every end's path first and swapped together,
# since each swap of a register sets the clock's timing to be found again.
set vt_swapped 0
set faster_cell [dict create]
foreach name $unmended {
    set pin [get_pins $name]
    if {[pin_score $pin] >= 0} {
        continue
    }
    foreach path_end [find_timing_paths -path_delay max -to $pin \
                          -endpoint_path_count 1 -group_path_count 1] {
        foreach point [get_property $path_end points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {[llength $cell] != 1 || [string match spare_* [get_full_name $cell]]
                || [string match clock* [get_full_name $cell]]} {
                continue
            }
            set master [master_of $cell]
            if {[regexp {^(ICG|DHL|DLL)} $master]} {
                continue
            }
            if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]
                && [[ord::get_db] findMaster $faster] ne "NULL"} {
                dict set faster_cell [get_full_name $cell] [list $cell $faster]
            }
        }
    }
}
dict for {name swap} $faster_cell {
    lassign $swap cell faster
    replace_cell $cell [lindex [get_lib_cells */$faster] 0]
    incr vt_swapped
}
if {$vt_swapped > 0} {
    set still {}
    foreach name $unmended {
        if {[pin_score [get_pins $name]] < 0} {
            lappend still $name
        }
    }
    puts "timing_eco: pass $pass, $vt_swapped cells to LVT on setup paths, [llength $still] ends left short"
    set unmended $still
}
class_table "after, new wires unextracted"

# ============================================================================
# Patch
# ============================================================================

# The patch is the netlist's difference: cells created where the repair
# placed them (the router's session legalizes them), cells removed or given
# another master, and each pin moved to its new net.
lassign [netlist_state $block] after_masters after_pins after_ports
if {$after_ports ne $base_ports} {
    error "timing_eco: the mends changed a port's net, which the patch cannot carry"
}
set patch [open $::env(ECO_PATCH) w]
puts $patch "# Written by flow/banff_rtr/timing_eco.tcl, pass $pass ($mode), from [file tail $::env(ECO_BASE_DEF)]."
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

proc eco_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}
}

set created 0
set resized 0
set removed_cells 0
dict for {name master} $after_masters {
    if {![dict exists $masters $name]} {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        puts $patch "set inst \[odb::dbInst_create \$block \[\$db findMaster $master\] {$name}\]"
        puts $patch "\$inst setLocation $x $y"
        puts $patch "\$inst setPlacementStatus PLACED"
        incr created
    } elseif {[dict get $masters $name] ne $master} {
        puts $patch "\[\$block findInst {$name}\] swapMaster \[\$db findMaster $master\]"
        incr resized
    }
}
dict for {name master} $masters {
    if {![dict exists $after_masters $name]} {
        puts $patch "odb::dbInst_destroy \[\$block findInst {$name}\]"
        incr removed_cells
    }
}
set moved 0
dict for {key net} $base_pins {
    if {![dict exists $after_pins $key] && [dict exists $after_masters [lindex $key 0]]} {
        puts $patch "\[eco_pin \$block {[lindex $key 0]} [lindex $key 1]\] disconnect"
        incr moved
    }
}
dict for {key net} $after_pins {
    if {[dict exists $base_pins $key] && [dict get $base_pins $key] eq $net} {
        continue
    }
    lassign $key inst_name pin
    if {[dict exists $base_pins $key]} {
        puts $patch "\[eco_pin \$block {$inst_name} $pin\] disconnect"
    }
    puts $patch "\[eco_pin \$block {$inst_name} $pin\] connect \[eco_net \$block {$net}\]"
    incr moved
}
# Nets left without a terminal
set nets_removed 0
foreach net [$block getNets] {
    dict set after_nets [$net getName] 1
}
foreach net [lsort -unique [dict values $base_pins]] {
    if {![dict exists $after_nets $net]} {
        puts $patch "odb::dbNet_destroy \[\$block findNet {$net}\]"
        incr nets_removed
    }
}
close $patch
set inserted [lrepeat $created {}]

set summary [open $::env(ECO_SUMMARY) w]
puts $summary [format "%-20s %d" "ends short" [dict size $ends]]
puts $summary [format "%-20s %d" "cells resized" $resized]
puts $summary [format "%-20s %d" "cells inserted" [llength $inserted]]
puts $summary [format "%-20s %d" "ends left short" [llength $unmended]]
close $summary
puts "timing_eco: pass $pass, patch with $created cells created, $resized resized,\
      $removed_cells removed and $moved pins moved"
