.. ===========================================================================
.. R016_top_grid_pairs.rst   third attempt at the top's IR drop
.. ===========================================================================

======================================
R016 Third attempt at the top's IR drop
======================================

R014 read 1.74% on VDD and 2.40% on VSS from the bumps against 1.7% (the
share at RTL freeze). Two attempts had been made: the upper grid doubled,
and M6 at twice the density. This third one was designed from R014's
current map and from where the analysis draws the tiles' current, not from
density.

1. Diagnosis
============

The sign-off analysis draws each tile's current at one node of each tile
supply pin, at the pin's middle (y = 59.694 um for every pin of every
tile). Its current file of R014 shows the whole current of a tile entering
the one M6 strap at that height and running along it to the M7 straps, 5 um
apart, at about 2.5 mA a crossing. Cells in the channel beside a tile node
read about 6.3 mV, so about 4.3 mV of the tile node's 10.6 mV lies in the
local path: along the 0.12 um M5 pin, through one V5 array of 16 cuts into
the M6 strap, and along that strap. On VSS the node sat on a VDD strap and
the current first ran 0.9 um along the pin, which cost another 4 mV.

To compare grids in minutes, ``flow/banff_rtr/ir_estimate.tcl`` solves the
grid of a DEF with the instance power of the last sign-off run and the
tiles' own power, the layer resistances of the platform's RC table at each
layer's minimum width, and the bump pins as sources. It is a design aid. On
R014's layout it read 1.75% and 2.38% where sign-off read 1.74% and 2.40%,
so its figures below track sign-off's, but none of them stands for the
design's drop.

2. Changes and estimates
========================

The grid was changed in three steps and a fourth was tried and dropped. The
estimates are listed in the following table, as the worst drop at any tile
node (at the tile nodes for the grids built again on R014's placed DEF).

======================================================== ======= ======= ================
Grid                                                     VDD %   VSS %   Layout
======================================================== ======= ======= ================
R014 as routed                                           1.75    2.38    R014
R014's grid built again on R014's placement              1.73    2.34    R014 placed
M6 in VDD and VSS pairs at minimum spacing               1.69    1.89    R014 placed
pairs, and M7 doubled over the tiles                     1.72    n/a     R014 placed
pairs, routed top with R015a's tile (5.4 um pins)        1.71    1.91    R016a
pairs, routed top with R015c's tile (2.7 um pins)        1.41    1.59    R016c
the same, outline kept at its size at RTL freeze         1.42    1.60    R016g
======================================================== ======= ======= ================

The M6 straps come in VDD and VSS pairs, 0.576 um wide, 0.072 um apart,
every 2.16 um. ``pdn.tcl`` finds the middle of the tiles' supply pins by
query (all VDD and VSS pins of all eight tiles must agree on one height),
and puts that height in the gap of a pair, so that each net's node lies 36
nm from its own strap. VSS came to VDD's level. The extra M7 straps over the
tiles brought nothing and would take M7 tracks from the broadcast, so they
were dropped. The tile's supply pins at 2.7 um (R015) then took about
3 mV off both rails.

The top's own worst cells read 1.00% on VDD in R016g's estimate (1.43% in
R014's sign-off), so the clock buffers in the channel beside a tile node
were not moved.

3. Layout
=========

The top was laid out from synthesis for each tile (``make report-top``, 4
threads). The figures are the flow's own on the router's extraction, and
the clock figures come from its clock report (latest late arrival less the
earliest early one over all registers, with the tile by its view and its
own report).

=========== ====== ===== ======= ========= ====== ======= ========== =========
Layout      Setup  Hold  Markers Insertion Skew   Tile    Tile pins  Strip
            SS     FF                             spread  skew       vs tiles
=========== ====== ===== ======= ========= ====== ======= ========== =========
R014        +6.3   +1.7  0       558.7     114.8  71.9    7.7        4.3
R016a       +24.3  +2.0  0       552.1     114.1  59.5    2.6        8.2
R016c       +14.9  +2.0  2       n/a       n/a    60.1    n/a        n/a
R016e       +5.9   -48.9 0       589.1     158.5  60.1    43.7       13.2
R016g       +4.5   +2.0  0       544.1     100.3  60.1    1.7        4.3
=========== ====== ===== ======= ========= ====== ======= ========== =========

R016c's repair after routing left two markers, a notch in the wide clock
branch to tiles 4 and 5 and one in the strip's clock, where the incremental
route after the spine resizing put two wide segments 0.032 um apart. A
scripted step now follows the repair passes on the routed database: each
net on a marker loses its wires and is routed again. Its first form routed
the nets globally again, which took the branch to tiles 4 and 5 down to
M2 to M5 (4,856 ohm against 516) and left tile 4's clock pin 41 ps late,
hold at -48.9 ps (R016e). The step now routes such a net again in detail
only, inside the guides that it has, which keep a trunk net on M6 and M7
with its rule. R016g needed no such round, so this form of the step has
not yet met a marker.

The top's strip came out 0.3 um narrower after a new synthesis against the
new tile's views, which would have moved the die, the bumps and every pin.
The strip now keeps the width it had at RTL freeze (80.946 um), and the
floorplan fails if a later synthesis needs more.

R016g is the layout that the release run rebuilds and judges (R017). Its
setup margin on the router's extraction is 4.5 ps at SS. The clock meets
the aims of the closure (skew at most 108 ps, insertion within 600 ps),
and the tile's own spread is 0.1 ps over its 60 ps share.

4. The trunk's resistance
=========================

Sign-off's hold at the top (-30.4 ps at FF in R014) rests on its reading
of the clock trunk. ``scripts/trunk_resistance.py`` sums the root net's
wires by layer and width with the kit's sheet resistance (the platform's
resistance per um at each layer's minimum width, 0.380 ohm a square on M6
and 0.401 on M7):

================================== ============
Root net of R014 (clock_root_out)  Resistance
================================== ============
by hand, at the drawn 0.16 um      1,025 ohm
router's extraction                1,022 ohm
by hand, at the default 0.032 um   4,024 ohm
sign-off's extraction              4,043 ohm
================================== ============

313 um of the net is M6. The platform's extraction rules, which sign-off
uses, hold a width table of one entry for each layer (0.032 um on M6 and
M7, the minimum), so a wide wire is read as if it were drawn at that
width. Sign-off version 1.6d was run again on R014 for this
check (``--only slack``) and read the same -30.4 ps at FF.
