# ----------------------------------------------------------------------------
# flat_timing.tcl
# Timing of the top with the tiles' own netlists
# ----------------------------------------------------------------------------

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)

set_thread_count $::env(NUM_CORES)

# ============================================================================
# Libraries and netlists
# ============================================================================

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_lef $::env(FLAT_TECH_LEF)
foreach lef $::env(FLAT_CELL_LEFS) {
    read_lef $lef
}

# The tile's netlist stands in for its abstract, so every tile register is
# timed against the top's tree and wires.
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier banff_rtr

# ============================================================================
# Parasitics
# ============================================================================

read_spef $::env(FLAT_TOP_SPEF)
for {set tile 0} {$tile < 8} {incr tile} {
    read_spef -path u_tile$tile $::env(FLAT_TILE_SPEF)
}

# ============================================================================
# Constraints
# ============================================================================

# The committed SDC, read behind the built trees so that the port budgets
# count from the mean arrival of every register, the tiles' included.
set ::clock_tree_built 1
read_sdc constraints/banff_rtr.$mode.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Reports
# ============================================================================

set summary [open $report w]
puts $summary [format "%-28s %10s" "corner" $corner]
puts $summary [format "%-28s %10s" "mode" $mode]
puts $summary [format "%-28s %10.1f" "setup WNS (ps)" [sta::worst_slack -max]]
puts $summary [format "%-28s %10.1f" "setup TNS (ps)" [sta::total_negative_slack -max]]
puts $summary [format "%-28s %10.1f" "hold WNS (ps)" [sta::worst_slack -min]]
puts $summary [format "%-28s %10.1f" "hold TNS (ps)" [sta::total_negative_slack -min]]
close $summary

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format end                                      > [file rootname $report].rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format end                                      >> [file rootname $report].rpt
report_checks -path_delay max -fields {slew cap} -digits 1 \
                                                     >> [file rootname $report].rpt
report_checks -path_delay min -fields {slew cap} -digits 1 \
                                                     >> [file rootname $report].rpt
