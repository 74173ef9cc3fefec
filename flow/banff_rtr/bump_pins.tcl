# ----------------------------------------------------------------------------
# bump_pins.tcl
# Supply pins under the bumps, after the power grid
# ----------------------------------------------------------------------------

# pdngen makes supply pins wherever its wires meet the die edge, which
# would feed the grid from the edges. They are replaced by M9 pins on the
# straps under each bump's 16 um pad, the same points that sign-off takes
# as the grid's sources. pdn.tcl has set the bump grid.
global block dbu die_width die_height bump_pitch

set pad 16.0

foreach name {VDD VSS} {
    foreach pin [[$block findBTerm $name] getBPins] {
        odb::dbBPin_destroy $pin
    }
}

set rows [expr {max(1, round($die_height / $bump_pitch))}]
set columns [expr {max(1, round($die_width / $bump_pitch))}]
set first_x [first_bump $die_width $bump_pitch]
set first_y [first_bump $die_height $bump_pitch]

set m9 [[ord::get_db_tech] findLayer M9]
set made 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
        set x [expr {round(($first_x + $column * $bump_pitch) * $dbu)}]
        set y [expr {round(($first_y + $row * $bump_pitch) * $dbu)}]
        set half [expr {round($pad / 2 * $dbu)}]
        set bterm [$block findBTerm $name]
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $m9} {
                    continue
                }
                if {[$wire xMax] < $x - $half || [$wire xMin] > $x + $half} {
                    continue
                }
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $m9 [$wire xMin] [expr {$y - $half}] \
                    [$wire xMax] [expr {$y + $half}]
                $pin setPlacementStatus FIRM
                incr made
            }
        }
    }
}
puts "bump_pins: $made M9 pins under [expr {$rows * $columns}] bumps"
