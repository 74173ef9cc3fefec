.. ===========================================================================
.. R011_top_route.rst   top through routing and flat timing
.. ===========================================================================

=========================================
R011 Top through routing and flat timing
=========================================

The top was taken from its tree through global and detailed routing, fill
and a GDS with the tile's layout merged in (``make route-top report-top``).
The trunk's wide rule left it too few M6 and M7 tracks in global routing,
and each repair on global routes routed it again on M4. The trunk is now
routed globally without its rule, gets the rule back for detailed routing,
and timing is repaired on extracted wires after detailed routing.

The congestion before detailed routing is excerpted below (usage against
75% of each layer's free tracks). The fullest windows lie in the north band
over the strip, where the sideband pins and the trunk meet.

::

    layer      capacity     demand  usage %  gcells over 80%  over 100%
    M3           750108     240627     32.1             1094        216
    M4           562581     195807     34.8             1788        556
    M6          1056220      81807      7.7             1561       1061
       200.9    112.6     M3    121.3          40.5

The routed top's figures are listed in the following table.

=============================== ============ ============
Figure                          Value        Limit
=============================== ============ ============
Setup WNS, SS                   +15.0 ps     0
Hold WNS, FF                    +1.8 ps      0
Router markers                  0            0
Insertion to registers, SS      537.2 ps     650 ps
Skew across all registers       117.4 ps     120 ps
Skew between tile pins          10.5 ps      30 ps
Strip utilization               60.7%
Cells (strip and bands)         60,485
Signal wire                     469 mm
=============================== ============ ============

Flat timing (``make flat-timing``) linked the routed top with the tile's own
netlist and extraction under all eight instances, one corner and mode to a
session. It gave setup +0.6 ps at SS and hold +3.6 ps at FF in functional
mode, and +1,408 ps and +3.6 ps in shift mode. The tile's internal spread
(71.9 ps against its 60 ps share) and the thin flat setup margin are the
items to watch.

Sign-off's placement, grid, routing and electrical checks pass on this
layout, but its slack check fails on hold, as the excerpt shows.

::

    FAIL  slack  hold/func/FF: -0.022794 ns, rx7_flit[362] to u_tile5/rx_flit[490]; 3445 of 17947 endpoints miss
    sign-off FF: clock_centre/Y 0.1273 ... u_tile5/clk 0.2276 ... slack -0.0228 (router: trunk R 924 ohm vs sign-off 3932)

Hold misses by 17.4 ps at SS, 18.8 ps at TT and 22.8 ps at FF, all on
paths from the rx ports into the tiles; setup is met (+23.8 ps at SS).
Sign-off extracts the clock trunk's 0.16 um wires as if they had the
default width (3,771 ohm and 39 fF on the root net, against the router's
924 ohm and 55 fF), so the tile clock pins arrive about 25 ps later against
the strip than the flow's own extraction says. Repairing hold on sign-off's
extraction instead reached +2 ps there but -11.6 ps of setup at SS in the
router's view, because the rx port window cannot hold both. Not tried yet:
a trunk rule at default width with wider spacing, which both extractions
would read alike. The clocks check had not finished after 2 h 45 min.

Not run on the routed top: the whole sign-off, IR drop from the bumps,
DRC of the merged GDS, and its views.
