# ----------------------------------------------------------------------------
# before_global_route.tcl
# Clock layers and trunk rule ahead of global routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] trunk_rule.tcl]

# Clock layers as in the tree's steps
set_routing_layers -signal $::env(RTR_SIGNAL_LAYERS) -clock $::env(RTR_CLOCK_LAYERS)

# With a rule of 0.16 um wires the trunk found too few tracks on M6 and M7
# between the straps, and global routing took it down to M4. The trunk is
# routed globally without its rule, and after_global_route gives it back
# for the estimate and detailed routing.
set ::trunk_nets [trunk_nets]
set ::trunk_rule [make_trunk_rule]
release_trunk_rule $::trunk_nets
