# ----------------------------------------------------------------------------
# clock_report.tcl
# Insertion delay and skew of clk over tiles and strip
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] clock_common.tcl]

# The tree after its step on estimated wires, or the routed top on its
# extraction (CLOCK_REPORT_STAGE=6_final)
set stage 4_cts
if {[info exists ::env(CLOCK_REPORT_STAGE)]} {
    set stage $::env(CLOCK_REPORT_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb
if {$stage eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
    set wires "extracted wires"
    set name clock_report_final
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    source [file join [file dirname [info script]] clock_wires.tcl]
    estimate_parasitics -placement
    set wires "estimated wires"
    set name clock_report
}

set ::clock_tree_built 1
read_sdc $::env(RTR_SDC_FILE)
set_propagated_clock [all_clocks]
if {$stage ne "6_final"} {
    estimate_parasitics -placement
}

set corner $::env(CORNERS)
set block [ord::get_db_block]

# ============================================================================
# Tile's own insertion
# ============================================================================

lassign [tile_insertion $::env(TILE_CLOCK_REPORT)] inside_min inside_mean inside_max tile_source
set inside [dict create min $inside_min mean $inside_mean max $inside_max]

# The tile's view gives its tree's delay as a table of the pin's slew, which
# the report shows beside the tile's own figures.
proc clock_tree_tables {lib_file} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set templates {}
    foreach {- name index} [regexp -all -inline \
            {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
        dict set templates $name [split $index ,]
    }
    set start [string first {pin("clk")} $text]
    set pin_text [string range $text $start [string first {pin(} $text [expr {$start + 4}]]]
    set tables {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] \
            {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
        if {![regexp $pattern $pin_text -> template values]} {
            return {}
        }
        dict set tables $kind [list [dict get $templates $template] [split $values ,]]
    }
    return $tables
}

proc look_up {table x} {
    lassign $table index values
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $x > [lindex $index $i+1]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index $i+1]
    set y0 [lindex $values $i]
    set y1 [lindex $values $i+1]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

set view_tables [clock_tree_tables $::env(TILE_VIEW_LIB)]

# ============================================================================
# Arrivals
# ============================================================================

proc late {name} {
    get_property [get_pins $name] arrival_max_rise
}
proc early {name} {
    get_property [get_pins $name] arrival_min_rise
}

set rows {}
set pin_late {}
set tile_late {}
set tile_early {}
for {set tile 0} {$tile < 8} {incr tile} {
    set pin u_tile$tile/clk
    set slew [get_property [get_pins $pin] slew_max_rise]
    set view_min [expr {[llength $view_tables] ? [look_up [dict get $view_tables min] $slew] : "-"}]
    set view_max [expr {[llength $view_tables] ? [look_up [dict get $view_tables max] $slew] : "-"}]
    lappend pin_late [late $pin]
    lappend tile_late [expr {[late $pin] + [dict get $inside max]}]
    lappend tile_early [expr {[early $pin] + [dict get $inside min]}]
    lappend rows [list u_tile$tile [late $pin] [early $pin] $slew $view_min $view_max \
        [lindex $tile_early end] [lindex $tile_late end]]
}

set strip_late {}
set strip_early {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
        continue
    }
    lappend strip_late [get_property $pin arrival_max_rise]
    lappend strip_early [get_property $pin arrival_min_rise]
}
if {[llength $strip_late] == 0} {
    error "clock_report: no strip registers on clk"
}

proc lowest {values} {
    tcl::mathfunc::min {*}$values
}
proc highest {values} {
    tcl::mathfunc::max {*}$values
}

set tile_mean [expr {[mean $pin_late] + [dict get $inside mean]}]
set strip_mean [mean $strip_late]

# ============================================================================
# Clock cells by region
# ============================================================================

# Every buffer of the clock network is placed in a band, a channel or the
# strip. One over a tile would have been moved there by legalization, far
# off its line.
set tile_boxes {}
for {set tile 0} {$tile < 8} {incr tile} {
    lappend tile_boxes [[$block findInst u_tile$tile] getBBox]
}
set channels {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend channels [$blockage getBBox]
    }
}
set tile_south [[lindex $tile_boxes 0] yMin]
set tile_north [[lindex $tile_boxes 0] yMax]

proc inside_box {box x y} {
    expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

set regions {band 0 channel 0 strip 0 tile 0}
set over_tiles {}
set clock_cells 0
set open [list [[[$block findInst u_clock_mux.u_mux] findITerm Y] getNet]]
while {[llength $open] > 0} {
    set open [lassign $open net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
            continue
        }
        incr clock_cells
        lappend open [[$inst findITerm Y] getNet]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set region ""
        foreach tile_box $tile_boxes {
            if {[inside_box $tile_box $x $y]} {
                set region tile
                lappend over_tiles [$inst getName]
            }
        }
        if {$region eq ""} {
            if {$y > $tile_north || $y < $tile_south} {
                set region band
            } else {
                set region strip
                foreach channel $channels {
                    if {[inside_box $channel $x $y]} {
                        set region channel
                    }
                }
            }
        }
        dict incr regions $region
    }
}

# ============================================================================
# Report
# ============================================================================

set out [open $::env(REPORTS_DIR)/${name}_$corner.txt w]
puts $out "Clock clk at the $corner corner, from $stage.odb with $wires"
puts $out "Times in ps, rising edges, late (max) and early (min) with the derates."
puts $out "Tile insertion: min [dict get $inside min], mean [dict get $inside mean],\
           max [dict get $inside max] ($tile_source)"
puts $out ""
puts $out [format "%-9s %9s %9s %7s %9s %9s %11s %11s" \
    tile "pin late" "pin early" slew "view min" "view max" "regs early" "regs late"]
foreach row $rows {
    lassign $row name pin_max pin_min slew view_min view_max regs_min regs_max
    puts $out [format "%-9s %9.1f %9.1f %7.1f %9s %9s %11.1f %11.1f" $name $pin_max $pin_min \
        $slew [expr {$view_min eq "-" ? "-" : [format %.1f $view_min]}] \
        [expr {$view_max eq "-" ? "-" : [format %.1f $view_max]}] $regs_min $regs_max]
}
puts $out [format "%-9s %9s %9s %7s %9s %9s %11.1f %11.1f  (%d registers, late mean %.1f)" \
    strip - - - - - [lowest $strip_early] [highest $strip_late] [llength $strip_late] $strip_mean]
puts $out ""

set root [late clock_root/Y]
set latest [highest [concat $tile_late $strip_late]]
set earliest [lowest [concat $tile_early $strip_early]]
set pins [expr {[highest $pin_late] - [lowest $pin_late]}]
set tile_spread [expr {[dict get $inside max] - [dict get $inside min]}]
set offset [expr {$strip_mean - $tile_mean}]
set budget {
    {"multiplexer and root buffer" 60}
    {"root buffer to tile pin" 290}
    {"insertion to registers" 650}
    {"skew between tile pins" 30}
    {"skew inside a tile" 60}
    {"strip against tiles" 30}
    {"skew across all registers" 120}
}
set values [list $root [expr {[highest $pin_late] - $root}] $latest $pins $tile_spread \
    [expr {abs($offset)}] [expr {$latest - $earliest}]]
puts $out [format "%-30s %9s %9s %s" figure value budget ""]
foreach item $budget value $values {
    lassign $item name limit
    puts $out [format "%-30s %9.1f %9d %s" $name $value $limit \
        [expr {$value <= $limit ? "" : "over"}]]
}
puts $out ""
set side [expr {$offset < 0 ? "before" : "after"}]
puts $out "Skew between tile pins compares late arrivals. Skew inside a tile is the tile's"
puts $out "own spread. The strip's late mean comes [format %.1f [expr {abs($offset)}]] ps $side the tiles'"
puts $out "(pin late plus the tile's mean insertion). Skew across all registers runs from"
puts $out "the earliest early arrival to the latest late one."
puts $out ""
puts $out [format "clock cells %d: %d in the bands, %d in the channels, %d in the strip, %d over a tile" \
    $clock_cells [dict get $regions band] [dict get $regions channel] \
    [dict get $regions strip] [dict get $regions tile]]
foreach name $over_tiles {
    puts $out "over a tile: $name"
}
close $out

report_clock_latency -include_internal_latency
if {[llength $over_tiles] > 0} {
    error "clock_report: [llength $over_tiles] clock cells stand over a tile"
}
