# ----------------------------------------------------------------------------
# regs.tcl   run R038, on R037's final database
# Late and early arrival of every strip register's clock pin and its leaf
# ----------------------------------------------------------------------------
# Measurement script of runs/R038, kept as it was run from the repository's
# root, with the inputs in environment variables: LEFS, SLOW_LIBS, FAST_LIBS,
# DEF or ODB, SPEF, SDC (constraints/banff_rtr.func.sdc), and where read
# PLATFORM_DIR, TILE_FAST_REPORT, MARGIN, OUT and the leaf step's variables.

set_thread_count 4
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design banff_rtr
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set f [open $::env(OUT) w]
foreach pin [get_pins -hier */CLK] {
  set name [get_full_name $pin]
  if {[string match "u_tile*" $name]} continue
  set drv [get_full_name [get_cells -of [get_pins -of [get_nets -of $pin] -filter "direction==output"]]]
  puts $f "$name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $drv"
}
close $f
