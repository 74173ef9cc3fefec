# ----------------------------------------------------------------------------
# launch_registers.tcl
# Global placement's hook: the allocation fence, then larger cells for the
# registers that launch the strip's shortest setup paths
# ----------------------------------------------------------------------------

# The configuration registers and the outputs' credit registers start the
# strip's setup paths that the timing ECO leaves short, and the ECO's held
# rows have no room to make them larger (runs/R038). Each register whose
# name matches one of LAUNCH_REGISTERS takes LAUNCH_REGISTER_CELL here,
# before global placement, which places it at that size. An empty
# LAUNCH_REGISTERS changes nothing.
source [file join [file dirname [file normalize [info script]]] cluster_fence.tcl]

if {[info exists ::env(LAUNCH_REGISTERS)] && [string trim $::env(LAUNCH_REGISTERS)] ne ""} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(LAUNCH_REGISTER_CELL)]
    if {$master eq "NULL"} {
        error "launch_registers: no cell $::env(LAUNCH_REGISTER_CELL)"
    }
    set sized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $::env(LAUNCH_REGISTERS) {
            if {[string match $pattern $name]} {
                if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
                    error "launch_registers: $name is no scan register"
                }
                $inst swapMaster $master
                incr sized
                break
            }
        }
    }
    if {$sized == 0} {
        error "launch_registers: no register matches $::env(LAUNCH_REGISTERS)"
    }
    puts "launch_registers: $sized registers take $::env(LAUNCH_REGISTER_CELL)"
}
