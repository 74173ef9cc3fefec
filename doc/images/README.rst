.. ===========================================================================
.. README.rst   layout pictures
.. ===========================================================================

Layout pictures
===============

The pictures in this folder are generated and committed as they came out of
the flow, the routed layouts scaled down for size. They are listed in the
following table with their generator. In the IR maps each pixel holds the
worst drop of the cell pins under it, from blue at none to red at the
level's share of the limit; a tile at
the top shows only the points where the grid analysis draws its current,
at the middle of each of its supply pins.

========================= ==================== ===========================================
Picture                   Generator            Layout
========================= ==================== ===========================================
banff_rtr_place.png       ``make picture-top`` the top after placement (R007)
banff_tile_route.png      ``make report-tile`` the routed tile (R023)
banff_rtr_route.png       ``make report-top``  the routed top (R023)
banff_rtr_route_R018.png  ``make report-top``  the routed top with the default-width trunk (R018)
banff_rtr_congestion.png  ``make route-top``   global-route congestion (R023)
banff_rtr_VDD_ir.png      ``make tile-ir``     top's VDD drop, power virus (R023)
banff_rtr_VSS_ir.png      ``make tile-ir``     top's VSS drop, power virus (R023)
banff_tile_VDD_ir.png     ``make tile-ir``     tile's own VDD drop, power virus (R023)
banff_tile_VSS_ir.png     ``make tile-ir``     tile's own VSS drop, power virus (R023)
banff_rtr_spares.png      ``make               the top's spare groups, gates orange and
                          spare-pictures``     flops red, over the tiles in blue (R023)
banff_tile_spares.png     ``make               the tile's spare groups (R023)
                          spare-pictures``
banff_rtr_eco_band.png    ``make               the credit-limit ECO along the south band:
                          eco-pictures``       added cells red, spare gates taken orange,
                                               other spares brown, patch wires blue (R025)
banff_rtr_eco_config.png  ``make               the same, at the configuration registers
                          eco-pictures``       (R025)
banff_rtr_route_1_4.png   ``make report-top``  the routed top of the VC 0 repair with the
                                               DIM_MAP exception and the strip's clock
                                               buffers (R039, layout K), after the timing
                                               ECO
banff_rtr_spare_cluster   ``make               the top's spare cluster over the placed
.png                      spare-cluster-       configuration and allocation cells
                          picture``            (cluster groups cyan; R037)
========================= ==================== ===========================================

The routed pictures are drawn by ``flow/banff_tile/picture.tcl`` and
``flow/banff_rtr/picture.tcl`` and scaled to 800 and 1600 pixels wide with
ImageMagick's ``convert -resize``; the tile's picture of R023 is committed
at the size that the flow drew it. The ECO pictures are drawn by ``scripts/eco_map.py`` from the changed top's
DEF. The spare pictures are drawn by
``scripts/spare_map.py`` with KLayout. The IR maps come from
``scripts/tile_ir.py``.
