.. ===========================================================================
.. R017_release.rst   release run of make signoff from a clean clone
.. ===========================================================================

=================================================
R017 Release run: make signoff from a clean clone
=================================================

Both levels were built from a clean clone with an empty build folder and an
empty HOME, and judged at each level by the sign-off command, then by the
project's own checks (``make signoff``, 8 cores, patience 2 at the top).
This is the closing run of both levels and the run that release 1.0's
figures come from. The tile's run and the top's run judged one database:
the top's run read exactly the tile GDS, LEF and Liberty that the same
build wrote from the tile that passed.

1. How the run went
===================

``make signoff`` ran at commit e8b12e7 in a clean clone beside the
project's workspace, with an empty build folder and an empty HOME, from
08:24 UTC on 2026-12-22. It built both levels from synthesis to GDS, ran the
sign-off command on the tile and then on the top, and then every own check
(``make -k``), each on the views that this build wrote. No source of
either layout (rtl/, constraints/, flow/, tools/ and the configurations)
changed between commit 1cc2834, whose layouts R016 and the earlier start of
this run judged, and e8b12e7; the commits between them change the pending
list, the own checks' judging, documents and how ``make signoff`` goes on
after an open level.

An earlier start of this run, at commit 1cc2834, built both layouts and
passed the tile's sign-off, and its top run stopped at the ir check. That
check had passed on both rails and failed only because the pending list
still held the IR row from R014, under which nothing failed any more. The
row was removed (commit 08ac53b). That start's build folder was lost with
the machine before its record was written, so every figure here is from
the run at e8b12e7.

An earlier start still, at commit 3577d0a, was stopped during the top's
layout. A CI run of that commit had shown that the bench then passed DEPTH
to the router, which sign-off's design check fails (a bench may not
override a design parameter) and which breaks the mutant builds. The bench
fixes DEPTH again, and the throughput target runs copies of it.

2. Verdicts
===========

The verdict lines are listed below.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 23 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  rtl          5 of 5 items passed, 199 s
   PASS  lvs          7 of 7 items passed, 200 s
   PASS  parasitics   3 of 3 items passed, 238 s
   PASS  electrical   13 of 13 items passed, 238 s
   PASS  slack        30 of 30 items passed, 240 s
   PASS  corners      11 of 11 items passed, 240 s
   PASS  crossings    2 of 2 items passed, 290 s
   PASS  equiv        5 of 5 items passed, 470 s
   PASS  bench        12 of 12 items passed, 807 s
   PASS  routing      6 of 6 items passed, 946 s
   PASS  coverage     3 of 3 items passed, 1033 s
   PASS  drc          3 of 3 items passed, 1157 s
   PASS  gatesim      20 of 20 items passed, 1158 s
   PASS  power        3 of 3 items passed, 1171 s
   PASS  mutants      3 of 3 items passed, 1199 s
   PASS  ir           2 of 2 items passed, 1227 s
   PASS  exceptions   3 of 3 items passed, 1251 s
   PASS  clocks       10 of 10 items passed, 1252 s
   PASS  constrained  19 of 19 items passed, 1252 s
   PASS  sdc          20 of 20 items passed, 1254 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS banff_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 62 s
   PASS  placement    4 of 4 items passed, 67 s
   PASS  structure    6 of 6 items passed, 73 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  crossings    3 of 3 items passed, 199 s
   PASS  grid         7 of 7 items passed, 221 s
   PASS  bench        14 of 14 items passed, 452 s
   PASS  equiv        6 of 6 items passed, 475 s
   PASS  macros       7 of 7 items passed, 533 s
   PASS  rtl          6 of 6 items passed, 555 s
   PASS  parasitics   3 of 3 items passed, 594 s
   PASS  electrical   13 of 13 items passed, 604 s
   OPEN  slack        30 of 36 items passed, 611 s
   PASS  corners      11 of 11 items passed, 615 s
   PASS  coverage     5 of 5 items passed, 780 s
   PASS  lvs          7 of 7 items passed, 981 s
   PASS  power        4 of 4 items passed, 1175 s
   PASS  gatesim      20 of 20 items passed, 1693 s
   PASS  ir           2 of 2 items passed, 1857 s
   PASS  routing      6 of 6 items passed, 2097 s
   PASS  mutants      3 of 3 items passed, 3502 s
   PASS  drc          3 of 3 items passed, 3543 s
   OPEN  sdc          0 of 1 items passed, 7888 s
   OPEN  exceptions   0 of 1 items passed, 7888 s
   OPEN  clocks       0 of 1 items passed, 7888 s
   OPEN  constrained  0 of 1 items passed, 7888 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN banff_rtr (not signed off): 25 passed; open: slack, clocks, sdc, constrained, exceptions; not app
   PASS  tile utilization               70.7 % (target 68, 63 to 73)
   PASS  tile pin sides                 512 rx_flit north, 512 tx_flit south, 138 control east; 0 misplaced
   PASS  tile rx_flit order             bit-major, west to east
   PASS  tile tx_flit order             bit-major, west to east
   PASS  tile routing layers            MAX_ROUTING_LAYER M5, 0 pins and 0 layers of wires above M5
   PASS  tile scan chains               4 of 4 traced from scan_in to scan_out
   PASS  die aspect                     633.906 x 119.610 um, 5.30 (4.5 to 5.5)
   PASS  tiles in one row               y 5.424 um, west to east u_tile0..u_tile7
   PASS  tile orientation               N N N N FN FN FN FN (tiles 4 to 7 mirrored, FN)
   PASS  strip between tiles 3 and 4    80.946 um wide
   PASS  channel widths                 6.048 to 6.048 um (at most 10.0)
   PASS  channel keep-outs              0 cells other than repeaters in channels
   PASS  tile control pins face strip   0 do not
   PASS  die pins over tile pins        8192 flit pins, 0 not straight over their tile pin, worst 0 nm
   PASS  strip pins                     0 sideband and credit pins off the strip's edges
   PASS  clock and test pins            5 of 5 within 10 um of the northwest corner
   PASS  top routing layers             MAX_ROUTING_LAYER M7, 0 signal pins and 0 layers of signal wires above M7
   PASS  M8 and M9 supply only          supply nets VDD VSS on M8 M9; supply pins on M9
   PASS  power sources on M9 straps     546 of 546 feed points
   PASS  top scan chains                34 of 34 traced; 34 scan_in and 34 scan_out ports
   PASS  tile SLVT share                0.0 % of 23482 cells (at most 35)
   PASS  top SLVT share                 0.0 % of 57601 cells (at most 35)

3. Figures
==========

Tile (sign-off): setup +14.9 ps at SS, hold +2.8 ps at FF, power 19.44 mW,
own IR drop 0.233% VDD and 0.245% VSS. Top (sign-off): setup +14.9 ps at
SS, hold -26.9 ps at FF (2,993 endpoints; -12.6 ps SS, -20.6 ps TT), power
184.65 mW, IR drop from the bumps 1.466% VDD and 1.664% VSS against 1.7%.
Top in the router's extraction: setup +4.5 ps, hold +2.0 ps. Before and
after against R014 (the top's last whole run): hold at FF -30.4 to -26.9 ps,
IR 1.74% / 2.40% to 1.47% / 1.66%, setup +13.3 to +14.9 ps.

4. Own checks
=============

Every own check passed (``make -k``, exit 0): floorplan (all checks
passed), equivalence of synthesis and layout netlists at both levels
(EQUIVALENT), scan order (tile 4 chains of 2,464 flops; top chains 32 and 33
of 3,240 and 3,241), scan shift simulation (SCAN PASS at both levels), X
propagation (XPROP PASS, RTL and both netlists), flat timing (setup +4.5 ps
SS, hold +4.2 ps FF, shift met), clock figures (router's extraction:
insertion 545.4 ps, skew 101.7 ps, port offset 19.5 ps, TT slew 48.5 ps;
sign-off's extraction: 589.3, 122.3 over 120, 35.4 over 30, 46.8; listed
open), tile IR (worst 1.700% VDD u_tile7, 1.909% VSS u_tile0, against
2.4%), throughput (DEPTH 2 60%, 4 64%, 5 64%) and hand-off (26 files, every
view check passed). The whole run took 2 h 50 min on 8 cores.

5. Not run or not judged
========================

- The top's sdc, constrained, exceptions and clocks checks ran into their
  time-outs (section 2); their stand-ins are the early run on the routed
  DEF in CI and ``make clock-figures``.
- A whole run with ``--release`` was not made: it counts only the bench
  that each design file names, under which the tile's bars do not hold
  (README, section 3).
