# ----------------------------------------------------------------------------
# tree.tcl   run R038, on R037's final database
# Arrival, fanout and slew of every buffer of the strip's tree at SS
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
foreach inst [get_cells -hier *] {
  set name [get_full_name $inst]
  set ref [get_property $inst ref_name]
  if {![string match "clkbuf*" $name] && ![string match "clock_strip*" $name]} continue
  set y [get_pins -of $inst -filter "direction==output"]
  set a [get_pins -of $inst -filter "direction==input"]
  set net [get_nets -of $y]
  set fo [llength [get_pins -of $net -filter "direction==input"]]
  set ay [get_property $y arrival_max_rise]
  set aa [get_property $a arrival_max_rise]
  set sl [get_property $y slew_max_rise]
  set drv [get_full_name [get_cells -of [get_pins -of [get_nets -of $a] -filter "direction==output"]]]
  puts $f "$name $ref fo=$fo in=$aa out=$ay slew=$sl drv=$drv"
}
close $f
