.. ===========================================================================
.. R006_mutants_yosys_reading.rst   mutant check stopped before any mutant
.. ===========================================================================

==========================================
R006 Mutants stopped on the clean design
==========================================

``signoff run signoff/banff_rtr.toml --only mutants`` ended in ERROR after
119 s, before any mutant was drawn. The check first runs every bench run on
the RTL as Yosys reads it, and one run failed there, as the report says.

::

    ERROR mutants      0 of 1 items passed, 119 s
    with no mutant on, run test=config,cases=1 of banff_tb does not pass on the RTL as Yosys
    reads it: BENCH FAIL, after: ERROR cycle 878: packet 2 (in 3 VC 1, dest 2a) left on
    illegal tx1 VC 1

The same run passes on the RTL in both simulators, also from random start
values (``--x-initial unique``). In the failing run a write of NODE_ID
arrives on input 7 in cycle 872, together with a head for the new ID on
input 3. The head must wait for the write and leave on output 7, but in the
Yosys reading it left on output 1 in cycle 878, six cycles after arrival, so
the pause of head allocation did not act there.

Yosys reads the RTL correctly. The VC 0 decode in front of two registers
that sample the rx7 sideband pins (the pause copy in every input and input
7's capture flag) becomes plain assigns from the pins alone in the netlist
that Yosys writes, and the bench's Verilator build of that netlist computes
them once, at time 0, and never again. The four-state simulator runs the
same netlist and passes. The signals around the failure are listed in the following table.

====== ====================================== ============= ==================
Cycle  Signal                                 RTL           Yosys netlist
====== ====================================== ============= ==================
872    rx7 sideband, decoded VC 0 flag        fff019, 1     fff019, 0
873    input 7 capture flag, pause copy,      1, 1, 1       0, 0, 0
       heads held
874    VC request of the head on input 3      none          VC 1
====== ====================================== ============= ==================

The registers now take the raw pins and the decode follows them (commit
ae2d93c), so no logic stands between the pins and the registers that
sample them. The value seen in every cycle is unchanged: the trace of every
flit and credit is identical before and after in all ten runs, and the
path from the new registers has over 100 ps of slack. The mutant check then
ran through (1,898 s) and gave the result below.

::

    FAIL  mutants  1 of 2 items passed
    fail all: 66.667 % (at least 85), 20 of 30 caught (3 others proved equivalent, 1 set aside)

The control draw passed with 17 of 20. The ten survivors of the first draw
and three of the control draw are getting bench cases; the figure stands in
signoff/pending meanwhile. The exact trigger inside Verilator was not
reproduced in a small design, so it is not pinned down.
