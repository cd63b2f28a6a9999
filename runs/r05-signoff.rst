r05: first whole sign-off run
=============================

``make signoff SIGNOFF_ARGS=--record`` ran on commit 1157d4a. It removed
``build/vcr``, rebuilt synthesis through GDS and the hand-off views, ran the
sign-off command whole at 12 cores, and then the project's own scripts. The
whole target took 14.5 minutes, of which the sign-off command took about
12. The verdict is SIGNOFF PASS.

.. image:: r05-signoff.png

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 64 of 43179 compare points rest on 20000 random cycles
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 52 of the die's 256 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS vcr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - setup slack, func at SS
     - +64.5 ps
   * - hold slack, func at FF
     - +5.0 ps
   * - setup slack, shift at SS
     - +1843 ps
   * - clock skew, port register skew (sign-off's ``port_skew_ns``)
     - 29.7 ps, 10.5 ps
   * - clock slew at TT, insertion delay
     - 37.8 ps, 241 ps
   * - power, of which macros, leakage
     - 80.4 mW, 60.4 mW, 1.6 mW
   * - static IR drop
     - 14.9 mV (2.12%)
   * - cells after synthesis, placed cells, registers
     - 55,704, 67,624, 13,629
   * - cell area, utilization
     - 9,426 um2, 57.2%
   * - DRC beyond the stock markers, router violations
     - 0, 0
   * - sustained rename rate, restore cycles
     - 0.9925 groups a cycle, 6

The project's own scripts passed: the scan shift through all 40 chains on
the hand-off netlist, the four-state run on the RTL and the netlist, the
floorplan and scan check, setup and hold at M1 to M7 capacitance +12%
(+21.3 ps setup at SS, +5.1 ps hold at FF), and the pin order of the
integration notes against the placed DEF. The check of the SLVT share
(5.1%, at most 32%), the banned-class share (0.52%, under 8%) and the port
register skew (11.3 ps, at most 20 ps) was added to ``make signoff`` after
this run and passed on its build.

The figures were written to ``runs/signoff.csv`` for the record check of
later runs. Eight mutants survive, within the bars: seven in the row finders
and row refill of the pointer table, and one in the same-cycle checkpoint
and release of a thread's only checkpoint. By reasoning, not by proof, the
first seven cannot change a port at 96 slots: with at most 96 live
checkpoints no map macro runs short of its 128 rows, so a row that is
skipped or lost is never missed. The drc
deck saw 52 of the 256 windows, the ``rtl`` check rests on random cycles
for 64 compare points in the free-count pipelines, and every figure through
a macro is an estimate, since the macro has only a typical view.
