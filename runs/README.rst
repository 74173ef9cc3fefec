.. ===========================================================================
.. README.rst   banff-rtr run table
.. ===========================================================================

=====================
banff-rtr runs
=====================

1. Run table
============

Every run that decided something is listed in the following table, newest
last. Slack figures are in picoseconds at the slow corner (SS) for setup and
at the fast corner (FF) for hold, from the flow's own report of the stage
reached, unless the stage is sign-off, whose figures are the sign-off
command's. Area is standard-cell area without
fill, decap or taps.

===== ========== ======= ================= ====== ===== ===== ======== ===== ========= =======
Run   Level      DEPTH   Stage reached     WNS    TNS   Hold  Overflow DRC   Area um2  Cells
===== ========== ======= ================= ====== ===== ===== ======== ===== ========= =======
R001  banff_tile 2 to 5  synthesis         n/a    n/a   n/a   n/a      n/a   3,272 (4) 16,311 (4)
R002  banff_tile 4       global placement  +31.3  0     +12.4 n/a      n/a   3,878     16,311
R003  banff_rtr  4       global route      -4.4   -4.4  -20.0 0        n/a   4,262     33,516
R004  banff_rtr  4       clock tree        +18.3  0     +6.4  n/a      n/a   n/a       n/a
R005  banff_tile 5       detailed route    +0.3   0     +1.9  1 edge   0     4,984     23,453
R006  banff_rtr  5       mutants (RTL)     n/a    n/a   n/a   n/a      n/a   n/a       n/a
R007  banff_rtr  5       clock tree        +23.6  0     +8.8  n/a      n/a   n/a       36,364
R008  banff_tile 5       detailed route    +11.0  0     +3.6  2 edges  0     4,925     22,911
R009  banff_tile 5       sign-off (whole)  +17.7  0     +3.6  n/a      0     4,925     22,911
R010  banff_rtr  5       mutants (RTL)     n/a    n/a   n/a   n/a      n/a   n/a       n/a
R011  banff_rtr  5       detailed route    +15.0  0     +1.8  0        0     7,336     60,485
R012  banff_rtr  5       detailed route    +10.6  0     +2.2  0        0     7,679     64,295
R013  banff_tile 5       sign-off (whole)  +17.7  0     +3.6  n/a      0     4,925     22,911
R014  banff_rtr  5       sign-off (whole)  +13.3  0     -30.4 0        0     7,236     57,699
R015  banff_tile 5       detailed route    +12.5  0     +4.0  2 edges  0     4,996     23,482
R016  banff_rtr  5       detailed route    +4.5   0     +2.0  48 edges 0     7,155     57,601
R017  banff_rtr  5       sign-off (whole)  +14.9  0     -26.9 n/a      0     7,155     57,601
R018  banff_rtr  5       slack (sign-off)  +19.6  0     -0.1  62 edges 0     7,324     59,724
R019  banff_rtr  5       slack (sign-off)  +19.6  0     -0.9  62 edges 0     7,324     59,724
R020  banff_rtr  5       slack (sign-off)  +19.6  0     +0.6  62 edges 0     7,324     59,724
R021  banff_tile 5       sign-off (whole)  +14.9  0     +2.8  n/a      0     4,996     23,482
R021  banff_rtr  5       sign-off (whole)  +19.6  0     +0.6  n/a      0     7,315     59,724
R022  banff_tile 5       sign-off (whole)  +16.8  0     +2.1  n/a      0     5,087     24,349
R022  banff_rtr  5       slack (sign-off)  +14.0  0     +0.5  n/a      0     7,396     60,448
R023  banff_tile 5       sign-off (whole)  +16.8  0     +2.1  n/a      0     5,087     24,349
R023  banff_rtr  5       sign-off (whole)  +14.0  0     +0.5  n/a      0     7,397     60,448
R024  banff_rtr  5       ECO (--only)      -310.8 n/a   +0.4  n/a      n/a   n/a       60,448
R025  banff_rtr  5       ECO (--only)      +13.8  0     +0.3  n/a      0     7,403     60,494
R026  banff_tile 5       sign-off (whole)  +16.8  0     +2.1  n/a      0     5,087     24,349
R026  banff_rtr  5       ECO (whole)       +13.8  0     +0.3  n/a      0     7,403     60,494
R027  banff_rtr  5       flat timing       n/a    n/a   n/a   n/a      n/a   7,397     60,448
R028  banff_rtr  5       ECO (--only)      -186.9 n/a   +3.5  n/a      0     n/a       n/a
R029  banff_tile 5       sign-off (whole)  +16.8  0     +2.1  n/a      0     5,087     24,349
R029  banff_rtr  5       sign-off (--only) +9.6   0     +2.7  n/a      0     7,588     62,423
R030  banff_rtr  5       slack (sign-off)  +11.4  0     +3.0  n/a      0     7,773     64,386
R031  banff_tile 5       sign-off (whole)  +16.8  0     +2.1  n/a      0     5,087     24,349
R031  banff_rtr  5       release (stopped) n/a    n/a   n/a   n/a      n/a   n/a       n/a
R032  banff_rtr  5       clock (sign-off)  n/a    n/a   n/a   n/a      n/a   n/a       n/a
R033  banff_rtr  2 to 5  bench (RTL)       n/a    n/a   n/a   n/a      n/a   n/a       n/a
R034  banff_tile 5       sign-off (whole)  +16.8  0     +2.1  n/a      0     5,087     24,349
R034  banff_rtr  5       sign-off (--only) -22.9  -129  +2.5  n/a      n/a   7,758     64,512
R035  banff_tile 5       sign-off (whole)  +16.8  0     +2.1  n/a      0     5,087     24,349
R035  banff_rtr  5       sign-off (whole)  +8.3   0     +2.5  n/a      0     7,757     64,512
R036  banff_tile 5       sign-off (whole)  +16.8  0     +2.1  n/a      0     5,087     24,349
R036  banff_rtr  5       sign-off (whole)  +8.3   0     +2.5  n/a      0     7,757     64,512
R037  banff_rtr  5       bench (RTL)       n/a    n/a   n/a   n/a      n/a   n/a       n/a
R037  banff_tile 5       sign-off (whole)  +16.8  0     +2.1  n/a      0     5,087     24,349
R037  banff_rtr  5       sign-off (whole)  -6.3   -32.5 +3.0  n/a      0     7,991     65,995
R038  banff_tile 5       sign-off (whole)  +16.8  0     +2.1  n/a      0     5,087     24,349
R038  banff_rtr  5       detailed route    -12.5  -138  +0.4  0        n/a   n/a       n/a
R039  banff_tile 5       sign-off (whole)  +16.8  0     +2.1  n/a      0     5,087     24,349
R039  banff_rtr  5       sign-off (whole)  -5.2   -5.2  +3.0  n/a      0     7,990     65,993
R039  banff_rtr  5       sign-off (--only) +3.6   0     +3.0  n/a      0     7,992     66,023
===== ========== ======= ================= ====== ===== ===== ======== ===== ========= =======

R012 was a trial of a thinner clock trunk and was not kept. R014's hold is
sign-off's, which reads the trunk at default width; the router's is +1.7 ps.
For R003, R007, R011, R012, R014, R016 and R018 to R026 (top) the area and cells are the strip's and bands' alone; the eight tiles are
macros. From R022 on the area and cells count the spare cells (600 a
tile, 1,248 at the top). R024's setup and hold are sign-off's on the
changed top, judged with ``--only``; its TNS was not recorded. R025's are
sign-off's on the top changed with 46 added cells, judged with ``--only``
without the four audit checks; its cells count the added ones. R001 gives the DEPTH 4 figures in the table and the others in its
record. The overflow of R005, R008, R015, R016 and R018 to R020 counts gcell edges over the derated capacity
that still have free physical tracks; detailed routing is clean on both. R027 compares flat timing,
extractions and timers by class of end on R026's layout, so its figures
are tables in the record. R028's figures are sign-off's on the trial patch
of candidate 1.4b, judged with ``--only slack``. R029's top figures are
sign-off's on candidate 1.4c without the four audit checks, in the working
tree; its tile row is the tile's ``--release`` run on the same tree.
R030's top figures are sign-off's slack on candidate 1.4d (``--only
slack,electrical``), built from an empty build folder in the working tree.
R031's tile row is its second run's ``--release`` sign-off in a clean
clone; its top row stands for three clean-clone runs of ``make signoff``
that were stopped on faults, with no top verdict. R032 compares the clock
figures of candidate 1.4d with the strip made 10 ps later, on sign-off's
extraction, and gives no slack of its own. R033 gives the top testbench's
figures at DEPTH 5, 4 and 2 before and after the four strip repairs.
R034's top row is sign-off's with ``--only``, without DRC, mutants and the
four audit checks, on the working tree's layout of commit f462021; its
tile row is the tile's ``--release`` run in the same tree.
R035's top row is sign-off's in the clean clone's ``make signoff`` (open
only on the four audit checks); its tile row is the tile's ``--release``
run in the working tree with the power-virus trace recorded again.
R036's rows are the sign-off of both levels in a whole clean-clone ``make
signoff`` of commit 7f57ffa that ended with status 0, on the same DEFs as
R035.
R037's bench row is the simulator's at DEPTH 5, 4 and 2 on the VC 0
repair; its tile row is the tile's ``--release`` run on its unchanged DEF,
and its top row the whole sign-off run in the working tree on the top laid
out again, which fails on slack (the TNS is sign-off's sum over the 11
ends that miss).
R038's tile row is the tile's ``--release`` run on its unchanged DEF; its
top row is the routed top with the port-register leaf step, timed on
sign-off's extraction by the timing ECO's first pass before its mends
(the TNS over the 72 ends under 3 ps); no timing ECO of it ended, and the
top's layout stays R037's.
R039's tile row is the tile's ``--release`` run on its unchanged DEF. Its
first top row is the whole sign-off run in the working tree on the top
with the DIM_MAP exception and without the single-register clock step
(layout E of the record), which misses setup at one strip end; its second
is sign-off's layout and timing checks with ``--only``, without the RTL
checks and the four audit checks, on the layout that ships (K).

RTL freeze is declared at commit ae2d93c, after R013 and R014 judged that
RTL at both levels. The outline at freeze is
the tile's 63.072 x 108.540 um and the top's 633.906 x 119.610 um
(75,822 um2). Release 1.1 changes rtl/ in one cell: the root clock
multiplexer is the low-threshold AO22x2 (R018). Release 1.2 changes no
RTL; the ECO's RTL change stands as a patch in eco/ (R024).

2. Records
==========

.. toctree::

   R001_sizing
   R002_tile_place
   R003_top_place
   R004_top_clock_trial
   R005_tile_route
   R006_mutants_yosys_reading
   R007_top_depth5_tree
   R008_tile_budgets
   R009_tile_signoff
   R010_mutants
   R011_top_route
   R012_top_trunk_width
   R013_tile_signoff
   R014_top_signoff
   R015_tile_tree_and_pins
   R016_top_grid_pairs
   R017_release
   R018_top_trunk_default_width
   R019_top_branch_balance
   R020_top_strip_lag
   R021_release_1_1
   R022_spare_cells
   R023_release_1_2
   R024_eco_credit_limit
   R025_eco_credit_limit_closed
   R026_release_1_3
   R027_flat_reference
   R028_spare_trial
   R029_release_1_4_candidate
   R030_release_1_4_candidate_d
   R031_release_1_4_attempts
   R032_strip_lag
   R033_strip_repairs_rtl
   R034_strip_repairs_layout
   R035_setup_closed
   R036_clean_clone_signoff
   R037_vc0_fairness
   R038_port_leaves_setup_repair
   R039_dim_map_exception
