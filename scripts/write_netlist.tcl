# ----------------------------------------------------------------------------
# write_netlist.tcl
# Verilog netlist of a layout database
# ----------------------------------------------------------------------------

# A spliced DEF has no database, so it is read with its LEFs
if {[info exists ::env(NETLIST_DEF)]} {
    foreach lef $::env(NETLIST_LEFS) {
        read_lef $lef
    }
    read_def $::env(NETLIST_DEF)
} else {
    read_db $::env(NETLIST_DB)
}

# Taps, fillers and decaps have only supply pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
