# ----------------------------------------------------------------------------
# clock_spacing.tcl
# Wider spacing rule on the clock net nearest a patch
# ----------------------------------------------------------------------------

# Sourced after a patch, as a deliberate fault of the route's rule spacing
# check. The rule is widened on one net only, by a few tracks, so that both
# routers still finish and the check alone has to catch it.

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

set rule [$nearest getNonDefaultRule]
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
    $layer_rule setSpacing [expr {[$layer_rule getSpacing] + $extra_tracks * [$layer getPitch]}]
}
$nearest setNonDefaultRule $rule
puts "clock_spacing: [$nearest getName] at [expr {$best / [$block getDbUnitsPerMicron]}] um\
      from the patch's spares, rule spacing widened by $extra_tracks tracks"
