# ----------------------------------------------------------------------------
# lag.tcl   run R038, on R037's final database
# The strip's tap and last stage sized in turn: the strip's shift at SS, the furthest port register's estimate at FF, setup and hold
# ----------------------------------------------------------------------------
# Measurement script of runs/R038, kept as it was run from the repository's
# root, with the inputs in environment variables: LEFS, SLOW_LIBS, FAST_LIBS,
# DEF or ODB, SPEF, SDC (constraints/banff_rtr.func.sdc), and where read
# PLATFORM_DIR, TILE_FAST_REPORT, MARGIN, OUT and the leaf step's variables.

set_thread_count 4
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ODB)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/banff_rtr/clock_common.tcl
source flow/banff_rtr/port_clocks.tcl
set tm [tiles_fast_mean]
set pins [strip_port_clock_pins]
proc worst_port {} { global tm pins; tcl::mathfunc::max {*}[lmap pin $pins {port_offset $tm $pin}] }
proc strip_arrival {} {
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {![get_property [$pin instance] is_macro]} { lappend arrivals [get_property $pin arrival_max_rise] }
    }
    mean $arrivals
}
proc tile_setup {} {
  set w 1e9
  foreach pe [find_timing_paths -path_delay max -slack_max 20 -group_path_count 2000 -endpoint_path_count 1] {
    set ep [get_property $pe endpoint]
    if {[string match u_tile* [get_full_name $ep]]} { set w [expr min($w,[get_property $pe slack])] }
  }
  return $w
}
proc tile_hold {} {
  set w 1e9
  foreach pe [find_timing_paths -path_delay min -slack_max 20 -group_path_count 2000 -endpoint_path_count 1] {
    set ep [get_property $pe endpoint]
    if {[string match u_tile* [get_full_name $ep]]} { set w [expr min($w,[get_property $pe slack])] }
  }
  return $w
}
set s0 [strip_arrival]
set tap [get_cells clock_strip_tap]; set last [get_cells clock_strip_6]
puts "base tap [get_property [get_lib_cells -of $tap] name] last [get_property [get_lib_cells -of $last] name]"
foreach t {BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
  foreach s {BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L} {
    replace_cell $tap $t; replace_cell $last $s
    puts [format "%s %s shift %.1f port %.1f setup %.2f tile_setup %.2f hold %.2f tile_hold %.2f" $t $s [expr [strip_arrival]-$s0] [worst_port] [sta::worst_slack -max] [tile_setup] [sta::worst_slack -min] [tile_hold]]
  }
}
