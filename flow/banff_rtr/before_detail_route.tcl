# ----------------------------------------------------------------------------
# before_detail_route.tcl
# Trunk rule made again ahead of detailed routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] trunk_rule.tcl]

set trunk [trunk_nets]
apply_trunk_rule [make_trunk_rule] $trunk
puts "before_detail_route: [llength $trunk] trunk nets on their rule"
