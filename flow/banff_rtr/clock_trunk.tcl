# ----------------------------------------------------------------------------
# clock_trunk.tcl
# Root buffer, trunk and spines of the top's clock
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open_channels.tcl]
source [file join [file dirname [info script]] clock_wires.tcl]
source [file join [file dirname [info script]] clock_common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

set root_cell   BUFx12f_ASAP7_75t_L
set centre_cell BUFx24_ASAP7_75t_L
set spine_cell  BUFx16f_ASAP7_75t_L
set branch_cell BUFx12f_ASAP7_75t_L
set strip_cell  $::env(CLOCK_STRIP_CELL)
set strip_stages $::env(CLOCK_STRIP_STAGES)

# ============================================================================
# Floorplan points
# ============================================================================

set pin_x {}
for {set tile 0} {$tile < 8} {incr tile} {
    set inst [$block findInst u_tile$tile]
    lassign [box_centre [[$inst findITerm clk] getBBox]] x y
    lappend pin_x $x
}
set tile_west [[$block findInst u_tile3] getBBox]
set band_y [expr {([[$block getCoreArea] yMax] + [$tile_west yMax]) / 2}]
set strip_y [expr {([$tile_west yMin] + [$tile_west yMax]) / 2}]

# The spines form a binary tree in the north band, each branch point midway
# over the pins it feeds, so that every tile pin lies the same wire length
# from the centre. The tiles cover the points at the pins' height.
set centre_x [mean [lrange $pin_x 3 4]]
set west_x   [mean [lrange $pin_x 0 3]]
set east_x   [mean [lrange $pin_x 4 7]]

# ============================================================================
# Root
# ============================================================================

set mux [$block findInst u_clock_mux.u_mux]
if {$mux eq "NULL"} {
    error "clock_trunk: no root multiplexer u_clock_mux.u_mux"
}
set root_net [[$mux findITerm Y] getNet]
set loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}

# The root buffer stands one site east of the multiplexer's cells in their
# row. It drives only the first 80 um of the trunk, and a BUFx12f loads the
# multiplexer less than a larger buffer: 54.2 ps from clk to its output at
# SS, against 56.5 with a BUFx16f.
set mux_east 0
foreach inst [$block getInsts] {
    if {[string match u_clock_mux.* [$inst getName]]} {
        set mux_east [expr {max($mux_east, [[$inst getBBox] xMax])}]
    }
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set root_x [expr {$mux_east + $site + [[$db findMaster $root_cell] getWidth] / 2}]
lassign [box_centre [$mux getBBox]] - root_y
set trunk [clock_buffer $block $db clock_root $root_cell $root_net $root_x $root_y]
set trunk_cells [list clock_root]
set trunk_nets [list $trunk]

# ============================================================================
# Trunk and spines
# ============================================================================

# At the default width, 80 um of M6 between repeaters keeps the trunk's
# edges under 40 ps at the slow corner.
set units [$block getDbUnitsPerMicron]
set repeater_spacing [expr {80 * $units}]

lassign [clock_repeaters $block $db clock_trunk $spine_cell $trunk \
             $root_x $centre_x $band_y $repeater_spacing] trunk cells nets
lappend trunk_cells {*}$cells
lappend trunk_nets {*}$nets
set centre [clock_buffer $block $db clock_centre $centre_cell $trunk $centre_x $band_y]
lappend trunk_cells clock_centre
lappend trunk_nets $centre

foreach side {west east} spine_x [list $west_x $east_x] {
    lassign [clock_repeaters $block $db clock_run_$side $spine_cell $centre \
                 $centre_x $spine_x $band_y $repeater_spacing] run cells nets
    lappend trunk_cells {*}$cells
    lappend trunk_nets {*}$nets
    set $side [clock_buffer $block $db clock_spine_$side $spine_cell $run $spine_x $band_y]
    lappend trunk_cells clock_spine_$side
    lappend trunk_nets [set $side]
}

set branches {}
foreach {first second} {0 1 2 3 4 5 6 7} {
    set spine [expr {$first < 4 ? $west : $east}]
    set x [mean [list [lindex $pin_x $first] [lindex $pin_x $second]]]
    set branch [clock_buffer $block $db clock_branch_$first$second $branch_cell $spine $x $band_y]
    dict set branches $first $branch
    dict set branches $second $branch
    lappend trunk_cells clock_branch_$first$second
    lappend trunk_nets $branch
}

# The strip's branch leaves the centre down the strip's middle. Its stages
# hold the strip's registers back to the tiles' registers, which see the
# tile's own tree behind their pins. strip_balance.tcl adds the rest of them
# once the strip's tree is built.
set strip $centre
for {set stage 0} {$stage < $strip_stages} {incr stage} {
    set y [expr {$band_y - ($band_y - $strip_y) * ($stage + 1) / ($strip_stages + 1)}]
    set strip [clock_buffer $block $db clock_strip_$stage $strip_cell $strip $centre_x $y]
    lappend trunk_cells clock_strip_$stage
    lappend trunk_nets $strip
}
set tap [clock_buffer $block $db clock_strip_tap $branch_cell $strip $centre_x $strip_y]
lappend trunk_cells clock_strip_tap

# ============================================================================
# Loads
# ============================================================================

set moved_tiles 0
set moved_strip 0
foreach iterm $loads {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[[$inst getMaster] isBlock]} {
        regexp {u_tile(\d)} [$inst getName] -> tile
        $iterm connect [dict get $branches $tile]
        incr moved_tiles
    } else {
        $iterm connect $tap
        incr moved_strip
    }
}
if {$moved_tiles != 8} {
    error "clock_trunk: $moved_tiles tile clock pins on the root net"
}

# ============================================================================
# Wires
# ============================================================================

# Trunk and spines take the trunk rule of clock_wires.tcl, which global
# routing gives back from CLOCK_TRUNK. Until then they carry the estimate's
# rule. The tap's net to the strip's tree stays with the tree builder.
create_ndr -name CLOCK_TRUNK -width $::trunk_width -spacing $::trunk_spacing
set trunk_names [lsort -unique [lmap net $trunk_nets {$net getName}]]
price_trunk $trunk_names

# Repair would resize and rebuffer cells put in by hand, and place buffers
# over the tiles that legalization then pushes far off the line.
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_names]

puts "clock_trunk: [llength $trunk_cells] buffers, [llength $trunk_names] nets on the trunk rule,\
      $moved_tiles tile pins and $moved_strip strip pins moved from [$root_net getName]"
