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
the pause of head allocation did not act there. The two readings of the
strip's RTL differ, which would also show up in simulations of the netlist.
The cause is being traced in the strip's RTL.
