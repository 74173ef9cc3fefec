.. ===========================================================================
.. R031_release_1_4_attempts.rst   three clean-clone runs of make signoff
.. ===========================================================================

==========================================================
R031 Release 1.4 attempts: make signoff from a clean clone
==========================================================

Three runs of ``make signoff`` were started from clean clones of the
repository, each with an empty build folder and an empty HOME and 6 cores
for each sign-off run, on candidate 1.4d (R030). None ended: each was
stopped once it had shown a fault that would fail the run, so release 1.4
is not made. What each showed is listed below.

1. Commit 3405696, 02:18 UTC
============================

The top's layout stopped at once: under the parallel make that runs the
tile's sign-off beside the top's layout, report-top started the timing ECO
stage before route-top had written the routed database (``No rule to make
target 6_1_fill.odb``), and the ECO layout, which needs the top, stopped
with it. The tile's layout and its sign-off ran. Commit eb7b469 makes each
layout make run one step at a time.

2. Commit eb7b469, 02:37 to 03:21 UTC
=====================================

- The rebuilt top's final DEF had R030's checksum of that day
  (50017b9f…55d8), and the trial's patch written again equalled the
  committed one.
- ``SIGNOFF PASS banff_tile: 27 passed; not applicable: lock, frozen,
  macros, antenna, rebuilt, levels, faults`` (``--release``). The lock check
  is not applicable in a clone outside the folder that holds the locked
  limits.
- At both tops power and IR ended in ERROR and parasitics failed: the two
  delay cells that the timing ECO had inserted carried the names of their
  own nets (eco_timing_1_func_11 and _33), which sign-off's reading of the
  netlist refused. Slack (36 of 36), electrical, corners, LVS, grid,
  routing, macros, bench and coverage passed at the base top before the run
  was stopped.
- flat-timing failed: it ran beside sign-off and read sign-off's timing
  table while that was being written (``no max ends``).
- The trial's top (``signoff/banff_rtr_eco.toml``) read setup -160.41 ps
  at SS (address_q[6] of the configuration unit, through its QN, to
  response_byte_q[2][2]; 88 of 17,913 ends miss), listed as
  ``banff_rtr_eco:slack``, and 11 pins over the 320 ps slew limit at SS,
  worst 487.5 ps at spare_c000_and5_0/B, which the pending list did not yet
  hold. Both come of the same literals, which reach the cluster over long
  wires from a register's own QN.
- ``make limit-tests-on-1.2`` failed each of the five cases on release
  1.2's RTL, as it must.

Commit a3243dc names an inserted cell's net apart and runs flat-timing
after sign-off; the pending list gained ``banff_rtr_eco:electrical``.

3. Commit 137e7a3, 03:56 to 04:03 UTC
=====================================

Beside this run, ``make clock-figures`` on the working tree's build of the
same commit (sign-off's extraction from ``signoff run ... --only
parasitics,power,ir,slack,electrical``, and the tile's sign-off views)
read the port register offset at FF at 30.2 ps against the limit of 30
(u_ctrl.g_input[5].u_input.rx_fields_q[7]) and the skew across all
registers at 119.7 ps of 120, both set by the strip's earliest leaves,
whose registers come about 20 ps before the mean of all registers. The
run's late own checks would have failed on the offset, so it was stopped
before its tops' sign-off had ended. The strip's lag after routing
(CLOCK_STRIP_LAG) goes from 4 to 10 ps for the next candidate.
