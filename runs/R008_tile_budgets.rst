.. ===========================================================================
.. R008_tile_budgets.rst   tile pins on M3 and corrected port budgets
.. ===========================================================================

=============================================
R008 Tile pins on M3 and its port budgets
=============================================

Moving every flit pin of the tile to M3 (R003) and routing again gave setup
WNS -2.2 ps at SS on the wr_ctrl capture flops, then -4.0 ps on rx_flit
paths once the strip's broadcast had 200 ps inside the tile. The worst path
read as follows.

::

    Startpoint: rx_flit[336] (input port clocked by clk)
                          605.0  839.6 ^ input external delay
         1    0.8   25.3   48.2  890.2 ^ hold2917/Y (HB3xp67_ASAP7_75t_L)
         1    2.5   50.5   42.0  932.2 ^ input303/Y (HB1xp67_ASAP7_75t_L)
                                 932.8   data arrival time
                                 928.8   data required time

The rx_flit input delay of 605 ps took the specification's 170 ps, which is
what remains after setup, derate, uncertainty and the register's offset from
the mean, and then let the timer take those a second time. The delay that
matches the specification's budget table is 440 ps outside, 40 ps of top
buffer and wire, and 35 ps of skew, 515 ps. The broadcast from the strip was
given 575 ps, since its register and up to 300 um of repeated wire take
under 400 ps at SS.

The runs are compared in the following table (ps, the flow's own reports).

================================== ========= ========= =========
Run                                Setup SS  Hold FF   Cells
================================== ========= ========= =========
R005, pins on M3 and M5            +0.3      +1.9      23,453
pins on M3                         -2.2      +0.5      23,628
and broadcast at 575 ps            -4.0      +2.1      n/a
and rx_flit at 515 ps              +11.0     +3.6      22,911
================================== ========= ========= =========

The last tile has 22,911 cells (4,925 um2) at 74.5% of the core after
routing, 70.7% at its first placement, 227 ps of mean insertion at SS
(259 ps derated late), 33 ps of register skew and a typical clock slew of
54 ps at the flops. The whole sign-off of this tile was then run (R009).
