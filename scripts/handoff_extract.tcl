# ----------------------------------------------------------------------------
# handoff_extract.tcl
# Parasitics of a final layout, as at sign-off
# ----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance. These are the kit's via
# resistances of setRC.tcl in ohms, with V9, which it leaves out, at V8's.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The kit's rules file holds one process corner, so every corner gets the
# same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

# The netlist whose names the SPEF uses, where a caller asks for it
if {[info exists ::env(EXTRACT_VERILOG)]} {
    write_verilog $::env(EXTRACT_VERILOG)
}
