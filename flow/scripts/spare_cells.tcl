# ----------------------------------------------------------------------------
# spare_cells.tcl
# Spare cell groups for later metal-only changes
# ----------------------------------------------------------------------------

# Groups go in after global placement, and detailed placement legalizes
# them with the rest. Rows and regions are found in the block: a level
# without partitions is one core region with flops in every group. At a
# level with partitions the widest gap between them is the strip, whose
# groups hold flops, and the rows above and below the partitions are the
# bands, whose groups hold gates only. The narrow gaps are channels and get
# no spare cell.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Rule
# ============================================================================

# A group's kinds. Gates are LVT, so that a patch wired over 15 um keeps
# its delay small, and the flops are the design's own scan flop.
set spare_gates {
    inv   INVx2_ASAP7_75t_L   2
    buf   BUFx2_ASAP7_75t_L   2
    nand  NAND2x1_ASAP7_75t_L 2
    nor   NOR2x1_ASAP7_75t_L  2
    aoi   AOI21x1_ASAP7_75t_L 1
    oai   OAI21x1_ASAP7_75t_L 1
    xor   XOR2x1_ASAP7_75t_L  1
}

# Band groups also hold a strong buffer for wires the length of a band,
# centred in the row below the gates, so that the group's centre stays put.
set spare_band_gates {
    strong BUFx6f_ASAP7_75t_L 1
}

set spare_flop spare_flop
set spare_flop_master SDFHx1_ASAP7_75t_R
set spare_flops_per_group 2
set spare_tie_master TIELOx1_ASAP7_75t_L

# Grid pitch inside a core region and the strip, and along the bands, in um.
# A pitch of at most 15 um across and down puts every row site within 15 um
# (x plus y) of a group's cells.
set spare_area_pitch 14.0
set spare_band_pitch 30.0

# ============================================================================
# Regions
# ============================================================================

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend partitions [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}

# Each region: name, box, pitch, whether its groups hold flops
set regions {}
if {[llength $partitions] == 0} {
    lappend regions [list core $core_box $spare_area_pitch 1]
} else {
    set partitions [lsort -real -index 0 $partitions]
    set south [tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 1}]]
    set north [tcl::mathfunc::max {*}[lmap box $partitions {lindex $box 3}]]

    set gaps {}
    for {set k 1} {$k < [llength $partitions]} {incr k} {
        lappend gaps [list [lindex $partitions [expr {$k - 1}] 2] [lindex $partitions $k 0]]
    }
    set widths [lmap gap $gaps {expr {[lindex $gap 1] - [lindex $gap 0]}}]
    set channel [tcl::mathfunc::min {*}$widths]
    set widest [lsearch -exact $widths [tcl::mathfunc::max {*}$widths]]
    lassign [lindex $gaps $widest] strip_west strip_east
    set strip_west [expr {$strip_west + $channel}]
    set strip_east [expr {$strip_east - $channel}]

    lassign $core_box core_west core_south core_east core_north
    lappend regions [list strip [list $strip_west $south $strip_east $north] $spare_area_pitch 1]
    lappend regions [list band_south [list $core_west $core_south $core_east $south] $spare_band_pitch 0]
    lappend regions [list band_north [list $core_west $north $core_east $core_north] $spare_band_pitch 0]
}

# ============================================================================
# Group places
# ============================================================================

# Groups stand at the centres of equal cells of the region, so that the
# farthest row site lies half a pitch away in each direction. A band is one
# row of groups along its middle.
set sites {}
foreach region $regions {
    lassign $region name box pitch with_flops
    lassign $box west south east north
    set columns [expr {max(1, int(ceil(($east - $west) / $pitch)))}]
    set rows    [expr {max(1, int(ceil(($north - $south) / $pitch)))}]
    if {[string match band* $name]} {
        set rows 1
    }
    set width  [expr {($east - $west) / $columns}]
    set height [expr {($north - $south) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend sites [list $name \
                [expr {$west + ($column + 0.5) * $width}] \
                [expr {$south + ($row + 0.5) * $height}] $with_flops]
        }
    }
}

# ============================================================================
# Cells
# ============================================================================

proc spare_inst {master_name name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare_cells: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "spare_cells: cannot create $name"
    }
    set dbu [$block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Every input of a group's gates hangs on one tie cell, and its flops on a
# second, so that the flops' net carries no dont_touch cell but its driver.
# The flops' clock pins are tied too, which keeps them out of the tree.
proc tie_inputs {inst net} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $net
        }
    }
}

proc tie_cell {master_name name net_name x y} {
    set block [ord::get_db_block]
    set tie [spare_inst $master_name $name $x $y]
    set net [odb::dbNet_create $block $net_name]
    foreach iterm [$tie getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            $iterm connect $net
        }
    }
    $tie setDoNotTouch 1
    return $net
}

set row_height 0.270
set groups 0
set gate_count 0
set flop_count 0
set tie_count 0
set area 0.0
foreach site $sites {
    lassign $site region x y with_flops
    set group [format "spare_g%03d" $groups]
    incr groups

    # Gates in one row left to right, flops or a band's strong buffer in
    # the row below
    set width 0.0
    foreach {kind master_name count} $spare_gates {
        set width [expr {$width + $count * [um [[$db findMaster $master_name] getWidth]]}]
    }
    set cursor [expr {$x - $width / 2}]
    set low [tie_cell $spare_tie_master ${group}_tie ${group}_low $cursor $y]
    set cursor [expr {$cursor + [um [[$db findMaster $spare_tie_master] getWidth]]}]
    incr tie_count
    foreach {kind master_name count} $spare_gates {
        for {set k 0} {$k < $count} {incr k} {
            set inst [spare_inst $master_name ${group}_${kind}_$k $cursor $y]
            tie_inputs $inst $low
            $inst setDoNotTouch 1
            set cursor [expr {$cursor + [um [[$inst getMaster] getWidth]]}]
            incr gate_count
        }
    }

    if {[string match band* $region]} {
        foreach {kind master_name count} $spare_band_gates {
            set master_width [um [[$db findMaster $master_name] getWidth]]
            set cursor [expr {$x - $count * $master_width / 2}]
            for {set k 0} {$k < $count} {incr k} {
                set inst [spare_inst $master_name ${group}_${kind}_$k $cursor [expr {$y - $row_height}]]
                tie_inputs $inst $low
                $inst setDoNotTouch 1
                set cursor [expr {$cursor + $master_width}]
                incr gate_count
            }
        }
    }

    if {$with_flops} {
        set flop_y [expr {$y - $row_height}]
        set cursor [expr {$x - $width / 2}]
        set flop_low [tie_cell $spare_tie_master ${group}_flop_tie ${group}_flop_low $cursor $flop_y]
        set cursor [expr {$cursor + [um [[$db findMaster $spare_tie_master] getWidth]]}]
        incr tie_count
        for {set k 0} {$k < $spare_flops_per_group} {incr k} {
            set inst [spare_inst $spare_flop_master ${group}_${spare_flop}_$k $cursor $flop_y]
            tie_inputs $inst $flop_low
            set cursor [expr {$cursor + [um [[$inst getMaster] getWidth]]}]
            incr flop_count
        }
    }
}

# ============================================================================
# Cluster
# ============================================================================

# At a level with partitions, SPARE_CLUSTER_UNITS names the units whose
# logic gets a dense cluster of groups of its own, each holding one of every
# kind in SPARE_CLUSTER_CELLS. The logic is the units' registers, found by
# their instance names, and every cell whose loads all lie in it.
set cluster_groups 0
set cluster_box {}
if {[llength $partitions] > 0 && [info exists ::env(SPARE_CLUSTER_UNITS)]} {
    source [file join [file dirname [info script]] cluster_logic.tcl]
    set logic [cluster_logic $block $::env(SPARE_CLUSTER_UNITS)]
    set queue [lmap name [dict keys $logic] {$block findInst $name}]

    # The box holds the middle three quarters of the logic's cells on each
    # axis, so that the few registers drawn out to the bands do not stretch
    # it along a tile. It stays inside the strip.
    set spare_cluster_trim 0.125
    set xs {}
    set ys {}
    foreach inst $queue {
        set box [$inst getBBox]
        lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set low  [expr {int($spare_cluster_trim * ([llength $xs] - 1))}]
    set high [expr {int((1 - $spare_cluster_trim) * ([llength $xs] - 1))}]
    lassign [lindex $regions 0 1] strip_west strip_south strip_east strip_north
    set cluster_box [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]

    # The groups cover the box widened by SPARE_CLUSTER_MARGIN on each side,
    # since the buffers and resized cells that the tree and the repairs add
    # to the logic after this placement stretch its box: on the layout of
    # runs/R029 its east edge moved 1.7 um from here to the routed top.
    set spare_cluster_margin [expr {[info exists ::env(SPARE_CLUSTER_MARGIN)] ? $::env(SPARE_CLUSTER_MARGIN) : 0.0}]
    set spare_cluster_east [expr {[info exists ::env(SPARE_CLUSTER_MARGIN_EAST)] ? $::env(SPARE_CLUSTER_MARGIN_EAST) : $spare_cluster_margin}]
    set west  [expr {max($strip_west, [lindex $xs $low] - $spare_cluster_margin)}]
    set east  [expr {min($strip_east, [lindex $xs $high] + $spare_cluster_east)}]
    set south [expr {max($strip_south, [lindex $ys $low] - $spare_cluster_margin)}]
    set north [expr {min($strip_north, [lindex $ys $high] + $spare_cluster_margin)}]

    # Groups stand in rows that alternate between n+1 and n groups, the
    # outer rows and columns on the box's edges. A row spacing h and a
    # spacing s along the rows keep every point within s/4 + h/2 (x plus
    # y) of a group, which must stay within the lattice reach. The reach
    # is kept 1.5 um inside the 10 um rule for the spread of a group's
    # cells, which stand fixed up to 1.6 um (x plus y) from its place; a
    # kind's offset seldom adds in full at the lattice's farthest points.
    # Both directions of the rows are tried, and the one with fewer groups
    # is kept.
    set spare_cluster_radius 8.5
    set best {}
    foreach {along_x across along} [list 1 [expr {$north - $south}] [expr {$east - $west}] \
                                         0 [expr {$east - $west}] [expr {$north - $south}]] {
        for {set rows 2} {$rows <= 2 + int(ceil($across / ($spare_cluster_radius / 2)))} {incr rows} {
            set spacing [expr {$across / ($rows - 1)}]
            set room [expr {4 * $spare_cluster_radius - 2 * $spacing}]
            if {$room <= 0} {
                continue
            }
            set per_row [expr {max(1, int(ceil($along / $room - 1e-9)))}]
            set count [expr {($rows + 1) / 2 * ($per_row + 1) + $rows / 2 * $per_row}]
            if {$best eq "" || $count < [lindex $best 0]} {
                set best [list $count $rows $per_row $along_x]
            }
        }
    }
    lassign $best count rows per_row rows_along_x

    set places {}
    for {set row 0} {$row < $rows} {incr row} {
        set offset [expr {$row % 2}]
        for {set k 0} {$k < $per_row + 1 - $offset} {incr k} {
            set along [expr {($k + 0.5 * $offset) / $per_row}]
            set across [expr {double($row) / ($rows - 1)}]
            if {$rows_along_x} {
                lappend places [list [expr {$west + $along * ($east - $west)}] \
                                     [expr {$south + $across * ($north - $south)}]]
            } else {
                lappend places [list [expr {$west + $across * ($east - $west)}] \
                                     [expr {$south + $along * ($north - $south)}]]
            }
        }
    }

    # A group's cells stand in four short rows centred on its place, the
    # widest dealt out first to the emptiest row, which keeps every kind
    # within about 1.5 um of the place.
    set spare_cluster_rows 4
    set cells [list tie $spare_tie_master]
    foreach {kind master_name} $::env(SPARE_CLUSTER_CELLS) {
        lappend cells $kind $master_name
    }
    set sized {}
    foreach {kind master_name} $cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare_cells: no master $master_name"
        }
        lappend sized [list $kind $master_name [um [$master getWidth]]]
    }
    set lines [lrepeat $spare_cluster_rows {}]
    set widths [lrepeat $spare_cluster_rows 0.0]
    foreach cell [lsort -real -decreasing -index 2 $sized] {
        set line [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
        lset lines $line [linsert [lindex $lines $line] end $cell]
        lset widths $line [expr {[lindex $widths $line] + [lindex $cell 2]}]
    }

    # Each line stands on a row of its own, on the row's sites and in its
    # orientation, clear of the fixed cells already there (the taps) and of
    # placement blockages, and
    # is fixed there (FIRM), so that no legalization of the flow moves a
    # kind away from its group's place. Left to the legalizer, the kinds
    # spread up to 3.3 um from their group's centre (runs/R029's layout).
    set dbu [$block getDbUnitsPerMicron]
    set row_at [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        dict set row_at $row_y [list $row_x [[$row getSite] getWidth] [$row getSiteCount] [$row getOrient]]
    }
    set fixed_at [dict create]
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} {
            set bbox [$inst getBBox]
            dict lappend fixed_at [$bbox yMin] [list [$bbox xMin] [$bbox xMax]]
        }
    }
    set row_pitch [expr {round($row_height * $dbu)}]
    foreach blockage [$block getBlockages] {
        set bbox [$blockage getBBox]
        dict for {row_y row} $row_at {
            if {$row_y + $row_pitch > [$bbox yMin] && $row_y < [$bbox yMax]} {
                dict lappend fixed_at $row_y [list [$bbox xMin] [$bbox xMax]]
            }
        }
    }

    foreach place $places {
        lassign $place x y
        set group [format "spare_c%03d" $cluster_groups]
        incr cluster_groups
        set low [odb::dbNet_create $block ${group}_low]
        # The lines' centres stand one row apart around the place
        set first_y [expr {round(($y - $spare_cluster_rows / 2.0 * $row_height) * $dbu / $row_pitch) * $row_pitch}]
        for {set line 0} {$line < $spare_cluster_rows} {incr line} {
            set line_y [expr {$first_y + $line * $row_pitch}]
            if {![dict exists $row_at $line_y]} {
                error "spare_cells: no row at [um $line_y] um for $group"
            }
            lassign [dict get $row_at $line_y] row_x site_width site_count orient
            set line_width [expr {round([lindex $widths $line] * $dbu)}]
            set cursor [expr {$row_x + round(($x * $dbu - $line_width / 2.0 - $row_x) / $site_width) * $site_width}]
            # Step east past any fixed cell that the line would overlap
            set moved 1
            while {$moved} {
                set moved 0
                set spans {}
                if {[dict exists $fixed_at $line_y]} {
                    set spans [dict get $fixed_at $line_y]
                }
                foreach span $spans {
                    lassign $span low_x high_x
                    if {$cursor < $high_x && $cursor + $line_width > $low_x} {
                        set cursor [expr {$row_x + int(ceil(double($high_x - $row_x) / $site_width)) * $site_width}]
                        set moved 1
                    }
                }
            }
            if {$cursor + $line_width > $row_x + $site_count * $site_width} {
                error "spare_cells: $group's line $line leaves its row"
            }
            if {$cursor < round($strip_west * $dbu) || $cursor + $line_width > round($strip_east * $dbu)} {
                error "spare_cells: $group's line $line leaves the strip"
            }
            foreach cell [lindex $lines $line] {
                lassign $cell kind master_name width
                if {$kind eq "tie"} {
                    set inst [spare_inst $master_name ${group}_tie [um $cursor] [um $line_y]]
                    foreach iterm [$inst getITerms] {
                        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                            $iterm connect $low
                        }
                    }
                    incr tie_count
                } else {
                    set inst [spare_inst $master_name ${group}_${kind}_0 [um $cursor] [um $line_y]]
                    tie_inputs $inst $low
                    incr gate_count
                }
                $inst setOrient $orient
                $inst setLocation $cursor $line_y
                $inst setPlacementStatus FIRM
                $inst setDoNotTouch 1
                set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
            }
            dict lappend fixed_at $line_y [list [expr {$cursor - $line_width}] $cursor]
        }
    }
    puts [format "spare_cells: cluster of %d groups over %d cells of %s, box (%.2f %.2f) (%.2f %.2f), groups over (%.2f %.2f) (%.2f %.2f), %d rows of groups" \
              $cluster_groups [dict size $logic] $::env(SPARE_CLUSTER_UNITS) {*}$cluster_box \
              $west $south $east $north $rows]
}

foreach inst [$block getInsts] {
    if {[string match spare_\[gc\]* [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
puts [format "spare_cells: %d groups, %d in the cluster, %d gates, %d flops, %d tie cells, %.2f um2" \
          [expr {$groups + $cluster_groups}] $cluster_groups $gate_count $flop_count $tie_count $area]
