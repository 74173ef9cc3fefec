# ----------------------------------------------------------------------------
# clock_wires.tcl
# Clock wire estimate for the top's tree
# ----------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, well above M4 and M5 where
# the strip's leaves are routed. Nets above the leaves are priced on the
# layers that global routing gives clocks, with their non-default rule.
set_wire_rc -clock -layers {M4 M5}
set_routing_layers -signal $::env(RTR_SIGNAL_LAYERS) -clock $::env(RTR_CLOCK_LAYERS)

# Trunk rule: M6 and M7 at their default width and twice their spacing.
# Sign-off's extraction rules hold one width a layer and read a wider wire
# at that width, so repeaters, not width, hold the trunk's delay and slew.
set ::trunk_width   {M6:M7 0.032}
set ::trunk_spacing {M6:M7 0.064}

# The placement estimate prices clock wires on M4 and M5, whose resistance
# is 1.6 times that of M6 and M7, and scales it by the width of a net's
# rule. At the drawn width it put the tile pins 35 ps later than the routed
# trunk (R018), so the trunk is priced at 1.6 times the drawn width.
set ::trunk_estimate_width {M6:M7 0.052}

# The estimate prices only rules made in the session, and a rule read with
# the database counts as the default one. Every session that estimates the
# trunk makes its estimate rule under a name of its own.
proc price_trunk {names} {
    set count 0
    foreach rule [[ord::get_db_block] getNonDefaultRules] {
        if {[string match CLOCK_TRUNK_ESTIMATE* [$rule getName]]} {
            incr count
        }
    }
    set rule CLOCK_TRUNK_ESTIMATE_$count
    create_ndr -name $rule -width $::trunk_estimate_width -spacing $::trunk_spacing
    foreach name $names {
        assign_ndr -ndr $rule -net $name
    }
}

set ruled_nets {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [string match CLOCK_TRUNK* [$rule getName]]} {
        lappend ruled_nets [$net getName]
    }
}
if {[llength $ruled_nets] > 0} {
    price_trunk $ruled_nets
}
