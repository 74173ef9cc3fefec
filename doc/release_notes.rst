.. ===========================================================================
.. release_notes.rst   banff-rtr release 1.0
.. ===========================================================================

==============================
banff-rtr release notes
==============================

1. Release 1.0
==============

Release 1.0 is the first delivery of banff-rtr to chip integration: the
eight-port adaptive hypercube router of one accelerator node, on ASAP7 at
1.25 GHz, as a hard block of eight identical 64-bit slice tiles and a
control strip. It contains the frozen RTL (commit ae2d93c), the testbench,
the constraints of both modes, the synthesis, floorplan, power grid, scan,
clock tree, routing and repair scripts of both levels, the sign-off
configurations, the documents and the run records. The hand-off views are
built from these by ``make handoff`` and are not part of the repository.

The figures of this release come from one run of ``make signoff`` from a
clean clone with an empty build folder (R017 in runs/), at the commit that
is tagged v1.0 (sources of commit e8b12e7) names.

2. Sign-off state
=================

The sign-off state of each level is listed in the following table.

========== ================================================================
Level      Sign-off state (R017)
========== ================================================================
banff_tile SIGNOFF PASS, 27 passed
banff_rtr  SIGNOFF OPEN, 25 passed; open: slack, clocks, sdc, constrained,
           exceptions, each a pending row whose reason starts with tool:
========== ================================================================

3. Open items
=============

The open items are listed with their figures in the README, section 3, and
in doc/integration.rst, section 10: hold at FF in sign-off's extraction
(-26.9 ps), the four audit checks (time-out), skew (122.3 ps) and port
offset (35.4 ps) in sign-off's extraction, the root stage (79.1 of 60 ps)
and the tile spread (60.1 of 60 ps), the tile's release bars with the top's
bench alone, the surviving mutants, the scan crossing listed as static, and
the tx credit pins on the north edge.

4. Rebuilding
=============

The release is rebuilt from its own checkout and the installed tools, which
``tools/README.rst`` lists with their versions. ``make signoff`` builds both
levels from synthesis to GDS, runs the sign-off command on each and then the
project's own checks, and ``make handoff`` collects the views. The whole
run took 2 h 50 min on 8 cores. ``make ci`` is the shorter check that runs
on every change.

5. Changes since the first layouts
==================================

The main changes of the closure, after the RTL was frozen, are listed in
the following table with the runs that judged them.

============================================================ ==========
Change                                                       Run
============================================================ ==========
IR share moved to 0.7% in the tile and 1.7% at the top       R014
tile tree bounded to 12 ps of skew, tile spread 60.1 ps      R015
tile supply straps every 2.7 um, own drop 0.25%              R015
top M6 straps in VDD and VSS pairs at the tile nodes         R016
strip width kept at its size at RTL freeze                   R016
nets on router markers routed again after repair             R016
bench checks for output hold and a head behind a tail        R017
============================================================ ==========
