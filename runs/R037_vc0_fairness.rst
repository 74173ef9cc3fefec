.. ===========================================================================
.. R037_vc0_fairness.rst   VC 0 fairness repair, RTL to sign-off
.. ===========================================================================

=========================================================
R037 The VC 0 request repaired and the top laid out again
=========================================================

The head behind its own tail saw a VC 0 released by that tail in the
tail's switch-allocation cycle (``head_release``), while every other head
was routed from the owner flags of that cycle, which still showed the VC
owned. That head asked first, was granted, and owned the VC again one cycle
later, so another input's VC 0 head waited for the whole stream, against
the 25 grants of interface section 4.3. The route now asks for VC 0 of the
e-cube port whenever the port is open, and at output 7 for VC 0 when no VC
there is allocatable. VC allocation already grants only a VC that is
allocatable in its own cycle, so every requester of a released VC 0 meets
in its round-robin arbiter in the cycle after the tail's switch allocation.
``head_release`` and ``vc0_free`` are gone (commit c1e182e).

1. Bench and models
===================

The bench's ``vc0_fairness`` run (part of ``+test=repairs``) drives the
stream case of the defect at tx3 and tx7, with 4-flit and 1-flit packets,
and then every input VC asking for VC 0 of each output with a few streams.
``make fairness-tests-before`` runs it on the RTL of commit ee1004c, where
it must fail. The results are listed in the following table (simulator,
DEPTH 5 unless named).

==================================== ================= =====================
Case                                 ee1004c           repaired RTL
==================================== ================= =====================
late head behind a 4-flit stream     73 grants waited  1
late head behind a 1-flit stream     62 grants waited  2
every input VC on one VC 0           up to 67 waited   up to 22
same at DEPTH 2                      up to 28 waited   up to 22
==================================== ================= =====================

``head_behind_two_tails`` now expects the head two cycles after the tails,
since it asks in the cycle in which VC allocation finds the VC released.
The power virus streams on VC 1 and VC 2 of every input. With VC 0 in the
mix, an adaptive head whose own VC waits for its credits won VC 0 from the
VC 0 stream in its turn, and every output idled in one of the 2,000 window
cycles at DEPTH 4 and 5. The bench figures are listed below.

======== ============= ============= ===============================
DEPTH    head latency  uniform       power virus, all outputs busy
======== ============= ============= ===============================
5        6 cycles      64%           100% (2,000 of 2,000 cycles)
4        6 cycles      65%           100%
3        n/a           n/a           100%
2        6 cycles (1)  60%           60% (0.80 flit per port per cycle)
======== ============= ============= ===============================

(1) The DEPTH 2 latency run ends in BENCH FAIL on the bench's own planning
check, as before the repair (R033).

The tile's power-virus trace was written again from the new virus (``make
tile-virus-trace``). The tile's layout is unchanged (final DEF
e821fec9…dd15). Its sign-off gives SIGNOFF PASS with ``--release`` (28
passed) at 20.989 mW under its own virus, and ``make tile-power`` reads
20.993 mW under the top's; each tile's power at the top is now 21.00 mW.

``pytest`` on the reference model passes 67 tests. ``make model`` checks
four copies with no error: link 818,457 states, pipeline 770,244,
registers 569,947 and arbiter 183,071. The arbiter copy's three-packet
scripts fail on a fixed-priority arbiter, on one that favours the head
behind the tail and on the old routing (model/README.rst).

2. Layout
=========

The new netlist is the old one less the ``head_release`` and ``vc0_free``
logic. Laid out from synthesis, global placement put the VC allocator at
the strip's east edge (x about 344 um, where R035 had it at the west edge,
about 287 um). The spare cluster's box grew to 62 by 58 um and 41 groups,
3.6% of the cell area against the 3% limit, and its east column stepped
past the channel's blockage onto u_tile4, so detailed placement failed
(DPL-0033). Global placement now keeps the configuration unit and both
allocators inside a fence of 32 by 44 um in the strip's middle
(``flow/banff_rtr/cluster_fence.tcl``), which is dropped before
legalization. The cluster then holds 15 groups, and the spare share is
2.570% (183.20 um2 of 7,127.6 um2 at placement). A cluster line that would
leave the strip now stops the spare script. A wider fence of 42 by 60 um,
tried once, read -95.7 ps of setup after the tree and was stopped.

The timing ECO stopped in its first pass on the router's DRT-0073: 29
pins of resized cells had no access point with every other net held, and
moving the cell named in the log eight times did not help. Two changes let
it run:

- A swap to the LVT cell keeps every pin shape, so the patch's route keeps
  it in place with its base wiring and legalizes nothing.
- A resized cell that the router finds shut in stops the route session,
  and the stage drops that swap from the patch (``scripts/patch_drop.py``)
  and routes again. Seven hold-buffer and port-buffer upsizes at the north
  pin edge were dropped in every func pass.

The setup ends left short on logic paths now take the LVT cell for every
RVT register on their worst path as well as the gates, gathered from every
end before the swaps, since a register swap sets the clock's timing to be
found again. The judged classes after the seven passes are listed below
(sign-off's extraction, ps).

====== ====== ====== ====== ======= ======= ======
Class  setup  setup  hold   hold    target  target
       SS     FF     SS     FF      hold    setup
====== ====== ====== ====== ======= ======= ======
input  +24.6  +159.3 +7.2   +2.98   2.5     10.5
tile   +3.5   +176.2 +47.7  +3.66   6.0     10.5
strip  -6.3   n/a    +21.9  +5.65   2.5     10.5
output +38.5  +193.3 +130.7 +57.6   15.6    25.3
====== ====== ====== ====== ======= ======= ======

The strip's setup misses at 12 ends in the judge (11 in sign-off), worst -6.29 ps at
``u_ctrl.g_input[0].u_input.active_q[1]``, a path of 17 stages from
``dim_port_q`` through the port map, the VC allocator's request and grant
to the input's VC state. The launch register in the fence gets its clock
37 ps after the capture register, against 14 ps on R035's layout, where
the same endpoint family read +56 ps at ``held_port_q[2][7]``. The gate
swaps left -7.16 ps and the register swaps -6.30 ps. A third attempt, the
same layout with the repair's sizing and buffering on the short ends in
the ECO (``TIMING_ECO_REPAIR_SETUP=1``, passes func, shift, func), ran its
first pass from 12:48 to 15:21 UTC without ending and was stopped.

3. Sign-off
===========

``signoff run signoff/banff_rtr.toml --record`` ran on the final DEF
(f7b441c3…f0df) from 13:10 to 15:19 UTC. It read ``signoff/pending``
before the slack row was added, so slack counts as failed:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 462 s
           fail setup/func/SS: -0.006298 ns (at least 0), u_ctrl.u_config.dim_port_q[0][4]$_DFFE_PP_/QN
           to u_ctrl.g_input[0].u_input.active_q[1]$_DFF_P_/D; 11 of 18077 endpoints miss, by 0.0325 ns in all
   PASS  mutants      3 of 3 items passed, 2388 s
           note: survivor 27 (all): rtl/banff_route.sv:93: u_ctrl.g_input[6].u_route.open_port[3] stuck at 1 ...
           note: survivor 29 (all): rtl/banff_route.sv:56: u_ctrl.g_input[7].u_route.open_port[1] stuck at 1 ...
   OPEN  sdc          0 of 1 items passed, 7727 s
   figures: ... power_mw=203.63 period_ns=0.8 setup_slack_ns=-0.006298 hold_slack_ns=0.002982
   SIGNOFF FAIL banff_rtr (not signed off): 25 passed; failed: slack; open: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, faults, record

With the slack row in ``signoff/pending``, ``signoff run --only slack`` on
the same DEF reads the same figure as open:

.. code-block:: text

   OPEN  slack        35 of 36 items passed
   SIGNOFF PARTIAL banff_rtr (not signed off): 0 passed; open: slack; not run: ...

The figures against the specification's limits are listed below.

============================== ============ =========================
Figure                         R037         Limit
============================== ============ =========================
top setup at SS                -6.29 ps     at least 0
top hold at FF                 +2.98 ps     at least 0
tile setup / hold              +16.8 / +2.1 at least 0
                               ps
top power                      203.63 mW    none
tile power                     20.989 mW    none
IR drop at the top             1.59% VDD,   top's share 1.9%
                               1.81% VSS
worst tile IR (make tile-ir)   1.858% VDD   2.4%
                               (u_tile7),
                               2.096% VSS
                               (u_tile0)
clock insertion, SS            616.9 ps     650 ps
skew, all registers            118.8 ps     120 ps
port register offset, FF       31.5 ps      30 ps
clock pin slew, TT             51.8 ps      60 ps
flat setup, SS                 -6.3 ps      0
flat hold, FF                  +1.4 ps      +2 ps (aim)
============================== ============ =========================

The own checks otherwise pass: the floorplan check and its fault case (at
1.15 times the strip's cells), equivalence of both levels, scan order and
scan simulation, X propagation, ``make handoff`` and its fault cases,
``make tile-virus-check``, tile power, the limit, repair and fairness runs
on their earlier RTL (each fails as it must), the tile's scan gate and
``make throughput`` (60, 65 and 64% at DEPTH 2, 4 and 5). ``.ci/run`` with
an empty HOME in a fresh clone of commit 83befa3 ended with status 0
(14:06 to 14:56 UTC) on the same top DEF.

The two survivors have a case in the enable run since (commit bfa47dc),
which fails on a copy with each fault. Sign-off's bench check passes with
it (``--only bench``, 1 passed, figures unchanged); coverage and mutants
were not run again.

4. Unchecked
============

- The fence position was not varied beyond the one trial, and the strip's
  clock tree was not rebalanced toward the fence.
- Whole clean-clone ``make signoff`` was not run on this commit.
