.. ===========================================================================
.. R034_strip_repairs_layout.rst   the top laid out again on the repaired strip
.. ===========================================================================

==================================================
R034 The top laid out again on the repaired strip
==================================================

The strip repairs of R033 change only the control strip, so the tile keeps
its layout: its final DEF equals R023's by checksum (e821fec9…dd15), and
``signoff run signoff/banff_tile.toml --release`` in the working tree gave
SIGNOFF PASS, 28 passed (setup +16.8 ps, hold +2.1 ps, 19.483 mW). The top
was laid out again from synthesis in an empty build folder.

1. Runs that did not stand
==========================

The first run took the tile's views from its placement: ``make place-tile
report-tile abstract-tile`` in one make chooses the tile database when it
reads the makefiles, before the tile is routed, so the views had no clock
tree (a clock pin of 1010 fF, no clock-tree arcs) and the top's branches
drove the tiles at 2.3 ns of slew. CI and ``make signoff`` make the views in
a make of their own, which sees the routed tile. With the views made again
the tile pins' clock came at 366 to 372 ps after global routing.

The timing ECO then ended on one strip end that none of its mends reached,
u_ctrl.g_input[5].u_route.route_vc[5] at setup -3.1 ps on sign-off's
extraction, a route path of 17 stages from the front entry's destination
to the adaptive choice, through two RVT OA222 gates into an RVT register.
The stage's repair skips Vt swaps, so a step now gives every RVT gate on
the worst path of an end left short its LVT cell of the same footprint. On
that path the swap of both gates and the register gave +14.0 ps in a trial
session; the LVT register could not be legalized under the straps where
the RVT one stood (DPL-0036), so registers keep their cell.

The floorplan check of that layout failed on the spare cluster: the
logic's box moved 4.2 um east from placement to the routed top, and 15
kinds reached 10.02 to 11.58 um against 10 at the box's east edge. The
groups now cover the box widened by 5 um east and 2 um on the other sides
(SPARE_CLUSTER_MARGIN_EAST), which gives 23 groups and a share of 2.894%
at placement (205.48 um2 of 7,099.8 um2).

On the layout with the wider cluster the timing ECO's six passes ended with
short ends. Shift mode's hold mends at the tile pins slowed rx_flit[87] of
tile 3 in func mode (setup -32.3 ps after pass 4), the next func pass
mended it again, and the last pass left changes behind it. The loop was
given eight passes.

2. Result
=========

The layout of the flow of commit f462021 has the final DEF
6e930a0f659e7a90707408ec82c1d523c85883089665b67e0cefbf7d23e9d20f. Sign-off
ran on it with ``--only`` for every check but DRC, mutants (50 caught, 4
equivalent and no survivor on the same RTL and bench, in a run of its
own) and the four audit checks:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 322 s
           fail setup/func/SS: -0.022941 ns (at least 0), rx6_flit[359] to
           u_tile5/rx_flit[423]; 6 of 18077 endpoints miss, by 0.1285 ns in all
   FAIL  levels       0 of 1 items passed, 0 s
           fail banff_tile: no run of its own has judged this GDS
   figures: ... power_mw=184.84 period_ns=0.8 setup_slack_ns=-0.022941
            hold_slack_ns=0.002501
   SIGNOFF FAIL banff_rtr (not signed off): 22 passed; failed: slack, levels;
   not run: mutants, drc, clocks, sdc, constrained, exceptions, record

The levels item failed because the tile's own run, which passed, was
written to a folder other than ``build/signoff/banff_tile``. The timing
ECO's judge read the same setup (-22.94 ps) and its classes:

====================== ========== ========== ========= =========
Class (func)           hold, FF   setup, SS  target    target
                                             hold      setup
====================== ========== ========== ========= =========
input                  +2.50      +14.68     2.5       10.5
tile pins              +5.91      -22.94     6.0       10.5
strip                  +4.27      +20.09     2.5       10.5
output                 +55.86     +46.06     15.6      25.3
====================== ========== ========== ========= =========

The DEF after the seventh pass (func), timed on the eighth pass's
extraction as sign-off does, gave setup +8.29 ps at SS
(u_tile5/rx_flit[115]), func hold +2.50 ps and shift hold +2.59 ps at FF.
The eighth pass (shift) took six tile-pin ends toward their hold target
and cost them their setup.

The other figures against the specification's limits:

============================== ============ =========================
Figure                         Result       Limit
============================== ============ =========================
power at the virus, SS         184.84 mW    none
IR drop at the top             1.47% VDD,   2.4% a rail (top 1.9%)
                               1.67% VSS
worst tile IR (make tile-ir)   1.734% VDD   2.4%
                               (u_tile7),
                               1.910% VSS
                               (u_tile0)
clock insertion, SS            603.0 ps     650 ps
skew, all registers            115.4 ps     120 ps
port register offset, FF       29.7 ps      30 ps
clock pin slew, TT             48.9 ps      60 ps
flat setup, SS                 -20.4 ps     0
flat hold, FF                  +2.9 ps      +2 ps
============================== ============ =========================

The clock figures are sign-off's extraction's (``make clock-figures``);
on the router's extraction, which is not judged, the port register offset
at FF is 30.4 ps. The floorplan check passes every item (cluster kinds
within 8.32 um, share 2.894%), equivalence of the final netlist to the RTL
is proven, and the scan shift simulation of the top passes.

``make handoff`` on this layout passed every item of its check (26 files).
The delivered SDCs read:

.. code-block:: text

   handoff_check: banff_rtr PASS SDC func: matched 119 port, pin and clock
   patterns, clocks clk, 14 port delay commands on clk from
   u_ctrl.g_input[6].u_input.entry_endpoint_q[1][4][0]$_DFFE_PP_/CLK
   handoff_check: banff_rtr PASS SDC shift: matched 117 port, pin and clock
   patterns, clocks scan_clk, 14 port delay commands on scan_clk

``make handoff-sdc-fault`` failed the check on each of its three bad copies,
as it must.

3. Not run or not met
=====================

- Setup at SS, -22.9 ps, listed in ``signoff/pending``.
- DRC and the four audit checks were not run on this layout, and no
  clean-clone ``make signoff``.
