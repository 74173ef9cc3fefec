.. ===========================================================================
.. R020_top_strip_lag.rst   strip clock set later on extracted wires, attempt 3
.. ===========================================================================

================================================
R020 Strip clock set later on extracted wires
================================================

The port budgets count from the strip register nearest the mean clock
arrival, so an rx end into a tile gains exactly as much hold as that
register comes later. Under sign-off's extraction the tile pins of R018
came 7 to 10 ps later at FF and the strip's registers 4 to 5 ps later, so
the rx ends had about 3 ps less hold there than the router read. Under
sign-off's extraction the ends with the least hold had about 34 ps of
setup at SS, and the tx outputs at least 59.6 ps of hold, so the strip's
clock can come later by that amount without cost to either.

After detailed routing the strip's tap and last delay stage are sized on
the extracted wires so that the strip's registers come CLOCK_STRIP_LAG
(4 ps) later, which leaves the tiles' pins where R018 put them. The route
was restarted from R018's global route, with the same spines:

::

    after_detail_route: strip tap BUFx10_ASAP7_75t_L and clock_strip_8 BUFx6f_ASAP7_75t_L, strip registers 3.1 ps later (aim 4.0)
    after_detail_route: pass 3, setup 15.3 ps, hold 3.9 ps, 0 ends under 15.0 ps of setup or 2.0 ps of hold

    signoff run signoff/banff_rtr.toml --only slack
    FAIL  slack        36 of 37 items passed, 398 s
        fail pending/*: nothing fails under the pending row banff_rtr:slack: remove the row
    figures: period_ns=0.8 setup_slack_ns=0.019592 hold_slack_ns=0.000605

Every hold and setup item in both modes at FF, TT and SS passed, and the
only failure was the pending row with nothing under it, which was then
removed. The figures are listed in the following table, with sign-off's
extraction for the clock.

=================================== ============ ============ ========
Figure                              R018         R020         Limit
=================================== ============ ============ ========
Hold WNS, FF, sign-off              -0.12 ps     +0.6 ps      0
Setup WNS, SS, sign-off             +19.6 ps     +19.6 ps     0
Hold WNS, FF, router                +3.4 ps      +3.9 ps      0
Setup WNS, SS, router               +15.1 ps     +14.9 ps     0
Insertion, sign-off                 596.6 ps     597.5 ps     650
Skew, sign-off                      103.2 ps     103.2 ps     120
Port register offset, sign-off      22.0 ps      20.5 ps      30
Clock pin slew TT, sign-off         48.1 ps      48.1 ps      60
Tile pins, sign-off less router     +7.4..+11.3  +7.2..+11.3  1
=================================== ============ ============ ========

The trunk is accepted on sign-off's own slack, as the specification's
clocking section asks. The extractions still disagree by 7 to 11 ps at the
tile pins, against the 1 ps expected, and the derate part of the skew
(43.5 ps against its budget of 40) is over while the total is met; both
are listed open. No hold padding was added to the rx paths: the change is
two clock cells of the strip.
