.. ===========================================================================
.. R018_top_trunk_default_width.rst   default-width clock trunk, attempt 1
.. ===========================================================================

===================================================
R018 Clock trunk at default width, first attempt
===================================================

Release 1.0 (R017) missed hold at FF by 26.9 ps on 2,993 rx ends into the
tiles under sign-off's extraction, whose rules hold one width a layer and
read the 0.16 um trunk at 0.032 um. This run redraws the trunk and spines
at the default width of M6 and M7 (0.032 um) at twice the spacing, with a
BUFx16f repeater at most every 80 um: three from the root buffer to the
centre and one on each run from the centre to a spine. The root stage is
redesigned: the multiplexer is the low-threshold AO22x2 and the root buffer
a BUFx12f that drives only the first 80 um.

The first build of this trunk (same commit, before the estimate rule)
showed two faults of the flow. The placement estimate prices clock wires on
M4 and M5, 1.6 times as resistive as M6 and M7, so it put the tile pins at
379.8 ps against 344.6 ps routed. The tree's repair then padded the rx
paths for a clock that the routed trunk does not have (setup -31.0 ps
after routing, 5,274 mending changes), and the strip, matched to the
estimate with a bias of 15 ps meant for the wide trunk, came 47.0 ps after
the tiles (skew 136.0 ps). The trunk is now priced by an estimate rule 1.6
times the drawn width (tile pins 350.9 ps at 0.048 um, 336.7 ps at 0.064 um
in a trial session), while routing keeps the drawn rule, and the strip's
bias is 0.

The top was built again from synthesis (``make place-top cts-top
clock-report-top route-top report-top``, four threads), then sign-off's
slack check ran on it (``signoff run signoff/banff_rtr.toml --only slack``)
and the tile's for its parasitics, and ``make clock-figures`` read both
extractions.

::

    after_detail_route: pass 1, setup -7.9 ps, hold -2.5 ps, 2086 ends under 15.0 ps of setup or 2.0 ps of hold
    after_detail_route: pass 3, setup 15.0 ps, hold 3.4 ps, 0 ends under 15.0 ps of setup or 2.0 ps of hold

    OPEN  slack        34 of 36 items passed, 517 s
        fail hold/func/FF: -0.000119 ns (at least 0), rx6_flit[91] to u_tile1/rx_flit[411]; 1 of 17947 endpoints miss
        fail hold/shift/FF: -2.6e-05 ns (at least 0), rx6_flit[91] to u_tile1/rx_flit[411]; 1 of 17947 endpoints miss
    figures: period_ns=0.8 setup_slack_ns=0.019614 hold_slack_ns=-0.000119

The worst hold path launches at the mean clock arrival at FF
(305.0 ps) and is captured behind u_tile1/clk, which sign-off's extraction
puts at 230.3 ps early; the next end has +0.9 ps. The worst setup path,
rx6_flit[204] into u_tile3, has +19.6 ps with the mean at 577.6 ps and
u_tile3/clk at 301.1 ps early at SS.

The figures before and after are listed in the following table. Clock
figures are ``make clock-figures`` at SS, slew at TT, port offset the worst
corner.

=================================== ============ ============ ========
Figure                              R017, wide   R018, thin   Limit
=================================== ============ ============ ========
Hold WNS, FF, sign-off              -26.9 ps     -0.12 ps     0
Hold ends missing, sign-off         2,993        1            0
Setup WNS, SS, sign-off             +14.9 ps     +19.6 ps     0
Hold WNS, FF, router                +2.0 ps      +3.4 ps      0
Setup WNS, SS, router               +4.5 ps      +15.1 ps     0
Multiplexer and root buffer         79.1 ps      54.3 ps      60
Insertion, router / sign-off        545.4/589.3  590.4/596.6  650
Skew, router / sign-off             101.7/122.3  104.2/103.2  120
Port register offset, sign-off      35.4 ps      22.0 ps      30
Clock pin slew TT, sign-off         46.8 ps      48.1 ps      60
Tile pins, sign-off less router     +40.6..+48.6 +7.4..+11.3  1
Router markers                      0            0            0
Cells (strip and bands)             57,601       59,724
=================================== ============ ============ ========

The skew's four parts under sign-off's extraction are 43.5 ps of derate on
the top's insertion (budget 40), 57.6 ps inside a tile (60), 1.7 ps between
tile pins (10) and 0.8 ps between the strip and the tiles (10), 103.6 ps
in all against 103.2 ps measured.

The two extractions now read the same resistance on the trunk's nets
(within 1%) and a capacitance within 5%, but sign-off's reduces each net to
about 5 resistors where the router's keeps 23, and each wire of the trunk
comes 1 to 2 ps slower there, so the tile pins come 7 to 10 ps later at FF
and 8 to 11 ps later at SS, against 1 ps expected. The strip's registers
move 4 to 5 ps with them, which leaves the rx ends about 2 ps less hold
under sign-off's reading than under the router's. One end misses by
0.12 ps. No hold padding was added to the rx paths. R020 sets the strip's
clock later by the difference and meets hold.

The routed top is pictured in doc/images/banff_rtr_route_R018.png; the
trunk's cells are too small to show at that scale, so R019 and R020, which
change a few clock cells, look the same. Not run here: the rest of
sign-off.
