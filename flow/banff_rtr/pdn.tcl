# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid of banff_rtr, M1 to M9
# ----------------------------------------------------------------------------

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Bump columns and rows
# ============================================================================

# Bumps stand on a 50 um checkerboard laid symmetrically over the die. The
# M9 straps of each net repeat every 5 um, VDD 1.25 um west and VSS 1.25 um
# east of every bump column, so three straps of each net pass under each
# 16 um pad. M8 follows the bump rows in the same way. At 1.5 um and 1 um
# apart the straps stay below the width that needs two cuts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_west  [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]

set bump_pitch 50.0
set strap_pitch 5.0
set wide_strap 1.5

proc first_bump {length pitch} {
    set count [expr {max(1, round($length / $pitch))}]
    return [expr {($length - $pitch * $count) / 2 + $pitch / 2}]
}

# pdngen measures a strap's offset from the core's edge to its centre line.
proc strap_offset {bump edge pitch} {
    set centre [expr {$bump - $pitch / 4 - $edge}]
    return [expr {$centre - $pitch * floor($centre / $pitch)}]
}

set m9_offset [strap_offset [first_bump $die_width $bump_pitch] $core_west $strap_pitch]
set m8_offset [strap_offset [first_bump $die_height $bump_pitch] $core_south $strap_pitch]
set wide_spacing [expr {$strap_pitch / 2 - $wide_strap}]

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

# Rails and the strip's own straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5

# M6 straps cross the tiles and land on their M5 supply pins, in VDD and
# VSS pairs at minimum spacing. The grid analysis draws each tile's current
# at the middle of each of its supply pins, and the VDD and VSS pins have
# their middles at one height. That height is put in the gap of a pair, so
# that each net's node lies at the edge of its own strap. M7 stands under
# the M9 straps, so that the stack from the bumps down is straight.
set m6_width   0.576
set m6_spacing 0.072
set m6_pitch   2.16

proc tile_pin_middle {block net_name} {
    set heights {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set bottom [[$inst getBBox] yMin]
        set height [$master getHeight]
        set orient [$inst getOrient]
        foreach mterm [$master getMTerms] {
            if {[$mterm getName] ne $net_name} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
                    switch $orient {
                        R0 - MY { lappend heights [expr {$bottom + $middle}] }
                        MX - R180 { lappend heights [expr {$bottom + $height - $middle}] }
                        default { error "pdn: tile [$inst getName] stands in $orient" }
                    }
                }
            }
        }
    }
    set heights [lsort -unique -integer $heights]
    if {[llength $heights] != 1} {
        error "pdn: the tiles' $net_name pins have [llength $heights] middle heights: $heights"
    }
    return [lindex $heights 0]
}

set pin_middle [tile_pin_middle $block VDD]
if {[tile_pin_middle $block VSS] != $pin_middle} {
    error "pdn: the tiles' VDD and VSS pins have their middles at different heights"
}
set pin_middle [expr {$pin_middle / double($dbu)}]
set m6_vdd_centre [expr {$pin_middle - $m6_spacing / 2 - $m6_width / 2}]
set m6_offset [expr {$m6_vdd_centre - $core_south \
                     - $m6_pitch * floor(($m6_vdd_centre - $core_south) / $m6_pitch)}]
puts [format "pdn: tile pin middles at %.3f um, M6 pair offset %.3f um" $pin_middle $m6_offset]

add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$strap_pitch / 2 - 0.544}] \
    -pitch $strap_pitch -offset $m9_offset
add_pdn_stripe -grid core -layer M8 -width $wide_strap -spacing $wide_spacing \
    -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $wide_strap -spacing $wide_spacing \
    -pitch $strap_pitch -offset $m9_offset

# Vias
# pdngen's default V6 and V8 arrays break the cut spacing rules, so the
# cuts between M6 and M7 and between M8 and M9 get a wider pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Tiles
# ============================================================================

# The tiles' supply pins are vertical M5 straps, reached by the core
# grid's M6 straps that cross them.
set tile_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch -exact $tile_cells [$master getName]] < 0} {
        lappend tile_cells [$master getName]
    }
}

define_pdn_grid -macro -name tiles -cells $tile_cells -voltage_domains CORE \
    -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid tiles -layers {M5 M6}
