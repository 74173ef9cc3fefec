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

5. Flat timing on sign-off's extraction
=======================================

``make flat-timing`` now extracts each level from its final DEF with the
hand-off's script in OpenROAD (the tile's DEF with the kit's LEFs, the
top's with the tile's LEF as well) and times the flat design in OpenROAD,
one corner and mode a session, with the same SDC, the same strip reference
and the same split by class. Both SPEFs equal sign-off's SS extractions of
R026 apart from the date line. The sessions read the kit's LEFs and both
levels' final netlists, link the top with ``-hier`` and read the tile's
SPEF once for every tile instance with ``read_spef -path``. The reference
registers are those that sign-off picks:

::

   flat_timing: clk mean arrival 539.0 ps over 6481 strip registers, reference
       u_ctrl.g_input[3].u_input.send_sideband_q[4]$_DFFE_PP_/CLK (0.00 ps off)
   flat_timing: clk mean arrival 327.4 ps over 6481 strip registers, reference
       u_ctrl.g_input[1].u_input.entry_head_q[1][4]$_DFFE_PP_/CLK (0.00 ps off)

The extraction takes 13 s for the tile and 33 s for the top on three
threads. A timing session takes far longer than in the router, as listed
in the following table, and its peak memory is 5.3 GB.

============ ======== ============
Session      Threads  Wall (s)
============ ======== ============
SS, func     3        578
FF, func     1        801
SS, shift    1        680
FF, shift    1        682
============ ======== ============

The three sessions on one thread ran side by side, so the target's four
sessions in a row take about 40 minutes on three threads. The gaps, flat
less sign-off, are listed in the following tables beside those of
section 2, which timed the router's extraction in the router.

========================== ======== ======== ========= ========= ======== ======== ========= =========
Class of end, func         Setup    Setup    Gap       Gap       Hold     Hold     Gap       Gap
                           flat     sign-off           section 2 flat     sign-off           section 2
========================== ======== ======== ========= ========= ======== ======== ========= =========
input ports into the strip +20.0    +20.0    -0.0      +1.6      +0.5     +0.5     +0.0      +1.4
tile pins                  -0.6     +20.8    -21.4     -9.7      +3.1     +0.8     +2.2      +2.3
strip registers            +13.9    +14.0    -0.0      -9.7      +7.7     +7.7     +0.0      +1.2
output ports               +63.9    +63.9    +0.0      -30.9     +56.9    +57.5    -0.5      -15.9
========================== ======== ======== ========= ========= ======== ======== ========= =========

========================== ======== ======== ========= ========= ======== ======== ========= =========
Class of end, shift        Setup    Setup    Gap       Gap       Hold     Hold     Gap       Gap
                           flat     sign-off           section 2 flat     sign-off           section 2
========================== ======== ======== ========= ========= ======== ======== ========= =========
input ports into the strip +2193.0  +2193.0  +0.0      +1.2      +0.6     +0.6     +0.0      +1.4
tile pins                  +1621.3  +4220.9  -2599.6   -2645.3   +8.6     +0.9     +7.6      +2.2
strip registers            +4213.9  +4213.9  +0.0      -9.7      +7.7     +7.7     +0.0      +1.2
output ports               +1698.8  +1664.5  +34.3     -65.6     +57.5    +57.5    +0.0      -15.9
========================== ======== ======== ========= ========= ======== ======== ========= =========

The input ports, the strip registers and the output ports now read
sign-off's slack to 0.1 ps, so the gaps of section 2 in these classes were
the router's extractor and timer. The func hold of the output ports is
``scan_out[15]`` from the last register of a chain inside ``u_tile3``
(+56.9 ps), which the tile's view times from its pin, and the shift
figures of the tile pins and the output ports are of the method, as in
section 2.

The tile pins still differ. The worst setup is the input path of
``rx1_flit[63]`` into ``u_tile0/gen_input[1].u_input.stage1[63]`` at -0.6
ps, where sign-off gives +25.8 ps at the tile's pin ``rx_flit[127]`` on the
same path. The hold of the paths from outside the tiles is +14.7 ps
(``rx1_flit[346]`` into ``u_tile5/gen_input[1].u_input.stage1[26]``),
against sign-off's +0.8 ps at ``u_tile5/rx_flit[90]`` from the same port,
a gap of +13.9 ps. The worst tile hold (+3.1 ps) is the scan path inside
a tile of section 2.

The router, timing the same two SPEFs with the same script, gives +23.1
ps on that setup path. Its data arrival (1199.9 ps) equals OpenROAD's
(1199.6 ps), and the difference is the capture clock at the tile's
register, 502.2 ps in the router and 478.3 ps in OpenROAD:

::

   the router
     19.90   30.38   26.44 1089.22 ^ clock_branch_01/Y (BUFx12f_ASAP7_75t_L)
             49.75   12.31 1101.53 ^ u_tile0/clkbuf_0_clk/A (BUFx12f_ASAP7_75t_L)
             35.88    0.64 1302.22 ^ u_tile0/gen_input[1].u_input.stage1[63]$_DFF_P_/CLK
   OpenROAD
      3.45   11.13   22.83 1085.51 ^ clock_branch_01/Y (BUFx12f_ASAP7_75t_L)
             11.13    0.00 1085.51 ^ u_tile0/clkbuf_0_clk/A (BUFx12f_ASAP7_75t_L)
             35.89    0.64 1278.32 ^ u_tile0/gen_input[1].u_input.stage1[63]$_DFF_P_/CLK

OpenROAD loads the top's branch buffer with 3.45 fF where the router
loads it with 19.90 fF, and gives the branch wire into the tile no delay,
so the tile's root buffer sees an 11 ps slew instead of 50 ps. The data
path shows the same at the tile's pin (``hold26268/Y`` drives 0.31 fF in
OpenROAD and 0.46 fF in the router). ``report_parasitic_annotation`` in
OpenROAD's session finds 5,100 partially unannotated drivers, where the
router finds none, so OpenROAD's hierarchical link does not join the top's
part of a net that crosses into a tile with the tile's part, and drops the
top's wire on it. Its log warns that the hierarchical flow is still in
development.

The router on sign-off's SPEFs is listed beside the other runs in the
following table (func mode, setup at SS and hold at FF).

========================== ========== ========== ======== ======== ===========
Class of end               Router,    Router,    OpenROAD Sign-off Router less
                           own SPEF   sign-off's                   OpenROAD
                                      SPEF                         on one SPEF
========================== ========== ========== ======== ======== ===========
setup, input ports         +21.7      +22.3      +20.0    +20.0    +2.3
setup, tile pins           +11.1      +23.1      -0.6     +20.8    +23.6
setup, strip registers     +4.2       +13.5      +13.9    +14.0    -0.5
setup, output ports        +33.0      +41.1      +63.9    +63.9    -22.8
hold, input ports          +1.9       +0.8       +0.5     +0.5     +0.3
hold, tile pins            +3.1       -2.6       +3.1     +0.8     -5.7
hold, strip registers      +8.9       +7.8       +7.7     +7.7     +0.1
hold, output ports         +41.5      +44.3      +56.9    +57.5    -12.6
========================== ========== ========== ======== ======== ===========

The router's setup on sign-off's SPEF equals that of its final report's
session on the hand-off's extraction (section 3) in every class, and its
flat setup at the tile pins (+23.1 ps) is within 2.3 ps of sign-off's view
(+20.8 ps). Its flat hold at the tile pins is -2.6 ps, on the path from
``rx1_flit[346]`` into ``u_tile5/gen_input[1].u_input.stage1[26]`` where
sign-off's view gives +0.8 ps and OpenROAD +14.7 ps. The gap that is left at the tile pins is therefore OpenROAD's
own reading of the clock across the tile's boundary, not the tile's
netlist against its view. With the flat run as it stands, the flat setup
at SS is -0.6 ps, so ``make flat-timing`` fails at ``check_slack.py``
(``FAIL banff_rtr:flow:flat_setup_slow -0.6 ps``), and the tile-pin
offset for release 1.4 is not settled by it.

6. Not run
==========

- Sign-off itself, and the changed top of the ECO. TT was not timed.
- The extraction comparison in shift mode, and hold at SS or setup at FF
  by class (the flat run's files hold them).
- The path report of section 3 came from a copy of the timing script with
  that report added, run once in each timer, and is not part of a target.
- The cause of the extractors' difference inside the two tools.
- The flat run on sign-off's extraction in a timer that joins the nets
  across the tile's boundary, so the tile pins' flat gap on it is not
  measured. The router's figures on sign-off's SPEF (section 5) came from
  two runs of ``scripts/flat_timing.tcl`` in the router outside a target.
- The four OpenROAD sessions ran by hand with the target's variables, the
  first on three threads and the other three side by side on one thread
  each, so the whole ``make flat-timing`` in a row was not timed.
- The path reports of section 5 came from a copy of the flat script that
  reports that one path, run once in each timer.
