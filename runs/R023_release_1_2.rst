.. ===========================================================================
.. R023_release_1_2.rst   release 1.2 run of make signoff from a clean clone
.. ===========================================================================

=====================================================
R023 Release 1.2 run: make signoff from a clean clone
=====================================================

Both levels were built with their spare cells from a clean clone at commit
2eb302f with an empty build folder and an empty HOME, and judged at each
level by the sign-off command, the tile with ``--release``, then by the
project's own checks (``make signoff``, 8 cores, patience 2 at the top).
Release 1.2's figures come from this run. It is the first whole run of the
Makefile as corrected after R021, with the tile's sign-off beside the top's
layout and the own checks beside the top's sign-off.

1. How the run went
===================

``make signoff`` started at 04:55 UTC on 2026-12-23 and ended at 07:29 UTC
with status 0 and no failed part. A first start at commit 39d4662 was
stopped after its tile had passed, because its own checks ran side by side
under the parent make's job server and the hand-off check started before
the top's views existed (``handoff: build/banff_rtr/views/banff_rtr.lef is
missing``); commit 2eb302f runs them one at a time.

Both levels' final DEFs are those of the working tree's layouts of R022, to
the byte. Their checksums, which the ECO's base check reads, are listed
below.

::

   0879bb064bf1465558de4b7730a2d733ee852315045a0caa13df1786cb7bda57  6_final.def
   e821fec9c5c3e79db0541c89927db65ef7c2b36b346e7ed1a1f8243f3593dd15  banff_tile_final.def

The first line is the top's final DEF, the base of any change after release
1.2, and the second the tile's.

2. Verdicts
===========

The verdict lines of both levels are listed below.

::

   signoff run signoff/banff_tile.toml -j 8 --release
   figures: synth_cells=18228 die_area_um2=6845.8 core_area_um2=6661.7 cell_area_um2=5087
            wire_length_um=1.738e+05 power_mw=19.483 period_ns=0.8 setup_slack_ns=0.016783
            hold_slack_ns=0.002111
   SIGNOFF PASS banff_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt,
            levels, faults

   signoff run signoff/banff_rtr.toml -j 8 --record
   PASS  slack        36 of 36 items passed, 550 s
   PASS  ir           2 of 2 items passed, 1614 s
   PASS  mutants      3 of 3 items passed, 2898 s
   PASS  drc          3 of 3 items passed, 3103 s
   OPEN  sdc          0 of 1 items passed, 7758 s
   OPEN  exceptions   0 of 1 items passed, 7758 s
   OPEN  clocks       0 of 1 items passed, 7758 s
   OPEN  constrained  0 of 1 items passed, 7758 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_head_latency_cycles=6 bench_uniform_throughput_pct=64 bench_peak_throughput_pct=100
            synth_cells=35351 die_area_um2=75821 cell_area_um2=7397 wire_length_um=4.5256e+05
            power_mw=186.84 period_ns=0.8 setup_slack_ns=0.01395 hold_slack_ns=0.000525
   SIGNOFF OPEN banff_rtr (not signed off): 25 passed; open: clocks, sdc, constrained,
            exceptions; not applicable: lock, frozen, antenna, faults, record

Every other check of the top passed (rebuilt, size, placement, structure,
design, crossings, grid, equiv, macros, parasitics, electrical, corners,
bench, rtl, coverage, lvs, routing, power, gatesim). The four audit checks
timed out after 120 minutes as in R021, and stand on the ``tool:`` rows of
signoff/pending. The lock check was not applicable in the clone, which
stood outside the folder that holds the locked limits; ``signoff run
--only lock`` passed for the tile, the top and the ECO's configuration in
the working tree on the same sources.

3. Figures
==========

The main figures are listed in the following table, against release 1.1.

============================== ============= ============= ========
Figure                         R021          R023          Limit
============================== ============= ============= ========
Top hold WNS, FF, sign-off     +0.6 ps       +0.5 ps       0
Top setup WNS, SS, sign-off    +19.6 ps      +14.0 ps      0
Tile hold / setup, sign-off    +2.8/+14.9 ps +2.1/+16.8 ps 0
Flat setup SS / hold FF        +1.8/+4.2 ps  +4.2/+3.1 ps  0
Insertion, sign-off            597.5 ps      604.6 ps      650
Skew, sign-off                 103.2 ps      110.8 ps      120
Port register offset, sign-off 20.5 ps       24.1 ps       30
Clock pin slew TT, sign-off    48.1 ps       50.0 ps       60
Top IR VDD / VSS, sign-off     1.474/1.670%  1.477/1.675%  1.9%
Tile's own IR VDD / VSS        0.233/0.245%  0.261/0.243%  0.5%
Each tile's worst VDD / VSS    1.707/1.915%  1.738/1.918%  2.4%
Power, power virus, SS         186.60 mW     186.84 mW
Tile power, own / router's, mW 19.428/19.438 19.483/19.492
Top mutants                    30/30, 20/20  30/30, 20/20  85%, 70%
Spares, tile / top             none          600 / 1,248   1 to 2%
Cells, strip and bands         59,724        60,448
============================== ============= ============= ========

The skew parts in sign-off's extraction are 43.2 ps for the derate on the
top's insertion (budget 40), 63.1 ps inside a tile (60), 3.5 ps between
tile clock pins (10) and 1.7 ps for the strip against the tiles (10); the
total of 110.8 ps is met and is above its aim of 108 ps. The extractions
differ at the tile clock pins by +11.9 to +14.7 ps at SS and +10.0 to
+12.4 ps at FF, against the 1 ps expected. The mean arrival at the strip's
registers is 539.0, 403.9 and 327.4 ps at SS, TT and FF in sign-off's
extraction.

4. Own checks
=============

Every own check passed: floorplan with the spare items (40 and 92 groups,
farthest row site 11.3 and 12.2 um, band groups at most 29.6 um apart, none
in a channel, 1.44% and 1.83% of the cell area), equivalence of both
levels, scan order and scan shift simulation, X propagation, flat timing
(setup +4.2 ps at SS, hold +3.1 ps at FF), throughput 60, 64 and 64%, the
top's views, the hand-off (26 files), the tile's virus trace, the two tile
powers (19.483 and 19.492 mW), the clock figures on sign-off's extraction,
and each tile's worst IR drop (1.918% on VSS at u_tile0 against 2.4%).
