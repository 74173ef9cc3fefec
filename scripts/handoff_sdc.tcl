# ----------------------------------------------------------------------------
# handoff_sdc.tcl
# Ports and clocks that an SDC names, against a netlist
# ----------------------------------------------------------------------------

# Run in tclsh as: tclsh handoff_sdc.tcl PORT_LIST SDC. The SDC runs with
# every timing command stubbed out, so that its loops and variables give
# the patterns that the timer would see.

lassign $argv port_list sdc_file
set listing [open $port_list]
set ::ports [split [string trim [read $listing]] \n]
close $listing
set ::clocks {}
set ::matched 0
set ::unmatched {}

proc match {kind patterns names} {
    foreach pattern $patterns {
        if {[llength [lsearch -all -glob $names $pattern]] == 0} {
            lappend ::unmatched "$kind $pattern"
        } else {
            incr ::matched
        }
    }
    return $patterns
}

proc get_ports {args} {
    match port [lindex $args end] $::ports
}

proc get_clocks {args} {
    match clock [lindex $args end] $::clocks
}

proc create_clock {args} {
    lappend ::clocks [lindex $args [expr {[lsearch $args -name] + 1}]]
}
interp alias {} create_generated_clock {} create_clock

proc all_inputs {args} {}
proc all_outputs {args} {}

# The helper that the SDC sources measures the built tree, which is not
# here, so its procedures answer nothing.
rename source real_source
proc source {file} {}
proc unknown {args} {}

if {[catch {real_source $sdc_file} message]} {
    puts "error $message"
    exit 1
}
foreach miss $::unmatched {
    puts "unmatched $miss"
}
puts "matched $::matched port and clock patterns, clocks [lsort -unique $::clocks]"
exit [expr {[llength $::unmatched] > 0}]
