# ----------------------------------------------------------------------------
# strip_use.tcl
# Cell use of the control strip
# ----------------------------------------------------------------------------

# The strip lies between tiles 3 and 4, less the channels, which the soft
# blockages mark. Fill and decap cells are left out, taps are counted.
# Returns {width height cells cell_area utilization} in um, um2 and %.
proc strip_use {block} {
    set dbu [$block getDbUnitsPerMicron]
    set west_tile [[$block findInst u_tile3] getBBox]
    set east_tile [[$block findInst u_tile4] getBBox]
    set strip_west  [$west_tile xMax]
    set strip_east  [$east_tile xMin]
    set strip_south [$west_tile yMin]
    set strip_north [$west_tile yMax]
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        if {[$box xMin] == $strip_west} {
            set strip_west [$box xMax]
        } elseif {[$box xMax] == $strip_east} {
            set strip_east [$box xMin]
        }
    }

    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x > $strip_west && $x < $strip_east && $y > $strip_south && $y < $strip_north} {
            set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
            incr cells
        }
    }
    set strip_area [expr {double($strip_east - $strip_west) * ($strip_north - $strip_south)}]
    list [expr {($strip_east - $strip_west) / double($dbu)}] \
         [expr {($strip_north - $strip_south) / double($dbu)}] \
         $cells [expr {$cell_area / $dbu / $dbu}] [expr {100 * $cell_area / $strip_area}]
}
