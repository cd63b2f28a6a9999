r06: scan chains by clock leaf, macro clock leads, and the worst paths
======================================================================

Run r05 met every target, but with 3,339 hold buffers and macro clock leads
of 20.5 to 53.7 ps against the planned 20 to 30 ps. Of the hold buffers,
2,576 drove a scan input directly. The scan order had been fixed after the
first global placement, before the clock tree existed, so neighbours in a
chain often hung on different clock leaves, and every such hop needed its
hold made up by buffers. The macro clocks were all built 45 ps early at SS,
which leaves each macro's lead to the skew of its own feeding flops and to
the corner.

Two changes to the clock tree stage fixed both at their cause. The chains
are now stitched a second time once the tree is built, from whole clock
leaves (see the *Jawor-VCR specification*, section Scan chains). Each macro
clock gate is then sized, in size and threshold voltage, to bring its
macro's lead over the macro's own feeding flops into the band at both SS
and FF, first on the placed estimate and again on the extracted wires of
the routed design (section Clock tree). The hold at the macro inputs comes
from that lead: 11 hold buffers drive macro write inputs, where r05 had
none, on the write ports whose lead at FF now lies near the band's low end.

``make signoff SIGNOFF_ARGS=--record`` ran on commit 598d246 from an empty
build folder. It took 16.8 minutes with the sign-off command at 10 cores,
and the verdict is SIGNOFF PASS. The project's own scripts passed, the
scan shift through all 40 chains of the hand-off netlist among them.

.. image:: r06-overview.png

.. code-block:: text

   PASS  bench        16 of 16 items passed, 408 s
   PASS  mutants      2 of 2 items passed, 815 s
   PASS  slack        36 of 36 items passed, 313 s
   PASS  clocks       16 of 16 items passed, 808 s
   PASS  drc          3 of 3 items passed, 662 s
   PASS  lvs          7 of 7 items passed, 176 s
   PASS  ir           2 of 2 items passed, 734 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS vcr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (1157d4a)
     - r06 (598d246)
   * - hold buffers
     - 3,339
     - 1,575
   * - of which driving a scan input directly
     - 2,576
     - 222
   * - driving a flop's data input directly, or logic
     - 314
     - 925
   * - driving a macro input directly
     - 0
     - 11
   * - placed cells
     - 67,624
     - 65,735
   * - cell area
     - 9,426 um2
     - 9,367 um2
   * - power, of which macros
     - 80.39 mW, 60.41 mW
     - 80.67 mW, 60.41 mW
   * - wire length
     - 520 mm
     - 573 mm
   * - hold slack at FF, func and shift
     - +5.0 ps, +5.0 ps
     - +10.6 ps, +10.6 ps
   * - setup slack at SS, func and shift
     - +64.5 ps, +1843 ps
     - +64.4 ps, +1843 ps
   * - macro clock lead at SS
     - up to 53.7 ps
     - 23.8 to 30.5 ps
   * - macro clock lead at FF
     - 20.5 to 41.4 ps
     - 19.9 to 27.2 ps
   * - scan chains (39 on ``clk``, 1 on ``aclk``)
     - up to 348 flops, and 67
     - 327 to 371 flops, and 67
   * - clock skew, port register skew (sign-off's ``port_skew_ns``)
     - 29.7 ps, 10.5 ps
     - 34.1 ps, 17.7 ps
   * - clock slew at TT
     - 37.8 ps
     - 53.8 ps
   * - mean ``clk`` and ``aclk`` arrival at SS
     - 235.0 ps, 241.2 ps
     - 235.8 ps, 243.7 ps
   * - mean ``clk`` and ``aclk`` arrival at FF
     - 143.4 ps, 148.6 ps
     - 144.1 ps, 150.1 ps

The macro leads and the hold buffer counts come from the flow's reports of
the routed design (``final/reports/func/macro_clocks.rpt``) and from its
DEF, the rest from the sign-off command's figures. Of the 48 leads (24
clocks at two corners), 46 lie in the band, map macro 0's read clock at FF
(19.9 ps) and map macro 1's write clock at SS (30.5 ps) just outside it:
the final rerouting of the resized gates moved them by under 1 ps. The two
trees stay matched at both corners, ``aclk`` 7.9 ps after ``clk`` at SS and
6.0 ps at FF. The earlier statement that ``aclk`` arrived about 15 ps early
at FF was wrong: r05's own figures give 6.2 ps late at SS and 5.2 ps late
at FF.

The hold buffers left are mostly on functional paths with little logic
between flops, and most were added at global routing to lift about 50
endpoints from 0 to the 5 ps margin. The restitched chains are longer in
wire, 53 mm more in all, because a band of leaves is taller than a band of
flops. Clock slew rose to 53.8 ps of the 60 ps allowed at TT: the slowest
macro clock gates (``ICGx2`` and ``ICGx2p67DC``) drive their macro's clock
pin with the slowest edge in the block. Both stay within their limits and
are left as they are.

Worst paths
-----------

``make worst-paths`` timed the routed design of this run on the sign-off
run's own parasitics, one session a mode and corner, and agrees with the
sign-off command's worst slack in every mode and corner to 0.01 ps. The
excerpt is in ``r06-paths.txt``: for each group the five worst setup paths
at SS in func with their cell and wire delay, the share of their load that
is wire and their slack with every capacitance raised 12%, the worst hold
path of each group at FF, the ten worst hold paths at FF in func and shift,
and the worst path of each group in full.

.. list-table::
   :header-rows: 1

   * - Group
     - Worst setup slack at SS
     - At +12% capacitance
     - Wire share of the load
   * - Restore bus, read registers to restore registers
     - +713.6 ps
     - +696.1 ps
     - 90%
   * - Restore bus, restore registers to ``rs_``
     - +205.9 ps
     - +189.3 ps
     - 65%
   * - Free-list next state
     - +97.9 ps
     - +72.5 ps
     - 39%
   * - SRAM outputs into flops
     - +530.7 ps
     - +512.5 ps
     - 83%
   * - Flops into SRAM inputs
     - +399.9 ps
     - +380.8 ps
     - 54%
   * - ``rn_ready`` port to port
     - +64.4 ps
     - +63.3 ps
     - 14%
   * - ``br_`` inputs
     - +236.9 ps
     - +226.2 ps
     - 85%
   * - ``rob_`` inputs
     - +281.3 ps
     - +261.5 ps
     - 94%
   * - ``clk`` to ``aclk``
     - +73.4 ps
     - +71.9 ps
     - 57%
   * - ``aclk`` to ``clk``
     - +223.6 ps
     - +177.8 ps
     - 79%

The restore bus spends 290 ps in cells from the restore register to the
north edge, most of it in the register's own clock-to-output into 15 fF of
wire, and loses 11 to 17 ps at +12%. The free-list next state is a path of
about 24 cells and 22 ps of wire from the ROB release registers, so it is
bound by logic and loses 10 to 31 ps at +12%, the most of any group for its
size. The SRAM read paths spend 240 ps in the macro's clock-to-output
(an estimate, from its typical-only view) and 230 ps in cells, and the
write paths 500 ps in the recovery state decode to the read enables of the
epoch macros, whose 80 fF net is the largest single load. The ``rn_ready``
path is five cells and almost no wire, so the kit update costs it 1 ps,
while the ``br_`` and ``rob_`` inputs are mostly wire to their port
registers and lose 10 to 20 ps. Between the clocks, the reset synchronizer
to the AXI ready outputs binds, with little wire, and the aclk to clk paths
through the error register decode lose up to 46 ps. The worst hold paths,
in both modes, are the AXI address inputs into their port registers at
+10.6 ps.

Not checked here: the paths at TT and shift at SS are used only for the
comparison with the sign-off figures, and every path through a macro rests
on the macro's typical-only timing view and is an estimate.
