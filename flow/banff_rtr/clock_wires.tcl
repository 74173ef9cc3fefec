# ----------------------------------------------------------------------------
# clock_wires.tcl
# Clock wire estimate for the top's tree
# ----------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, well above M4 and M5 where
# the strip's leaves are routed. Nets above the leaves are priced on the
# layers that global routing gives clocks, with their non-default rule.
set_wire_rc -clock -layers {M4 M5}
set_routing_layers -signal $::env(RTR_SIGNAL_LAYERS) -clock $::env(RTR_CLOCK_LAYERS)

# Trunk rule: wide M6 and M7 from the layers' width tables, at twice the
# spacing that this width needs
set trunk_width   {M6:M7 0.16}
set trunk_spacing {M6:M7 0.144}

# The estimate prices only rules made in the session, and a rule read with
# the database counts as the default one (157 ps to the strip's centre at
# the slow corner against 100). A session that reads a built trunk makes the
# rule again under a name of its own and gives it to the trunk's nets.
set ruled_nets {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "CLOCK_TRUNK"} {
        lappend ruled_nets [$net getName]
    }
}
if {[llength $ruled_nets] > 0} {
    create_ndr -name CLOCK_TRUNK_ESTIMATE -width $trunk_width -spacing $trunk_spacing
    foreach name $ruled_nets {
        assign_ndr -ndr CLOCK_TRUNK_ESTIMATE -net $name
    }
}
