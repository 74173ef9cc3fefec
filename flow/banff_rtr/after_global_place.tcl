# ----------------------------------------------------------------------------
# after_global_place.tcl
# Fence dropped, spare cells placed
# ----------------------------------------------------------------------------

# Legalization, the tree and the repairs move the fenced cells freely
set block [ord::get_db_block]
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

source [file join [file dirname [file normalize [info script]]] .. scripts spare_cells.tcl]
