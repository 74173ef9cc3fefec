.. ===========================================================================
.. R030_release_1_4_candidate_d.rst   release 1.4 candidate with the fixed cluster
.. ===========================================================================

=======================================================
R030 Release 1.4 candidate 1.4d: the cluster held fixed
=======================================================

Candidate 1.4d was built from an empty build folder on 2026-12-24, first
by the flow of commit 7d34184 (tile, top and the timing ECO stage), then
with the timing ECO stage of commit f4d69ee, which reads the flat gaps that
the first build showed, and last with that of commit a3243dc, which names
an inserted delay cell's net apart from the cell (section 3). It differs from 1.4c (R029) in the spare cluster
and in those per-end targets. The tile's final DEF equals R023's.

1. Why
======

CI's clean rebuild of candidate 1.4c failed the floorplan check: the
cluster's AND5, AO22, AO222, OA222 and NAND2 reached 10.23 to 10.88 um
(x plus y) from the farthest row site of the units' box, against 10. The
box of the units' logic (the middle three quarters of its cells on each
axis) had moved 1.7 um east between placement and the routed top, as the
tree and the repairs added 266 cells to it, and the legalizer had spread a
group's kinds up to 3.3 um from the group's place, where the lattice
allowed 2. Measured on placement alone, as the reach figures of R029 were,
the kinds reached 8.32 to 9.31 um.

2. Change
=========

- Each group's four lines of cells stand on row sites in the row's
  orientation, clear of the taps and of placement blockages, and are fixed
  there (FIRM, written FIXED in the DEF), so no later legalization moves
  a kind; each kind lies within 1.6 um (x plus y) of its group's place.
- The groups cover the units' box widened by 2 um on each side
  (SPARE_CLUSTER_MARGIN), with a lattice reach of 8.5 um: 21 groups in
  place of 20.
- The spare share is 2.924% (199.91 um2: 48 strip groups of 1.8371 um2,
  44 band groups of 1.2101 um2 and 21 cluster groups of 2.7848 um2, over
  6,835.6 um2 of cells at placement).

3. Timing ECO and the flat gap
==============================

The first build's timing ECO (targets as in R029) left sign-off's slack,
``signoff run signoff/banff_rtr.toml --only slack,electrical``
(build/signoff/c14d_slack), at setup +11.4 ps at SS (u_tile2's
rx_flit[87]) and hold +2.97 ps at FF (output 3's credit_q[0] from
tx3_credit[0]), both modes. The flat run (``make flat-timing``) read every
class at +2 ps or more but the input ports, at hold +1.5 ps (func) and +1.6
ps (shift): output 0's credit_ready_q[1][2] from tx0_credit[2], which
sign-off reads at +9.5 ps. Matched end by end, the flat run reads the input
class's ends within 0.6 ps of sign-off but four credit_ready_q ends of
ports 0 and 5, 7.6 to 8.0 ps lower. ``scripts/end_gaps.py`` writes those
four ends (flow/banff_rtr/end_gaps.txt, the ends under 10 ps in the flat
run and more than 0.5 ps below sign-off), and the stage now holds each to
at least 2.5 ps plus its gap.

The second ECO ran five passes (func, shift in turn): 63 ends short in the
first, 60 chain cells resized and 2 inserted, then 4 more resized in the
third, every pass with 0 router markers and the clock nets unchanged by
the splice. Its judging sessions, one corner a session, read:

============= ======== ======== ======== ========
Class         Setup SS Hold FF  Shift    Shift
                                hold FF  hold SS
============= ======== ======== ======== ========
input ports   +33.33   +2.97    +3.06    +13.80
tile pins     +11.41   +5.93    +6.02    +43.73
strip         +16.38   +3.72    +3.72    +23.71
output ports  +73.24   +51.43   +51.43   +119.15
============= ======== ======== ======== ========

Sign-off (``--only slack,electrical``, build/signoff/c14e_slack): slack 36
of 36 and electrical 13 of 13 passed; setup +0.011408 ns, hold +0.002973
ns, the flow's judging within 0.01 ps.

A first clean-clone ``make signoff`` at commit eb7b469 (02:37 UTC, stopped
at 03:21) then failed power, IR and parasitics at both tops: the two delay
cells that the stage had inserted carried the names of their own nets
(eco_timing_1_func_11 and _33), which sign-off's netlist reading refused.
The stage now names the net apart (commit a3243dc). Built again, the
judging table is the one above but for input setup +33.33 ps and strip
setup +16.38 ps, and sign-off (``--only
parasitics,power,ir,slack,electrical``, build/signoff/c14f) passed
parasitics, power (187.44 mW), IR, slack and electrical. The flat run by class, setup and
hold (ps): input +33.3 / +3.1, tile pins +12.0 / +2.3, strip +16.2 / +3.8,
output +50.3 / +38.0 in func; shift hold +3.1, +2.4, +3.8 and +38.0.

4. Floorplan check and the spare-mix trial
==========================================

``make check-floorplan`` passes on the routed top: the cluster's box
(279.94, 19.03) to (314.52, 68.18) holds 1,771 of the units' 3,161 cells,
and per-kind reach is 8.42 to 9.42 um (AO22 the farthest). Its cluster
fault (group 6's AND5 moved 20 um east, 15.69 um) and share fault (one
group more, 2.964%) fail as they must.

The trial patch (tests/cases/spare_trial/gates.tcl) was written again on
this base with ``--avoid spare_c018``: with group c018, the route left 8
markers on M2 at its AO222's inputs beside held base wiring. The generator
needed two changes for this base (commit 8e51ed9): the repair had rebuilt
the refusal's complement from partial terms, one of them folded into port
7's write select. The patch takes 47 spare gates (9 AND5, 9 AO22, 10 AO222,
9 BUFx4f, 3 NAND2, 1 NOR2, 4 NOR3, 2 OR3) and moves 6 base inputs.
``make eco-trial-check`` (58 s): 116 nets routed on M2 to M5 with 0
markers and 0 rule-spacing misses, the spliced DEF holding exactly the
patch (0 cells removed or moved), equivalence with the checkout's RTL
proved, and the scan shift simulation of the patched netlist clean (chains
32 and 33, 0 mismatches). ``make eco-trial-fault`` fails all three cases
as it must: the empty patch (the route refuses it), the AO22 with swapped
selects (NOT-EQUIVALENT), and the clock rule widened by 15 tracks after the
route (398 rule-spacing misses).

5. Final DEFs
=============

The final DEFs of candidate 1.4d, as sha256sum prints them, are listed
below; the tile's is R023's.

::

   1431d0e1e0ba18b5ed882a789f72a99d8b3d4dfe93b6905e989384d4630bd706  6_final.def
   e821fec9c5c3e79db0541c89927db65ef7c2b36b346e7ed1a1f8243f3593dd15  banff_tile_final.def
