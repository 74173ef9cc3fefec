# ----------------------------------------------------------------------------
# tile_power.tcl
# Tile power on its routed netlist from recorded activity
# ----------------------------------------------------------------------------

set report $::env(POWER_REPORT)

# ============================================================================
# Libraries, netlist and parasitics
# ============================================================================

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
read_verilog $::env(POWER_NETLIST)
link_design banff_tile

read_spef $::env(POWER_SPEF)

# ============================================================================
# Constraints
# ============================================================================

# The flow's final SDC holds the clock, its propagation, scan_en held low,
# and the drivers and loads of the ports.
read_sdc $::env(POWER_SDC)

# ============================================================================
# Activity
# ============================================================================

# The recorded nets carry their activity to every pin on them, so nothing is
# left to the timer's propagation from default input activity. Pins of the
# ungated clock tree keep the clock's own activity, which the timer puts
# ahead of a set one and which the run's clock equals.
source $::env(POWER_ACTIVITY)

set leaf_pins 0
set annotated 0
foreach instance [get_cells *] {
    if {[get_property $instance is_hierarchical] || [$instance liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr leaf_pins
        if {[lindex [get_property $pin activity] 2] in {user clock}} {
            incr annotated
        }
    }
}

# ============================================================================
# Reports
# ============================================================================

set out [open $report w]
puts $out [format "%-20s %s" "clock period (ns)" [get_property [get_clocks clk] period]]
puts $out [format "%-20s %d found %d" "saif nets" $saif_nets $found_nets]
puts $out [format "%-20s %d annotated %d" "leaf pins" $leaf_pins $annotated]
close $out

report_power -digits 6 >> $report
