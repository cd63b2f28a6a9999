r18: vcr_lp signed off at 72.1 mW
=================================

Run r18 is the first layout of the power-recovery level ``vcr_lp``, with the
RTL, scripts and settings of commit 8c5b3a3 (the layout's inputs are
unchanged up to 9a52759, at which the sign-off ran). It was judged at global
route, routed to GDS, given a power run of its own
(``signoff run signoff/vcr_lp.toml --only power``, 72.1 mW) and then the whole
sign-off run, ``signoff run signoff/vcr_lp.toml -j 10 --record``, which took
20.4 minutes and gave SIGNOFF PASS with ``power_mw`` at 72.1 mW against the
goal of at most 77.0 mW. Its figures are the ``vcr_lp`` rows of
``signoff.csv``. No second attempt was needed.

.. image:: r18-lp-overview.png

.. code-block:: text

   sha256 a436b41c2a81c6c564214514296c6fc715d6736b21491ae09abdf935832c1ca5  build/vcr_lp/final/vcr.def
   sha256 95db73b4668a41c42886478d21eda14afe1d27e76b6f35ca66d9911830f29f12  build/vcr_lp/final/vcr.gds

   PASS  equiv        6 of 6 items passed, 184 s
   PASS  slack        36 of 36 items passed, 432 s
   PASS  coverage     3 of 3 items passed, 729 s
   PASS  gatesim      24 of 24 items passed, 821 s
   PASS  drc          3 of 3 items passed, 857 s
   PASS  power        4 of 4 items passed, 885 s
   PASS  ir           2 of 2 items passed, 1004 s
   PASS  rtl          7 of 7 items passed, 1083 s
   PASS  mutants      2 of 2 items passed, 1142 s
   PASS  clocks       16 of 16 items passed, 1214 s
   PASS  goals        11 of 11 items passed, 0 s
   figures: bench_rename_groups_per_cycle=0.9925 bench_restore_cycles=6 synth_cells=58813 die_area_um2=24186
            core_area_um2=22526 cell_area_um2=9954.7 wire_length_um=6.138e+05 power_mw=72.1 period_ns=1.1111
            setup_slack_ns=0.037479 hold_slack_ns=0.007791
   SIGNOFF PASS vcr_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Global route
------------

At global route the flow's timing on the routed estimates kept -0.3 ps of
setup after its repair, on the rename input ``rn_vec_valid[5]`` into the
vector offers' valid bits, and +5.7 ps of hold at FF. Eight gcell edges
exceeded the adjusted capacity by one track each, all with free tracks, and
1,592 hold buffers stood in the design. The worst path into a new gate's
enable kept +45.6 ps. The flow's timing reads the rename paths 20 to 45 ps
worse than sign-off, as in the earlier levels, so the layout went on to
detailed routing unchanged. The routed design kept +12.5 ps of setup and
+7.8 ps of hold in the flow's own timing, with no router violation. The
power of the workload needs the routed and extracted layout, so it was
first taken there.

Where the power went
--------------------

``make power-breakdown`` on the sign-off run gives the split below against
the ECO of release 1.0 (run r17). The macros' clocks fell by 5.0 mW, the
register clock pins by 4.4 mW, and the clock tree and the new gates rose by
0.2 mW. Of the 8.95 mW saved, the plan expected about 9.45 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO of release 1.0 (r15 layout, r17)
     - ``vcr_lp`` (r18)
   * - ``power_mw`` on the workload run
     - 81.05 mW
     - 72.10 mW
   * - ``clock_power_mw``
     - 5.58 mW
     - 5.80 mW
   * - ``sequential_power_mw``
     - 9.88 mW
     - 5.54 mW
   * - ``combinational_power_mw``
     - 5.19 mW
     - 5.33 mW
   * - ``macro_power_mw``, with 30.0 mW of allowance
     - 60.41 mW
     - 55.43 mW
   * - ``leakage_power_mw``
     - 1.60 mW
     - 1.64 mW
   * - macro write clocks, read clocks (own split)
     - 23.99 mW, 4.83 mW
     - 20.57 mW, 3.26 mW
   * - register clock pins (own analysis)
     - 8.23 mW
     - 3.87 mW
   * - epoch macros' write clock running, of cycles
     - 90.5% each
     - 51.0, 54.9, 68.4, 71.3, 74.1 and 82.0%
   * - epoch macros' read clock running, of cycles
     - 30.8% each
     - 10.2 to 27.3%
   * - map macros' write and read clocks running
     - 70.3 to 77.5%, 2.5%
     - 70.3 to 77.5%, 2.5%
   * - cells after synthesis, placed and routed
     - 55,704, 66,060
     - 58,813, 70,780
   * - registers, behind clock gates (``make gated-registers``)
     - 13,629, 7,502 behind 129 gates
     - 14,211, 12,398 behind 465 gates
   * - hold buffers (``make hold-buffers``)
     - 1,575
     - 1,901
   * - SLVT share, routed count
     - 5.91%
     - 9.31%
   * - wire length
     - 574,176 um
     - 613,798 um
   * - overflow at global route
     - incremental, not reported (r07)
     - 8 edges over the adjusted capacity, all with free tracks
   * - setup at SS, hold at FF (sign-off)
     - +55.9 ps, +10.4 ps
     - +37.5 ps, +7.8 ps
   * - port register skew, sign-off's ``port_skew_ns`` at SS
     - 20.5 ps
     - 14.5 ps
   * - port register skew from the mean arrival, the flow's own report
     - 17.5 ps
     - 15.5 ps
   * - clock latency at SS (sign-off's ``clock_latency_ns``)
     - 250 ps
     - 359 ps
   * - clock slew at TT
     - 59.0 ps
     - 34.8 ps
   * - static drop, ``VDD`` and ``VSS``
     - 2.12%, 1.50%
     - 1.76%, 1.42%

By unit, the epoch store fell from 20.79 to 16.28 mW, the pointer table from
4.97 to 3.19 mW and the pool from 3.69 to 1.41 mW. In the level's own
activity run (``make LEVEL=vcr_lp activity``) the pool's slot gates were
open in 4.9% of cycles, the pointer table's in 3.1%, the row groups in 12.0%
and each flag row in 1.25%, and the epoch macros skipped 8 to 45% of their
writes and 7 to 67% of their walk reads.

Worst paths
-----------

``make worst-paths`` timed both routed designs on their sign-off runs'
parasitics, one session a mode and corner, and gave sign-off's worst slack
in every session. The excerpts are ``r18-paths-vcr_lp.txt`` and
``r18-paths-vcr_eco.txt`` (the ECO on its release run r15).

=================  ==============  ========  ========  ==================================================================
Check              Group           ECO       vcr_lp    Worst path of ``vcr_lp``
=================  ==============  ========  ========  ==================================================================
setup at SS        restore_read      +696.4    +721.2  u_map_store.read_q[111] to u_restore_if.map_q[111]/D
setup at SS        restore_output    +188.8    +203.1  u_restore_if.map_q[211] to rs_map[211]
setup at SS        free_list          +55.9     +37.5  rn_vec_valid[5] to u_free_list.u_vec.offer_valid_q[3]/D
setup at SS        sram_read         +512.5    +402.3  u_epoch_store.g_macro[2].u_sram.u_macro rdata_out[62] to u_epoch_store.merge_set_q[190]/D
setup at SS        sram_write        +379.0    +118.5  u_recovery.state_q[4] to u_epoch_store.g_macro[1].u_sram.u_macro ren_in
setup at SS        rename_ready       +63.3     +63.5  rn_vec_valid[1] to rn_ready[0]
setup at SS        branch_input      +226.9    +204.3  br_ckpt[3] to br_ckpt_q[3]/D
setup at SS        rob_input         +262.3    +233.3  rob_vec_id[1] to rob_vec_id_q[1]/D
setup at SS        core_to_bus        +72.0     +61.8  u_reset_sync.reset_n_q to s_axi_arready
setup at SS        bus_to_core       +176.9    +189.2  u_csr.rdata_q[8] to scan_out[15]
setup at SS        gate_enable       +150.6     +79.7  rn_ckpt to u_ckpt_pool.g_slot[46].u_slot_gate.u_icg/ENA
hold at FF         restore_read       +22.1     +21.8  u_map_store.read_q[88] to u_restore_if.map_q[88]/D
hold at FF         restore_output     +64.9     +65.2  u_restore_if.map_q[44] to rs_map[44]
hold at FF         free_list          +20.1     +17.4  scan_in[6] to u_free_list.u_pred.g_bank[0].u_bank.free_count_q[1]/SI
hold at FF         sram_read         +135.8    +141.1  u_map_store.g_macro[4].u_sram.u_macro rdata_out[14] to u_map_store.read_q[270]/D
hold at FF         sram_write         +19.9     +16.3  u_map_store.write_address_q[14] to u_map_store.g_macro[2].u_sram.u_macro waddr_in[0]
hold at FF         rename_ready       +31.9     +41.4  rn_thread to rn_ready[0]
hold at FF         branch_input       +28.0     +19.3  br_ckpt[2] to br_ckpt_q[2]/D
hold at FF         rob_input          +26.3     +17.8  rob_pred_id[6] to rob_pred_id_q[6]/D
hold at FF         core_to_bus        +30.2     +39.3  u_csr.groups_q[31] to u_csr.rdata_q[31]/D
hold at FF         bus_to_core        +37.8     +56.5  u_csr.bvalid_q to u_csr.write_taken_q/D
hold at FF         gate_enable        +93.9     +66.7  u_ptr_table.port_b_free_q[4] to u_ptr_table.g_rows[4].g_group[1].u_group_gate.u_icg/ENA
=================  ==============  ========  ========  ==================================================================

The new gates cost the macro write group most: the epoch macros' read
enables now pass a 96-to-1 select of the row's flags, which took that group
from +379.0 to +118.5 ps. The merge register's mask took 110 ps from the
macro read group. The worst path of the design stays in the free list, from
a rename input into the vector offers' valid bits, 18 ps lower than the ECO's
worst. The rename input ``rn_ckpt`` reaches the pool's slot gates through
the acceptance of the group, at +79.7 ps.

Hold buffers
------------

The level needs 1,901 hold buffers, 326 more than the 1,575 of release 1.0,
and they take 0.16 mW. ``make hold-buffers`` counts them by the pin that each
chain ends at. The largest groups are the epoch write data (299, against 62
in the ECO), the shadow maps (212, against 147), the restore output
registers (161, against 152), the flags' scan inputs (113, a new group) and
the merge register (94). The flags sit behind 96 gates of six flops each, so
that most scan hops between flag rows cross from one gate's leaf to
another's. The growth of the epoch write data group was not traced path by
path. Hold was repaired at its cause as the
flow does it for every level (scan chains stitched again by clock leaf,
macro clock leads); no leaf bound was tried, because the tree already
switches in every cycle and all hold buffers together take 0.16 mW.

Checks of the project
---------------------

The project's own checks passed on the level: the scan shift through all 40
chains of the hand-off netlist (longest 385 flops), the four-state run on
the level's RTL and netlist, the floorplan and scan check (57.3% of the core
after placement) with its failing demonstration, the target check with its
failing demonstration, the release pin order and the level's own pin table,
the cell check of the routed DEF (no banned cell, SLVT 9.31%) with its
failing demonstration on the frozen design, the bench with both assertion
files and every listed case reached, the 30 damaged-RTL cases, and the
activity check with its two damaged cases. The equivalence of the placed
netlist with the level's RTL passed in 22 s.

Not checked or weak
-------------------

- The macro clocks lead their feeding flops by 18.3 to 46.8 ps in the
  flow's report, outside the planned 20 to 30 ps, with hold and setup at
  the macros met.
- The power was taken on the routed layout only, since the power check
  needs extracted wires. At global route the attempt was judged by timing and
  congestion.
- Sign-off's mutant check leaves nine survivors within its bars, among them
  six in the new RTL. Eight are answered by the level's assertions in ``make
  LEVEL=vcr_lp bench-assertions-fail``, which the sign-off bench can't run.
  Survivor 3 (a row finder's bit of row 117) can't be reached at ``POOL`` =
  96 and stays listed. Survivor 110 is caught only in two cycles in which the
  wrong row is never used.
- The sign-off ran with the checkout's ``tb/vcr_lp_assertions.sv`` and
  activity probe as they stood at 9a52759; both were extended afterwards, and
  the release run repeats every check on the final files.
- ``make check-pin-order-fails`` needs the frozen design's placed DEF, which
  this build folder did not hold, so it ran in the release run only.
- Every figure through a macro rests on its typical-only timing view.
