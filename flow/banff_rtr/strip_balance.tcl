# ----------------------------------------------------------------------------
# strip_balance.tcl
# Delay stages matching the strip's clock to the tiles'
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_common.tcl]

# The strip's tree stands only once the tree builder has run, so its delay
# is matched here. Stages go in ahead of the tap, one at a time, until the
# mean late arrival at the strip's registers comes within half a stage of
# the tiles' registers (tile pin plus the tile's own mean insertion). With
# both corners loaded the late arrivals are the slow corner's.
set block [ord::get_db_block]
set db [ord::get_db]
set tap [$block findInst clock_strip_tap]
lassign [tile_insertion $::env(TILE_SLOW_REPORT)] - inside - tile_source
puts "strip_balance: tile insertion from $tile_source"

proc strip_offset {inside} {
    estimate_parasitics -placement
    set tiles {}
    for {set tile 0} {$tile < 8} {incr tile} {
        lappend tiles [get_property [get_pins u_tile$tile/clk] arrival_max_rise]
    }
    set strip {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {![get_property [$pin instance] is_macro]} {
            lappend strip [get_property $pin arrival_max_rise]
        }
    }
    expr {[mean $tiles] + $inside - [mean $strip]}
}

proc stage_delay {name} {
    expr {[get_property [get_pins $name/Y] arrival_max_rise] -
          [get_property [get_pins $name/A] arrival_max_rise]}
}

set stages $::env(CLOCK_STRIP_STAGES)
set offset [strip_offset $inside]
if {$stages > 0} {
    set delay [stage_delay clock_strip_[expr {$stages - 1}]]
} else {
    set delay [stage_delay clock_strip_tap]
}
set start $offset
set added 0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
# The routed trunk reaches the tile pins later against the strip than its
# estimate here says, so the strip is matched to a point that much later.
set bias $::env(CLOCK_STRIP_BIAS)
while {$offset + $bias > $delay / 2 && $added < 16} {
    set name clock_strip_$stages
    lassign [box_centre [$tap getBBox]] x y
    set y [expr {$y + ($added + 1) * 4 * $row_height}]
    # The trunk's cells and nets are held against repair, and let go here for
    # the new stage alone.
    set input [[$tap findITerm A] getNet]
    $input setDoNotTouch 0
    $tap setDoNotTouch 0
    set output [clock_buffer $block $db $name $::env(CLOCK_STRIP_CELL) $input $x $y]
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $output
    $input setDoNotTouch 1
    $tap setDoNotTouch 1
    assign_ndr -ndr [[$input getNonDefaultRule] getName] -net [$output getName]
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets [$output getName]]
    incr stages
    incr added

    set offset [strip_offset $inside]
    set delay [stage_delay $name]
}
set side [expr {$offset < 0 ? "after" : "before"}]
puts [format "strip_balance: %d stages added to %d, the strip's registers %.1f ps %s the\
              tiles' (%.1f ps before without the new stages)" $added $::env(CLOCK_STRIP_STAGES) \
              [expr {abs($offset)}] $side $start]
