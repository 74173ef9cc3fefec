.. ===========================================================================
.. R007_top_depth5_tree.rst   top at DEPTH 5 through its clock tree
.. ===========================================================================

=========================================
R007 Top at DEPTH 5 through its clock tree
=========================================

The top was rebuilt at DEPTH 5 on the views of the routed tile of R008
(``make abstract-tile synth-top place-top cts-top clock-report-top
picture-top check-floorplan``, about 5 minutes on 4 threads). The strip
grew to 35,149 synthesized cells and 6,466 registers, so its width went
from 72 to 80 um and the die to 633.2 by 119.6 um, 5.29 to 1.

The timing at each stage is listed in the following table (ps, estimated
wires).

=========================== ========= ========= ========= =========
Stage                       Setup SS  TNS SS    Hold SS   Hold FF
=========================== ========= ========= ========= =========
Synthesis, ideal clock      -82.3     -18,774   n/a       n/a
Global placement            -62.9     -3,440    +0.5      n/a
Clock tree and repair       +23.6     0         +12.4     +8.8
=========================== ========= ========= ========= =========

Timing repair after the tree closed the strip's allocator paths, and hold
repair added 3,744 delay cells, most on the rx_flit port paths (R004 gives
the cause). The strip holds 36,364 cells at 56.4% after the tree.

The clock report is excerpted below. Insertion and skew are within the
specification's limits. The root multiplexer and buffer, and the tile's own
spread, are over their shares of the budget.

::

    multiplexer and root buffer         79.6        60 over
    root buffer to tile pin            167.0       290
    insertion to registers             505.5       650
    skew between tile pins               0.2        30
    skew inside a tile                  71.9        60 over
    strip against tiles                  3.0        30
    skew across all registers          101.4       120
    clock cells 136: 44 in the bands, 0 in the channels, 92 in the strip, 0 over a tile

Every item of the floorplan check passes, among them die pins straight over
the tile pins on all eight tiles (0 nm off) now that the tile's flit pins
are on M3 alone, and all 34 scan chains traced.

Not run: routing of the top, extraction, shift-mode timing, IR drop.
