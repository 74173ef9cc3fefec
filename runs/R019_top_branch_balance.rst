.. ===========================================================================
.. R019_top_branch_balance.rst   branch buffers sized to the tile pins, attempt 2
.. ===========================================================================

=================================================
R019 Branch buffers sized on the extracted wires
=================================================

In R018 the one hold end that sign-off reads short lies behind u_tile1,
whose pin pair came latest (336.4 ps at SS in the router's extraction,
against 333.8 ps for tiles 6 and 7). Each ps that a tile pin comes later
costs about 0.6 ps of hold on the rx paths into that tile, so this run
sized the four branch buffers again after detailed routing, as the spines
are sized, choosing among BUFx10, BUFx12f, BUFx16f and BUFx24 the sizes that
bring the eight pins closest together.

The sizing found no size of clock_branch_01 that brought tiles 0 and 1
earlier, because a larger buffer loads the west spine as much as it gains.
It set clock_branch_67 to BUFx16f, which moved tiles 6 and 7 2 ps later:

::

    after_detail_route: branches BUFx12f_ASAP7_75t_L, BUFx12f_ASAP7_75t_L, BUFx12f_ASAP7_75t_L, BUFx16f_ASAP7_75t_L, tile pins within 1.1 ps (2.7 before)

    OPEN  slack        34 of 36 items passed, 418 s
        fail hold/func/FF: -0.000855 ns (at least 0), rx6_flit[410] to u_tile6/rx_flit[410]; 6 of 17947 endpoints miss
        fail hold/shift/FF: -0.000762 ns (at least 0), rx6_flit[410] to u_tile6/rx_flit[410]; 4 of 17947 endpoints miss
    figures: period_ns=0.8 setup_slack_ns=0.019606 hold_slack_ns=-0.000855

The figures are listed in the following table.

=============================== ============ ============ ========
Figure                          R018         R019         Limit
=============================== ============ ============ ========
Hold WNS, FF, sign-off          -0.12 ps     -0.86 ps     0
Hold ends missing, sign-off     1            6            0
Setup WNS, SS, sign-off         +19.6 ps     +19.6 ps     0
Tile pin spread, SS, router     2.7 ps       1.1 ps
=============================== ============ ============ ========

A tighter spread by later pins costs hold, so the sizing was not kept, and
R018's layout stands. The routing was restarted from R018's global route;
nothing else changed.
