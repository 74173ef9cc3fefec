.. ===========================================================================
.. R026_release_1_3.rst   release 1.3 run of make signoff from a clean clone
.. ===========================================================================

======================================================
R026 Release 1.3 run: make signoff from a clean clone
======================================================

``make signoff`` ran from a clean clone at commit 41297b6 with an empty
build folder and an empty HOME, with 6 cores for each sign-off run. It
started at 12:45 UTC on 2026-12-23 and ended at 15:39 UTC with status 0 and
no failed part. It rebuilt both levels, applied the credit-limit change to
the rebuilt top (the ECO of R025), and judged the tile with ``--release``,
the base top and the changed top with their own configurations, then ran
the project's own checks. Release 1.3's figures come from this run.

1. Rebuilt base and change
==========================

- The top's final DEF equals release 1.2's (R023) by its checksum,
  0879bb064bf1465558de4b7730a2d733ee852315045a0caa13df1786cb7bda57
  (``make eco-base``).
- The gate-level patch written again from that base equals the committed
  eco/credit_limit/gates.tcl (18 spare gates, 46 added cells, 55 base
  inputs moved).
- The change's route gave 0 markers and 2,086.24 um of wire on M2 to M5,
  as in R025, and the changed top's DEF has the sha256
  e18ebf6a9d8fd2b792c9077cd42a043c6627f67ca88a606d2e0ac641d8e8c4bc, that of
  R025's hand-off.

2. Verdicts
===========

The verdicts of the run are listed below.

::

   SIGNOFF PASS banff_tile: 27 passed (--release)
   SIGNOFF OPEN banff_rtr (not signed off): 25 passed; open: clocks, sdc,
                constrained, exceptions
   SIGNOFF OPEN banff_rtr_eco (not signed off): 24 passed; open: frozen,
                clocks, sdc, constrained, exceptions, goals

The lock check was not applicable in the clone, which stood outside the
folder that holds the lock. Every open item stands in signoff/pending: the
four audit checks of each top time out after 7,937 s (``tool:`` rows), and
the changed top's frozen check (253 base-layer changes, 46 cells added, 0
removed, resized or moved, 138 nets rerouted, M6 to M9 unchanged) and goal
cells_added miss, because the change could not be made in metal only
(R024, R025). The changed top's record rows were written by this run
(``--record``) into runs/signoff.csv.

3. Figures
==========

=============================== ============ ============ ==========
Figure                          Base top     Changed top  Limit
=============================== ============ ============ ==========
setup at SS, func               +13.95 ps    +13.79 ps    0
hold at FF, func                +0.53 ps     +0.30 ps     0
power, power virus              186.843 mW   186.849 mW   none
cell area                       7,396.96 um2 7,402.92 um2 none
IR drop, VSS                    1.675%       1.675%       1.9%
=============================== ============ ============ ==========

The tile: setup +16.8 ps, hold +2.1 ps, power 19.483 mW, its own IR drop
0.261%. ``make eco-clock-figures`` on the changed top, in sign-off's
extraction: insertion 604.6 ps at SS (limit 650), skew 110.8 ps (limit
120), port register offset 24.1 ps at FF (limit 30), TT clock-pin slew
50.0 ps (limit 60). ``make eco-tile-ir``: each tile's worst drop at most
1.918% (VSS, u_tile0) against 2.4%. Every own check passed, the changed
top's hand-off (``make eco-handoff``) included.
