.. ===========================================================================
.. R024_eco_credit_limit.rst   the credit-limit protection as a metal-only ECO
.. ===========================================================================

=============================================================
R024 Credit-limit protection as a metal-only ECO (not closed)
=============================================================

The change of the specification's section on spare cells and metal-only
changes was made on the release 1.2 base (the top's final DEF of R023, by
its checksum) as a gate-level patch on spare cells. The RTL and test
changes stand in eco/credit_limit as patches that ``make eco-source``
applies to a copy, and the patched copy's function checks passed (design,
bench with the new ``+test=limit`` run, coverage 100% of lines and
branches, mutants 30 of 30 and 20 of 20). ``make eco-tests-on-base`` saw
each of the five new cases fail on the base RTL. The ECO's own sign-off
configuration is signoff/banff_rtr_eco.toml.

The patch is metal-only by sign-off's frozen check and equal to the patched
RTL by its equivalence check, but setup at SS misses on response byte 2 by
310.8 ps, so the change is not closed and release 1.3 was not made. Every
figure below comes from ``signoff run signoff/banff_rtr_eco.toml --only
...`` on the working tree's build, whose base DEF equals R023's.

1. Patch
========

The patch's gates are written by eco/credit_limit/gate_patch.py into
eco/credit_limit/gates.tcl. The route takes every other net's wiring as
fixed special wiring in a scratch session, routes only the patch's nets on
M2 to M5, and splices them into the base DEF (flow/banff_rtr/eco_route.tcl,
scripts/splice_def.py). The gates are listed in the following table, cell by
cell. An OAI21 or AOI21 with A1 and A2 on one net stands in for a NAND2 or a
NOR2.

================= ===== ===================== ========================================================================
Spare             Kind  Output net            Inputs
================= ===== ===================== ========================================================================
spare_g000_oai_0  OAI21 eco_limit_hold_0      A1=_16221_ A2=_16221_ B=_01201_
spare_g000_inv_0  INV   eco_limit_write_0     A=eco_limit_hold_0
spare_g001_oai_0  OAI21 eco_limit_hold_1      A1=_16210_ A2=_16210_ B=net10546
spare_g001_inv_1  INV   eco_limit_write_1     A=eco_limit_hold_1
spare_g001_nand_1 NAND2 eco_limit_hold_2      A=_13736_ B=_01203_
spare_g001_inv_0  INV   eco_limit_write_2     A=eco_limit_hold_2
spare_g001_nand_0 NAND2 eco_limit_hold_3      A=_16190_ B=_01204_
spare_g000_inv_1  INV   eco_limit_write_3     A=eco_limit_hold_3
spare_g058_nand_1 NAND2 eco_limit_hold_4      A=_16177_ B=_01205_
spare_g058_inv_0  INV   eco_limit_write_4     A=eco_limit_hold_4
spare_g058_nand_0 NAND2 eco_limit_hold_5      A=_16165_ B=_01206_
spare_g058_inv_1  INV   eco_limit_write_5     A=eco_limit_hold_5
spare_g000_nand_1 NAND2 eco_limit_term_n_6    A=_15038_ B=_01207_
spare_g007_inv_0  INV   eco_limit_term_6      A=eco_limit_term_n_6
spare_g000_nand_0 NAND2 eco_limit_term_n_7    A=_15045_ B=_01208_
spare_g007_inv_1  INV   eco_limit_term_7      A=eco_limit_term_n_7
spare_g057_oai_0  OAI21 eco_disabled_0_0_high A1=_08577_ A2=_08577_ B=net10546
spare_g057_nand_1 NAND2 eco_disabled_0_0_low  A=_00921_ B=_01201_
spare_g057_nand_0 NAND2 eco_disabled_0_0      A=eco_disabled_0_0_high B=eco_disabled_0_0_low
spare_g006_nand_0 NAND2 eco_disabled_0_1_high A=_08577_ B=_01204_
spare_g006_nand_1 NAND2 eco_disabled_0_1_low  A=_00921_ B=_01203_
spare_g006_oai_0  OAI21 eco_disabled_0_1      A1=eco_disabled_0_1_high A2=eco_disabled_0_1_high B=eco_disabled_0_1_low
spare_g058_oai_0  OAI21 eco_disabled_0_2_high A1=_08577_ A2=_08577_ B=_01206_
spare_g007_nand_0 NAND2 eco_disabled_0_2_low  A=_00921_ B=_01205_
spare_g002_nand_0 NAND2 eco_disabled_0_2      A=eco_disabled_0_2_high B=eco_disabled_0_2_low
spare_g002_nand_1 NAND2 eco_disabled_0_3_high A=_08577_ B=_01208_
spare_g012_nand_0 NAND2 eco_disabled_0_3_low  A=_00921_ B=_01207_
spare_g007_nand_1 NAND2 eco_disabled_0_3      A=eco_disabled_0_3_high B=eco_disabled_0_3_low
spare_g000_nor_0  NOR2  eco_disabled_1_0_high A=_00922_ B=eco_disabled_0_1
spare_g000_aoi_0  AOI21 eco_disabled_1_0_low  A1=_08578_ A2=_08578_ B=eco_disabled_0_0
spare_g000_nor_1  NOR2  eco_disabled_1_0      A=eco_disabled_1_0_high B=eco_disabled_1_0_low
spare_g001_nor_0  NOR2  eco_disabled_1_1_high A=_00922_ B=eco_disabled_0_3
spare_g001_nor_1  NOR2  eco_disabled_1_1_low  A=_08578_ B=eco_disabled_0_2
spare_g001_aoi_0  AOI21 eco_disabled_1_1      A1=eco_disabled_1_1_high A2=eco_disabled_1_1_high B=eco_disabled_1_1_low
spare_g007_oai_0  OAI21 eco_disabled_2_0_high A1=_08579_ A2=_08579_ B=eco_disabled_1_1
spare_g012_nand_1 NAND2 eco_disabled_2_0_low  A=_00923_ B=eco_disabled_1_0
spare_g012_oai_0  OAI21 eco_disabled_2_0      A1=eco_disabled_2_0_high A2=eco_disabled_2_0_high B=eco_disabled_2_0_low
spare_g002_oai_0  OAI21 eco_limit_page_n      A1=_15010_ A2=_15010_ B=_00924_
spare_g006_nor_1  NOR2  eco_refused           A=eco_disabled_2_0 B=eco_limit_page_n
spare_g007_nor_0  NOR2  eco_value_write       A=_06171_ B=eco_refused
spare_g056_oai_0  OAI21 eco_write_running_n   A1=_15002_ A2=_15002_ B=net16017
spare_g057_aoi_0  AOI21 eco_write_access      A1=eco_write_running_n A2=eco_write_running_n B=_06162_
spare_g008_nand_0 NAND2 eco_refusal_n         A=eco_refused B=eco_write_access
spare_g006_inv_1  INV   eco_refusal           A=eco_refusal_n
spare_g056_buf_1  BUF   eco_refusal_1         A=eco_refusal
spare_g055_buf_0  BUF   eco_refusal_2         A=eco_refusal_1
spare_g054_buf_1  BUF   eco_refusal_3         A=eco_refusal_2
spare_g053_buf_1  BUF   eco_refusal_4         A=eco_refusal_3
spare_g053_nor_0  NOR2  eco_refused_bit_n     A=_15008_ B=eco_refusal_4
spare_g053_inv_1  INV   eco_refused_bit       A=eco_refused_bit_n
================= ===== ===================== ========================================================================

The patch moves 54 base inputs: for each of ports 0 to 5 the four
multiplexers' hold and write inputs of CREDIT_LIMIT[p] to the gated nets,
for ports 6 and 7 one input of the AND gate that decodes the write (the
write select itself runs on M6 and M7 there, which the change must keep),
the three inputs of byte 2's value logic that take write_q, and the D input
of bit 5 of byte 1.

2. Sign-off
===========

The sign-off lines of the last attempt are listed below.

::

   PASS  structure    6 of 6 items passed, 62 s
   PASS  frozen       11 of 11 items passed, 171 s
   PASS  equiv        6 of 6 items passed, 421 s
   PASS  electrical   13 of 13 items passed, 826 s
   FAIL  slack        35 of 36 items passed, 827 s
         fail setup/func/SS: -0.31083 ns (at least 0), u_ctrl.u_config.address_q[0]$_DFFE_PP_/QN
              to u_ctrl.u_config.response_byte_q[2][2]$_DFFE_PP_/D; 56 of 17913 endpoints miss

The frozen check's figures are 0 cells added, removed, resized or moved and
99 nets rerouted, the patch's own count, with M6 to M9 unchanged. Hold at
FF is +0.39 ps against the base's +0.53 ps, on the same end (tx0_credit[2]
into credit_q[2] of output 0). The clock figures, the IR drop and the whole
sign-off of the changed top were not run, because the change is not
closed.

3. Byte 2
=========

Byte 2 of a refused write must give the unchanged value. The base's byte-2
logic takes write_q in its first stage, whose select arrives at 766 ps with
172.7 ps of slack at SS, while any refusal needs the address decode and the
port's enable bit. Each spare stage, an x1 gate with up to 15 um of wire,
costs 50 to 60 ps at SS. Three attempts were made, each judged by sign-off:

================================================ ========== ============ ===========
Attempt                                          Setup SS   Frozen       Gates
================================================ ========== ============ ===========
select gated by a refusal from the write decode  -301.7 ps  fails (1)    35
D pins of bits 0 to 3 corrected by the refused   -590.2 ps  passes       116 (2)
port's CREDIT_LIMIT, one-hot
select gated by a refusal decoded from the       -310.8 ps  passes       50
address and enable registers by a multiplexer
tree
================================================ ========== ============ ===========

(1) Three base nets that the patch touched (the enable of ports 6 and 7 and
PORT_ENABLE[1]'s output) had wiring on M6 and M7, which the route on M2 to
M5 replaced. The generator now taps only nets with no wiring above M5.
(2) 7.7 mm of patch wire, with 71 pins over the 320 ps slew limit.

Equivalence passed for each of them. The change therefore cannot be closed
in metal only on this base with these spares. The next step is the one the
specification gives for such a part, the fewest base-layer changes, which
was not made in this run. Two ways were estimated from the timing reports
and not tried. The refusal from the same multiplexer tree built of seven
added AO22x2 cells and a NOR3 beside the address and enable registers would
reach the select at about 0.90 to 0.95 ns against 0.938 ns, which leaves no
margin. The correction at the D pins of bits 0 to 3 built of about 33 added
cells (an AO22 multiplexer of CREDIT_LIMIT by address bit per bit, and a
selecting AO22 at each register) would arrive near 0.95 ns against 1.32
ns. Either needs filler cells taken out where the cells go, and splice
support for changed components. The miss stands in signoff/pending.

4. Added cells
==============

The way with the fewest base-layer changes was then tried for byte 2's
select: ``gate_patch.py --added-cells`` builds the refusal's multiplexer
tree of seven AO22x2 cells and the select of one added gate, and bit 5's
refusal travels the band through two added BUFx6f. eco_route.tcl legalizes
added cells with every base cell fixed, takes the fill cells out of their
way and fills the gaps again (prefix ECO_FILL\_), and the splice adds and
removes those components. These variants were judged by the router's own
timing on its extraction of the spliced DEF, not by sign-off:

=================================================== ==================== =====
Variant                                             Setup SS, router     Cells
=================================================== ==================== =====
tree beside the address registers, NOR3x1, NOR2x2   -32.7 ps (bit 5      9
                                                    -29.2 ps)
bit 5 by two BUFx6f, tree towards byte 2's logic    -42.8 ps             11
last level AOI22, select AOI21                      not routed (1)       10
=================================================== ==================== =====

(1) The router found no access to a pin of an added cell under the held
wiring (DRT-0073), in the band and beside byte 2's logic, and stopped. The
fill that the base put there leaves the pins of an added cell under other
nets' wires, which the change must keep.

The slowest input of the tree is PORT_ENABLE[1], whose register's own net
runs on M6 and which the patch therefore takes from a delay cell's copy
(94 ps at SS). None of these variants closes, so no change with added cells
was kept in eco/credit_limit, and the metal-only patch stands as the
change's gate-level form.

5. Not run
==========

The ECO's whole sign-off run, ``make clock-figures`` and the per-tile IR
drop on the changed database, its hand-off views, and a clean-clone ``make
signoff`` with the ECO were not run. CI does not cover the ECO.
