.. ===========================================================================
.. R028_spare_trial.rst   credit-limit refusal rebuilt on the 1.4 spare mix
.. ===========================================================================

=====================================================================
R028 Spare-mix trial: the credit-limit refusal on the cluster's spares
=====================================================================

Release 1.4 holds the credit-limit protection in its RTL and gives the top a
dense cluster of 20 spare groups over the configuration unit and the
allocators. The mix was tried on the routed 1.4 candidate 1.4b (final DEF
sha256 4bf59fe7c12cfc8d4e5090728b9784c2ce26e5640d0bcec38c449ec177a172cd)
by building the change's refusal and byte 2's correction again from cluster
spares alone, as a gate-level patch that drives the same registers with the
same function. The patch routes clean on M2 to M5 with no cell added,
removed or moved, and the patched top is equivalent to the unchanged RTL.
Three attempts missed setup at SS, the third by 186.9 ps on byte 2 of the
response (section 6), so the mix does not carry this change at these cut
points. The candidate itself was given with a strip setup miss of 7.7 ps
at SS (its own note) before the timing ECO's repair.

1. Patch
========

Sections 1 to 4 describe the second attempt. The generator now writes the
third (section 5), on candidate 1.4b.

tests/cases/spare_trial/gate_patch.py writes tests/cases/spare_trial/gates.tcl
from the candidate's 6_final.v and 6_final.def (``--avoid spare_c009``, see
section 2). The base computes the refusal as one net, the OR of each port's
CREDIT_LIMIT hit with its PORT_ENABLE bit (write_q is in the registers'
other terms), and the layout also made its complement as a NOR3 of the same
products. The patch takes every load off both:

==================================== ==========================================
Register or load                     Now reads
==================================== ==========================================
bit 5 of byte 1 (its AO32's A3)      the spares' refusal, write_q included
byte 2's value select (an OR3's C)   a spare group's tie, so the base shows
                                     data_q on every write
byte 2 bits 0 to 3, data_q's entry   an AO22 of the spares' refusal, the
                                     addressed CREDIT_LIMIT and data_q
write select of CREDIT_LIMIT[p]      a NAND2 of the spares' write decode of
(8 gates)                            port p and PORT_ENABLE[p]
==================================== ==========================================

The spares decode the CREDIT_LIMIT page and entries 0 to 7 (AND5 from
address bits 7 to 3), each port's write from it, address bits 2 to 0 and
write_q (AND5), and multiplex PORT_ENABLE and each CREDIT_LIMIT bit by port
(AO222, AO222, AO22, then OR3). Bits 2 and 3 of byte 2 take the correction
behind a gate that also carries the reset, so their select is the refusal
out of reset. The base logic bypassed is the refusal's OR3 and NOR3 and the
AO332, AO222 and AO32 products behind them. The base nets still read are the
QN outputs of address_q, write_q, port_enable_q and limit_q and their
buffered or inverted copies, data_q's path into each bit, the reset's
complement, and in each write select the base's decode of the write access
and of the port's hit.

The patch uses 55 of the cluster's gates (9 AND5, 10 AO222, 9 AO22, 5 OR3,
14 NAND2, 7 BUFx4f, 1 AND2) and moves 14 base inputs. Four NAND2 invert a
register copy whose other level runs only on M6 or above.

2. Route
========

``make eco-base eco-route eco-gds eco-spef`` with ECO_BASE_DEF,
ECO_TILE_LEF and ECO_TILE_GDS on a copy of the candidate, ECO_BASE_SUMS on
a file with the DEF's sha256, ECO_PATCH on the trial's patch and
ECO_CORES=3 gave:

========================= =====================
Figure                    Value
========================= =====================
nets changed              128 (55 new)
wire length               4,713.44 um on M2 to M5
router markers            0
cells added, resized,     0, 0, 0, 0
removed, moved
routing time              8.6 s, 3 threads
========================= =====================

The first route left 11 markers at the pins of spare_c009's AO222 and
AO22, and the group is avoided since. 14 of the nets are groups' tie nets
that lost the inputs the patch took. The clock nets come through the splice
identical, and the GDS merge warns of nothing. The changed DEF has the
sha256 edaf4e20d1157334e51175c1538cd2e58df2dc22b920e6ff47de00532e2ec80f.

3. Equivalence
==============

``make equiv-top-layout`` with CHECK_TOP_RESULTS on the ECO's folder and the
candidate's tile views proves the patched netlist equal to the unchanged
RTL (scan_en held at 0, scan outputs removed, the tiles boxed), in 30 s
with 3 threads.

The same proof on a copy of that netlist with bit 5's input put back on a
tie ended without an answer (budget exhausted, exit 2), not with a
difference.

4. Timing
=========

Sign-off's slack check ran on a copy of signoff/banff_rtr_eco.toml whose
files name the candidate's synthesis, tile views and the changed DEF and
GDS (``--only slack -j 3``). Two attempts were made:

============================ ============ ============ ============ =========
Figure                       Attempt 1    Attempt 2    Worst end    Spares
============================ ============ ============ ============ =========
setup at SS, func            -546.1 ps    -331.0 ps    byte 2 bit 3 48 / 55
setup at TT, func            -96.2 ps     +20.2 ps
setup at FF, func            +145.8 ps    +160.6 ps
hold at FF, func             +3.4 ps      +3.4 ps      tx5_credit[0]
setup at SS, shift           +2217.1 ps   +2217.1 ps
hold at FF, shift            +3.5 ps      +3.5 ps      tx5_credit[0]
endpoints missing at SS      324          100
============================ ============ ============ ============ =========

Attempt 1 took the address literals straight from the registers' own nets.
Four AND5 inputs each and their wires loaded address_q[2] to 30.6 fF, whose
QN then rose in 281 ps and its inverter in 268 ps. Attempt 2 gave each
literal of the port decode and write_q a spare BUFx4f, stepped byte 2's
entry past the base inverter of bit 3, so that its limit is taken true
rather than from a NOR3xp33, and inverts the refusal with a NAND2. Its
worst path, from address_q[7] to bit 3 of byte 2:

::

   0.6763 ^ address_q[7]$_DFFE_PP_/QN (SDFHx1)
   0.8820 ^ rebuffer26439/Y (HB1xp67)        26.5 fF
   1.0956 ^ spare_c000_and5_0/Y (AND5x2)     8 loads, 26.3 fF
   1.2227 ^ spare_c008_and5_0/Y (AND5x2)     6 loads
   1.2901 ^ spare_c003_ao222_0/Y (AO222x2)
   1.3690 ^ spare_c006_or3_0/Y (OR3x2)       7 loads
   1.4161 v spare_c014_nand2_0/Y (NAND2x2)
   1.4876 v spare_c005_ao22_0/Y (AO22x2)
   1.6561 v response_byte_q[2][3]$_DFFE_PP_/D, required 1.3250

The four next ends are full_q of outputs 6 and 7 (-293.4 to -308.1 ps),
through spare_c013_and5_0 and a write select's NAND2 into the credit
counters. The page decode's tap on a hold buffer and its fanout of eight
cost about 420 ps together, and the spares' own six stages to byte 2's
entry about 400 ps, where the base's logic after the entry needs 170 ps.
A third attempt was not run: one AND5 for each half of the ports on a
copy that is not a delay cell would save an estimated 250 ps, which still
leaves byte 2 short.

5. Third attempt
================

The third attempt keeps the refusal's decode and multiplexers and changes
where they tap the base and where they enter it:

- no literal is taken behind a hold cell, and the address literals come
  from buffers' copies where the base has them, a spare NAND2 inverting
  one of the other level (bits 5 and 2),
- the page decode and the write term reach the eight port decodes through
  two BUFx4f each, so no spare net drives more than five loads,
- each of byte 2's bits 0 to 3 takes an AO22 at the input of its last
  gate (AO32 or AO332) that carries data_q, which shows the addressed
  CREDIT_LIMIT on a refused write and the base's value otherwise,
- the write term is a NOR2 of write_q's QN and the asserted reset, because
  those last gates also load the value in reset,
- the limits are taken at the registers' QN and their products' OR
  inverted by a NOR3,
- the write selects of CREDIT_LIMIT keep the base's refusal, since they
  lie on the credit counters' path through credit_limit_next.

The patch uses 48 spares (9 AND5, 10 AO222, 9 AO22, 9 BUFx4f, 4 NAND2,
4 NOR3, 2 OR3, 1 NOR2) and moves 6 base inputs. It routes on M2 to M5 with
0 markers (117 nets, 4,031.62 um, 13.4 s), the splice holds exactly the
patch, and the patched netlist is equivalent to the unchanged RTL in 35 s.

Setup at SS misses by 186.9 ps, with 197 endpoints missing. Every worst end
is byte 2's base value path, which now runs through the spares' AO22:

::

   0.8383 ^ address_q[7]$_DFFE_PP_/QN (SDFHx1)    27.5 fF, 256.7 ps
   0.9063 ^ _39102_/Y (AND2x2)                    68.0 ps
   0.9552 ^ rebuffer19818/Y (BUFx4f)              48.9 ps
   ...      eight more base gates                 313.9 ps
   1.4332 ^ _45140_/Y (OR5x1)                     38.0 ps
   1.4692 ^ spare_c000_ao22_0/Y (AO22x2)          36.0 ps
   1.5000 ^ _45141_/Y (AO32x1)                    30.8 ps, required 1.3132

Bits 7 and 6 of the address have no copy but their own QN and a hold
buffer, and their registers lie about 100 um west of the nearest spare
group. The page decode's tap loads address_q[7]'s QN to 27.5 fF, which
slows the base's own value path by about 160 ps, and the AO22 adds 36 ps
to a path that had little slack. A first run of this attempt took bit 2's
complement from its register's QN and missed by 338.8 ps on the credit
counters (full_q of output 7) through the base's decode, for the same
reason.

6. Summary
==========

========= ============ ============ ============ ================================
Attempt   Setup SS     Ends missing Hold FF      Worst end
========= ============ ============ ============ ================================
1         -546.1 ps    324          +3.4 ps      byte 2 bit 3, through the spares
2         -331.0 ps    100          +3.4 ps      byte 2 bit 3, through the spares
3         -186.9 ps    197          +3.5 ps      byte 2 bit 2, base path through
                                                 the spares' AO22
========= ============ ============ ============ ================================

Setup at TT and FF pass in the third attempt (+111.1 ps and +160.7 ps) and
shift mode passes at every corner (setup +1671.1 ps at SS, hold +3.6 ps at
FF). The worst hold ends are the credit counters' own. At FF the ends of
byte 2's bits 0 to 3 and of bit 5 hold with +14.9 ps or more, read in the
layout tool on sign-off's FF extraction. The trial is limited by the distance from the address
registers to the cluster, since bits 7 and 6 can be tapped only at their
registers' weak QN or behind a hold buffer, and by byte 2's base value
path, which has too little slack for a gate in front of its last one.

On candidate 1.4c the generator writes a patch of 46 spares and 6 moved
inputs, whose route ends with 3 corner spacing markers on held nets beside
the spares, so it was not checked further.

7. Not run
==========

Sign-off's frozen check and every other check of the changed top, the
clock figures and IR drop, and the bench on the changed netlist were not
run. Sign-off's slack of the unpatched candidates was not run in this
session. On candidate 1.4c the patch was not routed clean, proved or timed.

``make eco-trial-fault`` on the third attempt's patch fails its empty patch
and its function fault as it must (the proof against the RTL finds the
difference, the three cases took 2 min 4 s together), but its spacing case
stops at global routing on congestion, both at 15 and at 13 tracks,
because the patch's spares now lie beside a clock leaf net. That case
stands as a miss.
