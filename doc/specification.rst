.. ===========================================================================
.. specification.rst   banff-rtr design, floorplan, clocks and budgets
.. ===========================================================================

=====================================
banff-rtr specification
=====================================

1. Design
=========

banff-rtr is the adaptive hypercube router of one accelerator node, for pods
of up to 128 nodes. It has eight credit-based flit links. Ports 0 to 6 are the
optical dimension ports and port 7 is the local port to the node's fabric.
Each link carries a 512-bit flit, a 24-bit sideband and three credit wires in
each direction, and moves one flit per cycle at 1.25 GHz (640 Gb/s of
payload). The pins, registers and ordering rules are given in banff-rtr
interface and are not repeated here.

1.1 Virtual channels and routing
--------------------------------

A link has three virtual channels (VCs). VC 0 is the escape VC and routes
in e-cube order, lowest profitable dimension first. VC 1 and VC 2 are
adaptive and take the profitable port that shows the most downstream credits.
Logical dimensions are translated to physical ports by the seven-entry map
DIM_MAP, which is rewritten when the optical switch remaps links.

A head on VC 1 or VC 2 that finds no open profitable port with an allocatable
adaptive VC requests VC 0 of its e-cube port instead. From then on the packet
stays on VC 0 to its destination. The escape VC alone is free of deadlock, and
any head on an adaptive VC can fall back to it, so the adaptive VCs cannot
deadlock the network. An adaptive VC is allocatable only when no packet owns
it and all its credits are back. A packet on an adaptive VC therefore never
waits behind another packet in the next router's buffer, and the deadlock
argument for the fallback relies on this. VC 0 is allocatable as soon as no
packet owns it. The request rules are given in banff-rtr interface, section
4.2.

1.2 Tiles and strip
-------------------

The data path is cut into eight identical slice tiles. Tile k holds bits 64k
to 64k+63 of every port's input stages and VC buffers, of the 9-to-8 crossbar
and of the output registers. The control strip between tile 3 and tile 4
holds route computation, VC and switch allocation, credit accounting and
configuration. The strip sees no payload except the configuration bytes
(section 4).

The design has two levels. ``banff_tile`` is hardened once and placed eight
times. ``banff_rtr`` is the top and holds the strip logic, the tiles, the root
clock multiplexer and the port buffers. Level names, clock names, mode names
and port prefixes are fixed, because the sign-off limits use them. The
instances at the top are listed in the following table.

=================== ================= ==========================================
Instance            Module            Function
=================== ================= ==========================================
u_tile0 to u_tile7  banff_tile        slice tile k holds flit bits 64k to 64k+63
u_ctrl              banff_ctrl        control strip
u_clock_mux         banff_clock_mux   root multiplexer of clk and scan_clk
=================== ================= ==========================================

Bits 64k to 64k+63 of ``rx{p}_flit`` connect to bits 64p to 64p+63 of
``u_tile{k}.rx_flit``, and ``tx{p}_flit`` is connected in the same way.

The tile pins are listed in the following table. A buffer entry is indexed by
e = VC x DEPTH + slot.

=========== ===== ===== ========================================================
Pin         Dir   Width Function
=========== ===== ===== ========================================================
clk         in    1     tile clock from the top's tree
scan_en     in    1     shift enable of scan flops and clock gates
scan_in     in    4     one bit for each of the tile's chains
scan_out    out   4     one bit for each of the tile's chains
rx_flit     in    512   the tile's slice of the eight received flits, bits 64p
                        to 64p+63 for port p
tx_flit     out   512   the tile's slice of the eight transmitted flits, bits
                        64p to 64p+63 for port p
wr_ctrl     in    40    for input p, bits 5p+3 to 5p entry index and bit 5p+4
                        write valid
rd_ctrl     in    32    for input p, bits 4p+3 to 4p entry index to read
xbar_ctrl   in    40    for output p, bits 5p+3 to 5p source (0 to 7 input,
                        8 configuration) and bit 5p+4 valid
cfg_req     out   8     low byte of the tile's slice of input 7's read data
cfg_rsp     in    8     low byte of the tile's slice of the configuration
                        response
=========== ===== ===== ========================================================

A write driven on ``wr_ctrl`` in cycle n stores the slice driven on
``rx_flit`` in cycle n-2, and a read driven on ``rd_ctrl`` in cycle n leaves
on ``tx_flit`` and ``cfg_req`` in cycle n+2. A read and a write of one entry
driven in the same cycle return the entry's contents from before the write,
and a read driven one cycle later returns the written slice.

An entry index of 3 x DEPTH or more on ``rd_ctrl`` (15 at DEPTH 5) reads as a
zero slice, both at the crossbar and on ``cfg_req``. An output whose
``xbar_ctrl`` valid bit is 1 and whose source is 9 to 15 registers a zero
slice. The strip issues neither. While ``scan_en`` is high every clock gate
of the tile passes the clock, so every buffer entry takes the flit in input
stage 3 and every output register takes its selected source, whatever the
write and output valid bits hold. This holds for the RTL. In the laid-out
tile ``scan_en`` also shifts the scan chains, which take the place of the
functional inputs.

2. Pipeline
===========

2.1 Head and body flits
-----------------------

A head flit that meets no contention passes through the stages of the
following table. Cycle 0 is the cycle in which the head is driven on
``rx{p}``, counted as in banff-rtr interface, section 1. Each row names the
work done in that cycle, whose result is captured at the edge that ends it.
The head is on ``tx`` in cycle 6, one cycle inside the limit of seven.

===== ======================================== ===============================
Cycle Strip                                    Tile
===== ======================================== ===============================
0     sideband captured at the north edge      flit slice captured in input
                                               stage 1
1     write entry chosen (VC and write         input stage 2
      pointer), route computed
2     write entry broadcast, VC allocation     wr_ctrl registered, input
                                               stage 3
3     switch allocation, output credit taken,  entry written from stage 3
      input credit registered
4     grant broadcast, input credit on         rd_ctrl and xbar_ctrl
      ``rx{p}_credit``                         registered
5     output sideband registered               entry read, crossbar, output
                                               register
6     sideband on ``tx{p}_sb``                 flit on ``tx{p}_flit``
===== ======================================== ===============================

A signal from the strip to a tile leaves a strip register and is captured
by a tile register one cycle later (the broadcasts of cycles 2 and 4). That
cycle carries only the wire, up to about 300 um, and its repeaters.

The route of a head is first computed in cycle 1. It is computed again in
every later cycle from the current NODE_ID, DIM_MAP and credit counters until
the head is granted an output VC, and a head that is not granted in cycle 2
requests again in each following cycle. The head behind a tail on the same
VC is routed in the tail's switch-allocation cycle. The route asks for VC 0,
of the e-cube port or of output 7, whether or not it is owned, and VC
allocation grants it only while it is allocatable. A tail's owner is cleared
by the cycle after its switch allocation, so every head that asks for the VC
0 that the tail leaves, the head behind it among them, can be granted it in
that cycle, and the round-robin arbiter of the VC chooses among them.

A body flit is ready for switch allocation in cycle 2, because its entry is
written in cycle 3 and read in cycle 4. It is still allocated no earlier than
one cycle after the flit ahead of it on the same VC. The credit of a body flit
allocated in cycle 2 is on ``rx{p}_credit`` in cycle 3, and a partner with the
timing of banff-rtr interface, section 3.2, can send into the freed slot in
cycle 4. The credit loop of an input VC is therefore four cycles, and an input
VC can take one flit per cycle at DEPTH = 4 or more.

2.2 Output credit loop
----------------------

The credit loop of one output VC is five cycles, as listed in the following
table, where c is the cycle of switch allocation.

====== ==========================================================
Cycle  Event
====== ==========================================================
c      switch allocation takes the credit
c+1    grant broadcast
c+2    entry read, crossbar, output register
c+3    flit on ``tx{p}``
c+4    partner's credit on ``tx{p}_credit``
c+5    credit used again in switch allocation
====== ==========================================================

The loop is four cycles in this router plus the partner's one cycle from a
flit on the pins to its credit on the pins. One VC therefore carries at most
DEPTH/5 flits per cycle, which is 1.0 at DEPTH = 5. Full rate on a link needs
flits of two VCs in flight at DEPTH 3 or 4 and one at DEPTH 5, so the peak of
one flit per port per cycle holds from DEPTH 3. At DEPTH 2 one VC carries
0.4 flit per cycle, so two VCs carry 0.8. In the power-virus run at DEPTH 2
(run R037) every output carries 0.80 flit per cycle and all eight are busy
in 60% of cycles.

An adaptive VC is handed to a new packet only when all its credits are back,
so an adaptive VC stays idle for several cycles after each tail, and the
next head on that input VC takes VC 0 if it is free. The power-virus run
therefore interleaves packets on VC 1 and VC 2 of every link, the two data
VCs that input 7 has. With packets on VC 0 of the dimension links as well,
such a head wins VC 0 from the stream on VC 0 in its turn of the round
robin, that stream's next head then waits for the whole packet, and at
DEPTH 4 and 5 every output idles in one cycle of the 2,000 of the run's
window (run R037).

2.3 Performance figures
-----------------------

The top testbench prints one line ``FIGURE name N`` for each figure of the
following table, each from a separate run. The sign-off limits hold the figures
to the bounds shown.

========================= ======================= ============
Figure                    Run                     Bound
========================= ======================= ============
uniform_throughput_pct    ``+test=uniform``,      at least 60
                          4-flit packets
head_latency_cycles       zero-load latency run   at most 7
peak_throughput_pct       ``+test=power_virus``   at least 100
========================= ======================= ============

Throughput is counted in percent of one flit per port per cycle. The
power-virus run also gives the switching activity for the power and IR-drop
analysis.

Only the testbench that a design file names counts for coverage and mutants
at a release. The tile's design file names the tile's own testbench, which
drives the tile at its pins, reaches every arm of the tile's branch points
and answers each mutant. The top testbench, with the tile at instance
``dut.u_tile0``, is an extra testbench of the tile. The strip never
drives either branch point of the tile into its default arm, so the top
testbench alone cannot reach the tile's coverage and mutant bars.

The tile's own testbench carries the tile's power-virus run. It reproduces
at the tile pins the activity of ``u_tile0`` in the top's power-virus run.
Every input slice is written and every output slice is read in each cycle,
with complementing payloads.

3. Units
========

The units and their first estimates at DEPTH = 4 are listed in the following
table. An estimate counts cells over all instances of the unit in its level.
The allocators and the input VC control are the hardest units and are written
first.

================= ============ ============================================ ========
Module            Level        Contents                                     Estimate
================= ============ ============================================ ========
banff_vc_alloc    strip        separable input-first allocator, 24 input       2,500
                               VCs and the configuration response to 24
                               output VCs
banff_sw_alloc    strip        separable input-first allocator, 8 inputs       1,500
                               and the configuration response to 8 outputs
                               and the configuration sink
banff_rr_arbiter  strip        round-robin arbiter whose pointer moves only
                               on an accepted grant
banff_input_ctrl  strip, x8    sideband register, head, tail and               9,000
                               destination of each entry, VC state,
                               pointers, credit return
banff_route       strip, x8    map lookup, e-cube port, profitable             1,200
                               dimension mask, adaptive choice by credits
banff_output_ctrl strip, x8    output VC owner, credit counter and loaded      1,500
                               limit,
                               tx sideband pipeline
banff_config      strip        configuration registers, access decode,           700
                               response
banff_tile_input  tile, x8     three input stages, 3 x DEPTH entries of 64    13,600
                               bits with one clock gate each, read
                               multiplexer
banff_tile_xbar   tile         9-to-8 crossbar of 64 bits, output registers    2,500
banff_clock_gate  both         wrapper of the kit's integrated clock gate
banff_clock_mux   top          root multiplexer of clk and scan_clk
================= ============ ============================================ ========

By this count a tile holds about 16,000 cells and the strip about 16,400. The
port buffers and repeaters at the top add about 8,000. The first estimate of
the whole design was 37,000 cells a tile and 25,000 at the top, about 321,000
cells. The first synthesis counted 16,311 cells a tile and about 31,500 in
the strip at DEPTH 4, and section 12 gives the sizes that follow from it.

4. Configuration path
=====================

The configuration registers and the order of accesses are given in banff-rtr
interface, sections 5 and 6. The configuration unit is built as a ninth
switch port on the local side, as follows.

VC 0 of input 7 carries configuration packets only. When a head is at the
front of that VC and no access is outstanding, the strip tests it against
NODE_ID. A packet that fails the test is dropped and its credits are
returned. A packet that passes requests the configuration sink in switch
allocation. The sink is a ninth switch resource, which only VC 0 of input 7
requests. When the sink is granted, the entry is read like any other, and
every tile registers the low byte of its slice of input 7's read data and
sends it to the strip on ``cfg_req``. The strip thus receives byte k of the
configuration word from tile k.

``banff_config`` makes the access and builds the response. The response is
the 25th requester in VC allocation, for the allocatable VC of output 7 with
the most credits, chosen one cycle ahead from the owners and counters of the
cycle before. It then requests output 7 in switch allocation
and takes its credit like any head. Its word goes to the tiles on
``cfg_rsp``, where the crossbar selects it as source 8. The response uses
output 7 whatever PORT_ENABLE[7] holds, so that clearing that bit cannot lock
up configuration.

Only one access is outstanding. Input 7's request for the sink is masked from
the grant of an access until its response is granted output 7, while VC 1 and
VC 2 of input 7 keep competing.

Head VC allocation pauses at all inputs from the cycle after a flit is
captured on VC 0 of input 7 until that VC is empty, no access is outstanding
and all routes have been computed from the written values. The response is
not held by the pause, so the pause always ends. Together with the route
recomputation of section 2.1, this makes each head that has not been granted
an output VC use the written NODE_ID and DIM_MAP.

VC 0 of input 7 is reserved for configuration so that an access cannot wait
behind a data head that waits for a disabled port, which would block the
remap procedure of banff-rtr interface, section 6.

``banff_config`` refuses a write to CREDIT_LIMIT[p] while PORT_ENABLE[p] is
1 (banff-rtr interface, section 5.2). The enable bit gates the write enable
of ``limit_q[p]``. The response of a refused write takes the register's
value into byte 2 and sets bit 5 of byte 1, which leaves on ``tx7_flit``
through tile 1 with the rest of that byte.

Each output keeps the limit that its counters were loaded from
(``loaded_q``). The write that sets PORT_ENABLE[p] moves the three counters
by CREDIT_LIMIT[p] less that limit, with the credit captured in that cycle
counted, and loads the new limit. The counters are five bits with a sign,
because a lower limit can leave a counter below 0 while flits are still out,
and a VC sends only while its counter is above 0. Whether a counter is back
at its loaded limit, which the adaptive VCs and PORT_IDLE read, does not
depend on a newly written limit. The credit sum that the dimension ranking
reads stops at 0. A write while PORT_ENABLE[p] is 0 is accepted whether or
not the port has drained, so an output can be reloaded to CREDIT_LIMIT 0
while a packet still owns its VC 0 (``+test=enable``).

``banff_config`` keeps a busy flag for each dimension port. It is set in
every cycle in which the port is not idle and cleared by an access to
PORT_IDLE, and the read returns the port's idle state gated by the flag.
Output 7 keeps, for each VC, the number of credits still due up to its last
packet flit, since credits return in the order of their flits. PORT_IDLE[7]
is taken from those counts, the owners and input 7 in the cycle of the
access, so the credits of configuration responses are not waited for.

5. Reset
========

The design has one functional clock domain, and ``rst_n`` resets it. Its
effect at the pins is given in banff-rtr interface, section 7. With ``rst_n``
driven low in cycle A and high again in cycle R, the ports are closed from
cycle A+2 through cycle R+1, and the first flit accepted is one driven in
cycle R+2.

``rst_n`` is captured at the pin and distributed from a second register stage
in the strip. The port outputs are gated by the second stage directly, so
they are 0 from cycle A+2, one cycle before the strip's registers take their
reset values. The tiles have no reset. Their registers hold data only, and
their control registers (``wr_ctrl``, ``rd_ctrl``, ``xbar_ctrl`` and
``cfg_rsp``) are loaded from reset registers of the strip within two cycles.
No tile entry is written and no flit leaves while the strip is in reset. In a
four-state simulation, ``tx{p}_sb`` and ``rx{p}_credit`` are known from cycle
A+2 on, while ``tx{p}_flit`` can be unknown whenever ``tx{p}_sb`` valid is 0.

The reset is synchronous and ``scan_en`` selects the scan input of each
flop, so ``rst_n`` has no effect during shift.

The reset run of the top testbench (``+test=reset``) asserts ``rst_n`` in
mid-traffic, with the partner models reset on the same ``rst_n``, and makes a
configuration access with a flit driven in cycle R+2.

6. Scan and clock gating
========================

Every flop is a scan flop. Each tile has four chains and the strip two, 34 in
all, with the bits of ``scan_in`` and ``scan_out`` assigned as in the
following table.

============ ================= ===============
Partition    Chains            Scan pin bits
============ ================= ===============
tile k       4                 4k+3 to 4k
strip        2                 33 and 32
============ ================= ===============

Scan flops are inserted in synthesis, and the chains are stitched by location
after the first global placement of each level. The chain order is part of
the hand-off. At DEPTH = 5 a tile holds 9,856 flops (9,728 in the input
stages, entries and output registers, and 128 control registers), so a tile
chain is 2,464 flops long. The strip's 6,466 flops form two chains.

The ASAP7 scan flops have only an inverted output, so each flop in a chain
passes its value on inverted. A value shifted through a chain of n flops
leaves ``scan_out`` inverted when n is odd, and the scan shift simulation
expects this.

Each buffer entry of a tile is loaded through a clock gate of its own,
enabled by its write select. Each output register of a tile is gated by the
valid bit of its ``xbar_ctrl`` field. It therefore loads only for a flit that
leaves, and in functional mode ``tx{p}_flit`` keeps its value in every cycle
in which ``tx{p}_sb`` valid is 0. The exception is a reset asserted in cycle
A (section 5), after which flits granted up to cycle A+1 still show on
``tx{p}_flit`` up to cycle A+4 while ``tx{p}_sb`` is already held at 0. All
clock gates take ``scan_en`` on their test enable, so all flops shift. Clock
gates are instances of ``banff_clock_gate``.

The root clock multiplexer selects ``scan_clk`` when ``test_mode`` is 1.
``test_mode`` is static in each mode, so the multiplexer needs no glitch
protection.

7. Floorplan
============

The die is a row of nine partitions, from west to east tiles 0 to 3, the
strip and tiles 4 to 7. Tiles 4 to 7 are mirrored about the vertical axis, so
that the control, clock and scan pins of each tile lie on the edge that
faces the strip. A band of rows along the north edge and one along the south
edge hold the port buffers. The channels between partitions are 6 um wide,
within the limit of 10 um, and hold only clock and broadcast repeaters. The
broadcast from the strip to each tile runs on M6 and M7 over the tiles in
between, with its repeaters in the channels.

Each tile takes its ``rx_flit`` pins on the north edge and drives its
``tx_flit`` pins on the south edge. The pins are ordered bit-major: bit b of
ports 0 to 7, then bit b+1. In tiles 0 to 3 bit 0 lies westmost. Each bit
column then holds that bit's 3 x DEPTH x 8 entries, its read multiplexers and
its crossbar multiplexers, and the crossbar wires stay inside the column.
Input stage 1 is placed in the north rows and the output registers in the
south rows of each column. In tiles 4 to 7 the mirror reverses the order, so
bit 63 lies westmost.

The die pins above each tile stand directly over the tile's pins, so above
tiles 4 to 7 the die order is mirrored too. banff-rtr integration notes give
this order for the link controllers. The strip's edges follow the tiles'
rule, with inputs on the north edge and outputs on the south edge. The strip
takes ``rx{p}_sb``, ``tx{p}_credit`` and ``scan_in`` on its north edge and
drives ``tx{p}_sb``, ``rx{p}_credit`` and ``scan_out`` on its south edge.
The floorplan check holds every pin of the strip to the edge of its
direction. ``clk``, ``scan_clk``, ``test_mode``, ``scan_en`` and ``rst_n``
enter at the northwest corner.

The routing layers of each level are listed in the following table.

========= ========================= ==========================================
Level     Signal layers             Supply layers
========= ========================= ==========================================
tile      M1 to M5                  M1 and M2 rails, M5 straps
top       M1 to M7                  M6 to M9, with M8 and M9 for supply only
========= ========================= ==========================================

8. Clocking
===========

The root multiplexer stands at the northwest corner beside the ``clk`` and
``scan_clk`` pins and drives a large buffer beside it. A trunk on M6 and M7
runs from there to the strip's centre, and two balanced spines run from the
centre to the eight tile clock pins and to the strip's own tree. Repeaters
stand in the bands, the channels and the strip, never over a tile. The path
from the corner to the farthest tile clock pin is about 650 um.

The trunk and spines are M6 and M7 wires of the layers' default width,
0.032 um, at double spacing, 0.064 um. Repeaters, not wire width, hold
their delay and slew. Sign-off's extraction rules hold one width for each
layer and read a wider wire at that width, so a wide trunk is timed wrongly
at sign-off. The 0.16 um trunk of release 1.0 shows the effect. Sign-off's
extraction read its root net at 4,043 ohm against 1,025 ohm drawn, which put
the tile clock pins 41 to 49 ps late against the strip and failed hold at
FF by 26.9 ps on the rx paths into the tiles (R017). Parallel default-width
wires joined at both ends form loops, and are used only where the timer is
shown to read them as parallel wires.

The trunk is accepted on sign-off's own slack. Hold at FF and setup at SS
must be at least 0 on the rx paths into the tiles and on the tx outputs, in
both modes. Each picosecond by which a tile clock pin arrives late costs
about 0.6 ps of hold on the rx paths, which have about 2 ps. The router's
extraction and sign-off's are therefore expected to agree within 1 ps at
every tile clock pin.

The insertion delay at SS must stay within 650 ps, to balance with the link
controllers. It is budgeted as in the following table. The root stage is
redesigned for its share, because it took 79.1 ps with the wide trunk
(R017). The tile's own tree takes 222 ps (R015).

========================================== ==========
Segment                                    Budget, ps
========================================== ==========
root multiplexer and its buffer                    60
buffer to a tile clock pin                        330
inside a tile                                     225
left over                                          35
total                                             650
========================================== ==========

The 35 ps left over is not spare for the port paths (section 10).

Skew is the latest late arrival less the earliest early arrival over the
registers of both levels, with the 5% derates on both. The derate on the
top's share of the insertion counts in the skew, as 10% of about 390 ps.
The skew limit of 120 ps is budgeted as in the following table.

========================================== ==========
Part                                       Budget, ps
========================================== ==========
derate on the top's insertion                      40
inside a tile, with the tile's own derate          60
between tile clock pins                            10
between the strip and the tiles                    10
total                                             120
========================================== ==========

Every port register must stand within 30 ps of the mean clock arrival at every
corner, and the slew at every clock pin is at most 60 ps at TT. The
project's own script measures the insertion delay, the four parts of the
skew and the difference between the two extractions at each tile clock pin.

9. Power grid
=============

Bumps stand on a 50 um grid over the whole outline, with VDD and VSS
alternating in a checkerboard. The top's grid uses M6 to M9. The tile's grid
uses M1 and M2 rails and vertical M5 straps, and the M5 straps are the tile's
supply pins. The top's M6 straps cross the tiles and land on those pins.

The limit is a static drop of 3% on each rail at 1.25 times the power-virus
power. Static drop is linear in current, so this is 2.4% at the power-virus
power, which the analysis uses. The limit is shared between the levels as in
the following table. The share was first 1.0% inside a tile and 1.4% at the
top. At RTL freeze the tile measured 0.57% (R013) and the top 1.74% on VDD
and 2.40% on VSS (R014), so the share moved to 0.7% and 1.7%. With the
tile's straps at twice the density the tile measured 0.23% on VDD and 0.25%
on VSS (R015, R017), and the top 1.47% and 1.66% (R017). The repeaters of
the default-width clock trunk and a tile power set by the tile's own
power-virus run can each move the top's drop by about 1% to 3% of itself,
so the share moved again to the figures below, with the total unchanged.

============================================= ==============
Share                                         Static drop, %
============================================= ==============
inside a tile, from its M5 pins to its cells             0.5
top, from the bumps to the tile pins                     1.9
total at the power-virus power                           2.4
============================================= ==============

The drops of the two levels add, so the worst drop of each tile is the top's
drop at that tile's pins plus the tile's own, and it must stay within 2.4%
on each rail whatever the split. The hand-off gives this figure for all
eight tiles.

The top's analysis takes as the power of each tile the higher of two
figures, set explicitly in the top's sign-off configuration. The first is
the tile's power under the power-virus run of its own testbench, from
sign-off's power check of the tile. The second is the tile's power under the
activity of the top's power-virus run, which the project's own script
measures on the tile's netlist, because no sign-off run gives it once the
tile's design file names the tile's own testbench. The repeaters of the
clock trunk are counted in the top's own power.

The top's analysis draws each tile's current at one node of each tile supply
pin, at the pin's middle. The top's M6 straps are therefore placed from the
tile pins found by query, so that every strap of a net lands on that net's
pins with full via arrays. The VDD and VSS nodes lie at the same height, so
that height falls in the gap between a VDD and a VSS strap at minimum
spacing. The tiles draw most of the top's current, so the top's grid is
judged again after every change to the tile. The crossbar draws the most
current in each tile. Hot spots are cleared with added straps and vias or by
spreading clock buffers, with timing held. A strap added in a tile takes
tracks that the crossbar needs.

10. Timing budgets
==================

Dimension ports have 440 ps outside the block and the local port 320 ps. The
budget inside is derived in the following table. Times are in ps at SS and
count from the mean clock arrival at the port registers. The clock derate is
5% of the insertion delay, 32.5 ps at its limit of 650 ps (section 8).

======================================= ========= ========= ======== ========
Item                                    Dimension Dimension Local    Local
                                        input     output    input    output
======================================= ========= ========= ======== ========
clock period                                  800       800      800      800
delay outside the block                      -440      -440     -320     -320
setup uncertainty                             -25       -25      -25      -25
clock derate                                -32.5     -32.5    -32.5    -32.5
setup of the port register                    -30                -30
port register offset from the mean            -30                -30
inside the block                            242.5     302.5    362.5    422.5
top port buffer and wire                      -40       -40      -40      -40
at the tile pin                             202.5     262.5    322.5    382.5
======================================= ========= ========= ======== ========

The 35 ps left over in the insertion budget of section 8 is not spare for
the port paths. More insertion takes more derate from them, so that time is
spent only where the setup of the port paths is shown to hold.

The tile is hardened once, so all slices take the dimension port budgets.
The path from a tile's ``rx_flit`` pin to input stage 1 gets about 170 ps,
which leaves about 32.5 ps of the 202.5 ps for skew between tile clock pins.
``tx_flit`` must leave the tile pins within 262.5 ps of the mean clock, of
which the output register's clock-to-output at SS takes about 120 ps. The
sideband and credit registers in the strip take the budgets inside the
block directly, 242.5 ps and 302.5 ps on the dimension ports.

The tile's constraints keep the budgets that a derate of 30 ps gave. They
set an input delay of 515 ps on ``rx_flit`` (440 ps outside, 40 ps of top
buffer and wire and 35 ps of skew), because the timer itself takes setup,
derate, uncertainty and the capture register's offset. They set an output
delay of 510 ps on ``tx_flit``, which gives it 265 ps from the mean clock to
the tile pins. Both budgets are 2.5 ps wider than the table above. The top's
sign-off slack on the port paths counts the real insertion and derate, and
decides whether the difference is met.

A signal between the strip and a tile runs from a register to a register
and gets the whole cycle less uncertainty and derate, 742.5 ps, for
clock-to-output, wire, repeaters and setup. Most of it is the top's wire. The
tile keeps 200 ps from a control pin to its capture register and 200 ps from
its ``cfg_req`` register to the pin. The register and up to 300 um of
repeated wire in the strip and the channels take under 400 ps at SS, so the
split leaves the top about 142 ps of margin. The tile needs the 200 ps to
meet both setup at SS and hold at FF on these flops, since SS delays are
about twice FF ones (R005).

11. Corners and modes
=====================

The design has two modes, listed in the following table.

====== ========= ============== =============== ======= ========= =======
Mode   Clock     Source at top  Source at tile  Period  test_mode scan_en
====== ========= ============== =============== ======= ========= =======
func   clk       port clk       port clk        0.8 ns  0         0
shift  scan_clk  port scan_clk  port clk        5.0 ns  1         1
====== ========= ============== =============== ======= ========= =======

There are no asynchronous clock domains. The scan ports have half the shift
period, 2.5 ns, outside the block. The corners are listed in the following
table, with 5% on-chip variation at both.

====== ======== ============ ==============
Corner Voltage  Temperature  Checks
====== ======== ============ ==============
SS     0.63 V   100 C        setup and hold
FF     0.77 V   0 C          hold
====== ======== ============ ==============

Clock uncertainty is 25 ps for setup and 8 ps for hold in both modes. SLVT
cells make up at most 35% of the cells of each level.

12. Sizing
==========

DEPTH, the number of flits that one VC of one input holds, may be set from 2
to 5. It is 5 in this design. Its effect on a tile and on one VC is listed in
the following table.

====== ============== ================ =============================
DEPTH  Entries a tile Storage flops    Flits per cycle on one VC
                                       (DEPTH/5)
====== ============== ================ =============================
2            48             5,120              0.4
3            72             6,656              0.6
4            96             8,192              0.8
5           120             9,728              1.0
====== ============== ================ =============================

Cells were counted at the first synthesis, and DEPTH was set within its
range to come nearest 320,000 placed cells. The counts are listed in the
following table (run R001 in runs/).

====== ============ =============== ==================
DEPTH  Tile cells   Strip cells     Router, synthesized
====== ============ =============== ==================
2      11,272       28,327          118,500
4      16,311       31,498          162,000
5      18,228       35,149          181,000
====== ============ =============== ==================

Even at DEPTH = 5 the router is well under the planned size, because a tile
slice is mostly flops and one read multiplexer. DEPTH is 5, and the planned
size is corrected to about 244,000 placed cells (22,911 a tile and 60,485
in the strip and the bands of the routed top, with its port and hold
buffers). No logic is added to reach a size.

The outline follows from the synthesized tile and strip. Its figures are
listed in the following table.

============================================ =================
Quantity                                     Value
============================================ =================
scan-flop cell area of one tile              about 4,600 um2
tile outline at 68% starting utilization     63.07 um x 108.54 um
strip width at 60%                           80.15 um
channels                                     8 x 6.05 um
north and south bands                        2 x 5.4 um
die outline                                  633.2 um x 119.6 um
aspect ratio                                 5.29 to 1
pitch of 512 flit pins on a 63 um edge       0.121 um, all on M3
strip centre to the farthest tile edge       317 um
============================================ =================

A pin pitch of 0.121 um is about three M3 tracks. Every flit pin is on M3,
so the pins of a mirrored tile fall on the top's M3 tracks as well.

The outline stays as frozen, and the strip keeps its width of 80.946 um that
the synthesis at RTL freeze needed at 60% (run R016). A later synthesis of
the strip only has to fit in it: its cells, with the flops counted at the
size of their scan twins, may fill at most 68% of the strip, the starting
utilization of a tile, and flow/banff_rtr/floorplan.py stops the flow above
that (``make floorplan-fault`` shows it stopping on a strip with a tenth
more cells). The strip with the repairs of run R033 has 5,009 um2 of
synthesized cells, 5,488 um2 with scan flops, and fills 62.5% of the strip;
at 60% it would need 84.3 um.

13. Spare cells
===============

Both levels hold spare cell groups in their base layers, so that a later
change of function can be made in metal only. The rule was fixed before any
such change was designed, and flow/scripts/spare_cells.tcl applies it after
global placement, finding the core, the partitions, the strip and the bands
in the block. Each group holds the kinds that a small change needs, listed in
the following table.

=========================== ======= ==========================================
Cell                        Count   Use
=========================== ======= ==========================================
INVx2 (LVT)                 2       inversion, small repeater
BUFx2 (LVT)                 2       buffer, delay
NAND2x1 (LVT)               2       two-input gating
NOR2x1 (LVT)                2       two-input gating
AOI21x1 (LVT)               1       select, and-or
OAI21x1 (LVT)               1       select, or-and
XOR2x1 (LVT)                1       compare, parity
SDFHx1 (RVT), flop groups   2       state, the design's own scan flop
TIELOx1 (LVT)               1, 2    ties the gates' inputs, and the flops'
=========================== ======= ==========================================

The gates are LVT because a patch wire of up to 15 um adds delay that a
faster gate wins back. The groups stand at the centres of equal cells of
each region, so that every row site lies within 15 um, in x plus y, of a
group. At M2 to M5 a 15 um wire costs a few picoseconds of the 800 ps period.
The regions are listed in the following table.

============ ================= ================= ======== ===================
Region       Pitch             Groups            Flops    Rule
============ ================= ================= ======== ===================
tile core    12.4 x 13.4 um    40 a tile         yes      15 um reach
strip        13.5 x 13.6 um    48                yes      15 um reach
bands        28.8 um           22 each           no       30 um apart
channels                       0                 no       repeaters only
============ ================= ================= ======== ===================

The top's spare flops stand only in the strip, where its clock leaves and
its chains are. The channels keep their keep-out, so that they hold only
clock and broadcast repeaters. Every input of a spare is tied to its group's
tie cell. The spare gates and their tie cells carry dont_touch. The spare
flops are left free, because a dont_touch flop stops the tree builder, and
every input of theirs, the clock included, is tied, so that they stay out of
the clock tree and the scan chains until a change uses them. A change that
uses a spare flop clocks it from the nearest ungated leaf of its level's tree
and stitches it into the nearest chain between two existing flops. The
floorplan check holds the rule by region after routing, with every spare in
place and unconnected at its output.

The spares of each level are counted in the following table (run R023 in
runs/).

====================================== ===================== =====================
Quantity                               Tile                  Top
====================================== ===================== =====================
groups                                 40                    92
spare cells (gates, flops, tie cells)  600 (440, 80, 80)     1,248 (1,012, 96, 140)
spare cell area                        73.5 um2              135.0 um2
share of the level's cell area         1.44%                 1.83%
design's own cells, without spares     23,749                59,200
starting utilization without spares    70.7%                 34.1%
starting utilization with spares       71.8%                 34.8%
====================================== ===================== =====================

From release 1.4 the top also holds a cluster of 15 groups over the
configuration unit and the two allocators (``spare_cNNN_<kind>_0``, tie
cell ``spare_cNNN_tie``), and each band group gains one BUFx6f. Global
placement keeps that logic inside a fence of 32 by 44 um in the middle of
the strip (CLUSTER_FENCE, x 301 to 333 um, y 18 to 62 um), which is dropped
again before legalization. Left free, the VC allocator stood at the strip's
west edge on one netlist and at its east edge on the next, and the cluster
over the spread logic would have taken 3.6% of the top's cell area against
the limit of 3%. The strip's
and bands' groups keep the kinds above, and the tile's mix does not change.
Each cluster group holds one cell of each kind in the following table, all
LVT, in four short lines of cells centred on the group's place and fixed on
row sites, so that each kind lies within 1.6 um (x plus y) of it. The
groups stand on a staggered lattice over the box of that logic (the middle
three quarters of its cells on each axis, at global placement) widened by
2 um on each side and 5 um on the east (SPARE_CLUSTER_MARGIN and
SPARE_CLUSTER_MARGIN_EAST), with every point of the box within
8.5 um of a group's place, so that every row site of the logic lies within
10 um of a cell of each kind on the routed top. The stage of each kind at SS,
with 10 um of wire to an AO32x1 load, driven by a BUFx2 (``make
spare-delay``), is listed beside it.

========= ====================== ========== ========= ====================== ==========
Kind      Cell                   Stage ps   Kind      Cell                   Stage ps
========= ====================== ========== ========= ====================== ==========
and2      AND2x2                 29.5       nand2     NAND2x2                22.0
or2       OR2x2                  34.7       nor2      NOR2x2                 20.0
and3      AND3x2                 42.7       nand3     NAND3xp33              37.3
or3       OR3x2                  50.2       nor3      NOR3xp33               50.3
and4      AND4x2                 51.9       nand4     NAND4xp25              48.3
or4       OR4x2                  64.3       nor4      NOR4xp25               69.2
and5      AND5x2                 60.3       aoi22     AOI22xp33              51.1
ao22      AO22x2                 43.3       oai22     OAI22xp33              51.6
oa22      OA22x2                 43.5       aoi222    AOI222xp33             62.7
ao222     AO222x2                71.1       oai222    OAI222xp33             52.5
oa222     OA222x2                59.5       buf       BUFx4f                 23.6
========= ====================== ========== ========= ====================== ==========

The top's spares then come to 113 groups and 199.91 um2: 48 strip groups
of 1.8371 um2, 44 band groups of 1.2101 um2 and 21 cluster groups of 2.7848
um2, 2.924% of the top's cell area at placement against a limit of 3%
(SPARE_SHARE, held by the floorplan check; run R030).

The top's utilization counts the rows of the strip, the bands and the
channels. The design's own cell count, which the size target compares,
leaves the spares out. Sign-off's figures of cell area, power and the record
count every instance, the spares included. Its synthesized cell count is
taken before layout and holds no spare.
