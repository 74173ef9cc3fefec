.. ===========================================================================
.. release_notes.rst   banff-rtr releases 1.4 to 1.0
.. ===========================================================================

==============================
banff-rtr release notes
==============================

1. Release 1.4 (under way)
==========================

Release 1.4 is the next base after release 1.3, and it is not released
yet. Beyond release 1.3's function it repairs five defects of the strip
that were found by driving the top at its pins (R033, R037), and its
hand-off SDCs are now read as delivered. The figures below are the working
tree's.

The repairs are listed in the following table. Each of the first four has
a run of the top testbench that fails on the RTL of commit e1569b9 (``make
repair-tests-on-1.4``), and the fifth one that fails on the RTL of commit
ee1004c (``make fairness-tests-before``).

=============================== ==============================================
Defect                          Behaviour in release 1.4
=============================== ==============================================
a reload with a credit still    the counters move by the new limit less the
out overran the downstream      loaded one, so flits still out stay counted
buffer, or wrapped a counter    (interface, sections 3.1 and 5.2)
at a limit of 15
a late packet could cross a     PORT_IDLE of a link port counts since the
link under remap after both     previous access, and the procedure confirms
ends had read it idle           at every end that the links are quiet
                                (interface, sections 5.2 and 6)
the step 2 poll of port 7 never PORT_IDLE[7] waits for packet credits alone
ended with a slow fabric        (interface, section 5.2)
a head behind a tail that left  every head asks for VC 0 whether or not it
VC 0 of its output went a cycle is owned, so the head behind the tail leaves
late                            two cycles after it (interface, sections 4.2
                                and 4.4)
the head behind its own tail    VC allocation grants a released VC 0 by its
took the released VC 0 at every round-robin arbiter among every head that
release, and another input's    asks, the head behind the tail among them
VC 0 head waited for the whole  (interface, sections 4.2 and 4.3)
stream
=============================== ==============================================

``make handoff`` writes each level's SDCs with the clock's reference register
of the layout that ships with them, where it used to copy SDCs that source
the sign-off installation's helper, and its check now fails on a missing
sourced file, an unknown command or a port delay without a clock (``make
handoff-sdc-fault``).

The credit-limit refusal moves into the RTL. Release 1.3's change could not
be made in metal only: three attempts on spare gates alone missed setup at
SS by 301.7 to 590.2 ps (R024), and the change that closed took 46 added
cells and 253 base-layer changes (R025), so release 1.3's masks were a new
set anyway; this is the reason for an RTL change after freeze. In release
1.4 the refusal stands in ``banff_config``, the interface and specification
describe it as the design's own behaviour, and the bench's five limit runs
join the design's bench, coverage and mutants. ``make limit-tests-on-1.2``
runs the five cases on release 1.2's RTL, taken from its commit, and each
fails. Release 1.3's commit d862713 still rebuilds release 1.2's base and
applies the credit-limit patch, which has left eco/; the ECO stage stays as
a general stage (eco/README.rst).

The tile is untouched: its RTL, netlist and final DEF are release 1.2's,
the DEF equal to R023's by checksum (e821fec9…dd15). Its own bench gains
the scan_enable run, which catches the two scan-enable clock-gate mutants,
so the tile's mutant figure is 30 of 30 by its own bench, and the extra
bench is gone.

The top's spare mix is revised. Strip and band groups keep release 1.2's
kinds, and each band group gains a BUFx6f. A cluster of 15 groups, each
with 22 kinds at x2 or their inverting forms and a BUFx4f, stands over the
configuration and allocation logic, found from the placed netlist. Each
group's cells stand fixed on row sites, and the groups cover the logic's
box widened by 5 um east and 2 um on the other sides, so that every kind
lies within 10 um of every site of that logic on the routed top. Global
placement keeps that logic inside a fence in the strip's middle, so that
the cluster's size does not follow where the placer takes the allocators.
The share is 2.570% of the top's cell area at placement (183.20 um2).
The cluster of the layout of commit e1569b9 held 23 groups. A trial that
rebuilds the refusal and byte 2's correction from those spares alone
routes clean on that layout, keeps every cell in place
and is equivalent to the RTL, but misses setup at SS (-160.4 ps, R031) and
the slew limit at one group's AND5. It runs at that commit.

The top's last timing repair is a scripted ECO on the routed database
(``make timing-eco-top``). It extracts and times as sign-off does, mends
each end short of its target by chain cells, routes the changed nets alone
with every other net held, and judges the result one corner a session; its
worst ends agree with sign-off's within 0.01 ps. Targets are set by class
of end, with the flat run's gap added, and end by end where the flat run
reads an end lower than its class (four credit_ready_q registers of ports
0 and 5, R030). The flat run counts from the strip registers' mean arrival,
as the interface defines the reference, and times on sign-off's extraction
(R027). An end whose worst path the chain cells and sizing leave short
gets the LVT cell of the same footprint for each RVT gate and register on
that path, which the patch's route keeps in place with its wiring. A
resized cell that the router finds shut in under the held wiring is
dropped from the patch and the route runs again. The stage runs seven
passes, func and shift mode in turn, ending on func
mode, whose setup mends a last shift pass had undone (R034, R035).

The outline stays as frozen; the repaired strip fills 60.7% of its frozen
width, where the floorplan now allows a tile's 68% (specification, section
12). The tile's bench replays the top's power virus at the tile's pins,
which now streams on VC 1 and VC 2 of every link, and the tile draws
20.989 mW under it; the top counts 21.00 mW a tile.

The paths from the DIM_MAP registers are timed over two cycles, since no
input asks for an output VC in the two cycles after the map changes, and
the strip asserts that in every simulation. After routing, the capture
registers of the strip's shortest setup ends and the inputs' credit
registers take a clock buffer of their own, bounded by the tiles' latest
clock arrival. On that layout (R039) the top's setup at SS is +3.6 ps,
hold at FF +3.0 ps, DRC and LVS are clean, power 203.67 mW, IR drop
1.595% VDD and 1.815% VSS at the top and at most 2.096% at a tile. On
sign-off's extraction the insertion is 616.9 ps and the skew 118.8 ps,
and the port register offset at FF is 30.6 ps, over its 30 ps, at a credit
register of output 7. The tile gives SIGNOFF PASS with ``--release`` (28
passed, R039).

Open for the release: the port register offset at FF, the four audit
checks of the top, so the top's ``--release`` run is not made, a whole
sign-off run of the top on R039's layout, and a whole clean-clone ``make
signoff`` on it.

What integration must redo for 1.4: the top's netlist, SPEF, GDS, views
and SDCs are new (``make handoff``); the tile's are release 1.2's; pins,
pin order, outline and port budgets do not change.

2. Release 1.3
==============

Release 1.3 adds the credit-limit protection: a write to CREDIT_LIMIT[p]
while PORT_ENABLE[p] is 1 changes nothing, and its response sets bit 5 of
byte 1 (refused), with byte 2 giving the unchanged value (banff-rtr
interface and specification of the patched copy, made by ``make
eco-source`` from eco/credit_limit). It is made on the release 1.2 base as
a change on the routed database, with 46 added cells and 18 spare gates:
three attempts on spare gates alone missed setup at SS by 301.7 to 590.2 ps
(R024). On the working tree's build (R025) the changed top meets setup
(+13.8 ps at SS) and hold (+0.3 ps at FF) under sign-off, equivalence with
the resynthesized patched RTL is proved, its clock figures and each tile's
IR drop equal release 1.2's, and sign-off's frozen check fails on the base
layers (253 changes), which ``signoff/pending`` lists. The release is the
commit that lands the clean-clone ``make signoff`` applying the change
(R026, sources of commit 41297b6, 12:45 to 15:39 UTC, status 0): the tile
SIGNOFF PASS with ``--release``; the base top and the changed top SIGNOFF
OPEN, open only on their pending rows.

What integration must redo for 1.3: software reads bit 5 of byte 1 of a
configuration response (refused) and runs the remap procedure of the
interface, which writes CREDIT_LIMIT after its wait for PORT_IDLE; the
top's netlist, SPEF and GDS are new (``make eco-handoff``); the top's base
layers change under 46 cells and the fill around them; pins, pin order,
outline, port budgets and clock figures do not change; the tile does not
change.

3. Release 1.2
==============

Release 1.2 adds spare cell groups to the base layers of both levels, with
no change of function, so that a change found after masks can be made in
metal only. Its figures come from a run of ``make signoff`` from a clean
clone with an empty build folder and HOME (R023, sources of commit
2eb302f), the first whole run of the Makefile as corrected after R021.

2.1 Changes
-----------

The changes are listed in the following table with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - Spare cell groups after global placement: 40 in each tile's core and
       48 in the strip, each with two INVx2, two BUFx2, two NAND2x1, two
       NOR2x1, an AOI21x1, an OAI21x1, an XOR2x1 and two SDFHx1 scan flops,
       and 22 along each band with the gates only, every input tied
       (banff-rtr specification, section 13).
     - Release 1.1 had no spare cell, so any change of function after it
       needed new base layers.
   * - The ends at the tiles' pins are mended after detailed routing to 12
       ps of hold on the router's extraction.
     - With the spares in, the tile's view asks 6.5 ps more hold at its
       rx_flit pins, and sign-off read the top's hold at FF at -2.7 ps; the
       strip's clock set later gained only 0.45 ps (R022).
   * - Each tile's power at the top is 19.50 mW.
     - The tile draws 19.483 mW under its own power virus and 19.492 mW
       under the router's, the spares' leakage included.
   * - ``make signoff`` runs the tile's sign-off beside the top's layout
       and the own checks beside the top's sign-off, one at a time.
     - The whole run takes about 2.6 hours, most of it the top's audit
       checks, which time out.

2.2 Integration
---------------

Integration takes the new GDS, netlists, SPEF and timing views of both
levels. Pins, pin order, outline and the port budgets do not change. The
spare cells, their names and the way a change uses them are given in
banff-rtr integration notes, section 10. The clock balance of the link controllers must be taken again from the mean arrival at the strip's registers, 539.0 ps at SS, 403.9 ps at TT and 327.4 ps at FF in sign-off's extraction (541.9, 406.4 and 329.3 ps in release 1.1), and the insertion delay is 604.6 ps at SS (R023, integration notes, section 2).

2.3 Sign-off state
------------------

The sign-off state of each level in R023 is listed in the following
table.

==========  ===============================  ==============================================
Level       Verdict                          Open
==========  ===============================  ==============================================
banff_tile  SIGNOFF PASS with ``--release``  none (27 passed)
banff_rtr   SIGNOFF OPEN                     sdc, constrained, exceptions and clocks, which
                                             time out (``tool:`` rows); every other check
                                             passes
==========  ===============================  ==============================================

The top's hold is +0.5 ps at FF and its setup +14.0 ps at SS under
sign-off, the IR drop from the bumps 1.477% on VDD and 1.675% on VSS against 1.9%, and the power
186.84 mW. The change planned as release 1.3, the refusal of a
CREDIT_LIMIT write to an enabled output, stands on this base in eco/ but
misses setup by 310.8 ps in metal only (R024); section 1 gives its state.

4. Release 1.1
==============

Release 1.1 changes the clock trunk, the clock budgets, the share of the
IR-drop limit, the strip's pin edges and the tile's testbench of release
1.0. Its figures come from a new run of ``make signoff`` from a clean clone
with an empty build folder (R021, sources of commit b2342b0), whose top
layout is R020's.

3.1 Changes
-----------

The changes are listed in the following table with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - The clock trunk and spines are M6 and M7 wires of the default width,
       0.032 um at 0.064 um spacing, with repeaters in the bands, channels
       and strip. The trunk is accepted on sign-off's own slack at the port
       paths, and the two extractions are expected to agree within 1 ps at
       every tile clock pin.
     - Sign-off's extraction rules hold one width for each layer and read a
       wider wire at that width. The 0.16 um trunk's root net read 4,043 ohm
       against 1,025 ohm drawn, which put the tile clock pins 41 to 49 ps
       late against the strip and failed hold at FF by 26.9 ps on the rx
       paths into the tiles (R017).
   * - The insertion budget is 60 ps for the root stage, 330 ps to a tile
       clock pin, 225 ps inside a tile and 35 ps left over. The skew budget
       is 40 ps for the derate on the top's insertion, 60 ps inside a tile,
       10 ps between tile clock pins and 10 ps between the strip and the
       tiles.
     - The root stage took 79.1 ps with the wide trunk and is redesigned.
       Skew counts the 5% derates on both arrivals, so the derate on the
       top's share of the insertion needs a share of its own.
   * - The clock derate in the port budgets is 5% of the insertion delay,
       32.5 ps at its limit of 650 ps. The 35 ps left over in the insertion
       budget is spent only where port-path setup is shown to hold.
     - More insertion takes more derate from the port paths. The derate was
       30 ps before, 5% of about 600 ps.
   * - The IR share is 0.5% inside a tile and 1.9% from the bumps to the
       tile pins, 2.4% in all at the power-virus power.
     - The tile measured 0.23% and 0.25% (R015, R017) and the top 1.47% and
       1.66% (R017). The trunk's repeaters and a tile power from the tile's
       own power-virus run each move the top's drop by about 1% to 3% of
       itself.
   * - The top's IR analysis takes as each tile's power the higher of the
       tile's power under its own testbench's power-virus run and its power
       under the top's power-virus activity, set explicitly.
     - No sign-off run gives the tile's power under the top's activity once
       the tile's design file names the tile's own testbench. The project's
       own script measures it on the tile's netlist.
   * - The strip's edges follow the tiles' rule. ``rx{p}_sb`` and
       ``tx{p}_credit`` stand on the north edge, ``tx{p}_sb`` and
       ``rx{p}_credit`` on the south edge. The floorplan check holds every
       strip pin to the edge of its direction.
     - ``rx{p}_credit``, an output, stood on the north edge in release 1.0.
   * - The root multiplexer is the low-threshold AO22x2, and the root
       buffer a BUFx12f that drives the first 80 um of the trunk.
     - The root stage took 79.1 ps with the wide trunk; it takes 54.3 ps
       (R018).
   * - After routing, the strip's tap and last delay stage are sized so that
       the strip's registers come 4 ps later.
     - Sign-off's extraction puts the tile clock pins 7 to 11 ps later than
       the router's and the strip 3 to 5 ps later, and the port budgets
       count from a strip register. Hold on the rx paths into the tiles
       read -0.12 ps under sign-off's extraction without it (R018) and
       +0.6 ps with it (R020).
   * - The tile's design file names the tile's own testbench, which also
       carries the tile's power-virus run. The top's testbench stays an
       extra testbench of the tile.
     - Only the testbench that a design file names counts for coverage and
       mutants at a release. With the top's testbench the tile reached 50%
       of its branches and 25 of 30 mutants (R017), because the strip never
       drives either of the tile's branch points into its default arm.

3.2 Integration
---------------

Integration must redo two steps of release 1.0. The clock balance of the
link controllers and the local fabric must be taken again, because the
insertion delay and the arrival at the die's clock pin change with the new
trunk (banff-rtr integration notes, section 2). The strip's pins must be
taken from their new edges, with ``rx{p}_credit`` now on the south edge
(banff-rtr integration notes, section 1). The budgets outside the block do
not change, 440 ps on the dimension ports and 320 ps on the local port.
The mean clock arrival at the strip's registers is 541.9 ps at SS, 406.4
ps at TT and 329.3 ps at FF in sign-off's extraction (538.2, 402.2 and
325.1 ps in the router's), against 508.2 ps at SS in release 1.0, and the
insertion delay is 597.5 ps at SS (R021).

3.3 Sign-off state
------------------

The sign-off state of each level in R021 is listed in the following
table.

==========  ===============================  ==============================================
Level       Verdict                          Open
==========  ===============================  ==============================================
banff_tile  SIGNOFF PASS with ``--release``  none (28 passed)
banff_rtr   SIGNOFF OPEN                     sdc, constrained, exceptions and clocks, which
                                             time out (``tool:`` rows); every other check
                                             passes, levels in a run of its own
==========  ===============================  ==============================================

The tile's two runs and the top's levels check were made by hand in the
release clone on its build, because the Makefile of commit b2342b0 gave
the tile ``--release`` with ``--record``, which sign-off refuses (R021,
corrected in commit 1c58860). The top's hold is +0.6 ps at FF and its setup
+19.6 ps at SS under sign-off, the IR drop from the bumps 1.474% on VDD and
1.670% on VSS against 1.9%, and the power 186.60 mW.

5. Release 1.0
==============

Release 1.0 is the first delivery of banff-rtr to chip integration: the
eight-port adaptive hypercube router of one accelerator node, on ASAP7 at
1.25 GHz, as a hard block of eight identical 64-bit slice tiles and a
control strip. It contains the frozen RTL (commit ae2d93c), the testbench,
the constraints of both modes, the synthesis, floorplan, power grid, scan,
clock tree, routing and repair scripts of both levels, the sign-off
configurations, the documents and the run records. The hand-off views are
built from these by ``make handoff`` and are not part of the repository.

The figures of this release come from one run of ``make signoff`` from a
clean clone with an empty build folder (R017 in runs/), at the commit that
is tagged v1.0 (sources of commit e8b12e7) names.

4.1 Sign-off state
------------------

The sign-off state of each level is listed in the following table.

========== ================================================================
Level      Sign-off state (R017)
========== ================================================================
banff_tile SIGNOFF PASS, 27 passed
banff_rtr  SIGNOFF OPEN, 25 passed; open: slack, clocks, sdc, constrained,
           exceptions, each a pending row whose reason starts with tool:
========== ================================================================

4.2 Open items
--------------

The open items are listed with their figures in the README, section 3, and
in banff-rtr integration notes, section 10: hold at FF in sign-off's
extraction (-26.9 ps), the four audit checks (time-out), skew (122.3 ps)
and port offset (35.4 ps) in sign-off's extraction, the root stage (79.1 of
60 ps) and the tile spread (60.1 of 60 ps), the tile's release bars with the
top's bench alone, the surviving mutants, the scan crossing listed as
static, and the rx credit pins on the north edge.

4.3 Rebuilding
--------------

The release is rebuilt from its own checkout and the installed tools, which
``tools/README.rst`` lists with their versions. ``make signoff`` builds both
levels from synthesis to GDS, runs the sign-off command on each and then the
project's own checks, and ``make handoff`` collects the views. The whole
run took 2 h 50 min on 8 cores. ``make ci`` is the shorter check that runs
on every change.

4.4 Changes since the first layouts
-----------------------------------

The main changes of the closure, after the RTL was frozen, are listed in
the following table with the runs that judged them.

============================================================ ==========
Change                                                       Run
============================================================ ==========
IR share moved to 0.7% in the tile and 1.7% at the top       R014
tile tree bounded to 12 ps of skew, tile spread 60.1 ps      R015
tile supply straps every 2.7 um, own drop 0.25%              R015
top M6 straps in VDD and VSS pairs at the tile nodes         R016
strip width kept at its size at RTL freeze                   R016
nets on router markers routed again after repair             R016
bench checks for output hold and a head behind a tail        R017
============================================================ ==========
