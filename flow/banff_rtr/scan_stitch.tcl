# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Stitch the strip's scan chains by location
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
# Strip chains
# ============================================================================

# The RTL wires the tiles' chains through their macros, so the strip takes
# every chain whose scan_in port reaches no tile.
set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set to_tile 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set to_tile 1
            }
        }
    }
    if {!$to_tile} {
        lappend chains $chain
    }
}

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
set count [llength $flops]
if {[llength $chains] == 0 || $count < [llength $chains]} {
    error "scan_stitch: $count scan flops for chains {$chains}"
}

# ============================================================================
# Chain order
# ============================================================================

# The strip's scan_in ports stand in the middle of its north edge and its
# scan_out ports below them on the south edge. The chains take the flops in
# slabs from west to east, and each runs in lanes from north to south, the
# first lane away from the middle. An even number of lanes brings both ends
# to the middle side of its slab. A lane is four rows high.
set sum 0.0
foreach flop $flops {
    set sum [expr {$sum + [lindex $flop 1]}]
}
set middle [expr {$sum / $count}]

set row_site [[lindex [$block getRows] 0] getSite]
set lane_units [expr {4 * [$row_site getHeight]}]
set by_x [lsort -real -increasing -index 1 $flops]
set orders {}
for {set slab 0} {$slab < [llength $chains]} {incr slab} {
    set first [expr {$slab * $count / [llength $chains]}]
    set last [expr {($slab + 1) * $count / [llength $chains] - 1}]
    set members [lsort -real -decreasing -index 2 [lrange $by_x $first $last]]

    set west [lindex $by_x $first 1]
    set east [lindex $by_x $last 1]
    set outward [expr {($west + $east) / 2.0 < $middle ? "-decreasing" : "-increasing"}]
    set inward [expr {$outward eq "-decreasing" ? "-increasing" : "-decreasing"}]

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
        set direction [expr {$lane % 2 == 0 ? $outward : $inward}]
        foreach flop [lsort -real $direction -index 1 [dict get $by_lane $lane]] {
            lappend order [lindex $flop 0]
        }
    }
    lappend orders $order
}

# ============================================================================
# Stitching
# ============================================================================

source [file join [file dirname [info script]] .. scripts scan_links.tcl]

stitch_chains $block $chains $orders $::env(REPORTS_DIR)/scan_chains.txt
