.. ===========================================================================
.. R001_sizing.rst   first synthesis and the choice of DEPTH
.. ===========================================================================

====================================
R001 First synthesis and DEPTH
====================================

The tile and the strip were synthesized at the slow corner with every
register and clock gate kept (``make synth-tile``, ``tools/synth.tcl``), to
count cells before the outline was frozen. DEPTH is the only sizing
parameter, and its accepted range is 2 to 5.

The counts are listed in the following table. The strip's figures come from
trial runs of the strip alone, RVT only except where noted, and the router
total is eight tiles and one strip, before port buffers, repeaters, clock
trees and hold repair.

======= ============ ============= ================ =================
DEPTH   Tile cells   Tile flops    Strip cells      Router cells
======= ============ ============= ================ =================
2       11,272       5,248         28,327           118,500
4       16,311       8,320         31,498 (RVT+LVT) 162,000
5       18,228       9,856         35,686           181,500
======= ============ ============= ================ =================

A flat synthesis of the top at DEPTH 4 gave 162,866 cells, which agrees with
the sum. The specification's estimate was 37,000 cells a tile and 25,000 at
the top, about 320,000 placed. The tile comes out at about half of its
estimate because its 64-bit slice is mostly flops and one read multiplexer,
with little else. The strip comes out above its estimate.

DEPTH 5 comes nearest to 320,000 and was chosen. The router is then about
180,000 synthesized cells. With the layouts' clock trees, hold and port
buffers it came to 243,773 placed cells (22,911 a tile in R008 and 60,485
in the routed top's strip and bands in R011). The planned size is corrected
to these figures. Nothing was padded and no
function was cut.

Not run: a synthesis of every DEPTH through the same script for the strip.
The strip rows mix two scripts, as marked.
