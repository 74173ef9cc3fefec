.. ===========================================================================
.. README.rst   metal-only ECO stage of the top
.. ===========================================================================

=========
ECO stage
=========

1. Design
=========

A late change of the top is made on its routed base as a gate-level patch,
an odb script that connects spare cells' pins to new nets and moves inputs
of base cells onto them. The patch is written by its generator from the
base's netlist and DEF and committed with it. Only the patch's nets are
routed, on M2 to M5, in a session that holds every other net as fixed
special wiring, and their wiring is then spliced into the base DEF, so that
the clock trunk, the tiles' pins and M6 to M9 keep their base wiring. The
spare groups and the rules a patch keeps are those of the banff-rtr
integration notes, section 10 (Spare cells).

The stage's steps are make targets in ``eco/layout.mk`` and, for a change
of function, ``eco/eco.mk``. They are listed in the following table in the
order that they run.

====================== ========================================================
Target                 Step
====================== ========================================================
``eco-source``         the checkout copied with the change's RTL and test
                       patches, each applied without offset or fuzz
``eco-bench``          the copy's model tests and bench runs
``eco-synth``          the copy's RTL synthesized as the base was
``eco-base``           the base DEF, copied once, against the sha256 of its
                       release record
``eco-gates``          the patch written again by its generator and compared
                       with the committed one
``eco-route``          the patch's nets routed alone, and the splice
``eco-gds``            the spliced DEF merged with the kit's and the tile's GDS
``eco-spef``           extraction of the spliced DEF, with its netlist
``eco-handoff``        netlist, DEF, GDS, SPEF and the base's LEF of the
                       changed top
``eco-clock-figures``  clock figures of the changed top under both extractions
``eco-tile-ir``        each tile's worst IR drop on the changed top
====================== ========================================================

The change is chosen by variables, given on make's command line. Their
defaults are the spare-mix trial.

========================= ===============================================
Variable                  Default
========================= ===============================================
``ECO_PATCH``             ``tests/cases/spare_trial/gates.tcl``
``ECO_GENERATOR``         ``tests/cases/spare_trial/gate_patch.py``
``ECO_GENERATOR_OPTIONS`` ``--avoid spare_c009``
``ECO_BASE_SUMS``         ``runs/R028_spare_trial.rst``
``ECO_RTL``               none
``ECO_TESTS``             none
``ECO_NEW_TESTS``         none
========================= ===============================================

A change of function also gives ``ECO_RTL``, ``ECO_TESTS`` and the bench
runs that its test patch adds (``ECO_NEW_TESTS``), and its sign-off
configuration then reads the patched copy's design description and the
netlist of ``eco-synth``. ``eco-source`` fails without a patch to apply.

2. Spare-mix trial
==================

The trial rebuilds the credit-limit refusal and byte 2's correction of
release 1.4 from the strip's spare cells alone, with the same function as
the RTL, and cuts the base's own refusal out of the registers that read it.
It tests the stage in CI, and ``signoff/banff_rtr_eco.toml`` signs the
patched top off against the unchanged design and its synthesized netlist.

``make eco-trial-check`` writes the patch again, routes and splices it, and
then checks its exact effect with ``scripts/check_eco_patch.py``:

- every pin that the patch names is on the patch's net in the spliced DEF,
  and no spare input that it names stays on a tie net,
- every base input that it names has left its old net,
- every net that it names has one driver and at least one load,
- the nets whose terminals or wiring changed, and the route's own list,
  are exactly the patch's nets (each pin's old and new net),
- no DEF component was added, removed, moved or resized.

The patched netlist is then proved against the unchanged RTL as
``equiv-top-layout`` proves the base's, and its scan chains are shifted as
in ``scan-sim-top``. ``make eco-trial-fault`` must fail three times: on a
patch that wires nothing, on the patch with the two select inputs of the
AO22 at its first moved byte-2 entry swapped (the proof against the RTL
fails), and on the patch with the spacing rule of the clock net nearest its
spares widened by 15 tracks (the route's rule spacing check). A spare input
put on its tie changes the function only on a refused write, and its proof
ran out of time, so the function fault swaps selects, which differ in
reset. The route fences a ruled net's held wires, and with 12 tracks or
fewer the router keeps clear of the fence, so the spacing check only
catches a fence that the router had to cross.
