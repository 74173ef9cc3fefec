.. ===========================================================================
.. R002_tile_place.rst   first placement of the tile
.. ===========================================================================

====================================
R002 First placement of the tile
====================================

The tile was synthesized at DEPTH 4, floorplanned at 68% from its
synthesized area with scan flops counted (58.4 by 100.7 um), scan-swapped,
placed and stitched into four chains of 2,080 flops (``make place-tile``,
37 s from clean on 8 threads).

The slow-corner timing with placement parasitics is listed in the following
excerpt.

::

    tns max 0.00
    wns max 0.00
    worst slack max 31.28
    worst slack min 12.44
    rd_ctrl_q[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  715.02  683.73   31.28 (MET)

Every worst path runs from a port to its capture flop. A port buffer drives
11 to 13 fF of wire and the scan flop's setup is 60 ps. The outline gives a
die of 555 by 111 um at 5.01:1 with a 40 um strip, which R003 later widened.

Not run at this stage: clock tree, routing, sign-off.
