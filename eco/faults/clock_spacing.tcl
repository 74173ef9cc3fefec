# ----------------------------------------------------------------------------
# clock_spacing.tcl
# Wider spacing rule on the clock net nearest a patch
# ----------------------------------------------------------------------------

# Sourced after a patch, as a deliberate fault of the route's rule spacing
# check. The rule is widened on one net only, by a few tracks, once the
# patch's nets are routed and before the checks, so that the routers work
# to the net's own rule and the check alone has to catch the wider one.
# Widened before the route, the fences grow with it and global routing
# stops (GRT-0116) at 13 tracks, or the router keeps clear of it.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set extra_tracks 15

# Spares in use are those with an input off their tie net
set used {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && ![string match *_low [$net getName]]} {
            lappend used [$inst getBBox]
            break
        }
    }
}
if {[llength $used] == 0} {
    error "clock_spacing: the patch uses no spare"
}

# Nearest clock wire below M6
set nearest ""
set best    1e12
set shape   [odb::dbShape]
set walker  [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] > 5} {
            continue
        }
        set box [$shape getBox]
        foreach cell $used {
            set dx [expr {max(0, max([$box xMin], [$cell xMin]) - min([$box xMax], [$cell xMax]))}]
            set dy [expr {max(0, max([$box yMin], [$cell yMin]) - min([$box yMax], [$cell yMax]))}]
            if {hypot($dx, $dy) < $best} {
                set best [expr {hypot($dx, $dy)}]
                set nearest $net
            }
        }
    }
}
if {$nearest eq ""} {
    error "clock_spacing: no clock wire below M6"
}

# The route sets routed_at once its last pass has ended, ahead of the
# checks. The patch is sourced inside a procedure, so what the widening
# reads later stands in global variables.
proc clock_spacing_widen {args} {
    global clock_spacing_net clock_spacing_tracks clock_spacing_done
    if {$clock_spacing_done} {
        return
    }
    set clock_spacing_done 1
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set rule [$clock_spacing_net getNonDefaultRule]
    if {$rule eq "NULL"} {
        set rule [odb::dbTechNonDefaultRule_create $block eco_fault_clock_rule]
    }
    foreach name {M2 M3 M4 M5} {
        set layer [$tech findLayer $name]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            set layer_rule [odb::dbTechLayerRule_create $rule $layer]
            $layer_rule setWidth [$layer getWidth]
            $layer_rule setSpacing [$layer getSpacing]
        }
        $layer_rule setSpacing [expr {[$layer_rule getSpacing] + $clock_spacing_tracks * [$layer getPitch]}]
    }
    $clock_spacing_net setNonDefaultRule $rule
    puts "clock_spacing: [$clock_spacing_net getName]'s rule spacing widened by $clock_spacing_tracks tracks after the route"
}

set ::clock_spacing_net    $nearest
set ::clock_spacing_tracks $extra_tracks
set ::clock_spacing_done   0
trace add variable ::routed_at write clock_spacing_widen
puts "clock_spacing: [$nearest getName] at [expr {$best / [$block getDbUnitsPerMicron]}] um\
      from the patch's spares"
