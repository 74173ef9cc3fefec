# ----------------------------------------------------------------------------
# post_cts.tcl
# Strip balance, port budgets and repair after the tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] strip_balance.tcl]

# Port budgets, with the DIM_MAP paths at one cycle as in synthesis
set ::clock_tree_built 1
set ::dim_map_cycles 1
read_sdc $::env(RTR_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port hold takes most of the hold cells. Every rx_flit bit reaches its tile
# 9 to 17 ps short at the fast corner, since its budget counts from the
# strip's early mean clock and the tile's view from its own late one. LVT
# delay cells halve their number against buffers (4,500 against 8,400), so
# they are freed for this repair alone, and hold cells stay LVT as in the
# tile. Placement repair would take the delay cells for buffers.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_dont_use {BUFx*_ASAP7_75t_R HB*_ASAP7_75t_R}

# Setup and hold at both corners
repair_timing_helper

# Legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
