.. ===========================================================================
.. integration.rst   banff-rtr notes for chip integration
.. ===========================================================================

==============================
banff-rtr integration notes
==============================

1. Placement and pins
=====================

banff-rtr is a rectangle of 633.2 um by 119.6 um in this release (R007 in
runs/). Its eight tiles stand in one row with the control strip between
tiles 3 and 4, so the block is meant to sit along the die edge next to the
link controllers, with the local fabric on the same side.

The flit pins stand directly above (rx) and below (tx) the tile pins they
feed, all on M3 at a pitch of 0.121 um. Over tiles 0 to 3, bit b of every
port runs west to east in the order bit 0 of ports 0 to 7, then bit 1, and
so on. Tiles 4 to 7 are mirrored, so over them the order is reversed and bit
63 of the slice is westmost. The die pins of the bus rx{p}_flit or
tx{p}_flit bit 64k+b lie over tile k. Sideband, credit and reset pins stand
on the strip's north edge (inputs and rx credits) and south edge (tx
sideband and tx credits), scan inputs on the strip's north edge and scan
outputs on its south edge. clk, scan_clk, test_mode and scan_en enter at
the northwest corner.

The top uses metal up to M7 for signals. M8 and M9 carry supply only, with
pins under a 50 um checkerboard of VDD and VSS bumps over the whole outline.

2. Link partners
================

The link controllers and the local fabric must keep the timing of banff-rtr
interface, section 3.2: a credit one cycle or more after a flit is
captured, a flit one cycle or more after a credit is captured, and counters
that start at DEPTH = 5. They share rst_n with the router and follow the
reset rules of section 7 of that document, dropping every credit they hold.

The fabric sends configuration packets on VC 0 of the local port only, one
at a time, each after the response to the one before. Its data packets use
VC 1 and VC 2 of that port. The link remap procedure of section 6 must be run
at both ends of a link.

3. Clocks and test
==================

clk comes from the link controllers at 1.25 GHz and is balanced to them by
the router's insertion delay, 506 ps at SS to the registers (R007, before
routing of the top). scan_clk runs at 200 MHz and is selected by test_mode
at the root multiplexer beside the clock pins. test_mode and scan_en are
static in each mode. The 34 scan chains invert, because the kit's scan
flops have only an inverted output, and their order is written by
``make scan-order``.

4. Views
========

The tile's LEF and its Liberty views at SS, TT and FF are written from its
routed layout, each corner in its own session (``make abstract-tile``). The
top's views are written the same way from the routed top, with the tile's
view of each corner inside it (``make views-top``). The top's GDS holds the
tile's layout merged in (``make report-top``). Every view is written from
an SDC without a driving cell, so that the driver's delay is not counted
into every arc. The top's Liberty times only the paths outside the tiles,
as each tile's view gives them.
