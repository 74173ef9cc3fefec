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
       their credits are back. The power-virus run interleaves three VCs on
       the dimension links to keep every output busy.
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
