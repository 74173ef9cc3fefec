# ----------------------------------------------------------------------------
# clock_trunk.tcl
# Root buffer, trunk and spines of the top's clock
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open_channels.tcl]
source [file join [file dirname [info script]] clock_wires.tcl]
source [file join [file dirname [info script]] clock_common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

set root_cell   BUFx24_ASAP7_75t_L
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
# row.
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

set centre [clock_buffer $block $db clock_centre $centre_cell $trunk $centre_x $band_y]
set west [clock_buffer $block $db clock_spine_west $spine_cell $centre $west_x $band_y]
set east [clock_buffer $block $db clock_spine_east $spine_cell $centre $east_x $band_y]
lappend trunk_cells clock_centre clock_spine_west clock_spine_east
lappend trunk_nets $centre $west $east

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

# Trunk and spines take the trunk rule of clock_wires.tcl. The tap's net to
# the strip's tree stays with the tree builder.
create_ndr -name CLOCK_TRUNK -width $trunk_width -spacing $trunk_spacing
set trunk_names [lsort -unique [lmap net $trunk_nets {$net getName}]]
foreach name $trunk_names {
    assign_ndr -ndr CLOCK_TRUNK -net $name
}

# Repair would resize and rebuffer cells put in by hand, and place buffers
# over the tiles that legalization then pushes far off the line.
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_names]

puts "clock_trunk: [llength $trunk_cells] buffers, [llength $trunk_names] nets on CLOCK_TRUNK,\
      $moved_tiles tile pins and $moved_strip strip pins moved from [$root_net getName]"
