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

Worst path of each group
------------------------

``make worst-paths`` timed both designs on the parasitics of the release
run r15 (``r15-paths-vcr.txt`` and ``r15-paths-vcr_fast.txt``, written by
``scripts/path_groups.py``). The frozen design's routed DEF there is the
one of r06 and r08, byte for byte (its sha256 begins 4bea61383848); the
speed grade's repeats every figure of r14 (the ``record`` check of r15).
The frozen design is timed at the kit's capacitance and, in brackets, on
the same parasitics raised 12%; the speed grade's extraction carries the
raised capacitance already. Setup at SS in ``func``, hold at FF in ``func``,
slack in ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, release 1.0, frozen
     - Setup, ``vcr_fast``
     - Hold, release 1.0
     - Hold, ``vcr_fast``
   * - restore_read: map read registers to restore output registers
     - +713.6 (+696.1 at +12%), ``u_map_store.read_q[57]`` to ``u_restore_if.map_q[57]``
     - +682.2, ``u_map_store.read_q[217]`` to ``u_restore_if.map_q[217]``
     - +21.5
     - +17.5
   * - restore_output: restore output registers to ``rs_`` ports
     - +205.9 (+189.3), ``u_restore_if.map_q[192]`` to ``rs_map[192]``
     - +177.1, ``u_reset_sync.reset_n_q`` to ``rs_valid``
     - +63.4
     - +57.7
   * - free_list: into the free vectors, candidates, offers and free counts
     - +66.3 (+56.0), ``u_vec`` bank 7 ``free_q[17]`` to its ``free_count_q[4]``
     - +13.7, ``u_pred.offer_valid_q[0]`` to ``u_pred.free_count_q[5]``
     - +20.1
     - +17.0
   * - sram_read: macro outputs into flops
     - +530.7 (+512.5), epoch macro 3 to ``merge_set_q[227]``
     - +365.9, epoch macro 2 to ``merge_set_q[153]``
     - +138.7
     - +153.5
   * - sram_write: into macro inputs
     - +399.9 (+380.8), ``u_recovery.state_q[3]`` to epoch macro 0 ``ren_in``
     - +291.3, ``u_recovery.first_q`` to epoch macro 0 ``ren_in``
     - +17.2
     - +17.9
   * - rename_ready: ``rn_`` inputs to ``rn_ready``
     - +64.4 (+63.3), ``rn_ckpt`` to ``rn_ready[1]``
     - +43.8, ``rn_vec_valid[0]`` to ``rn_ready[0]``
     - +31.8
     - +36.8
   * - branch_input: from ``br_`` inputs
     - +236.9 (+226.2), ``br_mispredict``
     - +147.7, ``br_ckpt[0]``
     - +26.8
     - +16.7
   * - rob_input: from ``rob_`` inputs
     - +281.3 (+261.5), ``rob_pred_id[13]``
     - +171.5, ``rob_vec_id[14]``
     - +25.0
     - +17.1
   * - core_to_bus: ``clk`` to ``aclk``
     - +73.4 (+71.9), ``u_reset_sync.reset_n_q`` to ``s_axi_awready``
     - +42.0, ``u_reset_sync.reset_n_q`` to ``s_axi_wready``
     - +30.0
     - +36.0
   * - bus_to_core: ``aclk`` to ``clk``
     - +223.6 (+177.8), ``u_csr.write_word_q[7]`` to ``u_csr.error_q[1]``
     - +72.3, ``u_csr.write_word_q[1]`` to ``u_csr.error_q[6]``
     - +36.8
     - +37.6

The free-list group held only the free vectors and the candidates until
this record, and missed the speed grade's worst path, which starts at an
offer register and ends in the predicate list's pipelined free count. It
now holds the offer registers and the free counts too, and release 1.0's
worst path in it moves from +97.9 ps into a free vector (``r06-paths.txt``)
to +66.3 ps into a bank's free count. At 1000 ps the count pipelines set the
slack, and the rename inputs into the free vectors follow at +21.7 ps. The
worst hold path of all, +7.6 ps from ``s_axi_wdata[0]``, lies in no group.

Hold buffers
------------

Bounding the leaves took the hold buffers from 2,046 in r13 to 1,731, 156
more than release 1.0. Of the three transfers that r13 found behind most of
them, the epoch write data fell from 303 to 98 buffers and the restore
registers from 250 to 15, while the map write data rose from 178 to 194.
The largest groups now are ``u_map_store.write_data_q`` (194),
``u_epoch_store.merge_set_q`` (143) and the scan inputs of the pointer-table
rows (112). Most of them lie between registers behind different clock
gates. The bound cost 365 clock buffers.

Not done
--------

The drc windows of the level in this run were those of sign-off's own draw;
run r16 adds further draws. No figure was taken at a period below 1000 ps.
