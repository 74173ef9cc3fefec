# ----------------------------------------------------------------------------
# close_channels.tcl
# Hard blockages in the channels, clear of their tap cells
# ----------------------------------------------------------------------------

# Detailed placement ignores the channels' soft blockages and pushes the
# logic crowding a tile's control pins into the channel rows. Until the
# clock tree, each channel is also closed by hard blockages, which leave out
# the columns of its fixed tap cells, because a tap under a hard blockage
# fails the placement check. The gaps are a tap wide, too narrow for a cell.
set block [ord::get_db_block]
set channels {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend channels [$blockage getBBox]
    }
}

set pieces 0
foreach channel $channels {
    set taps {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] <= [$channel xMin] || [$cell xMin] >= [$channel xMax] ||
            [$cell yMax] <= [$channel yMin] || [$cell yMin] >= [$channel yMax]} {
            continue
        }
        lappend taps [list [$cell xMin] [$cell xMax]]
    }

    set west [$channel xMin]
    foreach tap [lsort -integer -index 0 $taps] {
        lassign $tap tap_west tap_east
        if {$tap_west > $west} {
            odb::dbBlockage_create $block $west [$channel yMin] $tap_west [$channel yMax]
            incr pieces
        }
        set west [expr {max($west, $tap_east)}]
    }
    if {$west < [$channel xMax]} {
        odb::dbBlockage_create $block $west [$channel yMin] [$channel xMax] [$channel yMax]
        incr pieces
    }
}
puts "close_channels: [llength $channels] channels closed by $pieces hard blockages"
