.. ===========================================================================
.. R003_top_place.rst   first placement of the top
.. ===========================================================================

====================================
R003 First placement of the top
====================================

The top was synthesized with the tile as a macro (its placed view), and
floorplanned from the tile's LEF and the strip's area. The strip needs 72 um
at 60% rather than the 40 um of the first estimate, so the die came to 625
by 120 um, 5.23:1.

The results are listed in the following table.

==================== ===============
Figure               Value
==================== ===============
Setup WNS, placed    +11.6 ps
Setup WNS, global    -4.4 ps
route
Hold WNS, placed     -20 ps (before repair)
Overflow             0
Strip utilization    54.5%
==================== ===============

Layer use after global route was M2 18.7%, M3 29.0%, M4 30.5%, M5 18.9%,
M6 6.6% and M7 6.5%. The fullest spot was 96%, in the south band next to the
strip.

The floorplan check failed one item. The tile's flit pins alternated M3 and
M5, and no position of a mirrored tile puts both layers on the top's tracks,
so 512 pins of each mirrored tile were 6 nm off track. The tile's flit pins
were then moved to M3 alone.

Detailed placement pushed about 200 logic cells into the channels past soft
blockages, so the channels carry hard blockages until the clock tree.
