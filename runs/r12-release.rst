r12: release 1.1
================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12`` ran on a clean
checkout of commit 4cfeef4, in a folder with no other project beside it.
It removed the three build folders, rebuilt the frozen design, its ECO and
the derivative ``vcr_compact`` from synthesis to GDS with their hand-off
views, and then ran the sign-off command with the release bars and the
project's own scripts on each. The whole target took 60.2 minutes, and
every one of its 19 steps passed.

.. code-block:: text

   SIGNOFF PASS vcr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vcr_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS vcr_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff: 19 passed, failed: none

The ``lock`` check had nothing to compare in that folder, which has no
locked copy beside it, and is not applicable there. It passed in the
project's own tree (``signoff lock``) and runs in CI on every landing.

The ``record`` check passed on all three levels. Every figure of the frozen
design and the ECO equals that of run r08, the simulation times aside, and
the frozen design's routed DEF is the same file, byte for byte, as r08's.
Every figure of the derivative equals that of run r11, whose routed DEF it
also repeats byte for byte.

.. list-table::
   :header-rows: 1

   * - Step
     - Frozen design
     - ECO
     - ``vcr_compact``
   * - sign-off command, release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - scan shift through all 40 chains of the hand-off netlist
     - passed
     - passed
     - passed
   * - four-state run
     - passed, RTL and netlist
     - passed, netlist
     - passed, netlist
   * - floorplan and scan check, with its failing demonstration
     - passed
     - not run, the ECO keeps the frozen placement
     - passed, against its own outline
   * - setup and hold at +12% capacitance
     - passed (flow)
     - by the sign-off command
     - by the sign-off command, at its own extraction
   * - SLVT, banned-class share, port skew
     - passed, with its failing demonstration
     - by the ECO's cell check
     - passed, no banned class allowed
   * - pin order
     - passed, with its failing demonstration
     - passed on the routed DEF
     - passed, release order and own positions
   * - cells
     - not applicable
     - ECO check passed, 99.53% kept
     - no banned cell, failing on the frozen design as it must
   * - bench with its assertions
     - passed, 14 of 14 cases caught
     - the same RTL
     - the same RTL

The ``rtl`` check rests on 20,000 random cycles for 65 of 43,179 compare
points in the frozen design and the ECO, and for 64 in the derivative.

CI, ``.ci/run`` in a clean clone of 4cfeef4 with the locked files beside it
and an empty ``HOME``, passed in 11 minutes 52 seconds with its four new
steps for the derivative (global placement 76 s, equivalence 19 s, early
sign-off 92 s, floorplan check 16 s):

.. code-block:: text

   ci: compact-global passed in 76 s
   ci: compact-equiv passed in 19 s
   ci: compact-early passed in 92 s
   ci: compact-floorplan passed in 16 s
   ci: 11 passed, 0 failed
