.. ===========================================================================
.. design_review.rst   banff-rtr review findings and their fixes
.. ===========================================================================

=====================================
banff-rtr design review
=====================================

1. Review
=========

The architecture of banff-rtr was reviewed before design work began, by
reviewers who had no part in it and were given only the requirements and the
architecture. They worked concrete cases through it step by step, in ordinary
operation, at the limits, under errors and across mode changes, and they
recomputed the area, pin, timing, clock and power budgets. Only faults that
could be shown with a failing case were reported. Every finding was fixed in
the architecture, and banff-rtr specification and banff-rtr interface carry
the fixes. A later change to the architecture is reviewed in the same way.

2. Findings
===========

Findings R1 to R11 come from the first review. Findings S1 to S5 come from a
second review of the revised architecture. All five were found by reading,
and all were accepted. The last column names the run
that covers each finding, either a run of the top testbench by its plusarg
or a run of the flow. Every bench run named passes on the RTL, and the flow
runs are recorded in runs/ (the clock trial in R004, R011 and R014, the
flat timing in R011 and R014, the congestion map in R011 and R014, the
floorplan check in R007).

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - R1
     - A configuration response granted output 7 between the head and tail of
       a packet on VC 1 splits that packet. A response sent on a VC without a
       credit overruns the fabric's buffer.
     - serious
     - The response is the 25th requester in VC allocation and takes its
       credit in switch allocation like a head. One access is outstanding,
       and input 7's request for the configuration sink is masked until the
       response is granted output 7.
     - ``+test=config``, with accesses on input 7 while the other inputs
       stream multi-flit packets to output 7 and the fabric withholds credits
   * - R2
     - A DIM_MAP write in cycle 0 and a head in cycle 1 that differs only in
       the remapped dimension. The head is routed in cycle 2 with the old
       map. A NODE_ID write followed by a configuration packet to the new ID
       sends that packet out of a dimension port.
     - serious
     - Writes are ordered ahead of later heads, and every access is
       answered. The order is stated at the pins in banff-rtr interface,
       section 5.3, in the form that S5 gave it.
     - ``+test=config``, with a write followed at once by a head that depends
       on it (DIM_MAP and NODE_ID), and a read after a write to one register
   * - R3
     - The optical switch re-points port 3 while a packet is half sent. The
       tail reaches the new neighbour without a head, the old neighbour's VC
       stays owned, and credits return to the wrong counter.
     - serious
     - PORT_ENABLE and PORT_IDLE registers and a fixed remap procedure
       (banff-rtr interface, section 6). Setting the enable bit again reloads
       the output's credit counters.
     - ``+test=remap`` in mid-traffic, with packet and credit checks on every
       port
   * - R4
     - The router alone is reset in mid-traffic. The partner's counter for a
       VC is at 0 when reset empties that buffer, so the escape VC is dead
       after release. The router's counter at 1 is reloaded to 4 and then
       receives three credits, reaching 7.
     - serious
     - ``rst_n`` is shared with the link partners, and both sides restart
       with full counters. A body flit on a VC with no open packet is dropped
       and its credit returned.
     - ``+test=reset``, with ``rst_n`` asserted in mid-traffic, the partner
       models reset on the same ``rst_n``, and credit overflow assertions in
       the traffic that follows
   * - R5
     - The two reset register stages shifted the port behaviour by two
       cycles. A flit driven in the release cycle R is dropped, although the
       first cycle after reset was to accept it, and credits and tx valid go
       on pulsing for two cycles after assertion.
     - serious
     - The behaviour is stated at the pins (banff-rtr interface, section 7).
       The ports are closed from cycle A+2 through R+1, the first flit
       accepted is one driven in R+2, and the partners send nothing earlier.
     - ``+test=reset``, checking quiet outputs from A+2 to R+1, flits in R and
       R+1 ignored, and a flit and a configuration access in R+2 served
   * - R6
     - Against a partner with the router's own input timing, the output
       credit loop is eight cycles. One VC then carries 0.5 flit per cycle at
       DEPTH = 4, not 0.8.
     - serious
     - The partner timing is stated in banff-rtr interface, section 3.2
       (credit in the cycle after capture, flit in the cycle after a credit),
       which makes the loop five cycles. The power-virus run interleaves VCs
       on every link.
     - ``+test=power_virus``, with the partner timing asserted and every
       output granted in every cycle, and ``+test=uniform`` for throughput
   * - R7
     - The adaptive choice counted credits of owned VCs. With the adaptive
       VCs of port 1 all owned but showing 8 credits, and an idle VC of port
       4 showing 2, the head waits for port 1.
     - minor
     - Only open profitable ports with an allocatable adaptive VC are
       ranked, and the choice is made again in every cycle until the head is
       granted (banff-rtr interface, section 4.2).
     - ``+test=uniform``, ``+test=power_virus`` and ``+test=routing``
   * - R8
     - The clock insertion delay did not close at SS. The AO22 root
       multiplexer takes 46 to 89 ps, and about 645 um of minimum-width M6
       reaches the farthest tile pin at about 440 ps, or 690 ps with the
       tile's tree, against 650 ps.
     - serious
     - Wide trunk and spines (0.16 um or more, double spacing), a large
       buffer beside the multiplexer, and repeaters in the bands, channels
       and strip. The budget is 60 + 290 + 250 ps with 50 ps left
       (banff-rtr specification, section 8).
     - Clock tree trial on the first outline, with insertion delay and skew
       measured by the project's own script
   * - R9
     - The port budgets left out derate, setup and the port register's
       offset from the mean clock. An rx bit at SS has about 245 ps inside
       the block, not 330, so a tile hardened against 290 ps passes alone
       and fails flat.
     - serious
     - The budgets are derived with all three (banff-rtr specification,
       section 10). A tile gets 170 ps from its pin to stage 1, and
       ``tx_flit`` leaves the tile within 265 ps of the mean clock. Stage 1
       is placed in the north rows and the output registers in the south
       rows.
     - Tile constraints with these budgets, and the flat timing script across
       the hierarchy
   * - R10
     - The mirror of tiles 4 to 7 reversed 512 pins on each edge against the
       die pin order. Over 220 nets above tile 4 cannot cross within a 5 um
       band, and over the tile they fill M6 past 80%.
     - serious
     - The die pins above each tile stand directly over its pins, so the die
       order above tiles 4 to 7 is mirrored as well. banff-rtr integration
       notes give the order.
     - Top placement and global route with the congestion map committed,
       and the pin order check of the floorplan script in CI
   * - R11
     - The example outline of 648 um by 144 um is 4.5 to 1, not 5 to 1.
     - minor
     - The outline is sized by the 5 to 1 rule after the first synthesis. At
       the first estimate the tiles are 74 um by 127 um and the die is about
       680 um by 137 um.
     - Floorplan script in CI, which holds the aspect ratio and the channel
       widths
   * - S1
     - Packets on VC 1 and VC 2 had no way into the escape VC. On a ring of
       four nodes with every adaptive VC owned by a packet that waits for the
       next, no packet can move.
     - serious
     - A head on VC 1 or VC 2 with no allocatable adaptive VC requests VC 0
       of its e-cube port, and a packet on VC 0 stays on VC 0 (banff-rtr
       interface, section 4.2).
     - ``+test=routing`` and the pipeline model
   * - S2
     - An adaptive VC could be handed to a new packet while the downstream
       buffer still held the last one. A packet on an adaptive VC then waits
       behind another packet, which defeats the escape VC.
     - serious
     - VC 1 and VC 2 are allocatable only when no packet owns them and all
       their credits are back. The power-virus run interleaves VC 1 and VC 2
       on every link to keep every output busy.
     - ``+test=routing``, ``+test=power_virus`` and the link model
   * - S3
     - Clearing PORT_ENABLE[7] locked up configuration, because the response
       could not be granted output 7 and no later access could start.
     - serious
     - Responses use output 7 whatever PORT_ENABLE[7] holds.
     - ``+test=enable``
   * - S4
     - Traffic that waits for a disabled port blocked the remap procedure.
       Configuration packets queued behind data heads on input 7. In a swap
       of ports 0 and 1, a packet in input 1 that needs port 0 never leaves,
       so port 1 never becomes idle.
     - serious
     - VC 0 of input 7 carries configuration only. A disabled output stays
       open to heads from dimension inputs whose own enable bit is clear, so
       packets drain out of links that are being remapped. PORT_IDLE still
       requires that input p holds no flit, because the new partner restarts
       at the full credit limit and would overrun slots still held.
     - ``+test=enable`` and ``+test=remap``
   * - S5
     - A head that waited across a DIM_MAP write kept the port chosen by the
       old map.
     - serious
     - Every head without an output VC is routed in each cycle from the
       current NODE_ID and DIM_MAP, and head VC allocation pauses while a
       configuration access is pending. A head that arrives in the same
       cycle as a write or later uses the written value. This replaces the
       earlier rule that a head in the same cycle as the write used the old
       value.
     - ``+test=config`` and ``+test=enable``

3. Review of the IR share and the closure plan
==============================================

At RTL freeze the IR-drop limit was shared out again between the levels,
from 1.0% in the tile and 1.4% at the top to 0.7% and 1.7%, with the sum
of 2.4% at the power-virus power unchanged, and the closure work was
planned. A reviewer who had no part in either was given the requirements,
the architecture, the locked limits, the closure plan and the measured
runs, and recomputed the budgets. Findings B1 to B5 follow, each with the
run or record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Run that covers it
   * - B1
     - Hold padding on the rx paths cannot meet sign-off's hold at the top.
       A dimension input has 75 ps from die pin to tile pin (515 ps tile
       budget less 440 ps outside). The buffer and wire take about 40 ps,
       and padding needs at least 32 ps at FF and 34 ps at SS, so setup at
       SS fails in the router's extraction (R012 saw -24.6 ps).
     - serious
     - No padding. The slack row stays a 'tool:' row, shown by a hand
       computation of the root net's resistance from the kit's sheet
       resistance, its length and its drawn width (``scripts/trunk_resistance.py``).
     - R016, with the hand figure beside both extractions
   * - B2
     - The tile's IR headroom depends on its power. The tiles draw 152 of
       181 mW, and the worst VDD sum of 2.304% passes 2.4% once the tile's
       power rises by about 5%, for example after a rework of its clock
       tree.
     - serious
     - Tile changes come first, then the top's grid. The top's drop is
       judged again after every change to the tile, and each tile's worst
       drop must stay within 2.4% on each rail.
     - ``make tile-ir`` on the closing layouts, with the tile's power, R017
   * - B3
     - One strap cannot cross both nets' current nodes. The VDD and VSS
       nodes of each tile lie at one height and M6 is horizontal, so
       covering one with its strap moves the extra 4 mV to the other.
     - minor
     - That height lies in the gap between a VDD and a VSS strap at minimum
       spacing, placed from the tile pins found by query.
     - R016 and the top's sign-off IR check in R017
   * - B4
     - The clock figures in the pending rows were stale: 605.7 ps and
       119.8 ps belong to the thin trunk of R012, which was not kept. The
       kept trunk measured 558.7 ps and 114.8 ps.
     - minor
     - Every pending row carries the figure of its current run.
     - Pending list at the closing runs, R017
   * - B5
     - An own IR analysis must not replace sign-off's check. A home-made
       solver standing in for the top's ir row would be a home-made
       sign-off check.
     - minor
     - The project's grid estimate (``flow/banff_rtr/ir_estimate.tcl``) is
       a design aid for comparing grids. The ir row stays pending with
       sign-off's figure until sign-off's own check passes.
     - R016 record

4. Review of the clock trunk, the strip's pin edges and the tile's bench
=========================================================================

After release 1.0 three parts of the design changed. The clock trunk and
spines moved to the default width that sign-off's extraction rules
characterize, the strip's outputs moved to its south edge, and the tile's
design file names the tile's own testbench (banff-rtr specification,
sections 8, 7 and 2.3). The default-width trunk and the clock budgets of
that specification's section 8 replace the wide trunk and the budget of R8.
A reviewer who had no part in the change was given the requirements, the
architecture and the run records of release 1.0, and worked cases against
the budgets, the limits and the mode changes. Findings C1 to C4 follow. The
trunk's attempts are judged in R018 to R020 and the whole sign-off in
R021.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Run that covers it
   * - C1
     - An agreement of 5 ps between the two extractions at the tile clock
       pins is wider than the hold margin of the rx paths into the tiles.
       Those paths hold by +2.0 ps in the router's extraction (R017), and
       each picosecond by which a tile clock pin arrives late costs them
       about 0.6 to 0.7 ps (41 to 49 ps cost 28.9 ps in R017). A pin 5 ps
       late reads -1.0 to -1.5 ps at FF on 2,993 endpoints in both modes,
       and a pin 5 ps early takes the setup at SS instead.
     - serious
     - The trunk is accepted on sign-off's own slack, hold at FF and setup
       at SS of at least 0 on the rx paths into the tiles and on the tx
       outputs, in both modes. The two extractions are expected to agree
       within 1 ps at every tile clock pin, as the default-width trunk of
       R012 did with 0.4 ps.
     - The top's sign-off slack check on the new trunk in both modes, and
       ``make clock-figures`` with the difference at each tile clock pin
       (R018 to R020, R021)
   * - C2
     - The skew budget left out the derate on the top's share of the
       insertion. Skew runs from the earliest early to the latest late
       arrival with the 5% derates, so 10% of about 390 ps, 39 ps, fell in
       no share. In R012 the parts sum to 82 ps (4.8 + 71.9 + 5) against
       119.8 ps measured. Tile clock pins 15 ps apart and the strip 10 ps
       off the tiles, both inside their former shares, give 39 + 60.1 + 15
       + 10 = 124 ps against 120.
     - serious
     - The skew budget is 40 ps for the derate on the top's insertion, 60
       ps inside a tile, 10 ps between tile clock pins and 10 ps between the
       strip and the tiles (banff-rtr specification, section 8).
     - ``make clock-figures`` on the new trunk, with the four parts beside
       their budgets (R018, R020, R021)
   * - C3
     - The top's IR share could not absorb the trunk's repeaters and a
       tile power set by the tile's own power-virus run. VSS at 1.664%
       against 1.7% leaves 2.2% of current. A tile power 2.6% above 19.44
       mW alone reaches 1.700%, the default-width trunk of R012 added about
       3,800 cells (about 1.9 mW) for 1.681%, and both together give
       1.716%. Once the tile's design file names its own testbench, no
       sign-off run gives the tile's power under the top's power virus.
     - serious
     - The share is 0.5% inside a tile (0.25% measured) and 1.9% at the
       top, 2.4% in all. The tile's power-virus run reproduces the pin
       activity of ``u_tile0`` in the top's power virus. The project's own
       script measures the tile's power under the top's activity, and the
       top's analysis takes the higher of the two tile powers, set
       explicitly. The trunk's repeaters are counted in the top's power.
     - The top's IR run after the trunk change (R021), ``make tile-ir``
       with each tile's worst drop against 2.4%, and the two tile powers
       side by side in the record (R021)
   * - C4
     - The clock derate in the port budgets was below what the insertion
       budget allows. 5% of a projected insertion of 613.9 ps is 30.7 ps,
       and 32.5 ps at 650 ps. Port-path setup at SS projects to +0.1 to
       +1.1 ps, and spending the 35 ps left over in the insertion budget
       puts it at -0.7 to -1.7 ps.
     - minor
     - The derate is 5% of the insertion delay, 32.5 ps at its limit
       (banff-rtr specification, section 10). The insertion left over is
       spent only where port-path setup is shown to hold.
     - The top's sign-off slack check at SS on the rx and tx paths with the
       new trunk, and ``make clock-figures`` with the difference at each
       tile clock pin (R020, R021)

5. Review of the spare cells and the first metal-only change
============================================================

Before the base of release 1.2 went to masks, spare cells were planned for
both levels, and the first change of function after that base was planned
as a metal-only ECO, the refusal of a CREDIT_LIMIT write to an enabled
output (banff-rtr specification, section 13). The plan was reviewed
against the requirements, the architecture and the run records of release
1.1, with cases worked through the routed layouts and the interface.
Findings D1 to D9 follow. Release 1.2's spares are judged in R022 and R023;
the ECO's runs, which cover D1, D5 and D6 and the bench part of D4, are
R024 (on spare gates alone) and R025 (with added cells), and the
signoff/pending list names what is still open. No change used a spare
flop, so D7 has had no run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Run that covers it
   * - D1
     - Routing the change moves clock wires while the top's hold at FF has
       about half a picosecond to spare. The patch lies in the strip beside
       the end of the trunk and both spines, and the router's incremental
       global route moves neighbouring nets, the trunk among them (a trunk
       net once fell to M2 to M5). Sign-off reads the trunk at about 12
       ohm/um, so a detour of a few um moves a tile clock pin by 1 ps and
       costs about 0.6 ps of hold, which a metal-only change cannot win
       back by a cell.
     - serious
     - Only the patch's nets are routed, on M2 to M5. Every other net keeps
       its base wiring as fixed special wiring in a scratch session, and
       the patch's wires are spliced into the base DEF. No incremental
       global route runs over the design and no post-route hook runs. The
       frozen check holds M6 to M9, and the ECO's goals are no cell added,
       removed or moved and no more nets rerouted than the patch touches.
     - R025: frozen check (M6 to M9 unchanged, 138 nets rerouted; 46
       cells added, listed in signoff/pending), sign-off's hold at FF +0.3
       ps against the base's +0.5 ps, and ``make eco-clock-figures`` equal
       to R023's clock figures
   * - D2
     - A dont_touch spare flop stops the tree builder. Spares are placed
       after global placement and the tree is built later, and the tree
       builder stops on a dont_touch flop at either level.
     - serious
     - dont_touch is set on the spare gates and their tie cells only. The
       spare flops stay free with every input, the clock included, tied,
       and a check after routing finds every spare in place and
       unconnected.
     - Both levels of release 1.2 built through routing, with the floorplan
       check's spare items (R022, R023)
   * - D3
     - The 15 um rule cannot hold in the channels. A site in the middle of
       the channel between tiles 0 and 1 lies about 54 um from the nearest
       band row and 207 um from the strip, and groups in the channels would
       break their keep-out, which holds only repeaters there.
     - serious
     - The rule is stated by region: 15 um in every tile core and in the
       strip, groups without flops at most 30 um apart along the bands, and
       none in the channels. The top's spare flops stand only in the strip.
     - The floorplan check's spare items by region, seen to fail on a
       layout with one group moved (``make check-floorplan-fault``; R022)
   * - D4
     - The protection alone leaves the remap hang reachable by a write that
       stays legal. With output 3 draining at 2 of 5 credits, PORT_ENABLE[3]
       cleared and CREDIT_LIMIT[3] then written to 4 (accepted, since the
       port is disabled), the counters return to 5 and never equal 4, so
       PORT_IDLE[3] stays 0 and the remap procedure waits for ever.
       Refusing this write too would change the reload-to-0 case that the
       bench already uses.
     - serious
     - The remap procedure writes CREDIT_LIMIT after its wait for
       PORT_IDLE, beside the DIM_MAP write. Until the enable bit is set,
       the counters, the adaptive VCs and PORT_IDLE[p] keep to the limit
       that the counters were loaded from, so a limit written before the
       port has drained does not hold PORT_IDLE[p] at 0 (banff-rtr
       interface, section 5.2).
     - The patched bench's ``+test=limit``: a refused write while enabled,
       the remap procedure with a limit change in mid-traffic, and a limit
       write while disabled but not drained, each seen to fail on the 1.2
       RTL (``make eco-tests-on-base``). On the current RTL the last case
       expects PORT_IDLE[3] to read 1 once the port has drained.
   * - D5
     - The frozen check cannot start from the router's database, because
       OpenROAD does not read its format.
     - minor
     - The rebuilt base's final DEF is the start.
     - R024 and R025, frozen check from the rebuilt base's DEF
   * - D6
     - A rule that only spare and tie cells change their connections
       forbids the change itself. The patch must move the loads of the
       eight CREDIT_LIMIT select nets, the byte-2 value select and the D
       input of the byte-1 bit-5 register, all inputs of base cells.
     - minor
     - A change is metal-only when no base cell changes its master, place
       or orientation and the pins, pin order and outline are kept. New
       connections may reach the inputs of base cells.
     - R024 (base_layers, pins, pin_order and outline unchanged) and R025
       (pins, pin order and outline unchanged; base_layers fails on the
       added cells, listed in signoff/pending)
   * - D7
     - The nearest clock leaf of a used spare flop is usually gated. About
       84% of a tile's flops sit behind entry or output clock gates, so a
       spare flop on the nearest leaf would capture only on those cycles,
       and at the top the leaves and the chains lie only in the strip.
     - minor
     - A used spare flop takes the nearest ungated leaf, and the top's
       spare flops stand only in the strip.
     - Only if a change uses a spare flop: its run record, the scan shift
       simulation and the scan order view
   * - D8
     - Rebuilding the base from a release commit would break the layout of
       an ECO that the requirements ask for, which keeps the frozen RTL and
       scripts in place and puts the change in eco/ as a patch applied to a
       copy. A commit whose ``make signoff`` never ran whole is a poor base.
     - minor
     - rtl/ and the flow stay at release 1.2, and the change stands in
       eco/. The base is named a release only after a whole ``make
       signoff`` from a clean clone.
     - Release 1.2's clean-clone ``make signoff`` (R023)
   * - D9
     - Spares cannot be left out of sign-off's figures, since its cell
       count, cell area, power and record count every instance.
     - minor
     - The design's own cell count leaves the spares out, and the documents
       state which figures include them.
     - The specification's section 13 and release 1.2's record (R023)

6. Review of the base revision for release 1.4
==============================================

Release 1.3's change could not be made in metal only, so release 1.4 puts
it into the RTL, revises the top's spare mix and closes the top with margin
on the figures that hand-off reads (banff-rtr specification, section 13).
That plan was reviewed against the run records R014 to R026. Findings E1 to
E7 follow, each with the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - Denser groups everywhere cannot fit the spare cap. Release 1.2's 48
       strip groups (1.837 um2) and 44 band groups (1.064 um2) hold 135.0
       um2. Giving every strip group the new kinds and every band group a
       strong buffer comes to 198.1 um2, 2.66% of the top's cell area,
       before a single dense group is added, and each such group adds about
       3 um2.
     - serious
     - Strip and band groups keep release 1.2's kinds, and each band group
       gains one BUFx6f. The new kinds stand only in a cluster over the
       configuration and allocation logic. The share is computed from the
       groups' contents and counts, stated in the flow settings
       (SPARE_SHARE) and held to 3%.
     - The floorplan check's share item on the 1.4 layout, and
       ``make check-floorplan-share-fault`` with one extra group
   * - E2
     - A mix sized by stage count does not close the change it was sized
       for. Three or four two-input stages at 50 to 60 ps, with the page and
       write gating, come to 250 to 360 ps against the 172.7 ps at byte 2's
       select (R024). AO22x1 takes 40 to 44 ps at SS, and R024's added
       AO22x2 trees missed by 29 to 43 ps. R025 closed only on byte 2's data
       path, with OA222x2, OR3x2, AND3x2, AND4x2 and AND5x2.
     - serious
     - The cluster holds every kind that R025's closed patch used, at x2,
       with their inverting forms and x2 two-input gates, and each kind's
       stage delay at SS with 10 um of wire is stated (``make
       spare-delay``). Before release the refusal and byte 2's correction
       are built again from spares alone on the routed candidate and
       judged by sign-off's setup at SS, the frozen check and equivalence.
     - The spare-mix trial's record (R028)
   * - E3
     - The CI test of the ECO stage could pass without changing anything.
       An empty patch splices a DEF equal to the base and passes frozen and
       equivalence. A patch on a scan link is invisible to equivalence with
       scan_en held at 0. The old rule-spacing fault (1,000,000 DBU on every
       clock net) stops in global routing (GRT-0116) before its check.
     - serious
     - The CI test is the spare-mix trial on functional nets. It asserts the
       patch's exact effect (the named spares connected and off their tie
       nets, the base loads moved, the nets rerouted equal to the patch's
       count) and runs the scan shift simulation on the patched netlist. Its
       fault cases are an empty patch, a patch that changes function, and
       the clock net nearest the patch widened by a few tracks so that
       routing ends and the spacing check fires.
     - CI's ECO test and its three fault targets
   * - E4
     - A +10 ps setup floor in sign-off's slack can sit inside the gap to
       flat timing. Flat setup read 9.8 to 17.8 ps below sign-off's in R014
       to R023, and the flat run took the mean clock arrival over the
       tiles' registers, where the interface takes the top's own.
     - serious
     - The flat run counts from the strip registers' mean arrival and times
       on sign-off's extraction, and the gap is measured by class of end.
       The flow's targets by class include the flat gap, so that flat setup
       and hold stay at +2 ps or more. Where the ends of a class differ, each
       end that the flat run reads lower than sign-off carries its own gap
       from one comparison run (``scripts/end_gaps.py``).
     - ``make flat-timing`` on R026's layout (R027), candidate 1.4d (R030)
       and the 1.4 release record
   * - E5
     - A 10 um reach to the nearest spare of any kind does not bound the
       distance to each kind. The gate row of a group grows from 3.94 to
       8.32 um when kinds are added left to right, so a site 10 um from the
       group can lie about 18 um from one kind.
     - minor
     - Reach in the cluster is measured kind by kind on the routed top, and
       each kind stands at the middle of its group's row. The groups' cells
       stand fixed on row sites, and the groups cover the logic's box
       widened by 2 um for the cells that the tree and the repairs add after
       placement (R030).
     - The floorplan check's per-kind reach item, and
       ``make check-floorplan-cluster-fault``
   * - E6
     - The fallback on the router's extraction raised the hold target but
       not the setup floor. A 12 ps hold target reached 9.3 ps in the
       router's reading and +0.8 ps in sign-off's (R022), and each ps of
       hold at FF costs about 2.2 ps of setup at SS.
     - minor
     - The last repair times on sign-off's extraction, in the timer that
       sign-off uses, so no offset is needed there. The extractions and
       timers are compared by class of end in one run, and both the hold
       target and the setup floor carry the flat gap where it applies.
     - ``make extraction-compare`` (R027) and the 1.4 closure record
   * - E7
     - The five tests of the change lose their failing-first evidence when
       the patch leaves eco/, since nothing then shows again that the
       merged cases fail on release 1.2's RTL.
     - minor
     - A make target takes release 1.2's RTL from its commit and expects
       each of the five cases to run to its end and fail.
     - ``make limit-tests-on-1.2`` and its fault target
