.. ===========================================================================
.. R038_port_leaves_setup_repair.rst   The VC 0 repair's top closed again
.. ===========================================================================

=====================================================================
R038 Port-register leaves and the ECO's setup repair on the top
=====================================================================

The layout of the VC 0 repair (R037) missed two limits that R035's layout
met: setup at SS at 11 strip ends (-6.29 ps) and the port register offset
at FF (31.5 ps against 30). This run reads their causes on R037's final
database, adds layout steps that act on them, and lays the top out again
from the same netlist with them (commit 1694cae and the working tree after
it). Neither limit closed: the runs with the new steps did not give a
final database, and the steps are off in the flow that this record's
commit holds. The RTL, the netlist and the tile are unchanged.

1. Causes, read on R037's final database
========================================

Setup. The worst path runs from ``u_config.dim_port_q[0][4]`` through the
port map, the VC request and grant to ``g_input[0].u_input.active_q[1]``.
Of its -37.3 ps of skew, 8.7 ps is real: the launch register's leaf
(``clkbuf_leaf_124``, below branch ``clkbuf_3_4``) gives its late arrival
at 587.5 ps and the capture register's leaf (``clkbuf_leaf_35``, below
``clkbuf_3_1``) at 578.8 ps. The rest is the 5% derates on the 186 ps of
tree that the two do not share below the strip's tap. The path's wire runs
143 um for 22 um between its ends (the router's own report of failing
paths): from the configuration registers in the fence to the input's
route logic, back to the VC allocator in the fence and out to the input's
VC state again. The strip's leaves end 574 to 596 ps at SS, and its
branch means 580.4 to 589.8 ps.

Port register offset. At FF the mean over all registers lies 19.8 ps
after the strip's own mean, since the trunk's and the tiles' wires weigh
more against gates at FF than at SS. Thirteen strip port registers stood
more than 28 ps ahead of that mean, all below three leaves of branch
``clkbuf_3_4`` (``clkbuf_leaf_110``, ``_116`` and ``_122``): eight
``rx_credit_q`` of inputs 1, 2, 4 and 5 and five ``credit_ready_q`` of
outputs 3 and 7.

Measured and not taken, each on R037's final database with both corners:

- Balancing every branch and leaf of the strip's tree to the strip's mean
  by their sizes alone narrowed the leaves only from 576-599 to 577-596 ps
  and left setup at -15 ps, since a leaf's size moves its branch's other
  leaves by its input's load and the sizes give steps of 8 to 12 ps.
- The router's own tree repair on the routed top undid its one round
  (setup -29.6 ps, hold -22.7 ps after it).
- A later strip: 7.8 ps later at SS brought the port registers only 3.1 ps
  nearer at FF and cost the port paths into the tiles 7.8 ps of setup
  (+3.6 to -4.2 ps).
- A buffer in front of a port register's clock pin: it moved the register
  13 ps at FF and 28 ps at SS, and the paths that the credit registers
  start lost 19 ps of setup.
- A leaf's threshold voltage alone (LVT to RVT): 20 to 22 ps at SS for
  6 to 7 ps at FF.
- The laid-out repair's sizing (``repair_timing``) on R037's final DEF
  at the slow corner alone, aimed at 2 ps: setup from -6.3 to +1.9 ps with
  13 larger gates and 2 pin swaps, in 257 s. With both corners loaded, it
  made 2 steps in 5 minutes, where at one corner it had made 16 in 4.

2. Steps added
==============

- After detailed routing (``flow/banff_rtr/port_clocks.tcl``): a leaf of
  the strip's tree whose port registers lie more than CLOCK_PORT_OFFSET
  ahead of the tiles' mean at FF, on the router's extraction, takes the
  size and threshold voltage of its buffer that brings them within with
  the most setup on the paths at its registers. An empty CLOCK_PORT_OFFSET
  turns the step off, as the flow now stands.
- Timing ECO (``flow/banff_rtr/timing_eco.tcl``, ``timing_eco.mk``): a
  setup pass (mode ``setup``) times func mode at SS alone and runs the
  repair, aimed at TIMING_ECO_REPAIR_MARGIN, on the ends that chain mends
  leave; TIMING_ECO_REPAIR_KEEP_REGISTERS holds registers at their size
  and TIMING_ECO_REPAIR_ARGS adds options; a step that stops the repair
  keeps the changes made before it. The passes stand as before, func and
  shift in turn, and the repair is off (TIMING_ECO_REPAIR_SETUP=0).
- ``scripts/patch_drop.py`` drops a swap that the patch's legalization
  cannot place (DPL-0036) as it drops one that the router finds shut in;
  on the log of the first try below it dropped 15 register swaps, and on
  an extraction log, which names neither, it fails.

3. Layout
=========

Laid out from the same netlist with the leaf step at 29.5 ps, the routed
top had 2 port registers over the bound on the router's extraction, and
one leaf changed. On sign-off's extraction of the same DEF, the strip's
earliest port registers read 33.4 ps against 30.0 on the router's, so the
bound became 26 ps. With it, five leaves changed (``clkbuf_leaf_116``
BUFx8, ``_34`` BUFx10 RVT, ``_115`` BUFx10, ``_110`` BUFx8 RVT and
``_122`` BUFx8), the furthest port register's estimate fell from 30.0 to
25.5 ps on the router's extraction, and setup after routing read -21.8 ps
there (-18.5 ps on R037's routed top). On sign-off's extraction, before the
timing ECO, the strip read -12.53 ps at ``g_output[3].xbar_ctrl[10]``,
which a credit register of output 7 below the later ``clkbuf_leaf_116``
starts, and hold +0.36 ps at the input class.

The timing ECO on that DEF was tried six ways; none gave a final
database:

============================== ==========================================
Try                            Result
============================== ==========================================
repair at both corners, 3 ps,  no step reported after the first in 20
in func passes                 minutes; stopped
setup pass, repair at 3 ps     +1.84 ps on estimated wires (27 larger
                               cells); 5 larger registers were shut in
                               for the router and dropped, 15 more found
                               no place in the patch's legalization
                               (DPL-0036), and the stage stopped
setup pass, registers held     a buffering step stopped the session after
                               20 minutes (RSZ-0074, a tree from the
                               global routes that reached 1 of 5 pins)
setup pass, registers held,    -29.2 ps after 254 steps; stopped
sizes alone
setup pass, registers free,    the unplaceable register swaps dropped,
swaps that find no place       the strip read -28.94 ps after the first
dropped                        pass; stopped
func and shift passes, no      -6.72 ps after the first pass on estimated
repair, as R037                wires; the second pass's route stopped on
                               a placement check (DPL-0033, an overlap
                               that the log does not name)
============================== ==========================================

The flow of commit a4b0b62, with both steps off, laid the top out again
from synthesis in the working tree: its timing ECO made R037's passes
(351, 13, 53 and 13 changes in the first four) and its final DEF equals
R037's by checksum (f7b441c3…f0df), so R037's sign-off stands for it.
``.ci/run`` with an empty HOME in a fresh clone of commit 529ff83 ended
with status 0 (21:14 to 22:06 UTC) and gave the same top DEF.

4. Sign-off
===========

The tile's sign-off ran again on its unchanged layout, record and release
runs (``signoff run signoff/banff_tile.toml``), and gives SIGNOFF PASS: 27
passed in the record run, 28 with ``--release``, setup +16.8 ps, hold +2.1
ps and 20.989 mW, as in R037. No top sign-off was run: no layout of this
run met the two limits on sign-off's extraction before it, and the top
stays R037's.

The configuration registers (``dim_port_q``, 56) and the outputs' credit
registers (``credit_ready_q``, 48) launch the short paths. On R037's
final DEF and its extraction, with the wires as they stand, SDFHx4 cells
for them raise setup at SS from -6.30 to -2.59 ps (SDFHx2 -5.84, SDFHx3
-17.0 for the configuration registers), and the repair aimed at 3 ps with
registers held and sizes alone then gives +5.54 ps at the strip, the
worst end left being the tile pins' +3.45 ps, in 45 s
(``runs/R038_scripts/regsz2.tcl``). The ECO's held rows have no room for
the larger registers, so they would have to be sized before routing.

That was tried once (commit 1001343, with LAUNCH_REGISTERS set to those
registers, the leaf step at 26 ps and the ECO's setup passes with
registers held and sizes alone, in a build folder of its own). Global
placement took the 104 registers at SDFHx4, and the tree then came out
differently: the strip's balance took 7 stages where it had taken 6,
and stood 7.4 ps before the tiles' mean where it had stood 0.1 ps after.
After routing 452 of the 505 strip port registers lay over the leaf
step's bound and it changed 54 leaves, and setup read -47.4 ps on the
router's extraction (-18.5 ps on R037's routed top). The run was stopped
before its timing ECO; LAUNCH_REGISTERS stays empty.

The scripts of these measurements are kept in ``runs/R038_scripts/``.

5. Unchecked
============

- The leaf step's port register offset was read as an estimate on the
  router's and sign-off's extraction of the routed DEF, not with ``make
  clock-figures`` on a final database.
- The fence's size and place were not varied.
- Moving the configuration registers' clock earlier meets the port
  registers below the same leaf (``clkbuf_leaf_124`` holds a
  ``credit_ready_q`` and an ``rx_credit_q``), and was not tried.
