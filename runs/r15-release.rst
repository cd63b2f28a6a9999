r15: release 1.2
================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of commit
0c9aff7, in a folder with no other project beside it, with the make
include's 8 layout threads and 12 sign-off cores. It removed the four build
folders, rebuilt the frozen design, its ECO, the derivative ``vcr_compact``
and the speed grade ``vcr_fast`` from synthesis to GDS with their hand-off
views, and then ran the sign-off command with the release bars and the
project's own scripts on each. The whole target took 70.9 minutes (the four
builds 14 minutes, each sign-off run 12 to 15 minutes), and every
one of its 25 steps passed.

.. code-block:: text

   SIGNOFF PASS vcr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vcr_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS vcr_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vcr_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff: 25 passed, failed: none

The ``lock`` check had nothing to compare in that folder, which has no
locked copy beside it, and is not applicable there. ``signoff lock`` passed
in the project's own tree on the same locked files (LOCK PASS, 0 of 7
locked files missing or changed).

The ``record`` check passed on all four levels, 17 of 17 items each. Every
figure of the frozen design and the ECO equals that of run r08, every
figure of the derivative that of run r11, and every figure of the speed
grade that of run r14, the simulation times aside. The released levels gave
their released figures from the same target that builds the speed grade.
The frozen design's routed DEF is that of r06 and r08, byte for byte (its
sha256 begins 4bea61383848). The routed DEF of r14 was not kept, so the
speed grade's layout is shown equal to r14's by its figures, not byte for
byte. The layouts are those pictured in ``r06-overview.png``,
``r07-eco-overview.png``, ``r11-compact-overview.png`` and
``r14-fast-overview.png``.

.. code-block:: text

   vcr          setup_slack_ns=0.064434 hold_slack_ns=0.010601 power_mw=80.672 wire_length_um=5.7331e+05
   vcr_eco      setup_slack_ns=0.055933 hold_slack_ns=0.010383 power_mw=81.05  wire_length_um=5.7418e+05
   vcr_compact  setup_slack_ns=0.022899 hold_slack_ns=0.010837 power_mw=81.029 wire_length_um=5.4526e+05
   vcr_fast     setup_slack_ns=0.01368  hold_slack_ns=0.007625 power_mw=90.074 wire_length_um=5.5131e+05 period_ns=1

.. list-table::
   :header-rows: 1

   * - Step
     - Frozen design
     - ECO
     - ``vcr_compact``
     - ``vcr_fast``
   * - sign-off command, release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - scan shift through all 40 chains
     - passed, hand-off netlist, longest 371
     - passed, routed netlist, longest 371
     - passed, hand-off netlist, longest 367
     - passed, hand-off netlist, longest 368
   * - four-state run
     - passed, RTL and netlist
     - passed, netlist
     - passed, netlist
     - passed, netlist
   * - floorplan and scan check
     - passed, with its failing demonstration
     - not run, the ECO keeps the frozen placement
     - passed, against its own outline
     - passed, 55.5% of the core, with its failing demonstration
   * - setup and hold at +12% capacitance
     - passed (flow)
     - by the sign-off command
     - by the sign-off command, at its own extraction
     - by the sign-off command, at its own extraction
   * - targets
     - passed, with its failing demonstration
     - by the ECO's cell check
     - passed
     - passed
   * - pin order
     - passed, with its failing demonstration
     - passed on the routed DEF
     - passed, release order and own positions
     - passed, release order and own positions, with its failing demonstration
   * - cells
     - not applicable
     - ECO check passed, 99.53% kept, SLVT 5.91%; kit update passed
     - no banned cell, failing on the frozen design as it must
     - no banned cell, SLVT 2.95% of 67,308 routed cells, failing on the
       frozen design as it must
   * - bench with its assertions
     - passed, 14 of 14 cases caught
     - the same RTL
     - the same RTL
     - the same RTL

Each failing demonstration printed its ``FAIL`` lines on the damaged or
swapped copy, as it must, and the step passed. The bench with its
assertions ran its 12 tests once, in the frozen design's steps, since the
RTL is the same for all four levels.

The ``rtl`` check rests on 20,000 random cycles for 65 of 43,179 compare
points in the frozen design and the ECO, 64 in the derivative and 63 in the
speed grade, all in the free-count pipelines.

CI, ``.ci/run`` in a clean clone of da81a16 (release 1.2 with the records
of r15 and r16) and an empty ``HOME``, passed all 15 steps in 13 minutes 33
seconds, with the speed grade's four steps among them:

.. code-block:: text

   ci: fast-global passed in 71 s
   ci: fast-equiv passed in 19 s
   ci: fast-early passed in 94 s
   ci: fast-floorplan passed in 14 s
   ci: 15 passed, 0 failed
