.. ===========================================================================
.. R010_mutants.rst   mutant score of the top's bench
.. ===========================================================================

=====================================
R010 Mutants of the top's bench
=====================================

Once the clean design passed on the Yosys reading (R006), the mutant check
ran through and caught 20 of 30 mutants of the all-module draw, against 26
needed, and 17 of 20 of the control draw. Each survivor got a bench case
that follows from the interface document. The two runs are compared in the
following table.

=========================== ================= =================
Draw                        Before            After
=========================== ================= =================
all modules                 20 of 30          29 of 30
control logic               17 of 20          19 of 20
=========================== ================= =================

The new cases open every output VC alone and send to it from every input
VC allowed to ask for it, count grants for fairness (at most 25 grants of
an output VC for a requester that keeps asking, 15 seen on the RTL), stop
each output at DEPTH flits with credits held, write CREDIT_LIMIT just ahead
of a short reset, check the exact six-cycle latency of every probe, read
DIM_MAP back at value 7, and send stray body flits between packets on every
input VC. The ten runs take about 4.5 s together in Verilator.

Two mutants survive. One leaves a copy of an output's credit flag unloaded
for one cycle after PORT_ENABLE rises, which the remap procedure makes
invisible, since the output is idle and its counters equal the limit. The
other routes a head that waits behind a tail a cycle later. Neither changes
anything that the interface document fixes.

The tile's own mutant check still fails before any mutant: with no mutant
on, the bench reads zero data from tile 0 in cycle 14 on the tile as Yosys
reads it, and passes on the RTL in both simulators. It is not traced yet
and is listed in signoff/pending. The top's check draws over the tile's
modules as well.
