.. ===========================================================================
.. R027_flat_reference.rst   flat timing against the strip's mean arrival
.. ===========================================================================

=======================================================================
R027 Flat timing against the strip's mean arrival, extractions compared
=======================================================================

The layout is release 1.3's base top of R026, built from a clean clone at
41297b6, whose final DEF has the sha256
0879bb064bf1465558de4b7730a2d733ee852315045a0caa13df1786cb7bda57, with the
tile's final netlist and extraction of the same run. The build folder held
copies of that run's results, the tile's views and sign-off's timing
reports. Sign-off was not run again, and its figures below are those of
R026's own reports, in func and shift mode at SS and FF. The runs were
``make flat-timing FLAT_CORES=3`` and ``make extraction-compare
COMPARE_CORES=3``.

Every table by class of end gives the worst slack in ps of each class, setup at SS
and hold at FF, as ``scripts/end_classes.py`` splits them:

========================== ======================================================
Class of end               Ends
========================== ======================================================
input ports into the strip a strip register's D or SI pin, with an input port as
                           the start of its worst path
tile pins                  a tile's input pin, or in the flat run any pin inside
                           a tile
strip registers            a strip register's D or SI pin, with a register or a
                           tile pin as the start
output ports               an output port
========================== ======================================================

Any other end stops the split with an error (``make flat-classes-fault``
feeds it a reset pin and passes only when it stops). A gap is the first
figure less the second, so a negative gap means the first run reads less
slack than the second.

1. Reference of the port budgets
================================

The flat run read the committed SDC with the tiles as netlists, so
``at_mean_arrival`` took its mean over the tiles' registers as well as the
strip's. Counted that way, the mean at SS is 536.9 ps over 75,473
registers, and the register nearest it is a tile's
(``u_tile4/gen_input[3].u_input.gen_entry[2].data[52]$_DFF_P_/CLK``).
The port budgets count from the mean clock arrival at the strip's own
registers (banff-rtr integration notes, section 2). The flat run now reads
the SDC with ``strip_reference`` in place of ``at_mean_arrival``, which
leaves out every register under a tile instance and every clock gate and
picks the strip register nearest the mean. Its log gives:

::

   flat_timing: clk mean arrival 535.4 ps over 6481 strip registers, reference
       u_ctrl.g_input[5].u_input.entry_endpoint_q[0][2][6]$_DFFE_PP_/CLK (0.00 ps off)
   flat_timing: clk mean arrival 323.0 ps over 6481 strip registers, reference
       u_ctrl.u_vc_alloc.g_output_vc[22].u_arbiter.priority_mask_q[20]$_DFFE_PP_/CLK (0.00 ps off)

These are the registers that ``at_mean_arrival`` picks in the final
report's session on the same extraction, and 6,481 is the number of clock
sinks in sign-off's reports. In shift mode the means are 533.4 ps at SS and
321.5 ps at FF. The mean moved only 1.5 ps at SS, but the ports moved by up
to 27 ps, because the router's timer credits a port path with the clock
path that the reference register shares with the register at its other end
(section 3). The flat run's figures before and after are listed in the
following tables. Those before are R026's own flat run, and by class they
come from the previous flat_timing.tcl with the same dump of its ends.

======================== =========== ===========
Figure (ps)              All         Strip
======================== =========== ===========
setup SS, func           +4.2        +4.2
hold SS, func            +9.8        +8.6
setup FF, func           +141.9      +154.6
hold FF, func            +3.1        +1.9
setup SS, shift          +1573.6     +1575.6
hold FF, shift           +3.1        +2.0
======================== =========== ===========

========================== ======== ======== ========= ======== ======== =========
Class of end (func)        Setup    Setup    Gap       Hold     Hold     Gap
                           all      strip              all      strip
========================== ======== ======== ========= ======== ======== =========
input ports into the strip +19.7    +21.7    -1.9      +11.7    +1.9     +9.8
tile pins                  +9.2     +11.1    -1.9      +3.1     +3.1     +0.0
strip registers            +4.2     +4.2     +0.0      +8.9     +8.9     +0.0
output ports               +6.1     +33.0    -26.9     +16.1    +41.5    -25.4
========================== ======== ======== ========= ======== ======== =========

The flat run's worst hold at FF is now an input port into the strip.

2. Flat timing against sign-off
===============================

The flat run times the tiles' netlists on the router's extraction of both
levels, and sign-off times the tiles' views on its own extraction of the
top. The gaps, flat less sign-off, are listed in the following table.

========================== ======== ======== ========= ======== ======== =========
Class of end, func         Setup    Setup    Gap       Hold     Hold     Gap
                           flat     sign-off           flat     sign-off
========================== ======== ======== ========= ======== ======== =========
input ports into the strip +21.7    +20.0    +1.6      +1.9     +0.5     +1.4
tile pins                  +11.1    +20.8    -9.7      +3.1     +0.8     +2.3
strip registers            +4.2     +14.0    -9.7      +8.9     +7.7     +1.2
output ports               +33.0    +63.9    -30.9     +41.5    +57.5    -15.9
========================== ======== ======== ========= ======== ======== =========

========================== ======== ======== ========= ======== ======== =========
Class of end, shift        Setup    Setup    Gap       Hold     Hold     Gap
                           flat     sign-off           flat     sign-off
========================== ======== ======== ========= ======== ======== =========
input ports into the strip +2194.2  +2193.0  +1.2      +2.0     +0.6     +1.4
tile pins                  +1575.6  +4220.9  -2645.3   +3.1     +0.9     +2.2
strip registers            +4204.2  +4213.9  -9.7      +8.9     +7.7     +1.2
output ports               +1598.9  +1664.5  -65.6     +41.5    +57.5    -15.9
========================== ======== ======== ========= ======== ======== =========

The flat hold of the tile pins at FF is that of a scan path inside a tile
(``u_tile0/gen_input[4].u_input.gen_entry[2].data[61]$_DFF_P_/SI``,
+3.1 ps), which the tile's own sign-off covers. Of the ends inside the
tiles whose worst path starts outside the tile, the worst holds +9.4 ps
(``rx1_flit[346]`` into ``u_tile5/gen_input[1].u_input.stage1[26]``),
which gives a gap of +8.6 ps against sign-off's +0.8 ps at the tiles'
pins. The flat setup of every class equals that of the final report's
session with the tile views on the same extraction (section 3), so the
tile's views read the paths across the tile pins as its netlist does.

In shift mode every setup has more than 1,500 ps of slack, and two of its
gaps are of the method, not offsets. The flat run times ``scan_in`` into
the first register of each tile's chain, which the tile's view leaves
without a setup end (sign-off's worst tile pin there is ``rx_flit``, as in
func mode), and it times ``scan_out`` from the last register inside the
tile rather than from the view's pin.

3. Extractions compared
=======================

``make extraction-compare`` extracts the final layout four ways and times
each in the session that the final report uses (the kit's cells and the
tile's view of one corner, the routed database, the func SDC read with the
tree built, propagated clocks). The runs are listed in the following
table.

========= ======================================================== ===========
Run       Extraction                                               Timer
========= ======================================================== ===========
flow      the router, platform rules, on the routed database, as   the router
          after detailed routing
kit       the router, the hand-off's script (the kit's rules and   the router
          via resistances, from the DEF)
handoff   OpenROAD, the hand-off's script, as ``make handoff``     the router
openroad  the handoff run's SPEF                                   OpenROAD
signoff   sign-off's own, read from R026's reports                 sign-off
========= ======================================================== ===========

The hand-off's SPEF equals sign-off's SS extraction apart from the date
line. The flow's run reproduces the final report of R026 (setup +4.2 ps and
hold +8.6 ps at SS, setup +154.6 ps and hold +1.9 ps at FF). The routed
database holds the kit's via resistances from V1 to V8 and none on V9,
where the hand-off gives V9 that of V8. The worst slack by class is listed
in the following tables.

========================== ====== ====== ======= ======== ======= ========= =========== ================ ================ ============
Setup by class of end      flow   kit    handoff openroad signoff flow-kit  kit-handoff handoff-openroad openroad-signoff flow-signoff
========================== ====== ====== ======= ======== ======= ========= =========== ================ ================ ============
input ports into the strip +21.7  +21.7  +22.3   +20.0    +20.0   +0.0      -0.7        +2.3             -0.0             +1.6
tile pins                  +11.1  +11.1  +23.1   +20.8    +20.8   +0.0      -12.0       +2.3             +0.0             -9.7
strip registers            +4.2   +4.2   +13.5   +13.9    +14.0   +0.0      -9.3        -0.5             -0.0             -9.7
output ports               +33.0  +33.0  +41.1   +63.9    +63.9   +0.0      -8.1        -22.8            +0.0             -30.9
========================== ====== ====== ======= ======== ======= ========= =========== ================ ================ ============

========================== ====== ====== ======= ======== ======= ========= =========== ================ ================ ============
Hold by class of end       flow   kit    handoff openroad signoff flow-kit  kit-handoff handoff-openroad openroad-signoff flow-signoff
========================== ====== ====== ======= ======== ======= ========= =========== ================ ================ ============
input ports into the strip +1.9   +1.9   +0.8    +0.5     +0.5    +0.0      +1.0        +0.3             +0.0             +1.4
tile pins                  +9.4   +9.4   +1.1    +0.8     +0.8    +0.0      +8.3        +0.3             +0.0             +8.6
strip registers            +8.9   +8.9   +7.8    +7.7     +7.7    +0.0      +1.1        +0.1             +0.0             +1.2
output ports               +41.5  +41.5  +44.3   +57.5    +57.5   +0.0      -2.9        -13.1            +0.0             -16.0
========================== ====== ====== ======= ======== ======= ========= =========== ================ ================ ============

The rules, the via resistances and the DEF change nothing (flow less kit is
0.0 in every class), so the extraction's share of the gap is the
extractor's own (kit less handoff), and it is largest at the tile pins and
strip registers. The rest is the timer's (handoff less openroad), at the
ports. For an output the router's timer counts the budget from the
reference register's early arrival with common-path credit, where OpenROAD
takes its late arrival, as the path to ``rx1_credit[2]`` at SS shows
(``report_checks -to rx1_credit[2] -format full_clock_expanded``):

::

   the router
      0.53 1301.68 ^ u_ctrl.g_output[2].u_output.xbar_ctrl[28]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     53.37 1330.04   clock reconvergence pessimism
             41.11   slack (MET)
   OpenROAD
      2.26 1378.62 ^ u_ctrl.g_input[3].u_input.send_sideband_q[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      0.00 1353.62   clock reconvergence pessimism
             64.62   slack (MET)

OpenROAD in the final report's session gives sign-off's figures in every
class to 0.05 ps, with the reference registers that sign-off picks.

4. Offsets for release 1.4
==========================

The gaps of the flat run against sign-off, in func mode, are listed in the
following table with their sign. Sign-off's slack is the flat slack less
the gap, so a positive gap is margin that the flat run must keep over 0.

========================== ============== ============
Class of end               Setup SS (ps)  Hold FF (ps)
========================== ============== ============
input ports into the strip +1.6           +1.4
tile pins                  -9.7           +2.3 (+8.6 on the paths from outside the tiles)
strip registers            -9.7           +1.2
output ports               -30.9          -15.9
========================== ============== ============

The flow's final report has the same gaps to 0.1 ps (flow less signoff in
section 3), with +8.6 ps at the tile pins' hold, since its tile class holds
no path inside a tile. Of them, the extractor's share is -0.7, -12.0, -9.3
and -8.1 ps of setup and +1.0, +8.3, +1.1 and -2.9 ps of hold, and the
timer's is +2.3, +2.3, -0.5 and -22.8 ps of setup and +0.3, +0.3, +0.1 and
-13.1 ps of hold, in the table's order. In shift mode the hold gaps are
those of func mode to 0.1 ps.

5. Not run
==========

- Sign-off itself, and the changed top of the ECO. TT was not timed.
- The extraction comparison in shift mode, and hold at SS or setup at FF
  by class (the flat run's files hold them).
- The path report of section 3 came from a copy of the timing script with
  that report added, run once in each timer, and is not part of a target.
- The cause of the extractors' difference inside the two tools.
