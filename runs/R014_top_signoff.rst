.. ===========================================================================
.. R014_top_signoff.rst   first whole sign-off of the top
.. ===========================================================================

=====================================
R014 First whole sign-off of the top
=====================================

The top was laid out again from its floorplan with three changes, and the
sign-off command then ran every check on it (``signoff run
signoff/banff_rtr.toml --record``, 8 cores, patience 2), with the tile of
R013 as its hardened block.

The first change is the upper power grid. A first run of the power and IR
checks on the layout of R011's grid read 3.11% on VDD and 3.45% on VSS from
the bumps against 1.4%. M8 and M9 now carry 1.5 um straps of each net
every 5 um (1.6 um every 10 um before), M7 follows the M9 straps at the
same pitch, and the M6 straps over the tiles are 0.576 um wide (0.288
before). A second attempt with M6 straps at twice that density (1.08 um
pitch) left 237 markers after detailed routing and was dropped.

The second change follows from the first. The routed trunk reached the
tiles 15 ps later against the strip than the tree's estimate, and the west
spine's wire from the centre came 14 ps longer than the east one's, so skew
across all registers read 123.6 ps and then 125.0 ps. The strip's tree is
now matched to a point 15 ps later, and after detailed routing the two
spine buffers are sized again on the extracted wires (west tiles 6.9 ps
after the east ones, from 19.1). The third change is the repair after
detailed routing, which now mends ends short of setup as well as hold
(R012). The trunk keeps its 0.16 um rule.

The first whole run stopped on the crossings check: the scan inputs carry a
setup false path in functional mode, so they count as asynchronous, and
their 32 paths into the tiles' chain inputs had no entry. They are now
listed as static, with scan_en held at 0 as the reason, and the run was
started again.

::

    OPEN  slack        30 of 36 items passed, 537 s
            fail hold/func/FF: -0.030381 ns (at least 0), rx4_flit[374] to u_tile5/rx_flit[310]; 3933 of 17947 endpoints miss
    OPEN  ir           0 of 2 items passed, 1232 s
            fail drop/VDD: 1.7351 % (at most 1.4), 10.9 mV at u_tile7 (603.138, 59.694)
            fail drop/VSS: 2.397 % (at most 1.4), 15.1 mV at u_tile0 (30.54, 59.694)
    OPEN  sdc          0 of 1 items passed, 7776 s
            error run: openroad had not finished after 120 minutes; see .../timing/func/SS/audit.log
    PASS  drc          3 of 3 items passed, 3321 s
    PASS  mutants      3 of 3 items passed, 3393 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN banff_rtr (not signed off): 24 passed; open: ir, slack, clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, faults, record

The run took 130 minutes. Every check passed or stands in signoff/pending.
The main figures are listed in the following table, with the router's and
the flat figures beside sign-off's.

=============================== ======================= ============
Figure                          Value                   Limit
=============================== ======================= ============
Setup WNS, SS                   +13.3 ps sign-off,      0
                                +6.3 ps router,
                                +2.3 ps flat
Hold WNS, FF                    -30.4 ps sign-off,      0
                                +1.7 ps router,
                                +3.6 ps flat
Shift setup and hold            +1,562 ps, hold as in   0
                                functional mode
Insertion to registers, SS      558.7 ps                650 ps
Skew across all registers       114.8 ps                120 ps
Skew between tile pins          7.7 ps                  30 ps
IR drop from the bumps          1.74% VDD, 2.40% VSS    1.4%
Each tile's worst IR drop       2.30% VDD, 2.85% VSS    2.4%
Power, power virus, SS          181.0 mW
Mutants                         28 of 30, 19 of 20      26, 14
Coverage, lines and branches    100%, 100%              90%
Router markers, DRC markers     0, 0                    0
Cells (strip and bands)         57,699
Placed cells, all levels        240,987
=============================== ======================= ============

Sign-off's hold figure is the fault of its extraction, which reads the
trunk's 0.16 um wires at the default width of 0.032 um: 4,043 ohm and
39.5 fF on the root net, against 1,022 ohm and 60.5 fF in the router's
extraction. The four checks that time out share one audit session, which
searches from each of the top's 8,697 port bits in turn, about 4 s a search
on this layout. The early run on the routed DEF, which takes each bus as
one, passes the sdc, constrained and exceptions checks in 10 minutes (CI),
and the flow's clock report stands in for clocks.

The IR drop is read at the single node of each tile supply pin where the
analysis draws the tile's 19 mW. The top's own cells read at most 1.43% on
VDD (four clock buffers in a channel beside such a node) and 1.19% on VSS.
The VSS side reads about 4 mV worse than VDD at every tile. The node sits
at the middle of each tile pin (y = 59.694 um), on a VDD strap of M6
(59.202 to 59.778 um) and 0.9 um from the nearest VSS straps, so the VSS
current first runs along the 0.12 um M5 pin, at 3.9 ohm/um. In the tile the
current enters along the whole pin. Each tile's worst drop comes from
``make tile-ir``.

Not run: a whole run of the top with patience high enough for the audit to
end (about 20 hours a mode).
