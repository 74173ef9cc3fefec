# ----------------------------------------------------------------------------
# abstract.tcl
# One view of the tile or the top, in its own session
# ----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)
set view $::env(TILE_VIEW)
set out  $::env(TILE_VIEW_OUT)
set cell [expr {[info exists ::env(VIEW_CELL)] ? $::env(VIEW_CELL) : "banff_tile"}]

if {$view eq "lef"} {

    # ========================================================================
    # Layout view
    # ========================================================================

    read_db $::env(TILE_DB)
    write_abstract_lef -bloat_occupied_layers $out
    write_def [file rootname $out].def

} else {

    # ========================================================================
    # Timing view
    # ========================================================================

    # Each corner is written alone, because with several corners loaded
    # every view gets the slow corner's clock to output, which hides hold
    # at the top. The SDC has no set_driving_cell, which would add the port
    # driver's delay to every arc.
    foreach lib $::env(TILE_VIEW_LIBS) {
        read_liberty $lib
    }
    read_db $::env(TILE_DB)

    # A routed block brings its extraction and its tree. The constraints are
    # then read behind the tree, so that the port budgets count from its mean
    # arrival and the clock pin carries the tree's delay.
    set spef [file rootname $::env(TILE_DB)].spef
    if {[info exists ::env(VIEW_SPEF)]} {
        set spef $::env(VIEW_SPEF)
    }
    if {[file exists $spef]} {
        read_spef $spef
        set ::clock_tree_built 1
        read_sdc $::env(TILE_VIEW_SDC)
        set_propagated_clock [all_clocks]
    } else {
        read_sdc $::env(TILE_VIEW_SDC)
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
    }

    write_timing_model -library_name ${cell}_$view -cell_name $cell $out
}
