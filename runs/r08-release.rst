r08: release 1.0
================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=10`` ran on a clean
checkout of commit 35fdec9. It removed both build folders, rebuilt the
frozen design from synthesis to GDS and its hand-off views, ran the ECO on
the rebuilt frozen database with its own views, and then ran the sign-off
command with the release bars and the project's own scripts on each. The
whole target took 36.3 minutes, and every one of its 13 steps passed.

.. code-block:: text

   SIGNOFF PASS vcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vcr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: 13 passed, failed: none

The ``record`` check passed on both (17 of 17 figures within 2% of
``runs/signoff.csv``, which runs r06 and r07 wrote). Every figure of both
runs equals that of r06 and r07, the simulation times aside, and the GDS of
both designs is the same file, byte for byte, as the one that the drc draws
of ``r09-drc-coverage.rst`` judged.

.. list-table::
   :header-rows: 1

   * - Step
     - Frozen design
     - ECO
   * - sign-off command, release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - scan shift through all 40 chains of the hand-off netlist
     - passed
     - passed
   * - four-state run, RTL and netlist
     - passed
     - passed (netlist)
   * - floorplan and scan check on the placed design
     - passed
     - not run, the ECO keeps the frozen placement of every kept cell
   * - setup and hold at +12% capacitance
     - passed, +24.0 ps and +7.8 ps (flow)
     - by the sign-off command itself
   * - SLVT, banned-class share, port skew
     - passed, with its failing demonstration
     - by the ECO's cell check and the sign-off command
   * - pin order against the integration notes
     - passed on the placed DEF
     - passed on the routed DEF
   * - bench with its assertions, and each assertion firing
     - passed, 14 of 14 cases caught
     - the same RTL
   * - ECO cell check, with its failing demonstration
     - not applicable
     - passed, 99.53% kept, no banned cell
   * - banned-cell list failing on a bad Liberty
     - not applicable
     - failed as it must

An earlier start of the release run, on commit 9d40280, was stopped
during the ECO's sign-off. A make left over from a start cancelled a
minute before had kept building in the same folder beside it, and the
report summary that both wrote lost its cell counts, so the target check
failed on it (``build/vcr/reports/summary.txt has no slvt_pct``). The run
above started from an empty folder with no other process in it.
