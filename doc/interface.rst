.. ===========================================================================
.. interface.rst   banff-rtr pins, registers and ordering rules
.. ===========================================================================

=====================================
banff-rtr interface
=====================================

1. Overview
===========

banff-rtr is the adaptive hypercube router of one accelerator node. It has
eight credit-based flit links. Ports 0 to 6 are the optical dimension ports and
port 7 is the local port to the node's fabric. Every link carries one 512-bit
flit, a 24-bit sideband and one credit wire for each of three virtual channels
(VCs) in each direction, one flit per cycle at 1.25 GHz. This document states
what is seen at the pins and in the configuration registers. It is the
reference for the testbench and the reference model.

In the tables below p is a port number (0 to 7), v a VC number (0 to 2) and
DEPTH the number of flits that one VC of one input can hold (5 in this
design). Cycle numbers count rising edges of ``clk``. A value driven on a pin
"in cycle n" is driven after edge n and captured at edge n+1.

2. Pins
=======

The top-level pins are listed in the following table.

============== ===== ===== ========== ==========================================
Pin            Dir   Width Clock      Function
============== ===== ===== ========== ==========================================
clk            in    1                core clock, 0.8 ns
scan_clk       in    1                shift clock, 5.0 ns
test_mode      in    1     static     1 selects scan_clk at the root multiplexer
scan_en        in    1     static     shift enable of scan flops and clock gates
rst_n          in    1     clk        reset, active low, synchronous
scan_in        in    34    scan_clk   one bit for each scan chain
scan_out       out   34    scan_clk   one bit for each scan chain
rx{p}_flit     in    512   clk        received flit
rx{p}_sb       in    24    clk        received sideband
rx{p}_credit   out   3     clk        credit returned upstream, bit v for VC v
tx{p}_flit     out   512   clk        transmitted flit
tx{p}_sb       out   24    clk        transmitted sideband
tx{p}_credit   in    3     clk        credit from downstream, bit v for VC v
============== ===== ===== ========== ==========================================

In functional mode ``test_mode`` and ``scan_en`` are 0 and ``scan_in`` is
ignored. The scan mode is described in the specification.

The sideband fields are listed in the following table.

===== ================== ===============================================
Bits  Field              Meaning
===== ================== ===============================================
0     valid              a flit is on the link in this cycle
2:1   VC                 0 escape, 1 and 2 adaptive; 3 is not a VC
3     head               first flit of a packet
4     tail               last flit of a packet
11:5  destination node   7-bit node ID, which selects the route
23:12 destination        endpoint in the node, passed through unchanged
      endpoint
===== ================== ===============================================

A packet is a head flit, any number of body flits and a tail flit, all on one
VC of one link and in order. A single-flit packet has head and tail both set.
The destination fields are read from the head only. On body and tail flits
they are passed through as received. ``tx{p}_flit`` is defined only in
cycles in which ``tx{p}_sb`` valid is 1. In other cycles every bit of
``tx{p}_sb`` is 0.

3. Flow control
===============

3.1 Credits
-----------

Each output holds one credit counter for each VC. The counter starts at
CREDIT_LIMIT[p], is decremented for each flit sent on that VC and incremented
for each cycle in which ``tx{p}_credit[v]`` is 1. The router sends a flit on a
VC only while its counter is above 0. A write that sets PORT_ENABLE[p] moves
each counter of output p by CREDIT_LIMIT[p] less the limit that the counters
were last loaded from (DEPTH after a reset), so flits that are still out stay
counted, and a counter can fall below 0. A flit is sent on a VC only while
fewer flits are outstanding on it than the limit that its counters were last
loaded from. Each input returns one credit on
``rx{p}_credit[v]`` for each flit that leaves its VC v buffer, and for each
flit that it drops (section 3.3). A credit is a one-cycle pulse, and at most
one credit is returned for one VC in one cycle.

3.2 Link partner timing
-----------------------

The link controllers and the local fabric must keep the following timing,
and the testbench's partner models keep it exactly.

- A partner that receives a flit driven on ``tx{p}`` in cycle n returns
  its credit on ``tx{p}_credit`` in cycle n+1 or later.
- A partner that receives a credit driven on ``rx{p}_credit`` in cycle n
  may drive a flit that uses it in cycle n+1 or later.
- A partner sends on ``rx{p}`` only when it holds a credit for that VC. Its
  counters start at DEPTH.

With these partners the credit loop of one output VC is five cycles, so one
VC carries at most DEPTH/5 flits per cycle (1.0 at DEPTH = 5, 0.8 at
DEPTH = 4). An input's loop is four cycles for a body flit, so at DEPTH = 4
or more an input VC alone can take one flit per cycle. An adaptive VC is
handed to the next packet only when all its credits are back (section 4.2),
so back-to-back packets at full rate need two VCs in flight.

3.3 Dropped flits
-----------------

The following flits are dropped. A dropped flit is never forwarded. It
takes a slot like any other flit, and its credit is returned when it reaches
the front of its VC's queue in a cycle in which that input sends no flit, so
that no VC returns two credits in one cycle.

- A body or tail flit on a VC on which no packet is open (no head without its
  tail has arrived).
- A head flit on a VC on which a packet is open. The open packet goes on.
- Every flit of a packet on VC 0 of input 7 that is not a configuration
  packet (section 5.1).

A flit whose VC field is 3 is ignored and returns no credit. A partner that
sends without a credit overruns the buffer, and the router does not check it.

4. Routing
==========

4.1 Route computation
---------------------

Node IDs are 7 bits. The profitable dimensions of a head are the bits in
which its destination node differs from NODE_ID. The physical port of
logical dimension d is DIM_MAP[d]. The e-cube port is the port of the lowest
profitable dimension. A head whose destination node equals NODE_ID leaves on
output 7.

The route of a head is computed from NODE_ID and DIM_MAP as they stand in
every cycle until the head is granted an output VC, so a head that waits
takes a later map. After the grant the packet keeps its output and VC to the
tail.

4.2 Output VC choice
--------------------

An output VC is allocatable when it is owned by no packet and, for VC 1 and
VC 2, its credit counter equals CREDIT_LIMIT[p]. VC 0 is allocatable as soon
as it is owned by no packet. An adaptive VC is therefore handed on only when
the downstream buffer that it names is empty. This keeps a packet on an
adaptive VC from waiting behind another packet in the next router, which the
escape VC's freedom from deadlock relies on.

An output is open to a head at input i when its PORT_ENABLE bit is 1, or
when i is a dimension port (0 to 6) whose own PORT_ENABLE bit is 0. The
second rule lets packets already in the router drain out of links that are
being remapped (section 6).

Each head makes one request in each cycle, chosen by the first row of the
following table that matches.

=============================== ================================================
Head                            Request
=============================== ================================================
destination is this node        output 7: the allocatable VC with the most
                                credits, the lowest VC on a tie, or VC 0 when
                                no VC of output 7 is allocatable
on VC 0 of inputs 0 to 6        VC 0 of the e-cube port
on VC 1 or VC 2                 among the profitable ports that are open and
                                have an allocatable adaptive VC, the port with
                                the most credits summed over its three VCs
                                (a sum below 0 counts as 0), the lowest
                                dimension on a tie; VC 1 before VC 2
on VC 1 or VC 2, with no such   VC 0 of the e-cube port
port
=============================== ================================================

A request in cycle g is chosen from the owners and credit counters of
cycle g-1, in which a credit driven on ``tx{p}_credit`` in cycle x counts
from cycle x+2. A request for VC 0 is made whether or not that VC is owned.
VC allocation grants a request only if its VC is allocatable in cycle g. An
output VC is owned from the cycle after its grant through the cycle of its
tail's switch allocation, so every head that asks for the VC 0 that a tail
leaves, the head behind that tail on the same input VC among them, can be
granted it in the cycle after the tail's switch allocation.

A packet that once takes VC 0 stays on VC 0 in every later router, because
it arrives there on VC 0. A head requests nothing while its chosen output is
not open, and chooses again in every cycle until it is granted.

The second open rule does not apply to output 7. While PORT_ENABLE[7] is 0
no head is granted output 7, and only configuration responses use it.

4.3 Allocation
--------------

VC allocation is separable and input-first. Each head makes the one request
of section 4.2. Each output VC grants one requester by a round-robin arbiter
over the 24 input VCs, and at output 7 the configuration response as well
(section 5.3). The arbiter's pointer moves past the winner only in a cycle in which it grants.

Switch allocation is separable and input-first. Each input picks one of its
VCs that holds a flit that is ready to leave and whose output VC has a credit,
by a round-robin arbiter over its three VCs. Each output grants one input (or
the configuration response, at output 7) by a round-robin arbiter. The
configuration sink is a ninth resource, requested only by VC 0 of input 7.
An input's pointer moves only when its request is granted, and an output's
only when it grants. Every input sends at most one flit and every output
takes at most one flit in each cycle.

When two requesters ask for one output VC or one output in one cycle, one of
them is granted and the other waits. Which one wins is free at the pins,
except that a requester that keeps asking is granted within 25 grants of that
output VC, or within 9 grants of that output.

4.4 Latency
-----------

A head flit driven on ``rx{p}`` in cycle 0 that meets no contention and no
pending configuration access (section 5.3), with its output VC allocatable
and holding a credit, is driven on ``tx`` in cycle 6. A body flit
leaves no earlier than one cycle after the flit ahead of it on the same VC.
A head that follows the tail of another packet on the same VC leaves no
earlier than two cycles after that tail, because its VC asks for a new output
VC only in the cycle after the tail's switch allocation. Without other
contention it is driven on ``tx`` in cycle 6 or two cycles after that tail,
whichever is later. The limit at the pins is seven cycles for a head without
contention.

5. Configuration
================

5.1 Configuration packets
-------------------------

A configuration packet is a single flit (head and tail set) on VC 0 of input
7 whose destination node equals NODE_ID and whose endpoint is 0xFFF. Like
every flit driven on rx in cycle 0, it is switch allocated no earlier than
cycle 2, after its entry is written. VC 0 of
input 7 carries configuration packets only. Whether a packet there is a
configuration packet is decided when its head reaches the front of that VC's
queue with no access outstanding, against NODE_ID as it then stands, so a
packet that follows a write of NODE_ID is judged by the new ID. A head that
fails the test is dropped with the rest of its packet (section 3.3). A head with endpoint 0xFFF to
this node on VC 1 or VC 2 of input 7, or on any dimension input, is an
ordinary packet for output 7.

The configuration word W is the concatenation of the low bytes of the flit's
eight 64-bit slices. Byte k of W is flit bits 64k+7 to 64k. Other flit bits
are ignored.

The request fields are listed in the following table.

====== ================================================================
Byte   Field
====== ================================================================
0      register address
1      bit 0: 1 for a write, 0 for a read; other bits ignored
2      write data
3 to 7 ignored
====== ================================================================

Every access, read or write, is answered with one response flit on output 7.
Its sideband has valid, head and tail set, the VC given by VC allocation, and
the request's destination node and endpoint. Its flit bits are 0 except the
response word, whose bytes are listed in the following table.

====== ================================================================
Byte   Field
====== ================================================================
0      register address, as in the request
1      bit 0: write, as in the request; bits 1 to 4: 0; bit 5: 1 if the
       write was refused (section 5.2); bit 6: 1 if the address names no
       register; bit 7: 1
2      the register's value after the access (0 for an unknown address)
3 to 7 0
====== ================================================================

5.2 Registers
-------------

The registers are listed in the following table. Bits above a register's
width read as 0 and are ignored on a write. A write to PORT_IDLE or to an
unknown address changes nothing.

======= ================= ===== ========== =====================================
Address Register          Width Reset      Function
======= ================= ===== ========== =====================================
0x00    NODE_ID           7     0          this router's node
0x10+d  DIM_MAP[d], d<7   3     d          physical port of logical dimension d
0x20+p  CREDIT_LIMIT[p]   4     DEPTH      downstream depth of each VC of output p
0x30    PORT_ENABLE       8     0xFF       output p takes new packets
0x31    PORT_IDLE         8     read only  port p is idle (see below)
======= ================= ===== ========== =====================================

A write that sets a PORT_ENABLE bit from 0 to 1 reloads the three credit
counters of that output with CREDIT_LIMIT[p], keeping the flits that are
still out counted (section 3.1). A write of CREDIT_LIMIT changes no counter,
and it is accepted only while PORT_ENABLE[p] is 0, so that the limit of an
enabled output is the one that its counters were loaded from. A
write to CREDIT_LIMIT[p] while PORT_ENABLE[p] is 1 is refused. It changes
nothing, and its response has bit 5 of byte 1 set and the unchanged value in
byte 2. This holds for output 7 as well, and from the first access after a
reset, because PORT_ENABLE resets to 0xFF. No other access is refused.

A limit written while PORT_ENABLE[p] is 0 takes effect at the write that
sets the bit again. Until then output p's counters, its adaptive VCs and
PORT_IDLE[p] keep to the limit that the counters were loaded from.

A dimension port p (0 to 6) is idle in a cycle in which output p owns no VC
and has no flit outstanding, and input p holds no flit and has no packet
open. PORT_IDLE[p] reads 1 if port p was idle in every cycle since the
previous access to PORT_IDLE (since the reset for the first), so a flit that
crosses the port between two reads is seen. PORT_IDLE[7] is taken in the
cycle of the access. It reads 1 when output 7 owns no VC for a packet, every
flit of a packet sent on output 7 has its credit back, and input 7 holds no
flit and has no packet open. Credits of configuration responses are not
waited for, since every access is answered on output 7.

DIM_MAP must map the dimensions in use onto distinct ports from 0 to 6.
The router does not check this.

5.3 Order of accesses
---------------------

Only one access is outstanding, from its grant of the sink until its
response is granted output 7. A configuration packet is granted the
configuration sink in switch allocation, its access is made, and its response
becomes a requester in VC allocation for the allocatable VC of output 7
with the most credits (the lowest VC on a tie), and then in switch
allocation for output 7 like any head. While no VC of output 7 is
allocatable it requests none. The response may use output 7 whatever PORT_ENABLE[7] holds.
Input 7's request for the sink is masked from the grant of one access
through the cycle in which its response is granted output 7, so that accesses are made and
answered in the order in which they arrived. The other VCs of input 7 keep
competing meanwhile.

A read after a write to the same register returns the written value, or
the unchanged value if the write was refused. Two accesses to one register
are made in their order of arrival.

Let a flit be driven on VC 0 of ``rx7`` in cycle n. From cycle n+2 until
that VC is empty, no access is outstanding and every route has been
recomputed, no head is granted an output VC. The configuration response is
not held. As a result, every head driven on its rx pins in cycle n or later
is routed with the NODE_ID and DIM_MAP that the access wrote. A head that
arrived earlier and was not granted an output VC before cycle n+2 is routed
with the new values too. A head granted before that is not rerouted, so for
a head driven in cycle n-1 or earlier either value is correct.

A configuration response competes with packets for output 7 in switch
allocation. In VC allocation it meets no head, because no head is granted
while an access is outstanding. It takes only an allocatable VC, so it never
enters a VC that a packet owns and no packet is split.

6. Link remapping
=================

A link is remapped by the following procedure. It runs at both ends of
every link that is remapped at the same time, as configuration accesses on
input 7 of each router. At one router the ports that are remapped together
are handled by one procedure, every disabled dimension port is one of them,
and no other access to PORT_IDLE is made meanwhile.

1. Clear the ports' PORT_ENABLE bits. No new packet is granted such an
   output, except packets from other inputs whose own enable bit is clear.
2. Read PORT_IDLE until the ports' bits are 1, sending each read after the
   response to the one before has arrived. Back-to-back accesses would keep
   heads from being granted (section 5.3), and the ports would never drain.
3. Once every end has ended step 2, read PORT_IDLE once more at every end.
   If the ports' bits read 1 at every end, the links are quiet. Otherwise
   repeat this step, again after every end has read.
4. Remap the optical switch.
5. Write DIM_MAP, and CREDIT_LIMIT[p] if the buffers at the new far end
   hold another number of flits.
6. Set the PORT_ENABLE bits, which reload the outputs' credit counters.

From the reads of step 3 that all return 1 until step 6, no flit and no
credit crosses the links. A disabled output still takes heads from disabled
dimension inputs (section 4.2), so a flit can reach a link after one end has
read it idle, from the far end or through another link under remap. Such a
flit keeps some port of these links busy at every moment until it has left
them, because it is held by an input or counted at an output until its
credit returns. Each read of step 3 covers the cycles since that end's last
read, and all these intervals hold the moment at which the last end ended
step 2, or, in a repeated round, made its read of the round before. When
every bit reads 1, no flit was in or on the links at that moment, and none
can enter them later, because only their own inputs feed their outputs.

A limit written while the port is still enabled is refused. One written
after step 1 takes effect at step 6 (section 5.2).

Heads that wait for a disabled output keep waiting, and are routed again by
the new map once it is written (section 4.1). For a swap of two ports, both
enable bits are cleared first. Packets in either input that need the other
port then still leave, because both inputs are disabled, and both ports reach
idle.

7. Reset
========

``rst_n`` is synchronous to ``clk`` and is shared with the link partners. Let
``rst_n`` be driven to 0 in cycle A and to 1 again in cycle R, with R > A.

- From cycle A+2 through cycle R+1 every ``tx{p}_sb`` is 0 and every
  ``rx{p}_credit`` is 0. Flits that arrive from cycle A+2 through R+1 are
  ignored and return no credit.
- The first flit that is accepted is one driven in cycle R+2.
- All flits held in the router are lost and all packets in progress end. All
  registers of section 5.2 take their reset values, all output VCs are owned
  by no packet and every credit counter equals DEPTH.
- The partners reset on the same ``rst_n``. They restart with their counters
  at DEPTH and their buffers empty, drop every credit they hold, and drive no
  flit and no credit from cycle A+2 through R+1. Flits driven in cycles A and
  A+1 are lost and return no credit. A credit driven on ``tx{p}_credit``
  before cycle R+2 is not counted after the reset.

The tiles hold data only and have no reset. Their control registers are
loaded from reset registers of the control strip within two cycles, so no
flit leaves and no entry is written while the strip is in reset.

8. Throughput
=============

Peak throughput is one flit per port in every cycle at DEPTH 3 or more.
Under the power-virus workload every input streams back-to-back 16-flit
packets on VC 1 and VC 2 to a distinct output, and every output is granted
in every cycle. At DEPTH 2 one VC carries 0.4 flit per cycle, and the same
workload gives 0.8 flit per port per cycle (specification, section 2.2).
Under uniform random traffic at saturation with 4-flit packets, with each
of the eight outputs equally likely, the router delivers at least 0.6 flit
per port per cycle.
