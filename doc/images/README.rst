.. ===========================================================================
.. README.rst   layout pictures
.. ===========================================================================

Layout pictures
===============

The pictures in this folder are generated and committed as they came out of
the flow. They are listed in the following table with their generator.

======================== ==================== =================================
Picture                  Generator            Layout
======================== ==================== =================================
banff_rtr_place.png      ``make picture-top`` the top after placement (R007)
banff_tile_route.png     ``make report-tile`` the routed tile (R008)
banff_rtr_route.png      ``make report-top``  the routed top (R011)
banff_rtr_congestion.png ``make route-top``   global-route congestion (R011)
======================== ==================== =================================
