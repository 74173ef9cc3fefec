# ----------------------------------------------------------------------------
# scan_enable.tcl
# Check of the scan_en buffer tree after placement repair
# ----------------------------------------------------------------------------

# Timing-driven placement buffers scan_en, although both modes hold it by
# case analysis. A run in which it did not would leave every strip flop and
# tile on the port's driver, so the step stops there. The tree is followed
# through every cell with one input and one output.
set block [ord::get_db_block]
set most_loads 64
set cells 0
set levels 0
set widest 0
set level [list [[$block findBTerm scan_en] getNet]]
while {[llength $level] > 0} {
    set next {}
    foreach net $level {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            set inputs 0
            set outputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    incr inputs
                } elseif {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend outputs [$pin getNet]
                }
            }
            if {$inputs == 1 && [llength $outputs] == 1} {
                incr cells
                lappend next [lindex $outputs 0]
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set level $next
    incr levels
}
puts "scan_enable: $cells cells in $levels levels, largest fanout $widest"
if {$widest > $most_loads} {
    error "scan_enable: a net of the scan_en tree drives $widest pins, over $most_loads"
}
