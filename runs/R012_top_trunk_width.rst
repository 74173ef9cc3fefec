.. ===========================================================================
.. R012_top_trunk_width.rst   trial of a default-width clock trunk
.. ===========================================================================

=============================================
R012 Trial of a clock trunk at default width
=============================================

The routed top of R011 missed hold at sign-off by 22.8 ps at FF on the rx
paths into the tiles. Sign-off extracts every wire at its layer's default
width, so the trunk's 0.16 um wires were timed there as 0.032 um ones, and
the tile clock pins arrived about 25 ps later against the strip than in
the router's extraction, which reads the real widths.

This run tried a trunk that both extractions read alike: M6 and M7 at
their default width and twice the spacing, with a repeater at most every
80 um along the north band (three from the root buffer to the centre and
one on each run from the centre to a spine). The tree was built again from
the placed top (``make cts-top clock-report-top route-top report-top``).

The first route met hold but missed setup by 24.6 ps at SS on the same rx
paths. The tree's repair times the trunk on estimated wires, which put the
tile pins about 25 ps later than the routed trunk, and it padded the rx
paths with delay cells that the routed trunk does not need. The repair
after detailed routing was given ends short of setup as well as hold, to
be mended by resizing the delay cells in front of each end. Flat timing
through the tile's own netlist read those paths 11 ps shorter of setup
than the tile's view, so setup is mended up to 15 ps. One pass changed
3,953 cells on 3,600 ends.

::

    after_detail_route: pass 1, setup -24.6 ps, hold -5.6 ps, 3600 ends under 15.0 ps of setup or 2.0 ps of hold
    after_detail_route: pass 2, setup 10.8 ps, hold 2.3 ps, 17 ends under 15.0 ps of setup or 2.0 ps of hold

    signoff run signoff/banff_rtr.toml --only slack
    func SS setup +0.0191 ns, FF hold +0.0018 ns, TT setup +0.1184 ns, hold +0.0084 ns

The figures of both trunks are listed in the following table.

=============================== ============ ============ ============
Figure                          R011, wide   R012, thin   Limit
=============================== ============ ============ ============
Hold WNS, FF, sign-off          -22.8 ps     +1.8 ps      0
Setup WNS, SS, sign-off         +23.8 ps     +19.1 ps     0
Hold WNS, FF, router            +1.8 ps      +2.2 ps      0
Setup WNS, SS, router           +15.0 ps     +10.6 ps     0
Flat setup, SS                  +0.6 ps      +4.9 ps      0
Flat hold, FF                   +3.6 ps      +3.6 ps      0
Insertion to registers, SS      537.2 ps     605.7 ps     650 ps
Skew across all registers       117.4 ps     119.8 ps     120 ps
Skew between tile pins          10.5 ps      4.8 ps       30 ps
Router markers                  0            0            0
Cells (strip and bands)         60,485       64,295
=============================== ============ ============ ============

The thin trunk met sign-off's hold, but only by giving up clock quality to
suit an extraction that misreads the layout. It took 68 ps more insertion,
five more repeaters and 3,800 more cells, and left 0.2 ps of the skew
limit, against the wide trunk that the specification (section 8) and
design review R8 call for. The wide trunk was therefore kept, with the new
setup mending after detailed routing, and sign-off's hold figure on it
stands in signoff/pending as a fault of the sign-off extraction. The
router's extraction and flat timing stand in for it (R014).
