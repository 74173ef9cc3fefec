.. ===========================================================================
.. R025_eco_credit_limit_closed.rst   the credit-limit ECO with added cells
.. ===========================================================================

======================================================================
R025 Credit-limit protection closed with the fewest base-layer changes
======================================================================

The credit-limit protection (specification, section 10 of the patched
copy; its RTL and test patches in eco/credit_limit, unchanged since R024)
was made again on the release 1.2 base, whose final DEF equals R023's by
its checksum (``make eco-base``). R024 had shown in three attempts that the
change misses setup at SS by 301.7 to 590.2 ps when it is built of spare
gates alone. This run builds byte 2's part and bit 5 of byte 1 with added
cells, the fewest base-layer changes found, and keeps the per-port write
gating on spare gates. It meets setup and hold at every corner under
sign-off, and its equivalence with the resynthesized patched RTL is proved.
Sign-off's frozen check fails on the base layers, as it must for a change
that adds cells; the miss is listed in signoff/pending.

Every figure below comes from ``signoff run signoff/banff_rtr_eco.toml
--only`` with every check but the four audit checks (sdc, constrained,
exceptions, clocks), on the working tree's build at commit a4c7798 (12:43
to 13:21 UTC on 2026-12-23), and from ``make eco-tile-ir``, ``make
eco-clock-figures`` and ``make eco-handoff`` on that run's results. The
audit checks were left out because they time out on this top (banff_rtr's
``tool:`` rows, R014 to R023); a run of them on the base, started again in
this session, is reported in section 6.

1. Why added cells
==================

Byte 2 of a refused write must show the addressed port's unchanged
CREDIT_LIMIT. R024 gated the written value's select, which the base's byte
2 logic takes in its first stage with 172.7 ps to spare at SS; a refusal
from the address and PORT_ENABLE registers built of x1 spare gates, up to
15 um apart, arrives about 300 ps later. This run takes the other input:
each of bits 0 to 3 of byte 2 takes data_q through one gate of its own
(an OR3 or AND3 that the bit alone reads), where data_q arrives about
400 ps before it is needed, and that input now takes the addressed port's
CREDIT_LIMIT on a refused write. The multiplexers of CREDIT_LIMIT and
PORT_ENABLE by the address, five of them, need about 25 complex gates
(OA222, OA22) and a one-hot decode, which the spare groups, with two-input
gates only, cannot give within the time: R024's one-hot version of this
correction on spares took 116 gates and 7.7 mm of wire and missed by
590.2 ps.

Three points follow from this run's timing:

- Loads on the base's own nets slow base paths. The first version tapped
  the base's write selects of each port and the PORT_ENABLE registers'
  outputs; the router's timing then missed by 14 ps on the route
  computation and by 5 ps on a credit counter. The decode is now the
  change's own (eight OR3x2 from the address registers' buffered copies),
  and each PORT_ENABLE register drives one added BUFx2 beside it, which
  carries all of the change's loads.
- Bit 5 of byte 1 stands beside tile 1, 150 um along the south band from
  the configuration registers. A chain of five spare BUFx2 took 265 ps;
  one AND5x2 beside the registers and two added BUFx6f take about 120 ps.
- Bit 2's data_q copy runs on M6, which the change keeps, so its
  correction stands behind the bit's OR3, where the reset no longer masks
  it. Sign-off's equivalence found that difference under reset on a first
  run, and bit 2 now takes the refusal gated by the reset's complement.

2. Patch
========

The patch is written by eco/credit_limit/gate_patch.py into
eco/credit_limit/gates.tcl from the base's netlist and DEF (``make
eco-gates`` writes it again and compares). It uses 18 spare gates and adds
46 cells, and moves 55 base inputs: the multiplexers' hold and write
inputs of CREDIT_LIMIT[0] to [5], one input of the write decode of ports 6
and 7, the data input of byte 2's bits 0, 1 and 3, the input of bit 2's
inverter behind its OR3, and the D input of bit 5 of byte 1. The cells are
listed in the following table, as ``make eco-gates`` prints them. A cell
named ``eco_cell_*`` is added; ``spare_g*`` is a spare gate of the base.
An OAI21 or AOI21 with A1 and A2 on one net stands in for a NAND2 or a
NOR2.

=================================== ========= ========================== ==============================================================================================================
Cell                                Kind      Output net                 Inputs                                                                                                        
=================================== ========= ========================== ==============================================================================================================
eco_cell_eco_enable_n_0             BUFx2     eco_enable_n_0             A=_01201_
spare_g001_nand_0                   NAND2     eco_limit_hold_0           A=_16221_ B=eco_enable_n_0
spare_g000_inv_0                    INV       eco_limit_write_0          A=eco_limit_hold_0
spare_g001_oai_0                    OAI21     eco_limit_hold_1           A1=_16210_ A2=_16210_ B=net10546
spare_g001_inv_1                    INV       eco_limit_write_1          A=eco_limit_hold_1
eco_cell_eco_enable_n_2             BUFx2     eco_enable_n_2             A=_01203_
spare_g001_nand_1                   NAND2     eco_limit_hold_2           A=_13736_ B=eco_enable_n_2
spare_g001_inv_0                    INV       eco_limit_write_2          A=eco_limit_hold_2
eco_cell_eco_enable_n_3             BUFx2     eco_enable_n_3             A=_01204_
spare_g002_nand_0                   NAND2     eco_limit_hold_3           A=_16190_ B=eco_enable_n_3
spare_g058_inv_1                    INV       eco_limit_write_3          A=eco_limit_hold_3
eco_cell_eco_enable_n_4             BUFx2     eco_enable_n_4             A=_01205_
spare_g002_nand_1                   NAND2     eco_limit_hold_4           A=_16177_ B=eco_enable_n_4
spare_g002_inv_0                    INV       eco_limit_write_4          A=eco_limit_hold_4
eco_cell_eco_enable_n_5             BUFx2     eco_enable_n_5             A=_01206_
spare_g058_nand_1                   NAND2     eco_limit_hold_5           A=_16165_ B=eco_enable_n_5
spare_g058_inv_0                    INV       eco_limit_write_5          A=eco_limit_hold_5
eco_cell_eco_enable_n_6             BUFx2     eco_enable_n_6             A=_01207_
spare_g007_oai_0                    OAI21     eco_limit_term_n_6         A1=_15038_ A2=_15038_ B=eco_enable_n_6
spare_g007_inv_0                    INV       eco_limit_term_6           A=eco_limit_term_n_6
eco_cell_eco_enable_n_7             BUFx2     eco_enable_n_7             A=_01208_
spare_g007_nand_0                   NAND2     eco_limit_term_n_7         A=_15045_ B=eco_enable_n_7
spare_g007_inv_1                    INV       eco_limit_term_7           A=eco_limit_term_n_7
eco_cell_eco_address_2_0            INVx2     eco_address_2_0            A=_08579_
eco_cell_eco_address_n_0            OR3x2     eco_address_n_0            A=_08577_ B=_08578_ C=_08579_
eco_cell_eco_address_n_1            OR3x2     eco_address_n_1            A=net10518 B=_08578_ C=_08579_
eco_cell_eco_address_n_2            OR3x2     eco_address_n_2            A=_08577_ B=net10519 C=_08579_
eco_cell_eco_address_n_3            OR3x2     eco_address_n_3            A=net10518 B=net10519 C=_08579_
eco_cell_eco_address_n_4            OR3x2     eco_address_n_4            A=_08577_ B=_08578_ C=eco_address_2_0
eco_cell_eco_address_n_5            OR3x2     eco_address_n_5            A=net10518 B=_08578_ C=eco_address_2_0
eco_cell_eco_address_n_6            OR3x2     eco_address_n_6            A=_08577_ B=net10519 C=eco_address_2_0
eco_cell_eco_address_n_7            OR3x2     eco_address_n_7            A=net10518 B=net10519 C=eco_address_2_0
eco_cell_eco_addressed_enable_low_0 OA222x2   eco_addressed_enable_low_0 A1=eco_address_n_0 A2=eco_enable_n_0 B1=eco_address_n_1 B2=net10546 C1=eco_address_n_2 C2=eco_enable_n_2
eco_cell_eco_addressed_enable_low_1 OA222x2   eco_addressed_enable_low_1 A1=eco_address_n_3 A2=eco_enable_n_3 B1=eco_address_n_4 B2=eco_enable_n_4 C1=eco_address_n_5 C2=eco_enable_n_5
eco_cell_eco_addressed_enable_low_2 OA22x2    eco_addressed_enable_low_2 A1=eco_address_n_6 A2=eco_enable_n_6 B1=eco_address_n_7 B2=eco_enable_n_7
eco_cell_eco_addressed_enable       NAND3x1   eco_addressed_enable       A=eco_addressed_enable_low_0 B=eco_addressed_enable_low_1 C=eco_addressed_enable_low_2
eco_cell_eco_refused                AND4x2    eco_refused                A=eco_addressed_enable B=_08586_ C=_15010_ D=net10520
eco_cell_eco_refused_n              NAND4xp75 eco_refused_n              A=eco_addressed_enable B=_08586_ C=_15010_ D=net10520
eco_cell_eco_refused_far            AND5x2    eco_refused_far            A=eco_addressed_enable B=_08586_ C=_15010_ D=net10520 E=net16017
eco_cell_eco_limit_0_low_0          OA222x2   eco_limit_0_low_0          A1=eco_address_n_0 A2=_01237_ B1=eco_address_n_1 B2=_01233_ C1=eco_address_n_2 C2=_01229_
eco_cell_eco_limit_0_low_1          OA222x2   eco_limit_0_low_1          A1=eco_address_n_3 A2=_01225_ B1=eco_address_n_4 B2=_01221_ C1=eco_address_n_5 C2=_01217_
eco_cell_eco_limit_0_low_2          OA22x2    eco_limit_0_low_2          A1=eco_address_n_6 A2=_01213_ B1=eco_address_n_7 B2=_01209_
eco_cell_eco_limit_0_n              AND3x2    eco_limit_0_n              A=eco_limit_0_low_0 B=eco_limit_0_low_1 C=eco_limit_0_low_2
eco_cell_eco_byte2_data_0           AO22x1    eco_byte2_data_0           A1=eco_refused A2=eco_limit_0_n B1=eco_refused_n B2=net19270
eco_cell_eco_limit_1_low_0          OA222x2   eco_limit_1_low_0          A1=eco_address_n_0 A2=_01238_ B1=eco_address_n_1 B2=_01234_ C1=eco_address_n_2 C2=_01230_
eco_cell_eco_limit_1_low_1          OA222x2   eco_limit_1_low_1          A1=eco_address_n_3 A2=_01226_ B1=eco_address_n_4 B2=_01222_ C1=eco_address_n_5 C2=_01218_
eco_cell_eco_limit_1_low_2          OA22x2    eco_limit_1_low_2          A1=eco_address_n_6 A2=_01214_ B1=eco_address_n_7 B2=_01210_
eco_cell_eco_limit_1_n              AND3x2    eco_limit_1_n              A=eco_limit_1_low_0 B=eco_limit_1_low_1 C=eco_limit_1_low_2
eco_cell_eco_byte2_data_1           AO22x1    eco_byte2_data_1           A1=eco_refused A2=eco_limit_1_n B1=eco_refused_n B2=net18311
eco_cell_eco_refused_running_n      INVx1     eco_refused_running_n      A=eco_refused_far
eco_cell_eco_limit_2_low_0          OA222x2   eco_limit_2_low_0          A1=eco_address_n_0 A2=_01239_ B1=eco_address_n_1 B2=_01235_ C1=eco_address_n_2 C2=_01231_
eco_cell_eco_limit_2_low_1          OA222x2   eco_limit_2_low_1          A1=eco_address_n_3 A2=_01227_ B1=eco_address_n_4 B2=_01223_ C1=eco_address_n_5 C2=_01219_
eco_cell_eco_limit_2_low_2          OA22x2    eco_limit_2_low_2          A1=eco_address_n_6 A2=_01215_ B1=eco_address_n_7 B2=_01211_
eco_cell_eco_limit_2_n              AND3x2    eco_limit_2_n              A=eco_limit_2_low_0 B=eco_limit_2_low_1 C=eco_limit_2_low_2
eco_cell_eco_byte2_data_2           AO22x1    eco_byte2_data_2           A1=eco_refused_far A2=eco_limit_2_n B1=eco_refused_running_n B2=_15456_
eco_cell_eco_limit_3_low_0          OA222x2   eco_limit_3_low_0          A1=eco_address_n_0 A2=_01240_ B1=eco_address_n_1 B2=_01236_ C1=eco_address_n_2 C2=_01232_
eco_cell_eco_limit_3_low_1          OA222x2   eco_limit_3_low_1          A1=eco_address_n_3 A2=_01228_ B1=eco_address_n_4 B2=_01224_ C1=eco_address_n_5 C2=_01220_
eco_cell_eco_limit_3_low_2          OA22x2    eco_limit_3_low_2          A1=eco_address_n_6 A2=_01216_ B1=eco_address_n_7 B2=_01212_
eco_cell_eco_limit_3                NAND3x1   eco_limit_3                A=eco_limit_3_low_0 B=eco_limit_3_low_1 C=eco_limit_3_low_2
eco_cell_eco_byte2_data_3           AO22x1    eco_byte2_data_3           A1=eco_refused A2=eco_limit_3 B1=eco_refused_n B2=net12768
eco_cell_eco_refusal_1              BUFx6f    eco_refusal_1              A=eco_refused_far
eco_cell_eco_refusal_2              BUFx6f    eco_refusal_2              A=eco_refusal_1
spare_g052_aoi_0                    AOI21     eco_refused_bit_n          A1=_15008_ A2=_15008_ B=eco_refusal_2
spare_g052_inv_0                    INV       eco_refused_bit            A=eco_refused_bit_n
=================================== ========= ========================== ==============================================================================================================

The added cells by kind: 10 OA222x2, 8 OR3x2, 7 BUFx2, 5 OA22x2, 4 AO22x1,
3 AND3x2, 2 NAND3x1, 2 BUFx6f, and one each of NAND4xp75, INVx2, INVx1,
AND5x2 and AND4x2, all LVT.

3. Layout
=========

flow/banff_rtr/eco_route.tcl reads the base DEF, applies the patch, and
legalizes the added cells near the places that the patch gives them, every
base cell fixed, with two free sites on each side. It then holds every
other net as fixed special wiring. An added cell whose pin the held wiring
shuts in, by the pin access check or by the router itself, and a cell
beside a router marker move on to the next place of a fixed sequence, and
the patch's nets are routed again; the base's fill cells that no added cell
overlaps are put back with their names and places. ``make eco-route``
gave:

========================= ==========
Figure                    Value
========================= ==========
nets changed              138 (56 new)
added cells               46
added cells moved         5
reroutes                  2
wire length               2,086.2 um on M2 to M5
router markers            0
base fill taken out       79 (138 fill cells put in around the added cells)
routing time              188.3 s, 4 threads
========================= ==========

The clock nets come through the splice identical. The GDS merge warns of
nothing. The pictures doc/images/banff_rtr_eco_band.png and
banff_rtr_eco_config.png (``make eco-pictures``) show the added cells in
red, the spare gates taken in orange and the patch's wires in blue.

4. Sign-off
===========

The sign-off lines of the run are listed below, with the reasons of the
failed items.

::

   PASS  lock, rebuilt, size, placement, structure, design, bench (15 and 6
         items), grid, macros, crossings, equiv, coverage (5 and 3), parasitics,
         electrical, corners, gatesim, rtl, mutants, power, routing, lvs, ir,
         drc (154 of 768 windows), levels
   N/A   antenna (the kit has no antenna rules), faults (none listed)
   FAIL  frozen    10 of 11 items passed
         fail base_layers: 253 changes: FILLER_17_3462 (DECAPx6_ASAP7_75t_R gone ...
   FAIL  goals     6 of 7 items passed
         fail cells_added: 46 (at most 0)
   FAIL  slack     36 of 37 items passed
         fail pending/*: nothing fails under the pending row banff_rtr_eco:slack
   ERROR record    runs/signoff.csv has no row for banff_rtr_eco
   SIGNOFF FAIL banff_rtr_eco: 24 passed; failed: frozen, slack, goals, record;
         not run: clocks, sdc, constrained, exceptions

Every timing item passes: the one failed item of slack is the stale
pending row of R024's setup miss, which this run's commit still held and a
later commit removes. The record check needs a first run with
``--record``, which ``make signoff`` gives (release run). The frozen
check's figures are 46 cells added, 0 removed, 0 resized, 0 moved and 138
nets rerouted; pins, pin order, outline and M6 to M9 are unchanged, and the
base layers differ in 253 places, which the check lists: the added cells
and the fill cells taken out from under them and put in beside them (the
route's own count is 79 taken out and 138 put in). Both fail, and stand in
``signoff/pending`` as ``banff_rtr_eco:frozen`` and ``banff_rtr_eco:goals``.
Cell area rose from 7,396.96 to 7,402.92 um2 and power from 186.843 to
186.849 mW; wire length is 454,156 um against the base's 452,563 um.

Timing before (the base; R023's figures, and for the shift mode and the
byte-2 ends R022's sign-off of the same DEF) and after the change, under
sign-off:

============================== ============ ===============
Figure                         Base (R023)  Changed (R025)
============================== ============ ===============
setup at SS, func              +14.0 ps     +13.8 ps
hold at FF, func               +0.5 ps      +0.3 ps
setup at SS, shift             +1664.5 ps   +1664.8 ps
hold at FF, shift              +0.6 ps      +0.4 ps
byte 2 bits 0 to 3, setup SS   +44.8 to     +43.9 to +67.4 ps
                               +69.3 ps
bit 5 of byte 1, setup SS      +119.7 ps    +67.4 ps
============================== ============ ===============

The worst hold end is the same in both, tx0_credit[2] into credit_q[2] of
output 0, a port input that the change does not touch; its 0.2 ps is the
extraction of the neighbouring patch wires. The router's own timing of the
spliced DEF gives setup +4.1 ps and hold +7.8 ps, with no slew or
capacitance miss.

``make eco-clock-figures`` on the changed top, in sign-off's extraction,
gives R023's figures: insertion 604.6 ps at SS (limit 650), skew 110.8 ps
(limit 120), port register offset 13.6, 19.3 and 24.1 ps at SS, TT and FF
(limit 30), TT clock-pin slew 50.0 ps (limit 60), and the strip's mean
arrival 539.1 ps at SS (539.0 in R023). The change touches no clock net.

Each tile's worst IR drop (``make eco-tile-ir``) is that of R023 to the
listed digit: 1.918% on VSS at u_tile0, against 2.4%; the top's drop is
1.477% on VDD and 1.675% on VSS, against 1.9%, and each tile's own 0.261%
and 0.243% against 0.5%.

5. Hand-off
===========

``make eco-handoff`` writes the changed top's netlist, DEF, GDS and SPEF
(the kit's one extraction corner, as SS, TT and FF) with a manifest of
their checksums to build/eco/handoff, and fails unless every added cell
stands in the netlist (seen to fail on the base's netlist by ``make
eco-handoff-fault``). The top's LEF is the base's, since the change keeps
pins, pin order and outline (frozen check). The top's Liberty views were
not written again: the change touches no path from or to a port.

6. Not run and open
===================

- The four audit checks on the changed top were not run (section 0). The
  base's were run again in this session (``signoff run
  signoff/banff_rtr.toml --only sdc,constrained,exceptions,clocks``):
  started at 11:54 UTC, it was still running at 14:39 UTC, without a
  verdict.
- Release 1.3 needs ``make signoff`` from a clean clone, which rebuilds the
  base and applies the ECO. It was started at commit 41297b6 at 12:45 UTC.
  By 14:39 its tile had passed with ``--release`` (SIGNOFF PASS, 27
  passed), its rebuilt base equalled R023's DEF by checksum, its patch
  equalled the committed one and its route gave the same 2,086.24 um; the
  sign-off runs of the base top and the changed top were still running.
  It ended at 15:39 with status 0 (R026).
- The ECO's faults were run again on this patch after the sign-off run.
  ``base-def-fault``, ``splice-def-fault`` (now moving a base cell of the
  scratch DEF and passing the cell list), ``eco-gds-fault`` and
  ``eco-handoff-fault`` fail as they must. Of ``eco-route-fault``'s three
  bad routes, the route on M3 to M5 (737 wires off the layers) and the
  patch that leaves an input on no net fail as they must; the third, every
  clock net given a rule spacing wider than the die, is a listed miss: on
  this patch its legalization among the fences of every clock wire ran out
  of memory, and on R024's spare-gate patch global routing now stops on the
  fences (GRT-0116) before the rule-spacing check is reached. The check
  that it tests stands unchanged since R024, where it was seen to fail.
