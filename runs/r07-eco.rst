r07: the kit-update ECO
=======================

The kit update bans every xp33-drive cell of three or more inputs and
every AOI or OAI cell of six or more inputs in all three threshold
voltages, and raises M1 to M7 capacitance 12%. ``make eco`` derived both
from the installed kit and re-closed the frozen routed database of run
r06 (commit 598d246, the same layout as commit a118946 builds). The ECO's
sign-off run, ``make signoff-eco-command SIGNOFF_ARGS=--record`` on commit
a118946 at 6 cores, took 22.4 minutes and ended in SIGNOFF PASS.

.. image:: r07-eco-overview.png

The magenta squares mark the 650 cells that the ECO replaced or added,
drawn larger than they are. They lie in a few clusters, the largest beside
the middle map macro pair.

The banned list
---------------

``scripts/banned_cells.py`` read the SS Liberty of R, L and SL, judged each
cell by the drive in its name and the input pins in its Liberty, and found
the same names with the same inputs in the FF files. It prints:

.. code-block:: text

   banned class: xp33 drive, 3 or more inputs: 81 cells
     A2O1A1Ixp33, AOI21xp33, AOI222xp33, AOI22xp33, AOI311xp33, AOI31xp33,
     AOI321xp33, AOI32xp33, AOI331xp33, AOI332xp33, AOI333xp33, AOI33xp33,
     NAND3xp33, NOR3xp33, O2A1O1Ixp33, OAI21xp33, OAI222xp33, OAI22xp33,
     OAI311xp33, OAI31xp33, OAI321xp33, OAI322xp33, OAI32xp33, OAI331xp33,
     OAI332xp33, OAI333xp33, OAI33xp33 (each in R, L, SL)
   banned class: AOI or OAI, 6 or more inputs: 42 cells
     AOI222xp33, AOI321xp33, AOI322xp5, AOI331xp33, AOI332xp33, AOI333xp33,
     AOI33xp33, OAI222xp33, OAI321xp33, OAI322xp33, OAI331xp33, OAI332xp33,
     OAI333xp33, OAI33xp33 (each in R, L, SL)
   banned cells: 84 in all, 28 in each threshold voltage
   replacements: 81 of 84 banned cells, 3 without one

The three without a replacement are ``A2O1A1Ixp33`` in each Vt, which the
kit has in no other drive and no split of two cells covers; the update
stage stops if it ever meets one. The frozen design holds none of them,
and no xp33 cell of three inputs or more at all, because synthesis was
kept from that class from the start. ``make kit-update-fails`` shows the
script failing on a Liberty whose pin has no direction:

.. code-block:: text

   banned cells: FAIL: tests/cases/pin_without_direction.lib: the direction of NAND3xp33_ASAP7_75t_R/B can't be read (none)
   the banned cell list failed on tests/cases/pin_without_direction.lib, as it must

The raised extraction rules scale the coupling and fringe capacitance of
M1 to M7 by 1.12 and leave M8, M9 and the resistance tables alone. The
frozen layout extracted with both sets gives 109.7 pF and 122.9 pF of wire
capacitance on 67,206 nets, a ratio of 1.1200 on every net.

Cells
-----

``make eco-check`` compares the two routed DEFs, fill left out, and fails
on a banned cell left or under 85% of the frozen cells kept on their
master and place:

.. code-block:: text

   eco check: 68975 frozen cells and 69300 in the ECO, fill left out
   eco check: 68650 kept on their master and place (99.53%, at least 85.0% wanted)
   eco check: 325 replaced, 0 resized, 0 moved, 0 removed, 325 added
   eco check: replaced AOI322xp5_ASAP7_75t_R by AOI221xp5_ASAP7_75t_R: 255
   eco check: replaced AOI322xp5_ASAP7_75t_L by AOI221xp5_ASAP7_75t_L: 52
   eco check: replaced AOI322xp5_ASAP7_75t_SL by AOI221xp5_ASAP7_75t_SL: 18
   eco check: added AND3x1_ASAP7_75t_R: 255
   eco check: added AND3x1_ASAP7_75t_L: 52
   eco check: added AND3x1_ASAP7_75t_SL: 18
   eco check: SLVT 5.91% of 66060 cells, at most 32.0% allowed
   eco check: passed

Each ``AOI322xp5`` became an ``AND3x1`` feeding an ``AOI221xp5`` of the
same Vt, the outer cell keeping the instance's name and output net. The
repair at the raised capacitance found nothing to change, so no other cell
was resized or moved, and 1,250 nets were routed again. The sign-off
command's own count of the same change reads 325 cells added, 325 resized,
325 moved and 2,356 nets rerouted, because it takes each split cell that
kept its name as resized and moved. ``make eco-check-fails`` shows the
check failing on the frozen layout taken as the ECO and on a copy of the
ECO with three banned cells put back and a fifth of the cells moved (80.55%
kept).

Timing and the other targets
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, kit rules
     - Frozen, +12%
     - ECO, kit rules
     - ECO, +12%
   * - setup at SS, func (sign-off)
     - +64.4 ps
     - +56.0 ps
     - not run
     - +55.9 ps
   * - hold at FF, func and shift (sign-off)
     - +10.6 ps
     - +10.4 ps
     - not run
     - +10.4 ps
   * - setup at SS, func (flow)
     - +26.4 ps
     - +24.0 ps
     - +26.4 ps
     - +24.0 ps
   * - hold at FF, func (flow)
     - +7.9 ps
     - +7.8 ps
     - +7.9 ps
     - +7.9 ps
   * - macro clock lead (flow)
     - 19.9 to 30.5 ps
     - 20.3 to 33.2 ps
     - 20.0 to 30.6 ps
     - 20.3 to 33.3 ps

The frozen design at +12% is timed on r06's sign-off parasitics with every
capacitance raised 12% (``r06-paths.txt``), and the ECO at +12% is the
ECO's own sign-off extraction with the raised rules. The ECO was not run
through sign-off at the kit's own rules. The flow's figures are pessimistic
against sign-off's, as in every run so far, because the flow times with
both corners loaded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (r06)
     - ECO (r07)
     - Limit
   * - port register skew, sign-off's ``port_skew_ns``
     - 17.7 ps
     - 20.5 ps
     - 30 ps
   * - clock skew
     - 34.1 ps
     - 35.9 ps
     - reported
   * - clock slew at TT
     - 53.8 ps
     - 59.0 ps
     - 60 ps
   * - static IR drop, VDD and VSS
     - 2.12%, 1.50%
     - 2.12%, 1.50%
     - 3% per rail
   * - power
     - 80.67 mW
     - 81.05 mW
     - reported
   * - cell area, placed cells
     - 9,367 um2, 65,735
     - 9,386 um2, 66,060
     - reported
   * - SLVT share of the routed cells
     - 5.91%
     - 5.91%
     - 32%
   * - DRC beyond the stock markers, router violations
     - 0, 0
     - 0, 0
     - none

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 196 s
   PASS  slack        36 of 36 items passed, 281 s
   PASS  corners      14 of 14 items passed, 281 s
   PASS  clocks       16 of 16 items passed, 796 s
   PASS  ir           2 of 2 items passed, 924 s
   PASS  drc          3 of 3 items passed, 1168 s
         note: the deck ran on 52 of the die's 256 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 281 s
   PASS  mutants      2 of 2 items passed, 1335 s
   SIGNOFF PASS vcr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``[frozen]`` table holds ports, pin shapes, pin order, outline and
clock tree to the frozen layout, with 0 changes in each. The project's own
scripts passed on the ECO: the scan shift through all 40 chains and the
four-state run on its netlist, and the pin order of the integration notes
against its DEF.

Weaknesses
----------

- Clock slew at TT is 59.0 ps of the 60 ps allowed, the narrowest margin
  of the ECO. It sits at a pointer-table leaf (``clkbuf_leaf_2__014452_``)
  whose eight flops lie in two groups 60 um apart on 139 um of wire, so the
  capacitance rise falls on it in full. The frozen design has 53.8 ps there.
- At +12% the macro clock leads reach 33.3 ps, 3.3 ps past the planned
  band, because the feeding flops' own clocks arrive later. Hold at the
  macro inputs and setup on the write paths stay met.
- The swap of a banned cell for an allowed one of the same function was
  not exercised on this design, which holds none, only on a copy with 13
  cells swapped to banned masters by hand; that test is not committed.
- The drc deck ran on 52 of the 256 windows here; the further draws are
  recorded with the release.
- Every figure through a macro rests on its typical-only view and is an
  estimate.
