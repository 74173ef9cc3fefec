# ----------------------------------------------------------------------------
# cluster_logic.tcl
# Configuration and allocation logic of the strip
# ----------------------------------------------------------------------------

# The logic of the named units is their registers, found by their instance
# names, and every cell whose loads all lie in it. Returns the instance
# names as the keys of a dict.
proc cluster_logic {block units} {
    # Registers of the units
    set prefixes [lmap unit $units {string cat $unit .}]
    set logic [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        foreach prefix $prefixes {
            if {[string first $prefix [$inst getName]] == 0} {
                dict set logic [$inst getName] 1
                lappend queue $inst
                break
            }
        }
    }
    if {[dict size $logic] == 0} {
        error "cluster_logic: no register of $units"
    }

    # Cells whose loads all lie in the logic
    set register_pattern {^(SDF|DFF|DHL|DLL|ICG)}
    for {set at 0} {$at < [llength $queue]} {incr at} {
        foreach iterm [[lindex $queue $at] getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL"
                    || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                continue
            }
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || [dict exists $logic [$driver getName]]
                    || [[$driver getMaster] isBlock]
                    || [regexp $register_pattern [[$driver getMaster] getName]]} {
                continue
            }
            set own 1
            foreach output [$driver getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                if {[llength [[$output getNet] getBTerms]] > 0} {
                    set own 0
                }
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal] && ![dict exists $logic [[$load getInst] getName]]} {
                        set own 0
                    }
                }
            }
            if {$own} {
                dict set logic [$driver getName] 1
                lappend queue $driver
            }
        }
    }

    return $logic
}
