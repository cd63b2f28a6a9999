r03: first routed layout and the first sign-off groups
======================================================

The flow ran from synthesis to GDS on commit 43bc114 (``make final``, 8
threads, 2 minutes), with the clock tree, repair at SS and FF, global and
detailed routing, fill and a repair stage on extracted wires. Sign-off then
ran every group but the function checks (``signoff run signoff/vcr.toml
--only logic,timing,layout,decks,project``, 8 cores, 12.5 minutes).

Timing, clocks, electrical, equivalence with the synthesized netlist and
the RTL, structure, crossings, placement, grid, routing, power and IR drop
passed. The drop was 14.9 mV (2.13%) against the 3% limit, at 81.0 mW of
which 60.4 mW are the twelve macros.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  drc          2 of 32 items passed
         fail gds/cells: 407106 cells differ between the GDS and the database:
         FILLER_101_1002 (FILLER_ASAP7_75t_R) is not at its place in the GDS ...
         fail rule/LIG.LISD.S.9A: 100045 of 'Min. vertical spacing between LIG and GATE ...'
   FAIL  lvs          1 of 3 items passed

The GDS merge read the DEF with the technology LEF alone, so KLayout made
every master a dummy macro without a size, and every flipped instance (FS,
FN and S) was drawn off its site by its own height, over the row below. The
overlapping cells broke the front-end rules and made the GDS differ from the
database. The merge now reads the cell and macro LEFs as well and stops on a
master that no LEF defines (r04).

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
   * - setup slack, func at SS (sign-off)
     - +55.3 ps
   * - hold slack, func at FF (sign-off)
     - +7.2 ps
   * - clock skew, port register skew (sign-off's ``port_skew_ns``)
     - 26.0 ps, 10.6 ps
   * - clock slew at TT
     - 32.4 ps
   * - power, macros
     - 81.0 mW, 60.4 mW
   * - static IR drop
     - 2.13%
   * - DRC rules beyond the stock markers
     - 181,282 markers
   * - router violations
     - 0

Not run: the function group (bench, coverage, mutants, gate-level
simulation), which was still being built.
