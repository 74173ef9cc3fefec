.. ===========================================================================
.. R039_dim_map_exception.rst   DIM_MAP exception and strip clock steps
.. ===========================================================================

===================================================================
R039 The DIM_MAP paths over two cycles, and single-register clocks
===================================================================

R037's layout of the VC 0 repair missed setup at SS at 11 strip ends,
worst -6.29 ps from ``u_config.dim_port_q`` through the port map and the
VC allocator to ``g_input[0].active_q``, and the port register offset at
FF (31.5 ps against 30). This run times the DIM_MAP paths over two cycles,
lays the top out again with that exception, and adds a step after
routing that moves single strip registers' clocks. The top that ships (K
below) meets setup at SS and hold at FF, and misses the port register
offset at FF by 0.6 ps at a credit register of output 7. The tile is
unchanged.

1. The DIM_MAP exception
========================

A DIM_MAP write lands at the end of its access cycle (``access_q``), while
the access is outstanding. Every input holds its heads from VC allocation
while an access is outstanding and for one cycle after (``hold_heads``),
and the response is granted at the earliest in the second cycle after the
write. So no input asks for an output VC in the two cycles after the map
changes, and a route register that takes a map in its first cycle is
loaded again in the second. The func SDC times the paths from the 56 map
registers to the 1,042 registers that they reach over two cycles, with
hold on the launch edge: the route registers, the input VC state, the VC
allocator's priority masks, the outputs' owner flags and the
configuration response. The map's own hold loop keeps its one-cycle check
(commit 11ee925).

The strip's assertion ``dim_map_settled`` checks in every bench run that no
input asks for an output VC in the two cycles after a change of the map.
All twelve bench runs pass in Verilator with it (``signoff run --only
design,bench``). ``make dim-map-assert-fault`` takes the outstanding
access out of ``hold_heads`` in a copy of the RTL, and the remap run then
stops on the assertion at 341.2 ns. The synthesized netlist with the
assertion proves equal to the RTL (``make equiv-top-synth``).

On R037's final DEF and sign-off's extraction, the exception moves the
worst end from ``dim_port_q`` to another family, as listed below.

================================== =========== ==========================
End                                R037 SDC    with the exception
================================== =========== ==========================
``g_input[0].active_q[1]``         -6.30 ps    met (two cycles)
``g_input[1].removed_q[2]``        -5.20 ps    -5.20 ps
``g_output[3].xbar_ctrl[10]``      -0.04 ps    -0.04 ps
ends under 0 / total               11 / -32.5  2 / -5.24
================================== =========== ==========================

2. Layouts
==========

Synthesized and laid out with the exception from the start, the top read
-351.6 ps at placement and -103.3 ps after the tree (R037's flow: -220.9
and +4.9 ps) at the strip's credit ports. The scan swap replaces every flop
by a new instance, and the timer drops an exception whose registers are
gone (STA-3294), so the exception was lost from the floorplan on while
synthesis had used it. Read again after the swap, the exception gave -54.3
ps after the tree and -55.7 ps after routing. Both runs were stopped.

Synthesis, placement and the tree therefore keep the map's paths at one
cycle (``dim_map_cycles``, commits 2e7c0b1 and f41ee77), and the netlist
and the layout up to detailed routing are R037's. The steps after detailed
routing, the timing ECO and sign-off use the exception. The runs from
there on are listed in the following table, each from the same routed
top; setup and hold are the timing ECO judge's on sign-off's extraction
unless named.

===== ======================================= ========= ======== ==================================
Run   Steps after detailed routing            Setup SS  Hold FF  Result
===== ======================================= ========= ======== ==================================
E     none (ships)                            -5.20     +2.99    removed_q[2] of input 1
D     clock buffers at port registers        n/a       n/a      ECO stopped in its third pass
                                                                 (DPL-0033, padding)
F     and at setup ends, strict margins       n/a       n/a      ECO stopped in its second pass
                                                                 (DPL-0033, an overlap)
G     and at setup ends, worse side rises     +4.11     +2.55    skew 126.2 ps, port offset 30.6 ps
H     G with leaf moves of port registers     n/a       n/a      94 of 97 setup ends buffered;
      first                                                      stopped
I     G with a bound on the late arrival and  -7.39     n/a      before the ECO; stopped
      leaf moves
J     K with the strip 8 ps later (lag 8)     -27.95    +1.30    the ECO's hold mends at the tile
                                                                 pins cost their setup
K     G with the bound on the late arrival    +3.60     +3.01    port offset 30.6 ps (ships)
      (ships)
===== ======================================= ========= ======== ==================================

Setup and hold of E, G and K are sign-off's own (``signoff run --only
slack``): E -5.20 ps and +2.988 ps, G +4.114 ps and +2.547 ps, K +3.6 ps
(at the tile pins, +4.1 ps in the strip) and +3.0 ps.

D and F stopped on the ECO patch's placement check. The patch's
legalization now tries one padding site and then none, and names each cell
that still overlaps for ``scripts/patch_drop.py`` to drop its swap (commit
508fbe9); on F's second pass it named ``input770``, resized to HB4xp67,
over a tap cell, and with that swap dropped the patch passed the check.

The clock buffer is a BUFx2 LVT in front of the register's clock pin. On
R037's final DEF it moved ``removed_q[2]`` of input 1 26.6 ps later at
SS, and that register's setup from -5.2 to +11.5 ps and the setup of the
paths that it starts from +29.6 to +13.0 ps. In G, 17 port registers (eight
credit registers of inputs 1, 2, 4 and 5 and nine sideband registers of
inputs 1 and 2) and 21 setup ends took one, and setup closed. But the buffered registers
on late leaves (the crossbar registers of output 3 at the west tiles)
reached 624.3 ps at SS, 7.4 ps after the tiles' latest registers, and the
skew over all registers read 126.2 ps against 120. Two credit registers of
output 7 (``credit_ready_q[0][2]`` and ``[0][1]``) could not take a buffer,
since the paths that they start into switch allocation have 2.9 and 9.8 ps
of setup, and read 30.6 and 30.1 ps at FF.

I bounded a register's late arrival at SS by the tiles' latest less 2 ps,
which kept the crossbar registers of output 3 from their buffers, and
moved them, and the two credit registers of output 7, to later leaves
within 25 um. A moved credit register's clock came 8.1 ps later at SS
where the two leaves' outputs differ by 1.8 ps, over 21 um of new clock
wire, and the crossbar ends that it starts read -7.39 ps before the timing
ECO. The step compares leaves at their outputs and leaves the new wire out.

K keeps the bound and the setup ends' leaf moves, and leaves the port
registers' leaf moves out (commit 7df028d). Twenty of 21 setup ends under
-5 ps on the router's extraction took a buffer or a later leaf: the
crossbar registers of output 3, whose buffers would have put them 8 to 12
ps past the bound, moved to a later leaf. Seventeen of 36 port registers
took a buffer. The clock figures on sign-off's extraction are listed
below.

================================ ======== ======== ======== =========
Figure                           R037     G        K        Limit
================================ ======== ======== ======== =========
insertion at SS                  616.9    n/a      616.9    650
skew over all registers, SS      118.8    126.2    118.8    120
port register offset, SS         20.8     n/a      20.7     30
port register offset, TT         27.5     n/a      27.0     30
port register offset, FF         31.5     30.6     30.6     30
clock-pin slew, TT               51.8     n/a      51.8     60
================================ ======== ======== ======== =========

In K the furthest port registers at FF are ``credit_ready_q[0][2]`` and
``[0][1]`` of output 7 (30.6 and 30.1 ps), whose paths into switch
allocation have 9.8 and 2.9 ps of setup before a buffer's 17 ps.

3. Other attempts on the remaining end
======================================

``removed_q[2]`` of input 1 is started by ``credit_ready_q[0][0]`` of
output 0 through switch allocation. The two registers hang from different
branches of the strip's tree, and the derates on the tree that they do not
share cost the path 30.8 ps. The repair at the slow corner with registers
held and without buffering, on R037's final DEF with the exception, spread
to 397 ends and -25.6 ps after 617 steps in 1,109 s (estimated wires). The
timing ECO's seven passes left the end where it stood (E). In K it takes
a clock buffer, and the strip's worst end reads +4.1 ps.

4. Sign-off
===========

The tile's ``signoff run signoff/banff_tile.toml --release`` on its
unchanged DEF gives SIGNOFF PASS (28 passed; setup +16.8 ps, hold +2.1 ps,
20.989 mW).

On K's final DEF (477a258a…), sign-off's layout and timing checks were run
with ``--only``, and slack again once the pending row had been taken out:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 369 s
   PASS  gatesim      24 of 24 items passed, 561 s
   PASS  power        4 of 4 items passed, 566 s
   PASS  routing      6 of 6 items passed, 725 s
   PASS  ir           2 of 2 items passed, 776 s
   figures: ... cell_area_um2=7992.4 ... power_mw=203.67 period_ns=0.8 setup_slack_ns=0.003603 hold_slack_ns=0.003012
   PASS  slack        36 of 36 items passed, 418 s
   SIGNOFF PARTIAL banff_rtr (not signed off): 1 passed; not run: ...

DRC, equivalence, electrical, placement, grid, parasitics, corners,
macros, structure, size and rebuilt pass in the same run. ``make
clock-figures`` fails on the port register offset at FF (30.6 ps) and
meets the rest, ``make flat-timing`` reads setup +2.0 ps and hold +1.4 ps,
``make tile-ir`` passes (worst 2.096% at u_tile0's VSS), and
``check-floorplan``, ``equiv-top`` and ``scan-sim-top`` pass.

The whole run was made on E's final DEF (182b1736…):

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 543 s
   PASS  drc          3 of 3 items passed, 2317 s
   PASS  mutants      3 of 3 items passed, 2493 s
   OPEN  sdc          0 of 1 items passed, 7913 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail banff_tile: no run of its own has judged this GDS
   SIGNOFF FAIL banff_rtr (not signed off): 24 passed; failed: levels; open: slack, clocks, sdc, constrained, exceptions

Its levels check ran after the build folder had been switched to K's for
K's checks, while the audits were still running, and read K's copy of the
tile's results; the run therefore stands for no verdict. Its other checks
had ended before the switch. The mutant run keeps survivors 27 and 29 in
``banff_route``, as in R037.

5. Unchecked
============

- No whole sign-off run was made on K's layout, and no clean-clone ``make
  signoff``; the RTL checks ran on E's run, on the same RTL.
- The leaf moves' new clock wire is not in their estimate.
- The clock buffers' hold at FF was judged on the router's extraction
  before the buffers; the timing ECO and sign-off's slack then read hold
  on every end.
- CI's layout of a fresh clone was not run before landing, so that the
  flow gives K's DEF again from the committed files is not shown here.
