.. ===========================================================================
.. integration.rst   banff-rtr notes for chip integration
.. ===========================================================================

==============================
banff-rtr integration notes
==============================

1. Block and placement
======================

banff-rtr is the eight-port adaptive hypercube router of one accelerator
node, on ASAP7 at 1.25 GHz, delivered as one hard block. The top
(``banff_rtr``) holds eight copies of the hardened 64-bit slice tile
(``banff_tile``) in one row, the control strip between tiles 3 and 4, and a
band of port buffers along the north and the south edge. Tiles 4 to 7 are
mirrored about the vertical axis, so that the control, clock and scan pins
of every tile face the strip. The outline is 633.906 um by 119.610 um
(75,822 um2) and was fixed at RTL freeze.

The partitions of the layout of R017 in runs/ are listed in the following
table. Every tile is 63.072 um by 108.540 um and stands from y = 5.424 um to
y = 113.964 um. The channels between partitions are 6.048 um wide.

==========  ===========  ===============  ===============  ===========
Partition   Instance     West edge (um)   East edge (um)   Orientation
==========  ===========  ===============  ===============  ===========
tile 0      u_tile0               0.000           63.072   R0
tile 1      u_tile1              69.120          132.192   R0
tile 2      u_tile2             138.240          201.312   R0
tile 3      u_tile3             207.360          270.432   R0
strip       u_ctrl              276.480          357.390
tile 4      u_tile4             363.438          426.510   MY
tile 5      u_tile5             432.558          495.630   MY
tile 6      u_tile6             501.678          564.750   MY
tile 7      u_tile7             570.798          633.870   MY
==========  ===========  ===============  ===============  ===========

The signal pins are listed by edge in the following table, west to east on
the north and south edges and north to south on the west edge. In the
table k is a tile, p a port and b a bit of the tile's slice.

===========  =========  =====  ===================================================
Edge         Over       Layer  Pins in order
===========  =========  =====  ===================================================
north        tile 0     M3     ``rx{p}_flit[64k+b]`` for p = 0 to 7 at b = 0,
             to 3              then at b = 1, up to b = 63
north        strip      M5     ``scan_in[0]`` to ``[15]``, then for p = 0 to 7
                               ``rx{p}_sb[0]`` to ``[23]`` and
                               ``tx{p}_credit[0]`` to ``[2]``, with
                               ``scan_in[32]`` and ``[33]`` before port 4,
                               then ``scan_in[16]`` to ``[31]``
north        tile 4     M3     ``rx{p}_flit[64k+b]`` for p = 7 to 0 at b = 63,
             to 7              then at b = 62, down to b = 0
south        tiles      M3     ``tx{p}_flit[64k+b]`` in the order of
                               ``rx{p}_flit`` above the same tile
south        strip      M5     ``scan_out[0]`` to ``[15]``, then for p = 0 to 7
                               ``tx{p}_sb[0]`` to ``[23]`` and
                               ``rx{p}_credit[0]`` to ``[2]``, with
                               ``scan_out[32]`` and ``[33]`` before port 4,
                               then ``scan_out[16]`` to ``[31]``
west         north      M4     ``clk``, ``scan_clk``, ``test_mode``,
             band              ``scan_en``, ``rst_n``, 0.48 um apart from
                               0.99 um below the north edge
===========  =========  =====  ===================================================

Bit 64k+b of ``rx{p}_flit`` and ``tx{p}_flit`` connects to bit 64p+b of the
``rx_flit`` and ``tx_flit`` pins of tile k. Each die flit pin stands
directly over the tile pin that it connects to, at the same x, so the die
order above tiles 4 to 7 is mirrored as the tiles are. The flit pins lie on
M3 tracks at an average pitch of 0.121 um, and the strip's pins are spread
evenly over the strip's edges. The strip's edges follow the tiles' rule,
inputs on the north edge and outputs on the south edge. A link controller
therefore drives ``rx{p}_flit``, ``rx{p}_sb`` and ``tx{p}_credit`` on the
north edge and receives ``tx{p}_flit``, ``tx{p}_sb`` and ``rx{p}_credit``
on the south edge. ``rx{p}_credit`` stood on the north edge in release 1.0.
The top routes signals on M1 to M7, and M8 and M9 carry supply only.

2. Clocks
=========

``clk`` (0.8 ns) and ``scan_clk`` (5.0 ns) enter on the west edge at the
northwest corner. The root multiplexer (``u_clock_mux``) stands fixed in
the top row beside them and selects ``scan_clk`` when ``test_mode`` is 1.
The multiplexer has no glitch protection, so ``test_mode`` must change only
while both clocks are stopped.

A root buffer beside the multiplexer drives a trunk along the north band to
a buffer above the strip's centre. Two balanced spines run from there
through branch buffers to the tile clock pins, one branch for each pair of
tiles, and a branch down the middle of the strip feeds the strip's own
tree. The trunk and spines are M6 and M7 wires of the default width,
0.032 um, at 0.064 um spacing, with repeaters that hold their delay and
slew. Sign-off's extraction rules hold one width for each layer, so this
width is read as drawn by both extractions. Every clock buffer of the top
stands in a band, a channel or the strip, and each tile has its own tree
behind its ``clk`` pin.

The insertion delay is the latest arrival of ``clk`` from the ``clk`` pin
at the clock pin of any register of either level, at SS on extracted
parasitics with 5% on-chip variation. A tile register's arrival is the
arrival at the tile's ``clk`` pin plus the tile's own insertion. The skew
runs from the earliest early arrival to the latest late one over the same
registers. ``make clock-figures`` gives the figures under the router's
extraction and under sign-off's, and the limits are judged on sign-off's.
It also gives the difference between the two extractions at each tile
clock pin, which is expected within 1 ps. The figures and their limits are
listed in the following table, at SS unless a corner is named (R039's
layout, which is release 1.4's layout so far).

======================================  ========  =========  ============
Figure                                  Router    Sign-off   Limit (ps)
======================================  ========  =========  ============
insertion delay                         619.7     616.9      650
skew across all registers               121.6     118.8      120
skew between tile clock pins            5.8       5.8        10, budget
derate on the top's insertion           44.7      44.7       40, budget
port registers, offset from the mean    22.6      20.7       30
port registers, offset at TT            28.1      27.0       30
port registers, offset at FF            31.3      30.6       30
clock-pin slew at TT                    51.8      51.8       60
tile clock pins, sign-off less router   n/a       -0.03 to   1, expected
                                                  -0.02
======================================  ========  =========  ============

The port register offset at FF is over its limit on this layout, at
``g_output[7].u_output.credit_ready_q[0][2]``: the strip's registers sit
about 20 ps ahead of the mean over all registers at FF, against 12.6 ps at
SS. The inputs' credit registers, which stood furthest, have a clock
buffer of their own; the two credit registers of output 7 that read 30.6
and 30.1 ps have none, because the paths that they start into switch
allocation cannot give up the later clock (section 11).

The offsets in this table are taken from the mean over every register,
the tiles' included. Against the mean that this section defines below,
over the top's own registers, the tiles' port registers stand up to 30.6
ps away at FF on sign-off's extraction, and the strip's within 11.6 ps
(R039). Since release 1.4 the top's SPEF that the flow writes is the
timing ECO's extraction, made as sign-off makes it, so the two columns
agree at the tile clock pins within 0.03 ps and differ only inside the
tiles, whose SPEF is the router's. The router's own extraction of the
trunk put the tile clock pins 10 to 15 ps earlier than sign-off's on
release 1.2's layout (R023).

The default-width trunk changes the insertion delay and the arrival at
every register against release 1.0, whose wide trunk gave a mean arrival at
the strip registers of 482.8 ps in the router's extraction and 508.2 ps in
sign-off's at SS (R017). The mean arrival at the strip's registers of
R039's layout is listed in the following table, and the
clock balance of the link controllers must be taken from it (release 1.2
gave 539.0, 403.9 and 327.4 ps in sign-off's extraction, R023; the
layout of R037 545.6, 409.3 and 332.8 ps; release 1.1 541.9, 406.4 and
329.3 ps).

======  ========  =========
Corner  Router    Sign-off
======  ========  =========
SS      545.8     545.8
TT      409.5     409.5
FF      332.9     332.9
======  ========  =========

The link controllers and the local fabric must balance their clocks to the
mean clock arrival at the registers, because every port budget of section 3
counts from it. At each corner it is the mean of the arrivals at the clock
pins of the top's own registers, each taken midway between its early and
late arrival. The registers inside the tiles are not counted. The port
budgets allow each port register to stand 30 ps from the mean.

3. Port timing
==============

Each port has a budget outside the block, given as an input or output delay
counted from the mean clock arrival of section 2. The budgets are listed in
the following table. Each budget is set on the mode's clock, ``clk`` in
functional mode and ``scan_clk`` in shift mode, so that hold at the ports is
checked in both. The minimum delay is 0 on every port, so an input must hold
until the mean clock arrival, and an output changes no earlier than it.

=======  ==========  ==============  ========================================================
Dir      Modes       Outside (ps)    Pins
=======  ==========  ==============  ========================================================
in       both        440             ``rx0_flit`` to ``rx6_flit``, ``rx0_sb`` to ``rx6_sb``,
                                     ``tx0_credit`` to ``tx6_credit``
out      both        440             ``tx0_flit`` to ``tx6_flit``, ``tx0_sb`` to ``tx6_sb``,
                                     ``rx0_credit`` to ``rx6_credit``
in       both        320             ``rx7_flit``, ``rx7_sb``, ``tx7_credit``
out      both        320             ``tx7_flit``, ``tx7_sb``, ``rx7_credit``
in       both        440             ``rst_n``
in, out  shift       2500            ``scan_in``, ``scan_out``
in, out  functional  400, hold only  ``scan_in``, ``scan_out``
=======  ==========  ==============  ========================================================

The scan ports take half the shift period on each side. In functional mode
their setup is not checked, because the chains carry no data there. Every
input is driven by a BUFx4_ASAP7_75t_R in the analysis, and every output
drives 10 fF. banff-rtr specification, section 10 (Timing budgets), derives
the share left inside the block.

The credit loop assumes the partner timing of banff-rtr interface, section
3.2 (Link partner timing). A partner returns the credit of a flit driven on
``tx{p}`` in cycle n in cycle n+1 or later, sends a flit on a credit driven
on ``rx{p}_credit`` in cycle n in cycle n+1 or later, sends only on a credit
that it holds, and starts its counters at DEPTH (5). The loop of one output
VC is then five cycles, four in the router and one in the partner, and one
VC carries DEPTH/5 = 1.0 flit per cycle. A partner that takes m cycles to
return a credit lowers this to DEPTH/(4+m). ``tx{p}_flit`` is defined only
in cycles in which ``tx{p}_sb`` valid is 1.

The delivered SDCs are read as they are. They source no file and use
standard SDC commands only, so a timer that reads SDC as Tcl takes them
unchanged. Every input and output delay is set with ``-clock clk``
(``-clock scan_clk`` in shift mode) and ``-reference_pin`` at the clock pin
of one register of the level, and the clocks are propagated, so each delay
counts from the clock's arrival at that pin. The reference register is the
one whose arrival lies nearest the mean clock arrival at SS, TT and FF
together, in the level's own final layout with the SPEF of the same
hand-off. At the top this is the mean of section 2, over the top's own
registers. At the tile it is the mean over the tile's registers, taken in
the same way. The pin lies inside the block, so the SDCs are read with the
level's netlist and SPEF, not with its Liberty view.

``make handoff`` writes the SDCs from the committed constraints with
``scripts/handoff_constraints.tcl``. In OpenROAD it reads the level's final
DEF, the Liberty of the three corners and the hand-off's SPEF, reads the
committed SDC behind the built clock tree as sign-off does, and takes the
register that sign-off's ``at_mean_arrival`` picks there. A file is kept only
when OpenROAD reads it back to the same constraints as the committed file.
The header of each file names the script and the SHA-256 of the final DEF,
and lists the mean arrival and the reference register's arrival at each
corner in ps. The hand-off check fails a file that sources a file outside
the hand-off, calls any command that is not SDC, or sets a port delay
without a clock.

4. Reset
========

``rst_n`` is synchronous to ``clk``, active low, and shared with the link
partners and the local fabric, which reset on it as the router does. Its
effect is given in banff-rtr interface, section 7 (Reset). With ``rst_n``
driven to 0 in cycle A and to 1 again in cycle R, the router and its
partners behave as listed in the following table.

=================  ==================================  ==================================
Cycles             Router                              Partners
=================  ==================================  ==================================
A                  ``rst_n`` driven to 0
A+2 to R+1         every ``tx{p}_sb`` and              drive no flit and no credit, and
                   ``rx{p}_credit`` is 0, and flits    drop every credit they hold
                   that arrive are ignored and
                   return no credit
R                  ``rst_n`` driven to 1
R+2                the first flit accepted is one      may drive their first flit and
                   driven in this cycle, and every     credit, with counters at DEPTH
                   credit counter starts at            and buffers empty
                   CREDIT_LIMIT's reset value, DEPTH
=================  ==================================  ==================================

A credit driven on ``tx{p}_credit`` before cycle R+2 is not counted after
the reset. All flits held in the router are lost and every register of the
configuration takes its reset value, so the fabric must configure the
router again after each reset. ``tx{p}_flit`` can still show flits up to
cycle A+4 while ``tx{p}_sb`` is already 0. ``rst_n`` has no effect during
shift.

5. Configuration access
=======================

The node's fabric configures the router through the local port. An access
is a single-flit packet on VC 0 of ``rx7`` to this router's NODE_ID with
endpoint 0xFFF, and it is answered by one response flit on ``tx7`` with the
request's destination fields, on whichever VC of output 7 VC allocation
gives it. VC 0 of the local port carries configuration only, and the
fabric's data packets use VC 1 and VC 2. The response uses output 7 even
while PORT_ENABLE[7] is 0.

The router makes one access at a time and holds the next in VC 0 of input 7
until the response to the one before has been granted output 7. The fabric
must send each access after the response to the one before has arrived,
because a waiting access pauses head allocation at every input and can keep
a port from draining.

Heads get no output VC while an access is outstanding, nor in the cycle
after, so a DIM_MAP write changes no route that VC allocation grants. The
top's constraints therefore time the paths from the DIM_MAP registers to
the inputs' route and VC state, VC allocation and the response over two
cycles, and the strip's assertion ``dim_map_settled`` checks in every
simulation that no input asks for an output VC in the two cycles after the
map changes. A tool that times the top again must keep that exception.

The registers are NODE_ID, DIM_MAP, CREDIT_LIMIT, PORT_ENABLE and
PORT_IDLE. The request and response words are given in banff-rtr interface,
section 5.1 (Configuration packets), the registers in section 5.2
(Registers) and the order of accesses in section 5.3 (Order of accesses).
A link is remapped by the procedure of section 6 (Link remapping), which
must be run at both ends of the link.

6. Scan
=======

Every flop is a scan flop. The 34 chains are four in each tile and two in
the strip. Chain 4k + c runs through chain c of tile k, and chains 32 and 33
through the strip, each from the bit of ``scan_in`` to the bit of
``scan_out`` of its own number. Shift is entered with ``test_mode`` at 1,
which selects ``scan_clk`` at the root multiplexer, and ``scan_en`` at 1,
which selects the scan input of every flop and opens every clock gate. Both
are static during shift, and ``scan_clk`` shifts at up to 200 MHz. The
block is timed in functional and shift mode only, so capture on
``scan_clk`` with ``scan_en`` at 0 is not constrained.

``make scan-order`` writes the order of every chain into the hand-off, as
section 9 describes. The kit's scan flops have only an inverted output, so
each flop inverts the bit that it passes on, and so does each inverter
between flops. The traced order shows an even number of inversions from
``scan_in`` to ``scan_out`` on every chain except chain 33, which inverts. A
pattern shifted through chain 33 therefore leaves ``scan_out[33]``
inverted.

7. Power
========

The block takes its supply from a checkerboard of VDD and VSS bumps on a
50 um grid laid symmetrically over the outline, 13 columns by 2 rows. The
bump centres stand at x = 16.953 + 50i um (i = 0 to 12) and y = 34.805 um
and 84.805 um, and the southwest bump is VDD. The M9 straps under each
16 um pad are the LEF's VDD and VSS pins.

The grid of the top is listed in the following table. The pitch is that of
each net.

=======  ==========  ==========  ==========  =============================================
Layer    Direction   Width (um)  Pitch (um)  Placement
=======  ==========  ==========  ==========  =============================================
M1, M2   horizontal  0.018       0.54        rails along the rows of the strip and bands
M5       vertical    0.12        2.16        over the strip and bands
M6       horizontal  0.576       2.16        VDD and VSS pairs 0.072 um apart, placed
                                             from the tile supply pins
M7       vertical    0.544       5.0         under the M9 straps
M8       horizontal  1.5         5.0         along the bump rows
M9       vertical    1.5         5.0         VDD 1.25 um west and VSS 1.25 um east of
                                             each bump column
=======  ==========  ==========  ==========  =============================================

Each tile's supply pins are vertical M5 straps, 0.12 um wide and 2.7 um
apart, that run the height of the tile, and the M6 straps cross them with full via arrays. The
middles of the tiles' VDD and VSS pins all lie at one height, and the M6
pairs are placed so that this height falls in the 0.072 um gap of a pair.

The limit is a static drop of 2.4% on each rail at the power-virus power
(3% at 1.25 times that power). banff-rtr specification, section 9 (Power
grid), gives 1.9% of it to the top, from the bumps to the tile pins, and
0.5% to the tile. The worst drop of a tile is the top's drop at the tile's
pins plus the tile's own, and it must stay within 2.4% on each rail.

The top's analysis takes as the power of each tile the higher of two
figures, set explicitly in the top's sign-off configuration. One is the
tile's power under the power-virus run of the tile's own testbench, from
sign-off's power check of the tile. The other is the tile's power under the
activity of the top's power-virus run, measured by the project's own script
on the tile's netlist. The repeaters of the default-width clock trunk are
counted in the top's own power.

The two tile powers of the layout of the VC 0 repair are 20.989 mW under
the tile's own power virus (sign-off) and 20.993 mW under the top's
(``make tile-power``, on sign-off's extraction), so each tile counts at
21.00 mW, the spares' leakage included. The power at SS with the
power-virus activity is 203.67 mW, of which 168.00 mW in the tiles
(sign-off's power check, R039; 186.84 mW in release 1.2, R023). The top's
drop from the bumps is 1.595% on VDD and 1.815% on VSS against 1.9%, and
the tile's own 0.263% and 0.281% against 0.5%. The worst drop of each tile
is listed in the following table.

In the table, top is the top's drop at the tile's supply pins, own is the
tile's own worst drop with its pins held at the supply, and worst is their
sum as a share of 630 mV, against 2.4%. The figures come from ``make
tile-ir`` on the sign-off runs of both levels of R039, with the
power-virus workload of the testbench (``test=power_virus``, on VC 1 and
VC 2 of every link).

========  ==========  ==========  ==========  ==========  ==========  ==========
Tile      VDD top     VDD own     VDD worst   VSS top     VSS own     VSS worst
========  ==========  ==========  ==========  ==========  ==========  ==========
u_tile0   9.89 mV     1.65 mV     1.832%      11.44 mV    1.77 mV     2.096%
u_tile1   9.55 mV     1.65 mV     1.778%      10.52 mV    1.77 mV     1.952%
u_tile2   9.52 mV     1.65 mV     1.774%      10.18 mV    1.77 mV     1.897%
u_tile3   8.87 mV     1.65 mV     1.671%      9.84 mV     1.77 mV     1.843%
u_tile4   8.91 mV     1.65 mV     1.677%      9.79 mV     1.77 mV     1.835%
u_tile5   9.54 mV     1.65 mV     1.777%      10.17 mV    1.77 mV     1.896%
u_tile6   9.53 mV     1.65 mV     1.775%      10.53 mV    1.77 mV     1.953%
u_tile7   10.05 mV    1.65 mV     1.858%      11.12 mV    1.77 mV     2.047%
========  ==========  ==========  ==========  ==========  ==========  ==========

The top's analysis draws each tile's current at one node of each tile
supply pin, at the middle of the pin (59.694 um above the south edge).
The bumps are taken as ideal sources on the M9 straps under each pad, so
the drop in the package and in the chip's own grid is not included.

8. Hand-off views
=================

``make handoff`` gathers the views of both levels into ``build/handoff/``
(``HANDOFF_DIR``), one folder for each level and ``scan/`` for the scan
order, and writes ``manifest.txt`` there with the level, corner or mode and
SHA-256 of every file. It reads the final databases of both layouts and the
views that ``make abstract-tile`` and ``make views-top`` left, and never
runs either. It stops with a message when one of them is missing, when the
tile's views were not written from the tile's current final database, when
the top's layout is older than the tile's, or when the top's views are
older than the top's layout or the tile's Liberty views. Nothing of the
hand-off is committed.

The views are listed in the following table. ``L`` stands for the level,
``banff_tile`` or ``banff_rtr``.

==========================  =====  ==============  =================================  =============================
File                        Level  Corner or mode  Made by                            Checked with
==========================  =====  ==============  =================================  =============================
``banff_tile.gds``          tile   --              ``make route-tile``, the flow's    GDS, rows
                                                   final GDS
``banff_rtr.gds``           top    --              ``make route-top``, with the tile  GDS with the tile, rows
                                                   merged in by
                                                   ``flow/banff_rtr/tile_gds.py``
``banff_tile.lef``          tile   --              ``make abstract-tile``,            LEF
                                                   ``flow/banff_rtr/abstract.tcl``
``banff_rtr.lef``           top    --              ``make views-top``,                LEF
                                                   ``flow/banff_rtr/abstract.tcl``
``banff_tile_ss.lib``,      tile   SS, TT, FF      ``make abstract-tile``,            Liberty
``_tt.lib``, ``_ff.lib``                           ``flow/banff_rtr/abstract.tcl``
``banff_rtr_ss.lib``,       top    SS, TT, FF      ``make views-top``,                Liberty
``_tt.lib``, ``_ff.lib``                           ``flow/banff_rtr/abstract.tcl``
                                                   (estimate, tiles by their
                                                   Liberty views)
``L.v``                     both   --              ``make route-tile`` or             netlist, scan order
                                                   ``route-top``, the flow's
                                                   ``6_final.v`` with scan
``L_ss.spef``,              both   SS, TT, FF      ``make handoff``,                  SPEF,
``_tt.spef``, ``_ff.spef``                         ``scripts/handoff_extract.tcl``    ``make handoff-spef-signoff``
``L.func.sdc``,             both   func, shift     ``make handoff``, written by       SDC,
``L.shift.sdc``                                    ``handoff_constraints.tcl``        ``make handoff-sdc-fault``
                                                   in ``scripts/``
``scan/L.scan``             both   --              ``make scan-order``,               scan cross-check,
                                                   ``scripts/scan_order.py``          ``make scan-sim-tile``,
                                                                                      ``scan-sim-top``
==========================  =====  ==============  =================================  =============================

The SPEF comes from the extraction that sign-off runs: the kit's
``rcx_patterns.rules``, the kit's via resistances and the same commands, in
openroad, on the final DEF with the kit's LEFs and, at the top, the tile's
LEF. The rules file holds one process corner, so the SS, TT and FF files are
the same extraction. The LEF and Liberty views are written from the routed
layout of their level, each corner in its own session, and from an SDC
without its driving cells, so that the driver's delay is not counted into
every arc. The top's Liberty views time every path that passes a tile by
the tile's Liberty view of that corner, so their figures are estimates of
that kind. Every delivered SDC sets its port delays on the reference
register of section 3.

The checks are made by ``scripts/handoff_check.py`` on every ``make
handoff``, which writes their results to ``L/L.checks``. They are listed
in the following table.

==============  ==========================================================
Check           Holds
==============  ==========================================================
LEF             The macro is of class BLOCK and of the DEF's die size, and
                every pin has the DEF pin's name and rectangles.
GDS             The single top cell has the LEF's size, and every text
                label names a LEF pin and lies on one of its shapes. At the
                top, the eight tiles stand at the DEF's places, and the tile
                cell holds the shapes and placements of the tile's own GDS.
rows            Every site of every row is covered by a cell, fillers and
                decaps included.
netlist         The ports and their directions are the LEF's signal pins.
Liberty         The pins and directions are the netlist's ports, nominal
                voltage and temperature are those of the kit's cells at the
                corner, and the longest delay falls from SS to TT to FF.
SPEF            The ports are the netlist's, and every DEF net with wires
                has parasitics. The 54 tile outputs left open at the top
                have neither.
SDC             Run with its timing commands stubbed out, every port and
                clock that it names exists.
==============  ==========================================================

``make handoff-spef-signoff`` compares each level's SPEF with the one of the
last sign-off run of that level, which must be of the same layout, and fails
on any difference outside the date line. Every check of this section and of
the scan order was seen to fail on a damaged copy of its input. Some of the
views are not checked by the hand-off. The GDS is checked by sign-off's DRC
and LVS, which read the same files, and carries no metal density fill,
because the kit's flow has no fill rules for ASAP7. The LEF's obstructions
and the timing values of the Liberty views are not checked. The netlists are
proven equal to the RTL by ``make equiv-tile`` and ``make equiv-top``, not
here.

The figures of the hand-off of release 1.1 are given in the following
table, for the layouts of R021 in runs/. The comparison of each SPEF with
sign-off's (``make handoff-spef-signoff``) is not part of ``make signoff``
and was not run on R021.

=====  =====  ================  ==============  =====================================
Level  Pins   Size (um)         Nets extracted  Longest Liberty arc SS / TT / FF (ps)
=====  =====  ================  ==============  =====================================
tile   1164   63.072 x 108.54   24120           660 / 456 / 339
top    8699   633.906 x 119.61  68298           1601 / 1110 / 837 (estimate, tiles by
                                                their Liberty views)
=====  =====  ================  ==============  =====================================

9. Scan chain order
===================

``make scan-order`` traces every chain in the final netlists
(``6_final.v``) of both levels and writes ``scan/banff_tile.scan`` and
``scan/banff_rtr.scan`` into the hand-off folder. A top chain that enters a
tile's ``scan_in`` pin is followed through that tile's own chain, so the
top's file lists every flop, those inside a tile by their path below the
tile's instance. Position 0 is the flop next to ``scan_in``. The inversions
of a flop are counted from the chain's ``scan_in`` port to the flop's SI
pin. Every flop passes QN on and adds one, as does every inverter in a
link, and buffers add none. A bit shifted in reaches a flop inverted when
its count is odd, and a chain inverts from ``scan_in`` to ``scan_out``
when its total is odd.

The head of the top's file is shown in the following excerpt.

::

    # 34 chains, 85329 flops
    #
    # chain  flops  scan_in       scan_out      inversions  polarity
    chain   0   2464  scan_in[0]    scan_out[0]         2464  non-inverting
    chain   1   2464  scan_in[1]    scan_out[1]         2474  non-inverting
    ...
    chain  33   3241  scan_in[33]   scan_out[33]        3241  inverting
    #
    # chain  position  inversions  flop
    0 0 0 u_tile0/wr_ctrl_q[0]$_DFF_P_
    0 1 1 u_tile0/gen_input[2].u_input.stage1[63]$_DFF_P_
    0 2 2 u_tile0/gen_input[0].u_input.stage1[63]$_DFF_P_

The tile's chains are listed in the following table. They were read from
the final netlist of the tile of R017.

=====  =====  ==================  ==========  =============
Chain  Flops  Inverters in links  Inversions  Polarity
=====  =====  ==================  ==========  =============
0      2464   0                   2464        non-inverting
1      2464   10                  2474        non-inverting
2      2464   8                   2472        non-inverting
3      2464   32                  2496        non-inverting
=====  =====  ==================  ==========  =============

The top's 34 chains are listed in the following table, read from the final
netlist of the top of R017 with its tile. Chain 4k + c runs through
chain c of tile k (``u_tile<k>``) alone, with buffers only at the top, and
chains 32 and 33 hold the control strip's flops. The 34 chains hold 85329
flops.

=================  ======================  =====  ==========  =============
Chain              Path                    Flops  Inversions  Polarity
=================  ======================  =====  ==========  =============
4k, k = 0 to 7     chain 0 of tile k       2464   2464        non-inverting
4k + 1             chain 1 of tile k       2464   2474        non-inverting
4k + 2             chain 2 of tile k       2464   2472        non-inverting
4k + 3             chain 3 of tile k       2464   2496        non-inverting
32                 control strip           3240   3240        non-inverting
33                 control strip           3241   3241        inverting
=================  ======================  =====  ==========  =============

The lengths and polarities are held to the plusargs that ``make
scan-sim-tile`` and ``make scan-sim-top`` give the simulator, and the order
to the one that the stitching step wrote, so ``make scan-order`` fails when
the written order and the shift simulation disagree.

10. Spare cells
===============

From release 1.2 both levels hold spare cell groups in their base layers,
so that a late change of function can be made in metal only. Each group
holds two INVx2, two BUFx2, two NAND2x1 and two NOR2x1, an AOI21x1, an
OAI21x1 and an XOR2x1, all LVT, with every input on a TIELO cell of its
own. Groups in the tile's core and in the strip hold two SDFHx1 flops as
well, on a second TIELO cell, their clock pins tied too. Instances are
named ``spare_gNNN_<kind>_<k>`` (kinds ``inv``, ``buf``, ``nand``,
``nor``, ``aoi``, ``oai``, ``xor`` and ``spare_flop``), the tie cells
``spare_gNNN_tie`` and ``spare_gNNN_flop_tie``, and their nets
``spare_gNNN_low`` and ``spare_gNNN_flop_low``. The groups of each region
are listed in the following table.

============ ================================================== ==========
Region       Placement                                          Groups
============ ================================================== ==========
tile core    one group in each of 5 x 8 equal cells, with flops 40 a tile
strip        one group in each of 6 x 8 equal cells, with flops 48
bands        one group every 28.8 um along each band            22 a band
channels     none, since they hold only clock and broadcast     0
             repeaters
============ ================================================== ==========

Every row site of a tile's core and of the strip lies within 15 um, in x
plus y, of a group, and the top's spare flops stand only in the strip. The
spares take 73.5 um2 of a tile (1.44% of its cell area) and 135.0 um2 of
the top (1.83%). They draw leakage only, and sign-off's cell area, power
and record count them. The spare gates and their tie cells carry
dont_touch in the layout database, and a change must not resize or move
them.

A change of function is made on the routed database of the release as a
gate-level patch on spare cells. It disconnects the inputs that it uses
from their tie net, and it may connect new nets to inputs of base cells.
No base cell changes its master, place or orientation, and the pins, the
pin order and the outline are kept. Only the patch's nets are routed, on
M2 to M5, and every other net keeps its wiring, so that the clock trunk and
the hold margins at the tiles' pins stay as released. A spare flop that a
change uses is clocked from the nearest ungated leaf of its level's clock
tree and stitched into the nearest scan chain between two existing flops,
and the scan order view is written again. After such a change the netlist,
the SPEF and the GDS of the changed level are delivered again, with
unchanged pins, outline and clock figures.

The credit-limit protection of release 1.3 could not be made in metal only
(R024, R025), and from release 1.4 it stands in the RTL. Release 1.4 adds a
cluster of 15 groups to the top over the configuration and allocation
logic (``spare_cNNN_<kind>_0``, tie cell ``spare_cNNN_tie``), each holding
one of each of 22 kinds: AND2, OR2, NAND2, NOR2, AND3, AND4, AND5, OR3,
OR4, AO22, OA22, AO222 and OA222 at x2, NAND3, NOR3, NAND4, NOR4, AOI22,
OAI22, AOI222 and OAI222 at their smallest drive, and BUFx4f, all LVT.
Each group's cells stand fixed (FIXED in the DEF) on row sites in four
short lines around the group's place, and every row site of that logic
lies within 10 um of a cell of each kind (9.42 um at most on the routed
top). Each band group gains a BUFx6f. The top's spares take 2.924% of its
cell area at placement (199.91 um2). A trial that rebuilt release 1.3's
change from these spares alone routes clean and is equivalent to the RTL
but misses setup at SS (R028, R031), so a change of that depth still needs
more than the spares give.

After release 1.4 integration takes the top's new netlist, SPEF, GDS, LEF
and Liberty views (``make handoff``), and the clock balance figures at the
strip registers (``make clock-figures`` on sign-off's extraction; on
R039's layout: insertion 616.9 ps at SS, skew 118.8 ps, port register
offset 20.7, 27.0 and 30.6 ps at SS, TT and FF, the last over its limit of
30, TT clock-pin slew 51.8 ps). The pins, pin order and
outline are unchanged, and the tile is release 1.2's.

11. Open items
==============

The tile is signed off: its whole run with ``--release`` gives SIGNOFF PASS
(28 passed, R037, and again on the same layout in R038 and R039). The top
is not: on R039's layout every limit of its sign-off's layout and timing
checks is met, and the port register offset at FF is over its limit in
the project's clock figures; the four audit checks stay open, no whole
sign-off run has been made on this layout, and release 1.4 has no release
run. The items that remain open are listed in the following table with
their figures, and the rows of release 1.0 that release 1.1 closed follow
it.

===========================  ====  ============  ================================================
Item                         Run   Limit         Figure
===========================  ====  ============  ================================================
port register offset, FF     R039  30 ps         30.6 ps at ``g_output[7].credit_ready_q[0][2]``
                                                 (20.7 and 27.0 ps at SS and TT), whose paths
                                                 into switch allocation have 9.8 ps of setup
sign-off's timing audit      R039  2 h time-out  not finished, about nine hours for func mode
                                                 (sdc, constrained, exceptions and clocks)
spare-mix trial, setup SS    R031  0             -160.4 ps on candidate 1.4d, at commit
                                                 e1569b9 (three attempts on 1.4b: -546.1 to
                                                 -186.9 ps, R028)
spare-mix trial, slew SS     R031  320 ps        487.5 ps at group c000's AND5, 11 pins
derate part of the skew      R039  40 ps share   44.7 ps, total skew 118.8 ps of 120
tile's own clock spread      R039  60 ps share   63.1 ps in sign-off's extraction
flat hold at FF              R039  +2 ps aim     +1.4 ps
extractions at tile pins     R023  1 ps          the router's own puts the tile pins 10.0 to
                                                 14.7 ps earlier than sign-off's; the last
                                                 repair and the SPEF use sign-off's
scan inputs into the tiles   R021  verified      32 crossings listed as static, not verified
                                                 by sign-off
===========================  ====  ============  ================================================

Met on earlier 1.4 layouts and open again on the layouts of the VC 0
repair: the port register offset at FF (29.7 ps on R035). Closed again on
R039's layout: setup at SS (+3.6 ps; -6.29 ps on R037) and the flat run's
setup (+2.0 ps). Closed on the 1.4 layouts, not yet released: the top's
hold at FF (+0.3 ps in R026, +3.0 ps on R039), the skew between the strip
and the tiles (5.6 ps of its 10 ps share, R039), and the tile's mutants by its own bench
(30 of 30).

Closed in release 1.1: hold at FF in sign-off (-26.9 ps in R017, +0.6 ps in
R021), sign-off's skew (122.3 ps, now 103.2 ps) and port offset (35.4 ps,
now 20.5 ps), the root stage (79.1 ps, now 54.3 ps), the tile's bars with
its own testbench (lines and branches 100%, 28 of 30 and 20 of 20 mutants
by that bench alone), the tile mutant that neither bench caught, the top's
surviving mutant (30 of 30), and the strip's ``rx{p}_credit`` pins, now on
its south edge (section 1).

The two extractions read the trunk's resistance alike, but sign-off's
reduces each trunk net to about 5 resistors where the router's keeps 23,
and each wire comes 1 to 2 ps slower there. The strip's clock is set 4 ps
later after routing, because the port budgets count from a strip register,
which gives the rx paths into the tiles their hold under sign-off's reading
(R020).

The four audit checks share one session, which searches from each of the
top's 8,697 port bits in turn, about 7 s a search. The early run on the
routed DEF, which takes each bus as one, passes the sdc, constrained and
exceptions checks, and ``make clock-figures`` stands in for clocks.

The scan inputs enter the tiles behind a functional-mode false path, so
their crossings are listed as static with ``scan_en`` held at 0 as the
reason.
