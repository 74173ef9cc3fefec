.. ===========================================================================
.. R029_release_1_4_candidate.rst   closure of the release 1.4 top
.. ===========================================================================

===============================================
R029 Release 1.4 candidate: closure of the top
===============================================

Release 1.4's top was built three times in the working tree on
2026-12-23, each with the configuration unit's credit-limit refusal in the
RTL and the tile unchanged (its final DEF equals R023's by checksum,
e821fec9…dd15). The last candidate, 1.4c, was laid out by the flow of
commit 42a5d8f; its final DEF has the sha256 d5effd06…4040. Sign-off ran
on it without the four audit checks (sdc, constrained, exceptions,
clocks), which time out at the top. No
clean-clone ``make signoff`` was made, so 1.4 is not released.

1. Candidates
=============

The three candidates and what changed between them are listed in the
following table. Slack is in ps, setup at SS and hold at FF, func mode.

========= ================================== ============== ===============
Candidate Change                             Router's slack Sign-off's
                                                            extraction
========= ================================== ============== ===============
1.4a      RTL with the refusal, 1.2's spares +13.6 / +2.7   +20.0 / +1.6
                                                            (sign-off,
                                                            ``--only
                                                            slack``)
1.4b      revised spare mix with the cluster -18.7 / +4.8   -7.7 / +1.1
1.4c      setup repaired to 30 ps after the  +13.1 / +4.2   +22.9 / +1.1
          tree, then the timing ECO                         before the ECO
========= ================================== ============== ===============

The cluster's 20 groups sit over the configuration and allocation logic,
and in 1.4b the routed strip read about 25 ps less setup than the
estimate after the tree (+7.6 ps there against -18.7 ps routed, worst end
``u_sw_alloc.g_input[2].u_arbiter.priority_mask_q[2]``). The repair after
the tree now works to a setup margin of 30 ps (SETUP_SLACK_MARGIN), which
left +28.2 ps on estimated wires and +13.1 ps routed.

The final DEFs of candidate 1.4c, as sha256sum prints them, are listed
below; the tile's is R023's.

::

   d5effd0686be84ff547381715394d4a62bb32099e4500569905283fae1014040  6_final.def
   e821fec9c5c3e79db0541c89927db65ef7c2b36b346e7ed1a1f8243f3593dd15  banff_tile_final.def

2. Timing ECO on sign-off's extraction
======================================

``make timing-eco-top`` extracted the routed DEF as sign-off does and
mended each end short of its class's target, func and shift in turn. The
targets were hold 6.0 ps at the tile pins and 2.5 ps elsewhere (15.6 ps at
the output ports), setup 10.5 ps (25.3 ps at the output ports), the flat
run's gaps of R027 added where they apply.

==== ===== =========================================== ======= =======
Pass Mode  Mends                                       Nets    Markers
==== ===== =========================================== ======= =======
1    func  222 tile-pin hold ends, chain cells resized 444     0
2    shift none                                        0       -
3    func  4 ends, 5 chain cells resized               9       0
4, 5 both  none                                        0       -
==== ===== =========================================== ======= =======

Every other net was held as fixed wiring, and the splice showed the clock
nets unchanged. The last judging sessions, one corner a session as at
sign-off, read the following worst slack by class (ps).

============= ======== ======== ======== ========
Class         Setup SS Hold FF  Shift    Shift
                                hold FF  hold SS
============= ======== ======== ======== ========
input ports   +44.22   +2.72    +2.81    +8.78
tile pins     +9.64    +6.00    +6.09    +44.18
strip         +23.62   +7.88    +7.88    +31.46
output ports  +63.71   +47.77   +47.77   +120.37
============= ======== ======== ======== ========

3. Sign-off and agreement
=========================

Sign-off (``signoff run signoff/banff_rtr.toml -j 6 --only`` every check
but the four audit checks, ``build/signoff/banff_rtr_c14c``) passed 26
checks, among them slack (36 of 36), electrical, DRC, LVS, grid, IR, power,
bench, coverage, mutants (30 of 30 and 20 of 20), gatesim and goals. It
failed only record: the cell area of 7,587.5 um2 lies 2.6% above the
7,397 um2 of runs/signoff.csv (release 1.2), since the cluster and the
wider setup repair added 190 um2; a release run with ``--record`` writes
the new figures.

::

   func SS  setup +0.0096 ns  u_tile1 (rx_flit[308])
   func FF  hold  +0.0027 ns  u_ctrl.g_output[1].u_output.credit_ready_q[1][1]
   shift FF hold  +0.0028 ns  the same end
   IR drop  VDD 1.48 %, VSS 1.67 % (limit 1.9 %)
   SIGNOFF FAIL banff_rtr (not signed off): 26 passed; failed: record;
                not applicable: frozen, antenna, faults; not run: clocks,
                sdc, constrained, exceptions
   SIGNOFF PASS banff_tile: 28 passed; not applicable: frozen, macros,
                antenna, rebuilt, levels, faults (--release)

The flow's worst ends and sign-off's agree within 0.05 ps (setup 9.64
against 9.6 at the tile pins, hold 2.72 against 2.7 at the input ports),
since the stage extracts and times in OpenROAD as sign-off does.

The flat run (``make flat-timing``, the layout tool's timer on sign-off's
extraction of both levels) read, by class, setup +50.9, +11.5, +23.2 and
+38.0 ps and hold +2.7, +2.5, +7.8 and +32.5 ps (input ports, tile pins,
strip registers, output ports), and shift hold at least +2.6 ps. Every
class is at +2 ps or more.

4. Misses
=========

- Setup at SS is +9.6 ps in sign-off's slack, 0.4 ps short of the release
  margin of +10 ps, at the tile pins. These ends have their hold mended to
  6.0 ps at FF, which the flat run needs (it reads tile-pin hold 3.4 ps
  lower, R027). At u_tile1's rx_flit[308] the window is hold +6.0 ps and
  setup +9.6 ps; each ps of hold at FF costs about 2.2 ps of setup at SS,
  so both margins need about 0.9 ps more than this end has.
- The mending sessions load both corners and read the port budgets up to
  7 ps away from the judging sessions' (input ports +51.2 against +44.2
  ps of setup), because ``at_mean_arrival`` picks its reference register
  from both corners at once. Fixing each budget's reference latency from
  the judging sessions was written and started on 1.4c, and not finished.
- The clock figures (``make clock-figures`` on sign-off's extraction)
  are met: insertion 604.4 ps, skew 110.3 ps, port register offset at
  most 24.7 ps, TT clock-pin slew 53.2 ps. Two of the skew's parts stay
  over their budgets as in release 1.2: the derate on the top's insertion
  43.2 ps against 40 and the tiles' own spread 63.0 ps against 60.
- The spare-mix trial misses setup at SS (R028).

5. Not run
==========

The clean-clone ``make signoff``, the four audit checks, ``--record``, the
ECO's sign-off of the trial on candidate 1.4c, the hand-off views of the
1.4 top and ``make tile-ir`` on it.
