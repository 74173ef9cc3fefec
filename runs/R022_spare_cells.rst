.. ===========================================================================
.. R022_spare_cells.rst   spare cells at both levels and the top's hold
.. ===========================================================================

=============================================
R022 Spare cells at both levels, re-closed
=============================================

Both levels were rebuilt with the spare cell groups of the specification's
section 13, which flow/scripts/spare_cells.tcl places after global placement
(commit 6c92ce6), with no change of RTL. The tile took 40 groups and the top
92, as the placement log gives them:

::

   spare_cells: 40 groups, 440 gates, 80 flops, 80 tie cells, 73.48 um2
   spare_cells: 92 groups, 1012 gates, 96 flops, 140 tie cells, 135.01 um2

1. First build
==============

The first build tied only the spares' signal inputs, so the scan flops'
clock pins stayed open, and the tile's report stopped on the spare flops,
which have no clock arrival. Sign-off's structure check of the tile failed
on the open pins (``80 undriven nets and pins``, spare_g000_spare_flop_0.CLK
and 79 more), as did the new floorplan item on the spares' wiring. The
script now ties every input, the clock included, and the clock reports and
the strip's balance and lag take only the registers clocked by clk.

2. The top's hold at FF
=======================

With the spares in, the tile's timing view asks about 6.5 ps more hold at
its rx_flit pins at FF (61.07 ps against 67.61 ps at the smallest slew on
rx_flit[423]), because the tile's own clock tree came out about 3 ps later
to its input registers. The routed top then failed sign-off's hold at FF on
the rx ends into the tiles:

::

   fail hold/func/FF: -0.00273 ns (at least 0), rx6_flit[295] to u_tile4/rx_flit[423];
        78 of 17947 endpoints miss, by 0.05473 ns in all

Three attempts followed, each from the same global route, and each judged
by ``signoff run signoff/banff_rtr.toml --only slack``:

============================================ ============ ============ ==========
Attempt                                      Hold FF      Setup SS     Ends short
============================================ ============ ============ ==========
strip clock 4 ps later (as R020)             -2.7 ps      +14.0 ps     78
strip clock 10 ps later                      -2.25 ps     +13.5 ps     25
tile-pin ends mended to 7 ps, lag 4 ps       -1.0 ps      +14.0 ps     15
tile-pin ends mended to 12 ps, lag 4 ps      +0.5 ps      +14.0 ps     0
============================================ ============ ============ ==========

The strip's lag is set on the slow corner's extracted wires, and 9.8 ps of
it there moved the reference register of the port budgets only 2.7 ps at
FF, so the clock-side means of R020 cannot win the 6.5 ps back. The ends at
the tiles' pins are therefore mended after detailed routing to a hold
target of their own on the router's extraction (TILE_PIN_HOLD_TARGET, 12
ps), which reached 9.3 ps there, and sign-off then passed in both modes at every
corner. The rx ends into the tiles hold by +0.8 ps at FF, against +0.6 ps
in R021, and the top's worst hold end is now a strip input, tx0_credit[2]
into output 0's credit_q[2], at +0.5 ps. The change adds delay on the rx
paths into the tiles, which R020 did without. The strip's lag stays at 4
ps (commit 4e570bf).

3. Figures
==========

The figures are listed in the following table. Sign-off's are from runs
with ``--only``, the floorplan check's from ``make check-floorplan``.

=================================== ============ ============ ========
Figure                              R021         R022         Limit
=================================== ============ ============ ========
Tile setup / hold, sign-off         +14.9/+2.8   +16.8/+2.1   0
Tile cell area                      4,995.9 um2  5,087.0 um2
Tile power, own virus               19.428 mW    19.483 mW
Tile power, router's virus          19.438 mW    19.492 mW
Top setup SS, sign-off              +19.6 ps     +14.0 ps     0
Top hold FF, sign-off               +0.6 ps      +0.5 ps      0
Top setup / hold, router            +19.6/+3.9   +4.2/+1.9    0
Tile spares, share of cell area     n/a          1.44%        1 to 2%
Top spares, share of cell area      n/a          1.83%        1 to 2%
Farthest row site from a group      n/a          11.3/12.2 um 15 um
Band groups apart, at most          n/a          29.6 um      30 um
=================================== ============ ============ ========

The tile passed its whole sign-off with ``--record`` on this layout (27
checks, SIGNOFF PASS), and the top's tile power is raised to 19.50 mW, the
higher of its two powers. The top's whole sign-off ran in R023.
