.. ===========================================================================
.. R032_strip_lag.rst   the strip made later after routing, against the clock figures
.. ===========================================================================

=================================================================
R032 A later strip against the port register offset, and the tile
=================================================================

Candidate 1.4d (R030) misses one clock figure on sign-off's extraction
(``make clock-figures``, with the working tree's sign-off of parasitics
and the tile's ``--release`` run): the port register offset at FF is 30.2
ps against 30, at u_ctrl.g_input[5].u_input.rx_fields_q[7], and the skew
across all registers is 119.7 ps of 120. The strip's registers come about
20 ps before the mean of all registers at FF (strip mean 321.7 ps, all
342.1 ps), and its earliest leaves (clknet_leaf_65, 62 and 61 of the strip's
tree, registers of input 3) set the skew's early end at 481.6 ps at SS.

1. Tile
=======

``signoff run signoff/banff_tile.toml --release`` in the working tree of
commit 137e7a3 gave SIGNOFF PASS, 28 passed (setup +16.8 ps, hold +2.1 ps,
19.483 mW); the tile is unchanged since R023.

2. The strip 10 ps later
========================

The strip's lag after routing (CLOCK_STRIP_LAG, the strip tap and its last
stage sized on the extracted wires) went from 4 to 10 ps at SS; the sizing
reached 11.0 ps (strip tap BUFx8, last stage BUFx6f). On the flow's routed
top, before the timing ECO, sign-off's extraction gave:

============================= ========= =========== ======
Figure (ps)                   1.4d      lag 10      Limit
============================= ========= =========== ======
insertion, SS                 601.4     601.5       650
skew, all registers, SS       119.7     113.3       120
port register offset, SS      22.7      16.4        30
port register offset, TT      27.9      23.6        30
port register offset, FF      30.2      27.4        30
clock pin slew, TT            48.8      48.8        60
============================= ========= =========== ======

The clock figures were met, but the timing ECO could not meet the tile
pins' targets. The lag moves the port budgets' reference register later by
the full lag at SS and by about 0.4 of it at FF, so the window of an end
into a tile pin (its hold at FF and setup at SS together) shrinks by about
0.6 of the lag. After its third pass the stage left rx_flit[87] of tiles
0, 4, 5 and 7 and rx_flit[310] of tile 4 short, at hold +4.6 ps against
6.0 with setup +10.7 ps against 10.5 (func, both corners loaded), and the
run was stopped. The lag went back to 4 ps.

3. The strip 6 ps later, with the setup targets at 10.2 ps
==========================================================

The second attempt took the lag to 6 ps (reached 6.1 ps: strip tap BUFx10,
last stage BUFx4f) and the timing ECO's setup targets from 10.5 to 10.2 ps,
since the stage's worst ends agree with sign-off's within 0.01 ps (R030);
the hold targets stayed, because the flat run reads the tile pins' hold
3.6 ps below sign-off's on 1.4d. On the flow's routed top sign-off's
extraction gave insertion 601.4 ps, skew 118.0 ps, port register offset
21.0, 26.7 and 29.5 ps at SS, TT and FF, and TT clock-pin slew 48.8 ps: the
clock figures were met. The timing ECO, after three passes, left u_tile1's
rx_flit[308] at hold +3.93 ps at FF against its target of 6.0, with setup
+10.24 ps at the tile pins, which the flat run would read below +2 ps, and
the run was stopped. The lag and the targets went back to 4 ps and 10.5
ps.

4. What limits it
=================

The port register offset needs about 0.7 ps more at FF, and a later strip
gives it only by narrowing the tile pins' windows: two attempts, at 10 and
6 ps of lag, met the clock figures and left tile-pin ends short of hold. The strip's earliest
leaves hold input 3's registers, while the worst port register is input
5's rx_fields_q[7], so lifting only those leaves would mend the skew's
margin but not the offset. The miss stays open, listed in the README and the
integration notes.
