# ----------------------------------------------------------------------------
# spare_delay.tcl
# Stage delay of each cluster spare kind at SS
# ----------------------------------------------------------------------------

# Each kind of SPARE_CLUSTER_CELLS drives SPARE_DELAY_WIRE um of signal wire
# into one input of SPARE_DELAY_LOAD, and a buffer as far ahead of it gives
# its inputs the slew of a like stage. Every input of the kind hangs on the
# buffer's net, so that the slowest arc is the one reported.

set wire   $::env(SPARE_DELAY_WIRE)
set report $::env(REPORTS_DIR)/spare_delay.rpt

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    if {[string match *asap7sc7p5t_28_* [file tail $lef]]} {
        read_lef $lef
    }
}
foreach lib $::env(SLOW_LIB_FILES) {
    if {[string match asap7sc7p5t_* [file tail $lib]]} {
        read_liberty $lib
    }
}

# ============================================================================
# Netlist
# ============================================================================

set db [ord::get_db]

proc pins_of {master_name direction} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare_delay: no master $master_name"
    }
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
            lappend names [$mterm getName]
        }
    }
    return $names
}

set driver_cell $::env(SPARE_DELAY_DRIVER)
set load_cell   $::env(SPARE_DELAY_LOAD)
set load_pin    [lindex [pins_of $load_cell INPUT] 0]
set driver_in   [lindex [pins_of $driver_cell INPUT] 0]
set driver_out  [lindex [pins_of $driver_cell OUTPUT] 0]
set load_out    [lindex [pins_of $load_cell OUTPUT] 0]

set ports {}
set body {}
foreach {kind cell} $::env(SPARE_CLUSTER_CELLS) {
    lappend ports in_$kind out_$kind
    set inputs [lmap pin [pins_of $cell INPUT] {string cat ".$pin" "(${kind}_in)"}]
    set output [lindex [pins_of $cell OUTPUT] 0]
    append body "  $driver_cell ${kind}_driver (.$driver_in\(in_$kind), .$driver_out\(${kind}_in));\n"
    append body "  $cell ${kind}_spare ([join $inputs {, }], .$output\(${kind}_out));\n"
    append body "  $load_cell ${kind}_load (.$load_pin\(${kind}_out), .$load_out\(out_$kind));\n"
}
set netlist $::env(OBJECTS_DIR)/spare_delay.v
set file [open $netlist w]
puts $file "module spare_delay ([join $ports {, }]);"
foreach {kind cell} $::env(SPARE_CLUSTER_CELLS) {
    puts $file "  input in_$kind;\n  output out_$kind;\n  wire ${kind}_in, ${kind}_out;"
}
puts $file $body
puts $file "endmodule"
close $file

read_verilog $netlist
link_design spare_delay

# ============================================================================
# Placement
# ============================================================================

# One row to a kind, the stages SPARE_DELAY_WIRE um apart pin to pin (x
# plus y), so that each net's estimate is that much wire.
set kinds [expr {[llength $::env(SPARE_CLUSTER_CELLS)] / 2}]
set length [expr {3 * $wire + 10}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 [expr {$length + 4}] [expr {2.16 * $kinds + 4}]] \
    -core_area [list 2 2 [expr {$length + 2}] [expr {2.16 * $kinds + 2}]]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_centre {inst pin} {
    set box [[[$inst getMaster] findMTerm $pin] getBBox]
    list [expr {[lindex [$inst getLocation] 0] + ([$box xMin] + [$box xMax]) / 2}] \
         [expr {[lindex [$inst getLocation] 1] + ([$box yMin] + [$box yMax]) / 2}]
}

proc place_after {inst pin from from_pin distance} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation 0 [lindex [$from getLocation] 1]
    lassign [pin_centre $from $from_pin] from_x from_y
    lassign [pin_centre $inst $pin] x y
    set run [expr {round($distance * $dbu) - abs($y - $from_y)}]
    $inst setLocation [expr {$from_x + $run - $x}] [lindex [$from getLocation] 1]
    $inst setPlacementStatus PLACED
}

set row 0
foreach {kind cell} $::env(SPARE_CLUSTER_CELLS) {
    set y [expr {round((2 + 2.16 * $row + 0.54) * $dbu)}]
    set driver [$block findInst ${kind}_driver]
    set spare  [$block findInst ${kind}_spare]
    set load   [$block findInst ${kind}_load]
    $driver setLocation [expr {round(2.5 * $dbu)}] $y
    $driver setPlacementStatus PLACED
    place_after $spare [lindex [pins_of $cell INPUT] 0] $driver $driver_out $wire
    place_after $load $load_pin $spare [lindex [pins_of $cell OUTPUT] 0] $wire
    incr row
}
make_tracks
place_pins -hor_layers M4 -ver_layers M5

# ============================================================================
# Timing
# ============================================================================

source $::env(SET_RC_TCL)
estimate_parasitics -placement

create_clock -name virtual -period 1000
set_input_delay  0 -clock virtual [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]
set_input_transition 40 [all_inputs]

set file [open $report w]
puts $file [format "%-7s %-24s %9s %9s %9s %10s" kind cell "in slew" "stage" "cell" "load slew"]
puts $file [format "%-7s %-24s %9s %9s %9s %10s" "" "" ps ps ps ps]
foreach {kind cell} $::env(SPARE_CLUSTER_CELLS) {
    set path [lindex [find_timing_paths -from [get_ports in_$kind] -to [get_ports out_$kind] \
                          -path_delay max] 0]
    set start ""
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        set slew [get_property [get_property $point pin] slew_max]
        if {[string match ${kind}_spare/* $pin] && $start eq ""} {
            set start $arrival
            set in_slew $slew
        } elseif {$pin eq "${kind}_spare/[lindex [pins_of $cell OUTPUT] 0]"} {
            set out $arrival
        } elseif {$pin eq "${kind}_load/$load_pin"} {
            set end $arrival
            set end_slew $slew
        }
    }
    puts $file [format "%-7s %-24s %9.1f %9.1f %9.1f %10.1f" $kind $cell $in_slew \
                    [expr {$end - $start}] [expr {$out - $start}] $end_slew]
}
close $file
puts [exec cat $report]
