# ----------------------------------------------------------------------------
# handoff_sdc.tcl
# Ports, pins and clocks that an SDC names, against a netlist
# ----------------------------------------------------------------------------

# Run in tclsh as: tclsh handoff_sdc.tcl PORT_LIST PIN_LIST SDC. The SDC is
# read as a timer reads it, and the SDC commands below record what it names.
# A file that it sources must lie beside it, and any other command fails.

namespace eval check {
    variable clocks {}
    variable matched 0
    variable unmatched {}
    variable counts {}
    variable delay_clocks {}
    variable references {}
}

lassign $argv port_list pin_list sdc_file
set ::check::folder [file dirname [file normalize $sdc_file]]

foreach {kind path} [list ports $port_list pins $pin_list] {
    set listing [open $path]
    set ::check::$kind [split [string trim [read $listing]] \n]
    close $listing
    foreach name [set ::check::$kind] {
        set ::check::${kind}_found($name) 1
    }
}

# ============================================================================
# Matching
# ============================================================================

# As in OpenSTA, only * and ? are wildcards, and brackets are bus indices.
proc check::match {kind patterns names {found ""}} {
    variable matched
    variable unmatched
    foreach pattern $patterns {
        if {[regexp {[*?]} $pattern]} {
            set glob [string map {\\ \\\\ [ \\[ ] \\]} $pattern]
            set hit [expr {[lsearch -glob $names $glob] >= 0}]
        } elseif {$found ne ""} {
            set hit [info exists ${found}($pattern)]
        } else {
            set hit [expr {$pattern in $names}]
        }
        if {$hit} {
            incr matched
        } else {
            lappend unmatched "$kind $pattern"
        }
    }
    return $patterns
}

proc check::record {command args} {
    dict incr ::check::counts $command
}

# ============================================================================
# SDC commands
# ============================================================================

proc get_ports {args} {
    check::match port [lindex $args end] $::check::ports ::check::ports_found
}

proc get_pins {args} {
    check::match pin [lindex $args end] $::check::pins ::check::pins_found
}

proc get_clocks {args} {
    check::match clock [lindex $args end] $::check::clocks
}

proc create_clock {args} {
    lappend ::check::clocks [lindex $args [expr {[lsearch $args -name] + 1}]]
}
interp alias {} create_generated_clock {} create_clock

proc all_inputs {args} {}
proc all_outputs {args} {}
proc all_clocks {args} {
    return $::check::clocks
}

foreach command {set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell
                 set_load set_false_path set_propagated_clock} {
    interp alias {} $command {} check::record $command
}

# A port delay without a clock is timed against nothing.
proc check::port_delay {command args} {
    record $command
    set at [lsearch -exact $args -clock]
    if {$at < 0} {
        error "$command without -clock on [lindex $args end]"
    }
    set clock [lindex $args $at+1]
    match clock $clock $::check::clocks
    lappend ::check::delay_clocks {*}$clock
    set at [lsearch -exact $args -reference_pin]
    if {$at >= 0} {
        lappend ::check::references {*}[lindex $args $at+1]
    }
}
interp alias {} set_input_delay {} check::port_delay set_input_delay
interp alias {} set_output_delay {} check::port_delay set_output_delay

# ============================================================================
# Everything else
# ============================================================================

rename source check::tcl_source
proc source {args} {
    set file [lindex $args end]
    if {![file isfile $file]} {
        error "sources $file, which does not exist"
    }
    set path [file normalize $file]
    if {[string first $::check::folder/ $path] != 0} {
        error "sources $file, which lies outside the hand-off"
    }
    uplevel 1 [list check::tcl_source $path]
}

proc unknown {command args} {
    error "unknown command $command"
}

# An SDC that defines a procedure needs its own code at the integrator's.
rename proc check::tcl_proc
check::tcl_proc proc {name args} {
    error "defines the procedure $name"
}

# ============================================================================
# Reading
# ============================================================================

if {[catch {source $sdc_file} message]} {
    puts "error $message"
    exit 1
}
foreach miss $::check::unmatched {
    puts "unmatched $miss"
}
set delays [expr {[dict exists $::check::counts set_input_delay] ? [dict get $::check::counts set_input_delay] : 0}]
incr delays [expr {[dict exists $::check::counts set_output_delay] ? [dict get $::check::counts set_output_delay] : 0}]
set summary "matched $::check::matched port, pin and clock patterns, clocks [lsort -unique $::check::clocks],\
             $delays port delay commands on [lsort -unique $::check::delay_clocks]"
if {[llength $::check::references]} {
    append summary " from [join [lsort -unique $::check::references] {, }]"
}
puts $summary
exit [expr {[llength $::check::unmatched] > 0}]
