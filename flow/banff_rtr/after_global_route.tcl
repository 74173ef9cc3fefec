# ----------------------------------------------------------------------------
# after_global_route.tcl
# Trunk rule back on the global routes, and their timing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] trunk_rule.tcl]
source [file join [file dirname [info script]] clock_common.tcl]

# Trunk guides
# The stages of the strip's branch lie a few rows apart down the strip, so
# only the long nets of the trunk and spines are held to the upper layers.
set low {}
foreach {name length share} [guide_share $::trunk_nets {M6 M7}] {
    puts [format "after_global_route: %-24s %7.1f um of guides, %3.0f%% on M6 and M7" \
              $name $length [expr {100 * $share}]]
    if {![string match clock_strip_* $name] && $length > 20 && $share < 0.8} {
        lappend low "$name [format %.2f $share]"
    }
}
if {[llength $low] > 0} {
    error "after_global_route: long trunk nets under 80% on M6 and M7: [join $low {, }]"
}

# Trunk rule
# No repair runs on the global routes. Every repair step routes again the
# nets whose rule changed since their route, and took the trunk back down
# to M4 with its rule, where the estimate then put the tile pins 220 ps
# later and hold repair added 13,000 buffers. Timing is repaired after
# detailed routing instead.
apply_trunk_rule $::trunk_rule $::trunk_nets

# Estimated timing
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set tiles {}
for {set tile 0} {$tile < 8} {incr tile} {
    lappend tiles [get_property [get_pins u_tile$tile/clk] arrival_max_rise]
}
set strip {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
        lappend strip [get_property $pin arrival_max_rise]
    }
}
puts [format "after_global_route: tile pins %.1f to %.1f ps, strip registers %.1f ps mean" \
          [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles] [mean $strip]]

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -violators
