.. ===========================================================================
.. R005_tile_route.rst   tile through routing
.. ===========================================================================

====================================
R005 Tile through detailed routing
====================================

The tile was taken at DEPTH 5 from placement through its clock tree, global
and detailed routing, fill and GDS (``make report-tile``, 2 min 52 s from an
empty folder on 8 threads). A clean rebuild gave the same databases bit for
bit.

The first tree used RVT buffers, with 269 ps of mean insertion at SS, and
hold repair stopped after 4,487 buffers at -39 ps. LVT clock buffers took
insertion to about 210 ps. The remaining misses were on port paths: the
budgets count from the mean clock with a minimum input delay of 0, the 5%
derates apply to the whole tree on both the reference and the capture
register, and SS delays are about twice FF delays, so the control inputs
have a window of about 3 ps between hold at FF and setup at SS. The stock
repair takes back all its hold fixes when one costs setup, so a post-route
pass mends each short register input on its own.

The runs are compared in the following table (ps).

============================== =========== =========== ================
Run                            Insertion   Setup SS    Hold, worst
============================== =========== =========== ================
RVT tree                       269         +8.3        -39.4 (flow)
LVT tree, margins 5 and 5      210         +4.5        -13.6 (flow)
and post-route repair          217         +2.55       -0.44 FF (sign-off)
Final                          215         +1.47       +1.01 FF (sign-off)
============================== =========== =========== ================

The final figures are 23,453 cells (9,856 flops, 723 clock buffers, 2,050
hold buffers), 4,984 um2 at 75.3% of a 63.07 by 108.54 um tile, no SLVT
cells, and no router markers. Sign-off's slack, electrical, clocks,
placement and routing checks pass on this layout, as the excerpt shows.

::

    PASS  placement    4 of 4 items passed, 12 s
    PASS  routing      6 of 6 items passed, 148 s
    PASS  electrical   13 of 13 items passed, 167 s
    PASS  slack        30 of 30 items passed, 168 s
    PASS  clocks       10 of 10 items passed, 982 s
    clock_latency_ns 0.2151  clock_skew_ns 0.0239  port_skew_ns 0.0138  clock_slew_ps 47.1

The margin is about 1 ps on the control inputs (worst endpoint
``wr_ctrl_q[37]``), so any change can tip it. The derated late insertion is
247.7 ps against the 250 ps budget. Global route leaves one M4 gcell edge one
track over its derated capacity with free tracks, and detailed routing is
clean. Not run on this layout: drc, lvs, antenna, grid, ir, power, equiv and
the rest of a whole sign-off.
