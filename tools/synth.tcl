# ----------------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis of one partition
# ----------------------------------------------------------------------------

lassign $argv top depth sdc out_dir threads libs lefs sources stages_dir

set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

foreach lib $libs {
    read_liberty $lib
}
read_lef -tech [lindex $lefs 0]
foreach lef [lrange $lefs 1 end] {
    read_lef -library $lef
}

# DFFHQx4 has no scan twin, so registers map to DFFHQN and are swapped to
# SDFH after the floorplan. The other cells are those the flow bars too.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7*}

# ============================================================================
# Registers
# ============================================================================

# Every register of the RTL keeps its own flop and polarity, so that the
# sign-off register checks and the scan chains see the RTL's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Design
# ============================================================================

read_rtl -top $top -parameter DEPTH=$depth {*}$sources
# The DIM_MAP paths are synthesized for one cycle (banff_rtr.func.sdc)
set ::dim_map_cycles 1
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock at the registers, so the tree's
# latency must not be charged to them before the tree exists.
set_clock_latency 0 [all_clocks]

# The instantiated clock gates stay as written.
set_dont_touch [get_cells -hierarchical *u_icg*]

# The equivalence checks run this script again with a folder for the inner
# stages, which eqcheck takes as hints. The netlist is the same either way.
if {$stages_dir eq ""} {
    synthesize
} else {
    synthesize -stages $stages_dir
}

# ============================================================================
# Results
# ============================================================================

file mkdir $out_dir
report_results                   > $out_dir/$top.results.rpt
report_cell_usage -flat          > $out_dir/$top.cells.rpt
report_design_area               > $out_dir/$top.area.rpt
report_checks -path_count 20     > $out_dir/$top.timing.rpt
report_check_types -violators    > $out_dir/$top.drv.rpt
write_netlist $out_dir/$top.v
