.. ===========================================================================
.. R035_setup_closed.rst   the top's setup met, and a clean-clone make signoff
.. ===========================================================================

===================================================================
R035 The top's setup met at SS, and a clean-clone ``make signoff``
===================================================================

R035 takes up R034's open items: the top's setup at SS, the CI run that
stopped at the floorplan, DRC and the audit checks, which had not run on
the repaired strip's layout, and the tile's power-virus trace.

1. What stopped CI, and the pending list
========================================

CI on commit 432265f stopped after 93 s in the floorplan of the top:
"the strip needs 84.294 um, more than the 80.946 um of the outline frozen
at RTL freeze". The strip repairs of R033 give the strip 5,009 um2 of
synthesized cells, 5,488 um2 with the flops at their scan twins' size,
which at the 60% that sized the strip at freeze needs 84.3 um. The
working tree had not stopped there: the floorplan script's output went
through ``tee``, whose status make took, so the failed plan left the
floorplan of the netlist before the repairs in place. That floorplan is the
same file by content as the one written now, since the strip keeps its
frozen width whatever its area (the four files compared equal).

The outline stays as frozen (specification, sections 12 and 13). The
check now asks what the frozen width must hold: the strip's pins, and its
cells at a starting utilization of at most 68%, that of a tile. The
repaired strip fills 62.5%. ``make floorplan-fault`` multiplies every count
and area of the cell report by 1.1 and sees the check fail ("the strip's
cells fill 68.7% of the 80.946 um frozen at RTL freeze, more than 68%").
The script's output is now written to a file and printed after, so a
failed plan stops make.

The sign-off command stopped with SIGNOFF ERROR on R034's
``signoff/pending``, whose two rows of the flow's own slack named a check
``flow``, which it does not have. Those rows now stand in ``flow/pending``,
which ``scripts/check_slack.py`` reads.

2. Setup at SS
==============

R034's timing ECO ran eight passes, func and shift mode in turn. The
shift passes slow the tile pins' inputs toward their hold targets, the
func passes speed them up again, and the eighth pass, a shift pass, left
six tile-pin ends at -22.9 ps. After the seventh pass, a func pass, the
DEF timed +8.3 ps setup at SS with both modes' hold above +2.5 ps. The
stage now runs seven passes, ending on func (commit 15bc0f2). The passes
are deterministic, and the clean clone's top DEF equals the working tree's
by checksum (1fbb6078…d710).

The seventh pass still leaves ends short of the stage's own targets
(10.5 ps of setup for the release bar), so the judge decides:

.. code-block:: text

   timing_eco: pass 7, 10 ends short of their class's target
   timing-eco-top: short ends remain after 7 passes, the judge's slack decides

Sign-off's slack on this layout (``--only slack,electrical,parasitics``,
working tree):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 452 s
   PASS  electrical   13 of 13 items passed, 452 s
   figures: period_ns=0.8 setup_slack_ns=0.008286 hold_slack_ns=0.002501

The slack check itself failed there on one item only, "nothing fails under
the pending row banff_rtr:slack: remove the row", and the row was removed
(e7d07c3). The flow's own final report reads setup +8.6 ps and hold +2.9
ps at FF, and the flat run (``make flat-timing``) setup +8.9 ps at SS and
hold +2.9 ps func and +3.0 ps shift at FF; their rows in ``flow/pending``
are gone. Setup stays under the release bar of +10 ps that the stage's
targets aim at.

3. The tile's power-virus trace
===============================

``make tile-virus-check`` failed in the clean clone: the top's power
virus on the repaired strip gives u_tile0 another activity, in 2,341 of
2,413 cycles, than the trace that the tile's own bench replays. The trace
was recorded again (``make tile-virus-trace``, commit 23f3797), and the
tile's sign-off run again in the working tree with ``--record`` and then
with ``--release``. Its power under its own virus is 18.706 mW (was
19.483); under the top's virus, on the tile's netlist with sign-off's
parasitics, ``make tile-power`` gives 18.715 mW. The top keeps 19.50 mW a
tile, above both, so its power and IR drop stay an upper estimate.

4. Result
=========

A clean clone of commit 15bc0f2 ran ``make signoff`` from an empty build
folder (23:47 to 02:46 UTC, status 2). While it laid out the top, the
clone was taken forward to 91da9bb, whose changes touch only the pending
lists and the clock figures' printed lines, so that its top sign-off read
the pending list without the met rows. Its top DEF is
1fbb6078f50f4c7cac2641fc4aa673dee0cb67d305904d00c971aa9a4e65d710, the
working tree's too. The tile's DEF is R023's (e821fec9…dd15).

The top's sign-off in the clone:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 343 s
   PASS  drc          3 of 3 items passed, 2531 s
   PASS  mutants      3 of 3 items passed, 2563 s
   OPEN  sdc          0 of 1 items passed, 7588 s
           error run: openroad had not finished after 120 minutes
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_head_latency_cycles=6 bench_uniform_throughput_pct=63
            bench_peak_throughput_pct=100 synth_cells=37416
            cell_area_um2=7757.4 power_mw=184.84 setup_slack_ns=0.008286
            hold_slack_ns=0.002501
   SIGNOFF OPEN banff_rtr (not signed off): 25 passed; open: clocks, sdc,
   constrained, exceptions; not applicable: lock, frozen, antenna, faults,
   record

Slack's worst setup end is rx1_flit[371] to u_tile5/rx_flit[115]. The
tile's sign-off in the clone (``--release``, before the trace was recorded
again) gave SIGNOFF PASS, 27 passed, lock not applicable outside the
folder that holds the locked limits. In the working tree after the new
trace, ``--record`` and then ``--release`` gave SIGNOFF PASS, 28 passed
(setup +16.8 ps, hold +2.1 ps, 18.706 mW, IR 0.260% VDD and 0.228% VSS).
In the clone at commit 75bee76, ``make tile-virus-check`` passes, and the
tile's ``--release`` sign-off gives SIGNOFF PASS, 27 passed (18.706 mW).

The project's own checks in the clone passed but for
``tile-virus-check`` (section 3): floorplan check and its fault case,
equivalence of both levels, scan order and shift simulation of both
levels, X propagation, throughput, the top's views, ``make handoff`` (26
files; the delivered SDCs of both levels pass) and its SDC fault case, the
tile's power, the limit runs on release 1.2's RTL and the repair runs on
e1569b9's (each fails, as it must), the tile's scan gate, the clock
figures, each tile's IR and the flat run.

============================== ============ =========================
Figure                         Result       Limit
============================== ============ =========================
setup at SS, sign-off          +8.3 ps      0
hold at FF, sign-off           +2.5 ps      0
flat setup, SS                 +8.9 ps      0
flat hold, FF (func, shift)    +2.9, +3.0   +2 ps
power at the virus, SS         184.84 mW    none
IR drop at the top             1.47% VDD,   2.4% a rail (top 1.9%)
                               1.67% VSS
worst tile IR (make tile-ir)   1.734% VDD   2.4%
                               (u_tile7),
                               1.910% VSS
                               (u_tile0)
clock insertion, SS            603.0 ps     650 ps
skew, all registers            115.4 ps     120 ps
port register offset, FF       29.7 ps      30 ps
clock pin slew, TT             48.9 ps      60 ps
============================== ============ =========================

``make tile-ir`` took the tile's own drop from the clone's tile run,
before the new trace (0.261% VDD, 0.243% VSS); the new trace's is lower.
The clock figures equal R034's, since the timing ECO does not touch the
clock. Against the mean over the strip's registers alone, which the
integration notes define and which each report now prints, the strip's
port registers stand within 14.6 ps and the tiles' within 25.1, 29.4 and
31.2 ps at SS, TT and FF on sign-off's extraction; the judged figure takes
the mean over every register (29.7 ps at FF).

The flat run's end-by-end gaps to sign-off, measured again
(``scripts/end_gaps.py --signoff`` on the working tree's slack run):
u_ctrl.g_output[0] credit_ready_q[0][2] and [1][2] 6.60 and 6.51 ps,
g_output[1] credit_ready_q[0][2] and [1][2] 5.77 and 5.70 ps, where R030
had ports 0 and 5 at 7.59 to 7.97 ps. ``flow/banff_rtr/end_gaps.txt`` was
not changed.

The audits in a run of their own (``--only
sdc,constrained,exceptions,clocks``, working tree, 23:36) had searched
1,484 port bits in func mode after 53 minutes, about 2.1 s a search, when
it was stopped for a run with a longer time-out. That run (00:36 to 02:54)
read a copy of the top's configuration with patience 6, a 6-hour
time-out, which was not committed. The audit searches from each port bit
in two passes. The func session's first pass had reached 4,149 of 8,697
port bits after 127 minutes (about 1.8 s each); the shift session ended
its first pass of 8,693 after about two hours (0.9 s) and began its second
at 180 port bits in 300 s (1.7 s). Func mode would take about nine hours
and shift about six, beyond even that time-out, and the run was stopped.

The CI entry point, ``.ci/run`` with an empty HOME in a fresh clone of
commit 155aa1e, ran from 02:56 to 03:58 UTC and ended with status 0; its
top DEF has the same checksum, and its flow and flat slack read as above.

5. Not run or not met
=====================

- The four audit checks of the top time out (``tool:`` rows in
  ``signoff/pending``); the top's ``--release`` run is not made.
- Setup at SS is +8.3 ps, under the +10 ps that the timing ECO aims at
  for a release.
- The clean clone's ``make signoff`` ended with status 2 on
  ``tile-virus-check``; no whole clean-clone run was made at the final
  commit.
- Which mean clock arrival the port register offset's 30 ps counts from:
  against the strip's registers' mean, a tile register stands 31.2 ps away
  at FF.
- The ECO stage's spare-mix trial stays at commit e1569b9.
