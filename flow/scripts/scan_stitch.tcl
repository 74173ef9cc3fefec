# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Stitch the scan chains by location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ============================================================================
# First placement
# ============================================================================

# With every pin fixed by the floorplan the flow skips its placement without
# pins, so a plain placement is made here for the chain order.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    global_placement -density [place_density_with_lb_addon]
}

# ============================================================================
# Chain order
# ============================================================================

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] \
         [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [centre $inst] x y
        lappend flops [list $inst $x $y]
    }
}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
set count [llength $flops]
if {$chains == 0 || $count < $chains} {
    error "scan_stitch: $count scan flops for $chains chains"
}

# Chain 0 takes the northmost quarter of the flops, and so on south. Each
# chain runs in lanes from east to west and back, in an even number of
# lanes, so that both of its ends lie at the east edge with its pins. A lane
# is four rows high.
set row_site [[lindex [$block getRows] 0] getSite]
set lane_units [expr {4 * [$row_site getHeight]}]
set by_height [lsort -real -decreasing -index 2 $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members [lrange $by_height $first $last]

    set top [lindex $members 0 2]
    set bottom [lindex $members end 2]
    set lanes [expr {max(2, 2 * round(($top - $bottom) / (2.0 * $lane_units)))}]
    set step [expr {max(1.0, double($top - $bottom + 1) / $lanes)}]

    set by_lane {}
    foreach flop $members {
        set lane [expr {min($lanes - 1, int(($top - [lindex $flop 2]) / $step))}]
        dict lappend by_lane $lane $flop
    }

    set order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        if {![dict exists $by_lane $lane]} {
            continue
        }
        set direction [expr {$lane % 2 == 0 ? "-decreasing" : "-increasing"}]
        foreach flop [lsort -real $direction -index 1 [dict get $by_lane $lane]] {
            lappend order [lindex $flop 0]
        }
    }
    lappend orders $order
}

# ============================================================================
# Stitching
# ============================================================================

source [file join [file dirname [info script]] scan_links.tcl]

set numbers {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend numbers $chain
}
stitch_chains $block $numbers $orders $::env(REPORTS_DIR)/scan_chains.txt
