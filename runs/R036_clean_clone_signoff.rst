.. ===========================================================================
.. R036_clean_clone_signoff.rst   whole clean-clone make signoff, status 0
.. ===========================================================================

==========================================================
R036 A whole clean-clone ``make signoff`` with status 0
==========================================================

R035's clean-clone run ended with status 2 on the tile's power-virus trace,
which was recorded again after it. R036 is ``make signoff`` in a fresh
clone of commit 7f57ffa with an empty build folder, from 05:03 to 08:01 UTC
on 2026-12-25. It ended with status 0. The commits after 7f57ffa change the
protocol models, the CI target that checks them, the CI entry point and
documents, none of which ``make signoff`` reads.

1. Results
==========

The clone's final DEFs equal the working tree's by checksum (top
1fbb6078…d710, tile e821fec9…dd15), so every layout figure is R035's. The
verdict lines of the run are listed below.

.. code-block:: text

   SIGNOFF PASS banff_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   OPEN  sdc          0 of 1 items passed, 7713 s
           error run: openroad had not finished after 120 minutes ...
   SIGNOFF OPEN banff_rtr (not signed off): 25 passed; open: clocks, sdc, constrained, exceptions; not applicable: lock, frozen, antenna, faults, record

The figures are listed in the following table.

============================== ============ =========================
Figure                         R036         Limit
============================== ============ =========================
top setup at SS                +8.3 ps      at least 0
top hold at FF                 +2.5 ps      at least 0
tile setup / hold              +16.8 / +2.1 at least 0
                               ps
top power                      184.84 mW
tile power                     18.706 mW
IR drop at the top             1.47% VDD,   2.4% a rail (top 1.9%)
                               1.67% VSS
worst tile IR (make tile-ir)   1.733% VDD   2.4%
                               (u_tile7),
                               1.894% VSS
                               (u_tile0)
clock insertion, SS            603.0 ps     650 ps
skew, all registers            115.4 ps     120 ps
port register offset, FF       29.7 ps      30 ps
clock pin slew, TT             48.9 ps      60 ps
flat hold, func / shift        +2.9 / +3.0  at least 0
                               ps
head latency                   6 cycles     at most 7
uniform, 4-flit packets        63%          at least 60%
power virus                    100%         100%
============================== ============ =========================

Every own check passed: the floorplan check and its fault case, the
equivalence of both levels, scan order and shift simulation of both
levels, X propagation, throughput, the top's views, ``make handoff`` and
its fault case, ``tile-virus-check`` ("tests/tile_virus/banff_tile_virus.hex
is what the router's power virus gives"), the tile's power, the limit
tests on release 1.2 and the repair tests on e1569b9 (each failing as it
must), the tile's scan gate, the clock figures, ``make tile-ir`` and the
flat timing. The tile's drop inside ``make tile-ir`` is now the run's own,
on the recorded trace (0.260% VDD, 0.228% VSS), so the worst tile figures
differ from R035's by up to 0.016 points.

2. Not run or not met
=====================

- The four audit checks of the top timed out after 120 minutes, as in
  R021, R023, R026 and R035 (``tool:`` rows in ``signoff/pending``), so
  the top's ``--release`` run is not made.
- Setup at SS is +8.3 ps, under the +10 ps that the timing ECO aims at
  for a release.
- Which mean clock arrival the port register offset's 30 ps counts from
  is not settled (README, section 3).
- The lock check is not applicable in the clone, which stands outside the
  folder that holds the locked limits.
