# ----------------------------------------------------------------------------
# eco_route.tcl
# Routing of a metal-only patch's nets alone
# ----------------------------------------------------------------------------

set start [clock milliseconds]

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_BASE_DEF)

set block   [ord::get_db_block]

# Fill that this session places takes a prefix of its own, so that a later
# patch on the result can tell it from the base's
set ::fill_prefix [expr {[info exists ::env(ECO_FILL_PREFIX)] ? $::env(ECO_FILL_PREFIX) : "ECO_FILL_"}]
set results $::env(ECO_RESULTS)
file mkdir $results

# ============================================================================
# Patch
# ============================================================================

proc terminals {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
        lappend names [list PIN [$bterm getName]]
    }
    return [lsort $names]
}

set before [dict create]
foreach net [$block getNets] {
    dict set before [$net getName] [terminals $net]
}
set base_cells [dict create]
set base_masters [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [$inst getPlacementStatus]
    dict set base_masters [$inst getName] [[$inst getMaster] getName]
}

# The patch runs in a scope of its own, so that it cannot overwrite the
# session's variables. It finds the block itself.
proc apply_patch {path} {
    source $path
}
apply_patch $::env(ECO_PATCH)

# A net that lost a terminal is changed as well as one that gained one: its
# old wiring would dangle from the pin or short to the patch's wires.
set changed [dict create]
set present [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    dict set present $name 1
    if {[dict exists $before $name] && [dict get $before $name] eq [terminals $net]} {
        continue
    }
    if {[$net isSpecial]} {
        error "eco_route: the patch changes the terminals of special net $name"
    }
    dict set changed $name 1
}
# Pin shapes of a master by terminal and layer
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

# A resized cell's pins move with its new master, so its nets are routed
# again, and a removed cell's nets lost a terminal above. A change of
# threshold voltage keeps the outline and every pin shape, so that cell
# keeps its place and its wiring.
set resized {}
set swapped {}
set cells_removed {}
dict for {name master} $base_masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend cells_removed $name
        continue
    }
    if {[[$inst getMaster] getName] eq $master} {
        continue
    }
    set old_master [[ord::get_db] findMaster $master]
    set new_master [$inst getMaster]
    if {[$old_master getWidth] == [$new_master getWidth]
        && [$old_master getHeight] == [$new_master getHeight]
        && [pin_shapes $old_master] eq [pin_shapes $new_master]} {
        lappend swapped $inst
        continue
    }
    lappend resized $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] 1
        }
    }
}

set removed {}
foreach name [dict keys $before] {
    if {![dict exists $present $name]} {
        lappend removed $name
    }
}
if {[dict size $changed] == 0 && [llength $removed] == 0} {
    error "eco_route: the patch changes no net"
}

# An input that the patch took off a net and left on none would float.
set floating {}
foreach name [concat [dict keys $changed] $removed] {
    if {![dict exists $before $name]} {
        continue
    }
    foreach terminal [dict get $before $name] {
        lassign $terminal inst_name pin
        if {$inst_name eq "PIN"} {
            continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
            lappend floating $inst_name/$pin
        }
    }
}
if {[llength $floating] > 0} {
    error "eco_route: the patch leaves [llength $floating] inputs on no net\
           (first: [lindex $floating 0])"
}

# ============================================================================
# Added cells
# ============================================================================

# A patch that cannot stay in metal adds cells. Each is legalized near the
# place that the patch gives it, with every base cell fixed, and the fill
# cells in its way are taken out and the gaps filled again afterwards. The
# held wiring can leave a pin of a legal place without any access, so each
# added cell's pins are checked once the wiring is held, and a cell with a
# pin shut in is moved to the next place of a fixed sequence and legalized
# again there.
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $base_cells [$inst getName]]} {
        lappend added $inst
    }
}
# Resized cells are legalized with the added ones, since a wider master
# can overlap its neighbours.
set cells_added $added
set added [concat $added $resized]
set fill_removed {}
set fill_added {}

# The check names no cell, so each added or resized cell that overlaps
# another is printed for scripts/patch_drop.py to drop its swap
proc report_overlaps {block added} {
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            continue
        }
        dict lappend rows [[$inst getBBox] yMin] $inst
    }
    foreach inst $added {
        set box [$inst getBBox]
        foreach other [dict get $rows [$box yMin]] {
            set obox [$other getBBox]
            if {$other ne $inst && [$obox xMax] > [$box xMin] && [$obox xMin] < [$box xMax]} {
                puts "eco_route: overlap at [$inst getName] with [$other getName]"
            }
        }
    }
}
set fill_kept [dict create]
set pin_moves 0

# Fill cells that overlap an added cell's box, widened by a margin, are taken out
proc clear_fill {block inst margin base_cells_name fill_removed_name} {
    upvar $base_cells_name base_cells $fill_removed_name fill_removed
    upvar #0 fill_kept fill_kept
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach other [$block getInsts] {
        if {![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} {
            continue
        }
        set obox [$other getBBox]
        if {[$obox xMax] > $x0 && [$obox xMin] < $x1 && [$obox yMax] > $y0 && [$obox yMin] < $y1} {
            set name [$other getName]
            if {[dict exists $base_cells $name] && ![dict exists $fill_kept $name]} {
                dict set fill_kept $name [list [[$other getMaster] getName] [$other getLocation] \
                    [$other getOrient] [$other getPlacementStatus] [$other getSourceType]]
            }
            odb::dbInst_destroy $other
        }
    }
}

proc shut_in {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL" && [llength [$iterm getPrefAccessPoints]] == 0} {
                return 1
            }
        }
    }
    return 0
}

if {[llength $added] > 0} {
    set dbu    [$block getDbUnitsPerMicron]
    set margin [expr {round(6.0 * $dbu)}]
    set target [dict create]
    foreach inst $added {
        dict set target [$inst getName] [$inst getLocation]
        clear_fill $block $inst $margin base_cells fill_removed
    }
    foreach inst [$block getInsts] {
        if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
            && [lsearch -exact $resized $inst] < 0} {
            $inst setPlacementStatus FIRM
        }
    }
    # Two free sites on each side leave the router room to reach the pins of
    # added cells that stand side by side. Where the rows around them are too
    # full for that (DPL-0011 and DPL-0033), one site and then none are tried.
    foreach padding {2 1 0} {
        set_placement_padding -instances [lmap inst $added {$inst getName}] \
            -left $padding -right $padding
        detailed_placement
        if {![catch {check_placement} message]} {
            break
        }
        if {$padding == 0} {
            report_overlaps $block $added
            error $message
        }
        puts "eco_route: the placement check failed with a padding of $padding sites"
    }
}

# ============================================================================
# Held wiring
# ============================================================================

# Every other net becomes special, with its wiring as fixed special wires, so
# that neither router can move it. Nets without wiring are held as well, so
# that nothing but the patch's nets is routed.
set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held   0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net FIXED]
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}

foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# The router keeps only a layer's own spacing from special wiring, so each
# held wire of a net with a wider rule gets a blockage that stands out by
# the difference, on its own layer. The detailed placer takes blockages for
# placement blockages, so they are taken out around each legalization.
proc make_fences {block changed} {
    set fences {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {![$net isSpecial] || $rule eq "NULL" || [dict exists $changed [$net getName]]} {
            continue
        }
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [$box getTechLayer]
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule eq "NULL"} {
                    continue
                }
                set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
                if {$extra <= 0} {
                    continue
                }
                lappend fences [odb::dbObstruction_create $block $layer \
                    [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
                    [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]]
            }
        }
    }
    return $fences
}

proc drop_fences {fences} {
    foreach fence $fences {
        odb::dbObstruction_destroy $fence
    }
}

set fences [make_fences $block $changed]
puts "eco_route: [llength $fences] held wires of ruled nets fenced by blockages"

# Pin access of the added cells under the held wiring. The placement check
# now counts every base cell under held wiring as blocked, so the later
# legalizations stand on the detailed placer's own legality.
set tries [dict create]
if {[llength $added] > 0} {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    # Steps tried in turn for a cell that cannot be reached: rows up and
    # down, then sideways
    set steps {}
    foreach k {1 2 3 4 5 6} {
        lappend steps [list 0 [expr {$k * $row_height}]] [list 0 [expr {-$k * $row_height}]] \
            [list [expr {$k * $dbu}] 0] [list [expr {-$k * $dbu}] 0]
    }
    foreach inst $added {
        dict set tries [$inst getName] 0
    }
}

# The next place of an added cell, with the fill there taken out
proc move_on {block inst} {
    upvar #0 tries tries target target steps steps margin margin base_cells base_cells \
        fill_removed fill_removed pin_moves pin_moves
    set name [$inst getName]
    set k [dict get $tries $name]
    if {$k >= [llength $steps]} {
        error "eco_route: $name cannot be reached at any place tried"
    }
    dict set tries $name [expr {$k + 1}]
    lassign [dict get $target $name] x y
    lassign [lindex $steps $k] dx dy
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus PLACED
    clear_fill $block $inst $margin base_cells fill_removed
    incr pin_moves
}

# Legalize the moved cells and move on each whose pins the held wiring
# shuts in, then fill the gaps
proc settle_added {block moved} {
    upvar #0 added added fences fences changed changed fill_added fill_added
    set fills {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
                lappend fills [$master getName]
            }
        }
    }
    for {set round 0} {1} {incr round} {
        if {$round > 0 || $moved} {
            foreach inst [$block getInsts] {
                if {[string match ${::fill_prefix}* [$inst getName]]} {
                    odb::dbInst_destroy $inst
                }
            }
            drop_fences $fences
            detailed_placement
            set fences [make_fences $block $changed]
        }
        # Access is judged with the fill in place, as the router sees it
        restore_fill $block
        filler_placement -prefix $::fill_prefix $fills
        catch {pin_access}
        set blocked {}
        foreach inst $added {
            if {[shut_in $inst]} {
                lappend blocked $inst
            }
        }
        if {[llength $blocked] == 0} {
            break
        }
        foreach inst $blocked {
            move_on $block $inst
        }
    }
}

# The base's fill cells that were taken out stand again, with their names and
# places, wherever no added cell (with its padding) overlaps them, so that
# only the fill under the added cells changes
proc restore_fill {block} {
    upvar #0 fill_kept fill_kept added added fill_removed fill_removed
    set pad [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
    set boxes {}
    foreach inst $added {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $pad}] [$box yMin] [expr {[$box xMax] + $pad}] [$box yMax]]
    }
    set fill_removed {}
    dict for {name fill} $fill_kept {
        if {[$block findInst $name] ne "NULL"} {
            continue
        }
        lassign $fill master_name location orient status source
        set master [[ord::get_db] findMaster $master_name]
        lassign $location x y
        set width [$master getWidth]
        set height [$master getHeight]
        set clash 0
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} {
                set clash 1
                break
            }
        }
        if {$clash} {
            lappend fill_removed $name
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        # fixed, so that a later legalization cannot move it
        $inst setPlacementStatus FIRM
        $inst setSourceType $source
    }
}

# Markers with a changed net among their sources, each as its box
proc patch_markers {path} {
    upvar #0 changed changed
    set boxes {}
    set listing [open $path]
    set patch 0
    while {[gets $listing line] >= 0} {
        if {[string match "*srcs:*" $line]} {
            set patch 0
            foreach source [regexp -all -inline {net:\S+} $line] {
                if {[dict exists $changed [string range $source 4 end]]} {
                    set patch 1
                }
            }
        } elseif {$patch && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} \
                                 $line -> x0 y0 x1 y1]} {
            lappend boxes [list $x0 $y0 $x1 $y1]
            set patch 0
        }
    }
    close $listing
    return $boxes
}

# Pin access is judged on the patch's own routing layers
lassign [split $::env(ECO_LAYERS) -] bottom top
set_routing_layers -signal $bottom-$top
if {[llength $added] > 0} {
    settle_added $block 0
}
set held_at [clock milliseconds]

# ============================================================================
# Routing
# ============================================================================

# Where the router leaves a marker at an added cell's pins, that cell moves
# on to its next place and the patch's nets are routed again, up to eight
# times in all.
set markers_file $results/eco_route_drc.rpt
set reroutes 0
while {1} {
    file delete $markers_file
    set_routing_layers -signal $bottom-$top
    global_route -verbose
    # The router judges pin access for each placed instance on its own, and
    # can find none for an added cell that the pin access check passed. It
    # then stops at once, naming the cell in its log (ECO_LOG), and that cell
    # moves on to its next place. The log can lag the router's output, so a
    # failure that names no added cell there stops the session.
    if {[catch {detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
                    -output_drc $markers_file -droute_end_iter 64 -verbose 1} failure]} {
        if {![string match *DRT-0073* $failure] || [llength $added] == 0 || $reroutes >= 8} {
            error $failure
        }
        set shut {}
        if {[info exists ::env(ECO_LOG)] && [file exists $::env(ECO_LOG)]} {
            set listing [open $::env(ECO_LOG)]
            set text [read $listing]
            close $listing
            # only what the last routing wrote
            set last [string last "eco_route: reroute" $text]
            if {$last >= 0} {
                set text [string range $text $last end]
            }
            foreach {match name} [regexp -all -inline {No access point for (\S+)/} $text] {
                set inst [$block findInst $name]
                if {$inst ne "NULL" && [lsearch -exact $added $inst] >= 0} {
                    lappend shut $inst
                }
            }
        }
        if {[llength $shut] == 0} {
            error "eco_route: no added cell named in the router's failure: $failure"
        }
        set shut [lsort -unique $shut]
        incr reroutes
        puts "eco_route: reroute $reroutes, moving [llength $shut] added cells without pin access"
        foreach inst [$block getInsts] {
            if {[string match ${::fill_prefix}* [$inst getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        # A resized cell was seen shut in at every place tried, and at its
        # base place in its base master too, once its nets were routed again.
        # The session stops instead, and the stage drops that change from
        # the patch (timing_eco.mk), so that its nets keep their base wiring.
        foreach inst $shut {
            if {[lsearch -exact $resized $inst] >= 0} {
                error "eco_route: resized cell [$inst getName] is shut in: $failure"
            }
        }
        foreach inst $shut {
            move_on $block $inst
        }
        foreach name [dict keys $changed] {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        settle_added $block 1
        continue
    }
    if {![file exists $markers_file] || [llength $added] == 0 || $reroutes >= 8} {
        break
    }
    set units [$block getDbUnitsPerMicron]
    set reach [expr {1.0 * $units}]
    set near {}
    foreach box [patch_markers $markers_file] {
        lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
        foreach inst $added {
            set ibox [$inst getBBox]
            if {[$ibox xMax] + $reach > $x0 && [$ibox xMin] - $reach < $x1 &&
                [$ibox yMax] + $reach > $y0 && [$ibox yMin] - $reach < $y1} {
                lappend near $inst
            }
        }
    }
    set near [lsort -unique $near]
    if {[llength $near] == 0} {
        break
    }
    incr reroutes
    puts "eco_route: reroute $reroutes, moving [llength $near] added cells beside markers"
    foreach inst [$block getInsts] {
        if {[string match ${::fill_prefix}* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach inst $near {
        move_on $block $inst
    }
    foreach name [dict keys $changed] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    settle_added $block 1
}
set routed_at [clock milliseconds]
set fill_added {}
foreach inst [$block getInsts] {
    if {[string match ${::fill_prefix}* [$inst getName]]} {
        lappend fill_added [$inst getName]
    }
}
set fill_removed [lsort -unique $fill_removed]
if {[llength $added] > 0} {
    puts "eco_route: [llength $cells_added] cells added, [llength $resized] resized,\
          $pin_moves moves, $reroutes reroutes,\
          [llength $fill_removed] fill cells taken out and [llength $fill_added] put in"
}

drop_fences $fences

# ============================================================================
# Checks and figures
# ============================================================================

if {![file exists $markers_file]} {
    error "eco_route: the router wrote no marker report"
}
# A marker counts when a changed net is among its sources. The fences stand
# over held wires of the base, which routed clean, so markers between held
# nets and fences alone are the fences' own, and are counted apart.
set markers 0
set fence_markers 0
set listing [open $markers_file]
while {[gets $listing line] >= 0} {
    if {![string match "*srcs:*" $line]} {
        continue
    }
    set patch 0
    foreach source [regexp -all -inline {net:\S+} $line] {
        if {[dict exists $changed [string range $source 4 end]]} {
            set patch 1
        }
    }
    if {$patch || ![string match "*obstruction*" $line]} {
        incr markers
    } else {
        incr fence_markers
    }
}
close $listing

proc gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, max($ax0, $bx0) - min($ax1, $bx1))}]
    set dy [expr {max(0, max($ay0, $by0) - min($ay1, $by1))}]
    return [expr {hypot($dx, $dy)}]
}

# Held nets with a non-default rule's spacing, by layer. The router keeps only
# the layer's own spacing from special wiring, even where the net has a wider
# rule, so the patch's wires are measured against such nets here.
set ruled [dict create]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {![$net isSpecial] || $rule eq "NULL"} {
        continue
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer_rule [$rule getLayerRule [$box getTechLayer]]
            if {$layer_rule eq "NULL"} {
                continue
            }
            dict lappend ruled [[$box getTechLayer] getName] \
                [list [$net getName] [$layer_rule getSpacing] \
                     [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
}

set tech     [ord::get_db_tech]
set lowest   [[$tech findLayer $bottom] getRoutingLevel]
set highest  [[$tech findLayer $top] getRoutingLevel]
set length   0
set unrouted {}
set stray    {}
set crowded  {}
foreach name [dict keys $changed] {
    set net  [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [terminals $net]] > 1} {
            lappend unrouted $name
        }
        continue
    }
    incr length [$wire getLength]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [[$shape getTechLayer] getName]
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level < $lowest || $level > $highest} {
            lappend stray "$name $layer"
        }
        if {![dict exists $ruled $layer]} {
            continue
        }
        set box [$shape getBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach item [dict get $ruled $layer] {
            lassign $item neighbour spacing other
            if {[gap $rect $other] < $spacing} {
                lappend crowded "$name $neighbour $layer"
            }
        }
    }
}

set units   [$block getDbUnitsPerMicron]
set figures [list \
    "nets changed"            [dict size $changed] \
    "nets removed"            [llength $removed] \
    "nets held"               $held \
    "routing layers"          $bottom-$top \
    "wire length (um)"        [format %.2f [expr {double($length) / $units}]] \
    "router markers"          $markers \
    "fence markers"           $fence_markers \
    "unrouted nets"           [llength $unrouted] \
    "wires off layers"        [llength $stray] \
    "rule spacing misses"     [llength $crowded] \
    "reading and holding (s)" [format %.1f [expr {($held_at - $start) / 1000.0}]] \
    "routing (s)"             [format %.1f [expr {($routed_at - $held_at) / 1000.0}]] \
    "added cells"             [llength $cells_added] \
    "resized cells"           [llength $resized] \
    "swapped cells"           [llength $swapped] \
    "removed cells"           [llength $cells_removed] \
    "added cells moved"       $pin_moves \
    "reroutes"                $reroutes]
set report [open $results/eco_route.rpt w]
foreach {label value} $figures {
    puts $report [format "%-24s %s" $label $value]
    puts [format "%-24s %s" $label $value]
}
close $report

if {$markers > 0 || [llength $unrouted] > 0 || [llength $stray] > 0 || [llength $crowded] > 0} {
    error "eco_route: the patch's routing fails with $markers markers,\
           [llength $unrouted] unrouted nets, [llength $stray] wires off $bottom-$top\
           and [llength $crowded] misses of a held net's rule spacing\
           (first: [lindex [concat $unrouted $stray $crowded] 0])"
}

# ============================================================================
# Results
# ============================================================================

# The DEF holds the held nets as special nets. Only the changed nets' entries
# are taken from it, by the splice.
write_def $results/eco_route.def

set listing [open $results/eco_nets.txt w]
foreach name [concat [lsort [dict keys $changed]] [lsort $removed]] {
    puts $listing $name
}
close $listing

# Components that the splice takes from this session or drops
set listing [open $results/eco_cells.txt w]
foreach inst $cells_added {
    puts $listing "added [$inst getName]"
}
# A swapped cell is taken with its new master and its base wiring
foreach inst [concat $swapped $resized] {
    puts $listing "resized [$inst getName]"
}
foreach name $fill_added {
    puts $listing "added $name"
}
foreach name [concat $fill_removed $cells_removed] {
    puts $listing "removed $name"
}
close $listing
