r14: vcr_fast signed off at 1.0 GHz
===================================

Run r14 laid out the speed grade again from the clock tree on, with the
clock leaves bounded to a diameter of 40 um (the settings and scripts of
commit d86dd46) and the Vt recovery stage after the routed
repair. The whole sign-off run, ``signoff run signoff/vcr_fast.toml -j 10
--record``, took 18.1 minutes and gave SIGNOFF PASS at 1000 ps. Its figures
are the ``vcr_fast`` rows of ``signoff.csv``.

.. image:: r14-fast-overview.png

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 287 s
   PASS  slack        36 of 36 items passed, 452 s
   PASS  power        4 of 4 items passed, 758 s
   PASS  drc          3 of 3 items passed, 907 s
   PASS  ir           2 of 2 items passed, 945 s
   PASS  mutants      2 of 2 items passed, 1066 s
   PASS  clocks       16 of 16 items passed, 1078 s
   PASS  goals        10 of 10 items passed, 0 s
   figures: bench_rename_groups_per_cycle=0.9925 bench_restore_cycles=6 synth_cells=56057 die_area_um2=24186
            core_area_um2=22526 cell_area_um2=9437.2 wire_length_um=5.5131e+05 power_mw=90.074 period_ns=1
            setup_slack_ns=0.01368 hold_slack_ns=0.007625
   SIGNOFF PASS vcr_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS runs inside the predicate free list, from
``offer_valid_q[0]`` to ``free_count_q[5]`` (+13.7 ps), and the worst hold
path at FF from ``s_axi_wdata[0]`` into ``u_csr.write_data_q[0]`` (+7.6 ps).
The ``clk`` to ``aclk`` group keeps +42.0 ps to ``s_axi_wready``. The
project's own checks passed on the level: scan shift through all 40 chains
of the hand-off netlist (longest 368 flops), the four-state run, the
floorplan and scan check (55.5% of the core after placement), the target
check, the release pin order and the level's own pin table, and the cell
check of the routed DEF (no banned cell, SLVT 2.95%) with its failing
demonstration on the frozen design.

Vt recovery
-----------

The stage tried each of 7,282 SLVT cells at RVT and then at LVT, and kept
3,312 at RVT and 2,069 at LVT. Clock tree cells (84) kept their threshold.
The counts are of the routed standard cells, fill and taps left out, which
is the one count that every table of the speed grade uses.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the stage
     - After it
   * - SLVT cells, routed count
     - 7,366 of 67,308 (10.94%)
     - 1,985 (2.95%)
   * - standard-cell leakage at SS (flow)
     - 0.478 mW
     - 0.302 mW
   * - leakage at SS with the macros (flow, estimate)
     - 2.024 mW
     - 1.848 mW
   * - flow's setup at SS, hold at FF
     - -5.0 ps, +7.6 ps
     - -5.0 ps, +7.6 ps

The flow's setup figure is the ``rn_ready`` feedthrough, whose clock
pessimism run r13 explains. Sign-off's leakage at TT, 1.587 mW, is mostly
that of the macros' typical-only view.

Release 1.0 against the speed grade
-----------------------------------

Release 1.0 figures are those of the frozen design in run r08, the speed
grade's those of r14. Sign-off figures are at SS for setup and at FF for
hold, with the speed grade's parasitics extracted at +12% capacitance.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, frozen
     - ``vcr_fast``
   * - clock
     - 1111.1 ps
     - 1000 ps
   * - die
     - 311.04 x 77.76 um, 24,186.5 um2
     - the same
   * - cells after synthesis, placed and routed
     - 55,704, 65,735
     - 56,057, 67,308
   * - hold buffers, of them driving a macro input
     - 1,575, 11
     - 1,731, 22
   * - SLVT, routed count, before and after Vt recovery
     - 5.91%, no recovery stage
     - 10.94%, 2.95%
   * - wire length
     - 573 mm
     - 551 mm
   * - global route edges over the adjusted capacity
     - 23, none short of tracks
     - 3 in r13 and 1 in r14, all with free tracks
   * - setup slack at SS, hold slack at FF
     - +64.4 ps, +10.6 ps
     - +13.7 ps, +7.6 ps
   * - port register skew, sign-off's ``port_skew_ns``
     - 17.7 ps
     - 11.2 ps
   * - port registers from the mean arrival, the flow's own report
     - 15.3 ps
     - 8.9 ps
   * - clock slew at TT, registers (limit 60, this level's bar 55)
     - 53.8 ps
     - 32.3 ps
   * - macro clock leads over their feeding flops
     - 19.9 to 30.5 ps
     - 18.0 to 36.6 ps
   * - largest spread of a clock leaf's sinks
     - not reported
     - 40.9 um, no leaf joining groups over 40 um apart
   * - static drop, ``VDD`` and ``VSS``
     - 2.12%, 1.50%
     - 2.37%, 1.66%
   * - power, of it in the macros
     - 80.7 mW, 60.4 mW
     - 90.1 mW, 67.0 mW
   * - leakage at TT (sign-off)
     - 1.6 mW
     - 1.59 mW

Hold buffers
------------

Bounding the leaves took the hold buffers from 2,046 in r13 to 1,731, 156
more than release 1.0. Of the three transfers that r13 found behind most of
them, the epoch write data fell from 303 to 98 buffers and the restore
registers from 250 to 15, while the map write data rose from 178 to 194.
The largest groups now are ``u_map_store.write_data_q`` (194),
``u_epoch_store.merge_set_q`` (143) and the scan inputs of the pointer-table
rows (112). The bound cost 365 clock buffers.

Not done
--------

The worst paths of each group (``make worst-paths``) are not part of this
record. The drc windows of the level were those of sign-off's own draw. No
figure was taken at a period below 1000 ps.
