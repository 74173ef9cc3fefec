# ----------------------------------------------------------------------------
# vt.tcl   run R038, on R037's final database
# Each listed leaf of the strip's tree from LVT to RVT in turn: its registers' arrival at SS and FF, and setup and hold
# ----------------------------------------------------------------------------
# Measurement script of runs/R038, kept as it was run from the repository's
# root, with the inputs in environment variables: LEFS, SLOW_LIBS, FAST_LIBS,
# DEF or ODB, SPEF, SDC (constraints/banff_rtr.func.sdc), and where read
# PLATFORM_DIR, TILE_FAST_REPORT, MARGIN, OUT and the leaf step's variables.

set_thread_count 4
foreach lef $::env(LEFS) { read_lef $lef }
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_def $::env(DEF)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "base setup [sta::worst_slack -max] hold [sta::worst_slack -min]"
foreach leaf {clkbuf_leaf_35 clkbuf_leaf_20 clkbuf_leaf_108 clkbuf_leaf_110 clkbuf_leaf_122 clkbuf_leaf_116 clkbuf_leaf_124} {
  set inst [get_cells ${leaf}_clock_strip_tap_out]
  set m [get_property [get_lib_cells -of $inst] name]
  set r [regsub {_L$} $m {_R}]
  set pin [lindex [get_pins -of [get_nets -of [get_pins -of $inst -filter "direction==output"]] -filter "direction==input"] 0]
  set a0 [get_property $pin arrival_max_rise]; set e0 [get_property $pin arrival_min_rise]
  replace_cell $inst [lindex [get_lib_cells */$r] 0]
  set a1 [get_property $pin arrival_max_rise]; set e1 [get_property $pin arrival_min_rise]
  puts [format "%s %s->%s dSS %.1f dFFearly %.1f setup %.2f hold %.2f" $leaf $m $r [expr $a1-$a0] [expr $e1-$e0] [sta::worst_slack -max] [sta::worst_slack -min]]
  replace_cell $inst [lindex [get_lib_cells */$m] 0]
}
