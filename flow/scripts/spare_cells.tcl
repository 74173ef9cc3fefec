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

    # Gates in one row left to right, flops in the row below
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

foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
puts [format "spare_cells: %d groups, %d gates, %d flops, %d tie cells, %.2f um2" \
          $groups $gate_count $flop_count $tie_count $area]
