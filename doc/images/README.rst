.. ===========================================================================
.. README.rst   layout pictures
.. ===========================================================================

Layout pictures
===============

The pictures in this folder are generated and committed as they came out of
the flow. They are listed in the following table with their generator. In the IR
maps each pixel holds the worst drop of the cell pins under it, from blue at
none to red at the level's share of the limit (1.4% at the top, 1.0% in the
tile); a tile at the top shows only the point where the grid analysis
draws its current.

======================== ==================== =================================
Picture                  Generator            Layout
======================== ==================== =================================
banff_rtr_place.png      ``make picture-top`` the top after placement (R007)
banff_tile_route.png     ``make report-tile`` the routed tile (R008)
banff_rtr_route.png      ``make report-top``  the routed top (R014)
banff_rtr_congestion.png ``make route-top``   global-route congestion (R014)
banff_rtr_VDD_ir.png     ``make tile-ir``     top's VDD drop, power virus (R014)
banff_rtr_VSS_ir.png     ``make tile-ir``     top's VSS drop, power virus (R014)
banff_tile_VDD_ir.png    ``make tile-ir``     tile's own VDD drop (R013)
======================== ==================== =================================
