.. ===========================================================================
.. R033_strip_repairs_rtl.rst   four strip repairs, bench figures by DEPTH
.. ===========================================================================

==============================================================
R033 Credit reload, PORT_IDLE and the head behind a tail (RTL)
==============================================================

Four defects of the strip were found by driving the top at its pins with
input that the interface allows. Each has a run of the top testbench that
fails on the RTL of commit e1569b9 and passes on the repaired RTL of commit
b7b9c6d (``make repair-tests-on-1.4``, 12 runs, all BENCH FAIL there). In
sign-off's bench the four go as one run, ``+test=repairs``.

1. Causes and repairs
=====================

============================ ======================================= ====================================
Run                          Cause                                   Repair
============================ ======================================= ====================================
``reload_outstanding``       a reload wrote CREDIT_LIMIT over the     the counters move by the new limit
                             counters, forgetting flits still out     less the loaded one, with a sign
                             and the credit captured in that cycle    bit; the loaded limit is kept
``remap_late``               PORT_IDLE was a one-cycle snapshot, so   PORT_IDLE[0..6] reads 1 only if the
                             a flit that crossed a link between two   port stayed idle since the previous
                             reads was not seen                       access; the procedure gains a
                                                                      confirming round at every end
``idle_local``               PORT_IDLE[7] waited for the credits of   output 7 counts the credits due up
                             configuration responses, and every       to its last packet flit, and reads
                             read is answered on output 7             PORT_IDLE[7] from those
``head_behind_tail``         the route of the head behind a tail      that head counts VC 0 of the output
                             saw VC 0 owned by that tail until the    its own tail leaves as free
                             cycle after its switch allocation
============================ ======================================= ====================================

The first form of the last repair let every escape request ask for VC 0
whether or not it was owned. It cost the power virus one cycle in 2000 at
DEPTH 5 (six outputs idle in cycle 1382), because adaptive heads that fell
back to VC 0 took it from the next escape packet. The repair was narrowed
to the head behind its own VC's tail, which gave 100% again.

The first failing lines on e1569b9 at DEPTH 5:

.. code-block:: text

   tx7 VC 0 sent into a full buffer (5 held, limit 5)
   PORT_IDLE read after a late packet from rx1 to tx2 reads ff, expected F9
   40 of 40 PORT_IDLE reads in an idle router with output 7 closed differ from FF
   head behind a tail that leaves tx2 VC 0 on tx in cycle 17, 3 after the tail
   and 8 after it was driven, expected cycle 16

2. Figures by DEPTH
===================

Each figure is from one run of the top testbench at DEPTH 5, 4 and 2
(copies by ``scripts/bench_at_depth.py``, seed 1, 0.8 ns), with the bench of
commit e3fdd65 on both RTLs. Throughput is in percent of one flit per port
per cycle. The power-virus figure is the share of cycles in which all eight
outputs send.

=========================== ========= ========= ========= ========= ========= =========
Figure                      e1569b9 5 b7b9c6d 5 e1569b9 4 b7b9c6d 4 e1569b9 2 b7b9c6d 2
=========================== ========= ========= ========= ========= ========= =========
head latency (cycles)       6         6         6         6         6         6
uniform, 4-flit packets     64        63        64        64        60        60
power virus, all busy       100       100       100       100       68        74
=========================== ========= ========= ========= ========= ========= =========

The uniform runs delivered 10,358 and 10,170 flits in 2,000 cycles at
DEPTH 5 (e1569b9 and b7b9c6d), 10,304 and 10,319 at DEPTH 4, and 9,711 and
9,701 at DEPTH 2. In the power-virus run at DEPTH 2 on b7b9c6d, outputs 1
to 7 send in 95.3% of cycles and output 0, which input 7 feeds with its two
data VCs, in 80.0%, a mean of 0.933 flit per port per cycle.

3. Not met or not checked
=========================

- At DEPTH 2 the power virus misses 100% on both RTLs (the bench's bound is
  for DEPTH 5), and the latency run ends in BENCH FAIL on both, on the
  bench's own check that a head behind a tail is driven in the planned
  cycle ("bench drove the head behind the tail on rx0 VC 0 in cycle 903,
  planned 900"): the partner waits for a credit that DEPTH 2 returns later.
  The head latency figure of that run is still 6.
- The pipeline model (``model/pipeline.m``) releases an owner in the tail's
  switch-allocation cycle and models neither the reload nor PORT_IDLE; it
  was not changed.
- Sign-off's mutant check on the repaired RTL passed (3 of 3 items) with
  one survivor in ``banff_input_ctrl`` line 352 (the inverted head test of
  an idle VC's front in ``view_valid``), which the bench does not answer.
