# ----------------------------------------------------------------------------
# clock_common.tcl
# Procedures shared by the top's clock scripts
# ----------------------------------------------------------------------------

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ============================================================================
# Hand-built buffers
# ============================================================================

proc place_in_row {block inst x y} {
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set width [[$inst getMaster] getWidth]
        if {$x - $width / 2 < [$box xMin] || $x + $width / 2 > [$box xMax]} {
            continue
        }
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock_common: no row for [$inst getName] at $x $y"
    }
    set box [$best getBBox]
    set site [[$best getSite] getWidth]
    set left [expr {[$box xMin] + $site * round(($x - $width / 2.0 - [$box xMin]) / $site)}]
    $inst setOrient [$best getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
}

# A buffer named NAME drives the new net NAME_out.
proc clock_buffer {block db name cell input x y} {
    set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    place_in_row $block $inst $x $y
    return $output
}

# Repeaters at even steps along the band from X0 to X1, none further apart
# than SPACING, named NAME_1 upward. Returns the last net, the cells and
# their nets.
proc clock_repeaters {block db name cell input x0 x1 y spacing} {
    set count [expr {int(ceil(abs($x1 - $x0) / double($spacing))) - 1}]
    set net $input
    set cells {}
    set nets {}
    for {set step 1} {$step <= $count} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / ($count + 1)}]
        set net [clock_buffer $block $db ${name}_$step $cell $net $x $y]
        lappend cells ${name}_$step
        lappend nets $net
    }
    list $net $cells $nets
}

# ============================================================================
# Tile's own insertion
# ============================================================================

# {min mean max source} of the insertion from the tile's clock pin to its
# registers, from the tile's final report of one corner. Without the report,
# 250 ps is assumed at every register, the tile's share of the budget.
proc tile_insertion {report} {
    if {![file exists $report]} {
        return [list 250.0 250.0 250.0 "assumed, no report at $report"]
    }
    set listing [open $report]
    set found {}
    while {[gets $listing line] >= 0} {
        if {[regexp {^insertion (?:early |late )?(min|mean|max) \(ps\)\s+([-0-9.]+)} \
                $line -> key value]} {
            dict set found $key $value
        }
    }
    close $listing
    if {[dict size $found] != 3} {
        error "clock_common: no insertion min, mean and max in $report"
    }
    list [dict get $found min] [dict get $found mean] [dict get $found max] $report
}
