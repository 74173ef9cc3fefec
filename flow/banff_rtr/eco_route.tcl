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
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [$inst getPlacementStatus]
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
# cells in its way are taken out and the gaps filled again afterwards.
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $base_cells [$inst getName]]} {
        lappend added $inst
    }
}
set fill_removed {}
set fill_added {}
if {[llength $added] > 0} {
    set dbu    [$block getDbUnitsPerMicron]
    set margin [expr {round(2.0 * $dbu)}]
    set boxes {}
    foreach inst $added {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $base_cells $name]} {
            continue
        }
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            foreach area $boxes {
                lassign $area x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    lappend fill_removed $name
                    odb::dbInst_destroy $inst
                    set inst ""
                    break
                }
            }
            if {$inst ne "" && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus FIRM
            }
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
        }
    }
    detailed_placement
    check_placement
    set fills {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
                lappend fills [$master getName]
            }
        }
    }
    filler_placement -prefix ECO_FILL_ $fills
    foreach inst [$block getInsts] {
        if {[string match ECO_FILL_* [$inst getName]]} {
            lappend fill_added [$inst getName]
        }
    }
    puts "eco_route: [llength $added] cells added, [llength $fill_removed] fill cells\
          taken out and [llength $fill_added] put in"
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
# the difference, on its own layer.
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
            lappend fences [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $extra}] \
                [expr {[$box yMin] - $extra}] [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]]
        }
    }
}
puts "eco_route: [llength $fences] held wires of ruled nets fenced by blockages"
set held_at [clock milliseconds]

# ============================================================================
# Routing
# ============================================================================

lassign [split $::env(ECO_LAYERS) -] bottom top
set markers_file $results/eco_route_drc.rpt
file delete $markers_file

set_routing_layers -signal $bottom-$top
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $markers_file -droute_end_iter 64 -verbose 1
set routed_at [clock milliseconds]

foreach fence $fences {
    odb::dbObstruction_destroy $fence
}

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
    "routing (s)"             [format %.1f [expr {($routed_at - $held_at) / 1000.0}]]]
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
foreach inst $added {
    puts $listing "added [$inst getName]"
}
foreach name $fill_added {
    puts $listing "added $name"
}
foreach name $fill_removed {
    puts $listing "removed $name"
}
close $listing
