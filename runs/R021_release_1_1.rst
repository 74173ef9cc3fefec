.. ===========================================================================
.. R021_release_1_1.rst   release 1.1 run of make signoff from a clean clone
.. ===========================================================================

=====================================================
R021 Release 1.1 run: make signoff from a clean clone
=====================================================

Both levels were built from a clean clone at commit b2342b0 with an empty
build folder and an empty HOME, and judged at each level by the sign-off
command, then by the project's own checks (``make signoff``, 8 cores,
patience 2 at the top). Release 1.1's figures come from this run. The
top's layout is the one of R020, to the byte (its final DEF equals R020's).

1. How the run went
===================

``make signoff`` started at 21:49 UTC on 2026-12-22 and built both levels
in 19 minutes. The tile's sign-off then stopped at once with ``SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run
of your own``, because that commit's Makefile gave the tile ``--release``
together with ``--record``. The make went on to the top's sign-off and the
own checks as it should. In the same clone, on the same build and while
the top's run went on, the tile was judged by hand in two runs:
``signoff run signoff/banff_tile.toml -j 6 --record`` into the folder that
``make signoff`` uses, then ``--release`` into a folder of its own. The
Makefile was corrected afterwards (commit 1c58860): the tile's release run
now compares with the committed record.

The top's levels check had run before the tile's run existed and failed
with ``no run of its own has judged this GDS``. It was run again alone
(``--only levels``) once the tile's run had passed, and passed. The top's
run ended at 00:07 UTC; the own checks followed.

2. Verdicts
===========

The verdict lines of the tile are listed below, from its release run.

::

   signoff run signoff/banff_tile.toml -j 6 --record
   SIGNOFF PASS banff_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   signoff run signoff/banff_tile.toml -j 6 --release
   figures: synth_cells=18228 die_area_um2=6845.8 core_area_um2=6661.7 cell_area_um2=4995.9 wire_length_um=1.7379e+05
            power_mw=19.428 period_ns=0.8 setup_slack_ns=0.014943 hold_slack_ns=0.002847
   SIGNOFF PASS banff_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The verdict lines of the top are listed below.

::

   PASS  slack        36 of 36 items passed, 513 s
   PASS  power        4 of 4 items passed, 859 s
   PASS  ir           2 of 2 items passed, 1236 s
           drop/VDD 1.4735 % (at most 1.9), 9.28 mV at u_tile7
           drop/VSS 1.6698 % (at most 1.9), 10.5 mV at u_tile0
   PASS  mutants      3 of 3 items passed, 2709 s
   PASS  drc          3 of 3 items passed, 2936 s
   OPEN  sdc          0 of 1 items passed, 7747 s
   OPEN  exceptions   0 of 1 items passed, 7747 s
   OPEN  clocks       0 of 1 items passed, 7747 s
   OPEN  constrained  0 of 1 items passed, 7747 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail banff_tile: no run of its own has judged this GDS; see 'signoff help levels'
   figures: bench_head_latency_cycles=6 bench_uniform_throughput_pct=64 bench_peak_throughput_pct=100
            synth_cells=35386 die_area_um2=75821 cell_area_um2=7314.9 power_mw=186.6
            period_ns=0.8 setup_slack_ns=0.019592 hold_slack_ns=0.000605
   SIGNOFF FAIL banff_rtr (not signed off): 25 passed; failed: levels; open: clocks, sdc, constrained,
            exceptions; not applicable: frozen, antenna, faults, record

   signoff run signoff/banff_rtr.toml --only levels
   PASS  levels       1 of 1 items passed, 14 s

Every other check of the top passed as well (lock, rebuilt, size,
placement, structure, design, crossings, grid, equiv, macros, parasitics,
electrical, corners, bench, rtl, coverage, lvs, routing, gatesim, goals).
With levels passing, the top's state is SIGNOFF OPEN on the four audit
rows of signoff/pending, which timed out after 120 minutes as in R017. The
top's ``--release`` was not run, because those rows keep it from passing.

3. Figures
==========

The main figures are listed in the following table, against release 1.0.

=================================== ============ ============ ============
Figure                              R017         R021         Limit
=================================== ============ ============ ============
Top hold WNS, FF, sign-off          -26.9 ps     +0.6 ps      0
Top setup WNS, SS, sign-off         +14.9 ps     +19.6 ps     0
Tile hold / setup, sign-off         +2.8/+14.9   +2.8/+14.9   0
Flat setup SS / hold FF             +4.5/+4.2    +1.8/+4.2    0
Insertion, sign-off                 589.3 ps     597.5 ps     650
Skew, sign-off                      122.3 ps     103.2 ps     120
Port register offset, sign-off      35.4 ps      20.5 ps      30
Clock pin slew TT, sign-off         46.8 ps      48.1 ps      60
Multiplexer and root buffer         79.1 ps      54.3 ps      60
Top IR VDD / VSS, sign-off          1.466/1.664% 1.474/1.670% 1.9%
Tile's own IR VDD / VSS             0.233/0.245% 0.233/0.245% 0.5%
Each tile's worst VDD / VSS         1.700/1.909% 1.707/1.915% 2.4%
Power, power virus, SS              184.65 mW    186.60 mW
Tile power, own / router's virus    n/a          19.428/19.438 mW
Top mutants                         29/30, 20/20 30/30, 20/20 85%, 70%
Tile mutants, own bench             n/a          28/30, 20/20 85%, 70%
Cells, strip and bands              57,601       59,724
=================================== ============ ============ ============

Each tile's power at the top is 19.44 mW, set in the top's configuration
as the higher of the tile's power under its own power virus (19.428 mW,
sign-off) and under the router's (19.438 mW, ``make tile-power``); 155.52
mW of the 186.60 mW are the tiles'. The two tile mutants that the tile's
own bench alone does not catch are scan_en stuck low at two entries' clock
gates, which the scan_enable run of the tile's extra bench catches.

4. Own checks
=============

Every own check passed: floorplan (strip pins by direction 500 of 500),
equivalence of synthesis and layout at both levels (EQUIVALENT), scan
order and scan shift simulation, X propagation, flat timing (setup +1.8 ps
SS, hold +4.2 ps FF, shift met), clock figures (sign-off's extraction
judged, section 3; the tile pins 7.2 to 11.3 ps later there than in the
router's, against 1 ps expected, and the derate part of the skew 43.5 ps
against its budget of 40, both listed), tile IR (worst 1.707% VDD u_tile7,
1.915% VSS u_tile0, against 2.4%), throughput (DEPTH 2/4/5 = 60/64/64%),
hand-off (26 files, every view check passed), the tile virus trace check,
and tile power. The tile IR's per-level lines read the top against 1.7%
and the tile against 0.7%, the old shares, which that commit's script
still held (corrected in f863625). The script of f863625, run afterwards
on this run's sign-off IR results, passes every line against 1.9% and
0.5%, and drew the committed IR maps.

5. Not run or not judged
========================

- The top's sdc, constrained, exceptions and clocks checks ran into their
  time-outs; their stand-ins are the early run on the routed DEF in CI and
  ``make clock-figures``.
- The top's ``--release`` run was not made (section 2).
- The tile's sign-off was run by hand in the clone rather than by ``make
  signoff`` (section 1); the build, the commit and the folder are the run's.
- After the correction, the tile's part of ``make signoff`` was run from
  another clean clone at commit 8fd346a (``make place-tile report-tile``,
  then the tile's release run against the committed record): SIGNOFF PASS,
  28 passed. The corrected ``make signoff`` was not run whole.
