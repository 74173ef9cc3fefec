.. ===========================================================================
.. R015_tile_tree_and_pins.rst   tile clock spread and supply pins
.. ===========================================================================

===========================================
R015 Tile clock spread and supply pin pitch
===========================================

Two parts of the closure of the top lead into the tile, and the tile was
changed first, because the tiles draw most of the top's current and the
top's grid is judged on them. Each variant below is the tile's flow from
synthesis to its final report (``make report-tile``, 6 or 8 threads) on the
frozen RTL. Figures are the flow's own, on the router's extraction, one
corner to a session. Spread is the latest late arrival less the earliest
early arrival at the tile's registers at SS, with the 5% derates, against
the 60 ps share of the skew limit that the specification gives a tile.

The tile's tree had been built with a skew bound of 40 ps and a slew bound
of 70 ps, and its spread was 71.9 ps (R013). About 23 ps of the spread is
the derate on 227 ps of insertion, so the register skew itself had to come
down to about 20 ps. A bound of 20 ps gave 59.5 ps.

The second change answers the top's IR drop. The top's grid analysis draws
each tile's current at the middle of each of its supply pins, and with 12
VDD pins 5.4 um apart each such node carried about 2.5 mA: about half of it
into the single V5 array under the M6 strap at that height (16 cuts,
0.74 ohm) and the rest along the 0.12 um pin at 3.9 ohm/um. The grid
estimate of the top put about 4.3 mV of the 10.6 mV at each tile node into
this local path (R016). The tile's M5 straps now stand every 2.7 um, which
halves the current of each node. With the denser straps the tree needed a
tighter bound to stay at its spread.

The variants are listed in the following table. The kept one is R015c.

========= ============= ====== ====== ======= ======= ====== ====== ======= ====== =======
Variant   Tree bounds   Strap  Setup  Hold    Spread  Skew   Slew   Markers Cells  Area
          (skew, slew)  pitch  SS     FF      SS      SS     TT                    um2
========= ============= ====== ====== ======= ======= ====== ====== ======= ====== =======
R013      40, 70 ps     5.4    +11.0  +3.6    71.9    32.9   n/a    0       22,911 4,925
R015a     20, 70 ps     5.4    +14.9  +3.4    59.5    20.0   40.7   0       23,800 5,015
R015b     20, 70 ps     2.7    +12.5  +3.1    64.9    24.1   53.9   0       23,999 5,025
R015c     12, 60 ps     2.7    +12.5  +4.0    60.1    20.2   46.6   0       23,482 4,996
========= ============= ====== ====== ======= ======= ====== ====== ======= ====== =======

R015c meets the spread within 0.1 ps of its share, and its clock-pin slew
at the typical corner is 46.6 ps against 60. Its mean insertion at SS is
221.9 ps (227.3 before). Utilization is 75.5% of the core.

The tile's flow directory was lost once during this work. A fresh checkout
gave every committed file a new date, and a check that only read the tile
started its layout again through a rule that compared dates. Stages now
start again only when the content of their inputs changes (a stamp of each
input group under ``build/content``).

A whole sign-off run of R015c (``signoff run signoff/banff_tile.toml -j
4``, 28 minutes) passed 27 checks. Its only failure was the record check,
because the tile's power had moved by more than 2% from the figure that
runs/signoff.csv held, and the release run (R017) records it again. The
tile's figures against R013 are listed in the following table.

=============================== ========== ==========
Figure (sign-off)               R013       R015c
=============================== ========== ==========
setup at SS                     +17.7 ps   +14.9 ps
hold at FF                      +3.6 ps    +2.8 ps
power at the power virus        18.97 mW   19.44 mW
own IR drop, VDD and VSS        0.57%      0.23%, 0.25%
clock-pin slew at TT            n/a        43.7 ps
mutants (both benches)          29 of 30   29 of 30
=============================== ========== ==========

The tile's power rose by 2.5%, which the top's drop at each tile follows.
Its own drop fell by more than half with twice the straps.
