# ----------------------------------------------------------------------------
# write_odb.tcl
# Database and netlist of a patched final DEF
# ----------------------------------------------------------------------------

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(ECO_ODB)

# Cells without a signal pin (fill, taps, decaps) stay out of the netlist,
# as in the flow's own.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(ECO_VERILOG)
