.. ===========================================================================
.. R004_top_clock_trial.rst   clock tree trial on the first outline
.. ===========================================================================

====================================
R004 Clock tree trial of the top
====================================

The top's tree was built on the first outline (``make cts-top``,
``make clock-report-top``) with the routed tile's views and its own clock
report. A BUFx24 beside the root multiplexer drives a 311 um trunk of
0.16 um M6 and M7 wire at double spacing along the north band to the strip's
centre. Two balanced spines reach four branch buffers in the band, each over
a pair of tile clock pins. The strip's tree hangs off a tap whose arrival was
balanced to the tiles' mean by five added stages. No clock cell stands over
a tile.

The insertion and skew at SS with estimated wires are listed in the
following table.

================================ ============ ============
Figure                           Value (ps)   Budget (ps)
================================ ============ ============
Multiplexer and root buffer      79.6         60
Root buffer to tile pin          166.1        290
Insertion to registers           493.4        650
Skew between tile pins           0.2          30
Skew inside a tile               63.6         60
Strip against tiles              5.5          30
Skew across all registers        93.8         120
================================ ============ ============

The limits of the specification (650 ps and 120 ps) are met. Two of the
budget's parts are over. The AO22x2 multiplexer takes 39 ps and the BUFx24
39 ps into the trunk, and the tile's own register spread is 63.6 ps (the
tile's derated early-to-late span). The excerpt below is from the report.

::

    [INFO CTS-0901]  Latency 150.6 - 174.5 ps, skew 23.9 ps, largest slew at a register 70.1 ps
    strip_balance: 5 stages added to 1, the strip's registers 5.5 ps after the tiles' (85.0 ps before)
    [INFO RSZ-0032] Inserted 4291 hold buffers.
    insertion to registers             493.4       650
    skew across all registers           93.8       120
    setup WNS (ps) 18.3 / hold WNS (ps) 10.7 (slow); setup 162.0 / hold 6.4 (fast)

The wide-wire rule was priced only in the session that made it, so the
estimate read 365 ps to a tile pin until the rule was made again in every
session that reads the trunk (245 ps after). Hold repair took 4,291 delay
cells, most on the rx_flit ports, whose minimum input delay counts from the
strip's early mean clock while the tiles capture on their own late clock.

This trial ran with the strip at DEPTH 4 and estimated wires. Not run:
routing of the trunk, extraction, shift-mode timing.
