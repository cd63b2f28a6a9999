r22: vcr_lp's hold buffers traced, and the level laid out again
=================================================================

The power-recovery level of run r18 needs 1,901 hold buffers against 1,575
in release 1.0, most of the growth in two groups: the epoch write data
registers (62 buffers in the ECO, 299 in r18) and the shadow maps (147 and
212). This run traced both groups path by path, found the cause in the
level's clock tree, removed it in the flow for this level alone, laid the
level out again and signed it off. The new layout keeps every target,
lowers ``power_mw`` from 72.10 to 71.95 mW and needs 1,548 hold buffers.
It is the layout of ``vcr_lp`` in release 1.4 (run r24).

.. image:: r22-lp-hold-buffers.png

The pictures show the hold buffers of each layout in magenta: above, the new
layout (1,548); below, that of r18 (1,901), which gathered most of its
buffers beside the epoch macro pairs 0 and 1 and 4 and 5 and around the
map macros 0 and 1.

.. image:: r22-lp-hold-buffers-r18.png

What ran
--------

- The layout of r18 was built again at commit 3144d79 with
  ``make LEVEL=vcr_lp final``; its DEF and GDS have the sha256 of r18
  (``a436b41c...`` and ``95db73b4...``).
- ``make LEVEL=vcr_lp hold-trace`` took each chain of hold buffers that
  ends at a pin of the two groups, and timed the worst hold path into that
  pin at FF on the flow's extracted parasitics of the routed layout
  (``vcr.fast.spef``, extracted with the kit update's rules), with the
  sign-off constraints. It gives each path's launch and capture clock
  arrival with the gate and leaf buffer that each passes, the lead of the
  capture clock over the launch clock, the derate left after the
  reconvergence credit, the data path with and without its hold buffers, the
  hold requirement (library hold and 8 ps of uncertainty) and the slack.
  The data path without buffers is an estimate: the buffers' own delay taken
  off the path, with the wire as routed.
- A timing report of the global-route database of r18, at FF on the flow's
  estimates, for two of the traced paths, to see what the hold repair saw
  when it placed the buffers (an OpenROAD session of the flow's settings, not
  a make target).
- The level laid out again from the clock tree on (commit a87e584), judged
  by ``signoff run signoff/vcr_lp.toml --only power,ir,slack,clocks,electrical``
  (22 minutes) and then signed off by the whole run,
  ``signoff run signoff/vcr_lp.toml -j 10 --record``, which took 33.8
  minutes beside two drc draws and gave SIGNOFF PASS. Its figures are the
  ``vcr_lp`` rows of ``signoff.csv`` (commit 32d08de).
- ``make LEVEL=vcr_lp hold-buffers``, ``hold-trace``, ``clock-insertion``
  and ``clock-derate`` on both layouts.

The two groups in r18
---------------------

Every one of the 284 epoch write data pins with a chain, and 173 of the 174
shadow map pins, would meet hold at FF without its buffers on the extracted
layout. The means, in ps:

.. list-table::
   :header-rows: 1

   * - Figure, r18 layout, FF
     - Epoch write data, ``u_epoch_store.write_data_q[]/D``
     - Shadow maps, ``u_shadow_map.map_q[]/D``
   * - pins with a chain, buffers
     - 284, 299
     - 174, 212
   * - launch registers, their gates
     - ``u_epoch_store.acc_q[]``, behind ``g_acc[1]`` (223) and ``g_acc[0]`` (61)
     - ``u_restore_if.map_q[]`` (121) behind ``u_map_gate``, ``u_shadow_map.map_q[]`` (48)
   * - capture gate
     - ``u_epoch_store.u_write_gate`` (all 284)
     - ``g_thread[0].u_map_gate`` (143), ``g_thread[1].u_map_gate`` (31)
   * - launch clock, capture clock
     - 213.1, 220.6
     - 216.4, 224.1
   * - lead of the capture clock, mean (range)
     - +7.5 (-1.5 to +14.1)
     - +7.7 (-4.8 to +21.8)
   * - derate left after the reconvergence credit
     - 13.6
     - 19.0
   * - data path, without its buffers
     - 72.2, 56.3
     - 87.3, 68.6
   * - hold requirement
     - 15.6
     - 15.9
   * - slack without the buffers, least
     - +19.6, +10.9
     - +26.1, -1.9
   * - slack with them, least
     - +35.5, +28.5
     - +44.7, +26.5

The worst paths of the write data group, without their buffers:

.. code-block:: text

   launch                    capture                           lead derate  data  bare  hold  short  buf slack
   u_epoch_store.acc_q[409]  u_epoch_store.write_data_q[41]    13.3   13.2  72.4  53.2  15.8  -10.9    1  30.1
   u_epoch_store.acc_q[417]  u_epoch_store.write_data_q[49]    14.1   13.1  73.3  54.0  15.8  -11.1    1  30.3
   u_epoch_store.acc_q[416]  u_epoch_store.write_data_q[48]    14.1   13.1  73.5  54.2  15.8  -11.2    1  30.5
   u_epoch_store.acc_q[414]  u_epoch_store.write_data_q[46]    13.2   13.2  72.5  53.5  15.8  -11.3    1  30.4
   u_epoch_store.acc_q[427]  u_epoch_store.write_data_q[59]    13.6   13.0  80.6  54.6  16.1  -11.9    2  37.8

and of the shadow map group:

.. code-block:: text

   launch                    capture                           lead
   u_restore_if.map_q[44]    u_shadow_map.map_q[44]             8.4
   u_restore_if.map_q[46]    u_shadow_map.map_q[46]             9.1
   u_restore_if.map_q[36]    u_shadow_map.map_q[36]             9.3
   u_restore_if.map_q[46]    u_shadow_map.map_q[430]            8.3
   u_restore_if.map_q[109]   u_shadow_map.map_q[109]            9.1

Cause
-----

No macro clock lies on these paths: both groups run from one register to
the next within the core clock, and both capture behind a gate whose leaves
arrive later than those of the launching gate. In the write data group
both gates hang from the same leaf buffer of ``clk``, but below them the
capture gate ``u_write_gate`` drives a sub-tree of three buffer levels whose
stages took 18, 42 and 33 ps at FF on the global-route estimates, against
27, 21 and 18 ps below the accumulator's gate. The capture clock arrives
7.5 ps after the launch clock on the mean, up to 14.1 ps, which the hold
check counts against the data path.

The flow repairs hold at the clock tree and at global route with a margin
of 5 ps on its estimates. On the global-route database the repaired path
``acc_q[409]`` to ``write_data_q[41]`` kept +23.1 ps with its buffer of 19.2
ps, about +4 ps without it, under the margin; the extracted layout gives it
+10.9 ps. The lead, with the estimates' few ps of pessimism, put most of the
group just under the margin, and each such pin got a buffer of 13 to 26 ps
where a few ps were missing. The shadow maps repeat the pattern from
``u_restore_if.u_map_gate`` into the two thread gates.

The lead came from the depth of the tree. With ``BUFx4_ASAP7_75t_L`` in the
buffer list the tree builder put it at the root of ``clk``, driving a BUFx24
65.7 um away, and built 8 to 11 buffer levels from the pin to the
registers; the gated sub-trees, with more levels below their gates, spread
further apart. None of the level's settings of r18 reaches this other than
the buffer list: the margin is that of every level, and the groups' gates
are placed by their registers.

The fix
-------

``flow/vcr_lp.mk`` leaves ``BUFx4_ASAP7_75t_L`` out of ``CTS_BUF_LIST`` for
this level alone. The root became a BUFx8, the registers lie 6 to 10 buffer
levels from the pin, the mean ``clk`` insertion delay at SS fell from 352.9
to 323.8 ps and at FF from 214.5 to 201.7 ps (run r21), and the two
groups' leads fell to -1.5 and +5.0 ps on the mean. The other four designs
use the common list and their layouts are unchanged (run r24).

The new layout against r18
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - r22
   * - hold buffers, all
     - 1,901 in 1,463 chains
     - 1,548 in 1,073 chains
   * - epoch write data, ``u_epoch_store.write_data_q[]/D``
     - 299 (284 pins)
     - 6 (6 pins)
   * - shadow maps, ``u_shadow_map.map_q[]/D``
     - 212 (174 pins)
     - 46 (38 pins)
   * - restore output registers, ``u_restore_if.map_q[]/D``
     - 161
     - 26
   * - by the pin that a chain ends at: register data, scan input, macro
       input, other cell, output port
     - 1,138, 410, 8, 345, 0
     - 495, 433, 23, 581, 16
   * - mean lead of the capture clock, write data and shadow maps
     - +7.5, +7.7 ps
     - -1.5, +5.0 ps
   * - ``power_mw`` on the workload run
     - 72.10 mW
     - 71.95 mW
   * - clock, sequential, combinational, macro, leakage
     - 5.80, 5.54, 5.33, 55.43, 1.64 mW
     - 5.65, 5.54, 5.33, 55.43, 1.64 mW
   * - setup at SS, hold at FF (sign-off)
     - +37.5, +7.8 ps
     - +32.9, +9.0 ps
   * - clock slew at TT (sign-off, at most 55 ps)
     - 34.8 ps
     - 36.5 ps
   * - ``clock_latency_ns``, ``port_skew_ns`` (sign-off)
     - 359, 14.5 ps
     - 327, 16.0 ps
   * - port registers from the mean arrival, the flow's own report
     - 15.5 ps
     - 14.0 ps
   * - macro clock leads, the flow's ECO stage, FF and SS
     - 18.1 to 46.4 ps
     - 15.4 to 37.1 ps
   * - SLVT share, routed count
     - 9.31%
     - 11.78%
   * - static drop, ``VDD`` and ``VSS``
     - 1.76%, 1.42%
     - 1.76%, 1.43%
   * - routed cells, cell area, utilization
     - 70,780, 9,954.7 um2, 59.6%
     - 70,163, 9,894.1 um2, 59.3%
   * - wire length
     - 613,798 um
     - 613,315 um
   * - overflow at global route
     - 8 edges over the adjusted capacity, all with free tracks
     - 14 edges over the adjusted capacity, all with free tracks

.. code-block:: text

   sha256 272032f48995d8a644b4b9127f19d7a3b1841fa36550c687717f83b17788d0b1  build/vcr_lp/final/vcr.def
   sha256 acf5f66b51a25315529c914e4b6e6fe60807e1afc15d319e50f29496d04bb07a  build/vcr_lp/final/vcr.gds

   PASS  slack        36 of 36 items passed, 618 s
   PASS  power        4 of 4 items passed, 1121 s
   PASS  ir           2 of 2 items passed, 1556 s
   PASS  drc          3 of 3 items passed, 1585 s
   PASS  clocks       16 of 16 items passed, 2018 s
   PASS  rtl          7 of 7 items passed, 2026 s
   PASS  goals        11 of 11 items passed, 0 s
   figures: synth_cells=58813 die_area_um2=24186 core_area_um2=22526 cell_area_um2=9894.1
            wire_length_um=6.1331e+05 power_mw=71.945 period_ns=1.1111 setup_slack_ns=0.032871
            hold_slack_ns=0.008978
   SIGNOFF PASS vcr_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock power fell by 0.15 mW, from the shallower tree and from 13 delay
buffers ahead of the ``aclk`` tree instead of 15, since ``aclk`` is matched
to the lower ``clk`` insertion delay. The worst setup path stays the rename
input ``rn_vec_valid`` into the vector offers' valid bits, 4.6 ps lower than in
r18, while the flow's own worst setup slack on its extraction rose from
+10.5 to +15.0 ps.

Not checked or weak
-------------------

- The layout ran from the clock tree to GDS in one make call, so the
  global-route figures were read after it had finished: -36.2 ps of setup
  on the flow's estimates after the repair (r18: -0.3 ps), which the flow's
  extracted timing put at +15.0 ps and sign-off at +32.9 ps.
- The macro clock leads moved down: the lowest at FF is 15.4 ps, under r18's
  18.1 ps, and 23 buffers now serve macro inputs against 8. Hold and setup
  at the macros are met. The leads stay outside the planned 20 to 30 ps, as
  in every level on the updated kit.
- The SLVT share rose from 9.31% to 11.78%, within the 32% allowed, with
  leakage unchanged at 1.64 mW.
- The chains that now end at other cells (581, against 345) were not traced
  path by path; 16 new chains meet the minimum output delay of ``scan_out``
  pins alone.
- Only the buffer list was changed; a bound on the tree's depth or on the
  leaves of gated sub-trees was not tried.
