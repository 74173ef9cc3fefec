# ----------------------------------------------------------------------------
# routed_extract.tcl
# Parasitics of a routed database, as the flow extracts
# ----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)
read_db $::env(EXTRACT_DB)

# The cuts keep the resistances that the database holds. The hand-off and
# sign-off set the kit's instead, and give V9 that of V8.
foreach layer {V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    puts [format "routed_extract: %s %.1f ohms" $layer [[[ord::get_db_tech] findLayer $layer] getResistance]]
}

# The extraction of after_detail_route.tcl, on the platform's rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
