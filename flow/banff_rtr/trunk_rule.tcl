# ----------------------------------------------------------------------------
# trunk_rule.tcl
# Procedures for the clock trunk's routing rule
# ----------------------------------------------------------------------------

# Nets of the trunk, by the CLOCK_TRUNK rules that they carry
proc trunk_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [string match CLOCK_TRUNK* [$rule getName]]} {
            lappend nets [$net getName]
        }
    }
    if {[llength $nets] == 0} {
        error "trunk_rule: no net carries a CLOCK_TRUNK rule"
    }
    return $nets
}

# The estimate and the router take a rule read with the database for the
# default one, so every session that reads the trunk makes the rule again
# under a new, numbered name, with the widths and spacings of CLOCK_TRUNK.
# The estimate's rules hold other widths.
proc make_trunk_rule {} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set rules {}
    foreach rule [$block getNonDefaultRules] {
        if {[string match CLOCK_TRUNK* [$rule getName]]} {
            lappend rules $rule
        }
    }
    set drawn [$block findNonDefaultRule CLOCK_TRUNK]
    if {$drawn eq "NULL"} {
        error "trunk_rule: no CLOCK_TRUNK rule in the database"
    }
    set widths {}
    set spacings {}
    foreach layer_rule [$drawn getLayerRules] {
        if {[$layer_rule getSpacing] > 0} {
            set layer [[$layer_rule getLayer] getName]
            lappend widths $layer [expr {[$layer_rule getWidth] / $units}]
            lappend spacings $layer [expr {[$layer_rule getSpacing] / $units}]
        }
    }
    set name CLOCK_TRUNK_[llength $rules]
    create_ndr -name $name -width $widths -spacing $spacings
    puts "trunk_rule: $name, width $widths, spacing $spacings"
    return $name
}

proc apply_trunk_rule {rule nets} {
    foreach name $nets {
        assign_ndr -ndr $rule -net $name
    }
}

proc release_trunk_rule {nets} {
    set block [ord::get_db_block]
    foreach name $nets {
        [$block findNet $name] setNonDefaultRule NULL
    }
}

# Guide length of each net in um, and its share on the given layers
proc guide_share {nets layers} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set shares {}
    foreach name $nets {
        set on 0.0
        set all 0.0
        foreach guide [[$block findNet $name] getGuides] {
            set box [$guide getBox]
            set length [expr {max([$box dx], [$box dy])}]
            set all [expr {$all + $length}]
            if {[lsearch -exact $layers [[$guide getLayer] getName]] >= 0} {
                set on [expr {$on + $length}]
            }
        }
        lappend shares $name [expr {$all / $units}] [expr {$all > 0 ? $on / $all : 0.0}]
    }
    return $shares
}
