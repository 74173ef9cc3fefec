# ----------------------------------------------------------------------------
# cluster_fence.tcl
# Fence for the strip's configuration and allocation logic
# ----------------------------------------------------------------------------

# Global placement keeps the logic of SPARE_CLUSTER_UNITS inside
# CLUSTER_FENCE (um), so that the spare cluster over it keeps one size from
# netlist to netlist. Left free, the VC allocator went to the strip's west
# edge on one netlist and to its east edge on the next, and the cluster grew
# from 23 to 41 groups. after_global_place.tcl drops the fence again.
source [file join [file dirname [file normalize [info script]]] .. scripts cluster_logic.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set logic [cluster_logic $block $::env(SPARE_CLUSTER_UNITS)]

set fence [odb::dbRegion_create $block cluster_fence]
lassign $::env(CLUSTER_FENCE) west south east north
odb::dbBox_create $fence [expr {round($west * $dbu)}] [expr {round($south * $dbu)}] \
    [expr {round($east * $dbu)}] [expr {round($north * $dbu)}]
foreach name [dict keys $logic] {
    $fence addInst [$block findInst $name]
}
puts [format "cluster_fence: %d cells of %s in (%.2f %.2f) (%.2f %.2f)" \
          [dict size $logic] $::env(SPARE_CLUSTER_UNITS) $west $south $east $north]
