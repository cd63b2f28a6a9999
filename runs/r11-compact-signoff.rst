r11: vcr_compact signed off at 19,110.3 um2
===========================================

Run r11 laid out the derivative again from the floorplan with the two
changes that r10 called for, on the scripts of commit 6385a23 and the
settings of 6891074: the rename pins split at the middle map pair by the
release order (13 west of it, 128 east), and each macro clock gate sized
for a slew of at most 55 ps at its macro pin at SS before its lead. The
whole sign-off run, ``signoff run signoff/vcr_compact.toml -j 12 --record``,
took 12.6 minutes and gave SIGNOFF PASS. Its figures are the ``vcr_compact``
rows of ``signoff.csv`` (commit 4cfeef4).

.. image:: r11-compact-overview.png

.. code-block:: text

   PASS  slack        36 of 36 items passed, 172 s
   PASS  clocks       16 of 16 items passed, 638 s
   PASS  drc          3 of 3 items passed, 573 s
   PASS  lvs          7 of 7 items passed, 187 s
   PASS  mutants      2 of 2 items passed, 699 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_rename_groups_per_cycle=0.9925 bench_restore_cycles=6 synth_cells=55823 die_area_um2=19110
            core_area_um2=17636 cell_area_um2=9444.4 wire_length_um=5.4526e+05 power_mw=81.029
            setup_slack_ns=0.022899 hold_slack_ns=0.010837
   SIGNOFF PASS vcr_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The die goal of 20,000 um2 was met by the first outline tried, so no
further attempt was needed. The pin order check passed on every edge, and
the project's own checks passed on the derivative: scan shift through all
40 chains of its hand-off netlist (longest 367 flops), the four-state run,
the floorplan and scan check (70.5% of the core after placement, inside its
62 to 76% band), SLVT 6.5% of the placed cells (the cell report; 9.01% of
the routed standard cells by the cell check, the count that later tables
use) and no cell of a banned class, port skew 12.2 ps from the mean arrival
(the flow's own report),
and the banned-cell check on its routed DEF with its failing demonstration
on the frozen design.

Release 1.0 against the derivative
----------------------------------

Release 1.0 figures are those of the frozen design in run r08, the
derivative's those of r11. Sign-off figures are at SS for setup and at FF
for hold, with the derivative's parasitics extracted at +12% capacitance.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, frozen
     - ``vcr_compact``
   * - die
     - 311.04 x 77.76 um, 24,186.5 um2
     - 276.48 x 69.12 um, 19,110.3 um2
   * - utilization at the floorplan, routed
     - 52.4%, 57.0%
     - 67.0%, 73.1%
   * - cells after synthesis, placed
     - 55,704, 65,735
     - 55,823, 67,616
   * - hold buffers, of them driving a macro input
     - 1,575, 11
     - 1,635, 24
   * - wire length
     - 573 mm
     - 545 mm
   * - global route edges over derated capacity, short of tracks
     - 23, 0
     - 50, 0
   * - setup slack at SS, hold slack at FF
     - +64.4 ps, +10.6 ps
     - +22.9 ps, +10.8 ps
   * - port register skew, sign-off's ``port_skew_ns``
     - 17.7 ps
     - 15.0 ps
   * - clock slew at TT (limit 60, derivative 55)
     - 53.8 ps
     - 44.6 ps
   * - macro clock pin slew at SS, most
     - not bounded
     - 53.7 ps
   * - static drop, ``VDD`` and ``VSS``
     - 2.12%, 1.50%
     - 2.04%, 1.61%
   * - power, of it in the macros
     - 80.7 mW, 60.4 mW
     - 81.0 mW, 60.4 mW

Worst path of each group, setup at SS in ``func``, on each run's sign-off
parasitics (``make worst-paths``):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0 (r06, ps)
     - ``vcr_compact`` (r11, ps)
     - Worst path of the derivative
   * - map read to restore register
     - +713.6
     - +601.5
     - ``read_q[372]`` to ``map_q[364]``
   * - restore register to ``rs_``
     - +205.9
     - +146.2
     - ``u_reset_sync`` to ``rs_valid``
   * - free-list next state
     - +97.9
     - +22.9
     - ``rn_vec_valid[4]`` to bank 5 ``free_q[7]``
   * - macro read
     - +530.7
     - +443.2
     - epoch macro 3 to ``merge_set_q[192]``
   * - macro inputs
     - +399.9
     - +434.2
     - ``u_recovery.state_q[3]`` to epoch macro 0 ``raddr_in[5]``
   * - ``rn_`` to ``rn_ready``
     - +64.4
     - +60.4
     - ``rn_vec_valid[3]`` to ``rn_ready[0]``
   * - ``br_`` inputs
     - +236.9
     - +234.8
     - ``br_ckpt[2]``
   * - ``rob_`` inputs
     - +281.3
     - +328.9
     - ``rob_vec_valid[1]``
   * - ``clk`` to ``aclk``
     - +73.4
     - +63.8
     - ``u_reset_sync`` to ``s_axi_wready``
   * - ``aclk`` to ``clk``
     - +223.6
     - +171.9
     - ``u_csr.write_data_q[7]``

The free-list group lost most: its worst path now starts at a rename input
and runs through the offer selection into the free vector of vector bank 5,
with 445 ps outside the block, 501.4 ps of cells and 32.4 ps of wire. Hold
at FF is worst at ``candidate_index_q`` of predicate bank 2 (+10.8 ps). In
the excerpt of ``make worst-paths`` the column "+12%" raises sign-off's
parasitics once more, which for the derivative means 1.25 times the kit's
capacitance: its worst setup path keeps +7.7 ps there.

What changed against r10
------------------------

Setup fell from +50.5 ps to +22.9 ps and hold rose from +6.9 ps to +10.8
ps. The rename pins of the north edge moved: 13 now share 3.4 um west of
the middle map pair, and the rest lie 0.367 um apart east of it, and the
placement of the offer logic follows them. Every macro clock gate was
sized with the slew bound after the tree, and 9 of the 48 were sized again
on the extracted wires. On those wires the leads span 17.6 to 42.9 ps, with 12 of the 48 outside
the planned 20 to 30 ps band (2 in release 1.0). A lead above 30 ps only
adds hold margin at the macro inputs. Clock slew at TT rose from 35.3 ps to
44.6 ps, at ``u_restore_if.map_q[194]``, 10.4 ps inside the derivative's 55
ps bar.

Not checked or not met
----------------------

- Every figure through a macro rests on its typical-only view and is an
  estimate.
- The macro clock leads of 12 macro clocks lie outside the planned band.
- The drc windows that sign-off drew on this layout were not added up into
  a coverage figure.
