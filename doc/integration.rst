Jawor-VCR integration notes
===========================

Jawor-VCR is delivered as one hard block, ``vcr``, for the ASAP7 kit. It is
a rectangle of 311.04 um by 77.76 um with its long edges north and south,
and is placed between rename on the north side and the branch and retire
cluster on the south side, with the control bus arriving from the west.
The ports and what is seen at them cycle by cycle are given in the
*Jawor-VCR interface* document.

Two designs are delivered. The frozen design is the block as signed off on
the kit before its late update, and the ECO is the same block re-closed on
the updated kit (banned cells replaced, M1 to M7 capacitance +12%), with
the same outline, pins, pin order and clock tree. Both were signed off by
``make signoff``, which rebuilds them from an empty build folder, runs the
sign-off command and the project's own checks on each, and fails unless
every one passes. The figures below come from the flow's own reports of the
routed designs. Every figure through one of the twelve
``fakeregfile_128x64`` macros rests on the macro's typical-only Liberty view
and is an estimate.

A third design, the derivative ``vcr_compact``, is the same RTL laid out
from synthesis on the updated kit in a die of 276.48 um by 69.12 um
(19,110.3 um2 against 24,186.5 um2), with the same pins on the same edges
in the same order. Its positions are given in Pin positions of vcr_compact
below, and it is signed off by ``make signoff`` with the other two.

A fourth design, the speed grade ``vcr_fast``, is the same RTL laid out from
synthesis on the updated kit in the outline of release 1.0, with ``clk`` at
1000 ps and ``aclk`` at 2000 ps. Its pins are on the same edges in the same
order, its positions are given in Pin positions of vcr_fast, and its port
budgets, which keep their share of the shorter cycle, in Port budgets of
vcr_fast. It is signed off by ``make signoff`` with the other three.

A fifth design, the power-recovery level ``vcr_lp``, is laid out from
synthesis on the updated kit in the outline of release 1.0 at 900 MHz, from
RTL with clock gates on the per-slot state and zero flags on the epoch
rows. Its ports, port budgets and cycle outcomes are those of the frozen design,
its pins are on the same edges in the same order, and its positions are
given in Pin positions of vcr_lp. It is signed off by ``make signoff`` with
the other four.

Views
-----

``make handoff`` writes the views of the frozen design into
``build/vcr/handoff`` and those of the ECO into ``build/vcr_eco/handoff``,
each from its own routed database, and those of the derivative into
``build/vcr_compact/handoff``, those of the speed grade into
``build/vcr_fast/handoff`` and those of the power-recovery level into
``build/vcr_lp/handoff``. The five folders hold the same files, except that
the speed grade's functional constraints are ``vcr_fast_func.sdc``. The
parasitics and timing reports of the ECO, the derivative, the speed grade
and the power-recovery level are extracted with the updated kit's rules.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - Layout
     - ``vcr.gds``
     - Copy of the final GDS. The macro cells ``fakeregfile_128x64`` are
       empty, because the kit gives the macro no layout.
   * - Abstract
     - ``vcr.lef``
     - Size, pins and obstructions, written by ``write_abstract_lef``.
       Every layer that the block uses, M1 to M9, is obstructed over the
       whole block, so no signal of the top crosses it.
   * - Timing models
     - ``vcr_ss.lib``, ``vcr_tt.lib``, ``vcr_ff.lib``
     - One Liberty cell for each corner (SS at 0.63 V and 100 C, TT at
       0.70 V and 25 C, FF at 0.77 V and 0 C), with setup and hold at the
       inputs and clock-to-output at the outputs, the clock tree included.
   * - Netlist
     - ``vcr.v``, ``vcr_pg.v``
     - The routed netlist without and with the supply connections. Tap and
       filler cells are left out of both.
   * - Parasitics
     - ``vcr_ss.spef``, ``vcr_tt.spef``, ``vcr_ff.spef``
     - The extracted wires. The kit has one set of extraction rules, so
       the three files are equal.
   * - Constraints
     - ``vcr_func.sdc``, ``vcr_shift.sdc``
     - The block's constraints of the functional and the scan shift mode.
       Both source the sign-off command's ``sdc.tcl`` for the mean clock
       arrival at the port registers.
   * - Pin list
     - ``vcr_pins.csv``
     - Every signal pin with its edge, position, direction and layer.
   * - Timing reports
     - ``timing/``
     - The flow's reports of the routed design: setup and hold paths at SS
       and FF in each mode, clock latencies, port registers and macro clock
       leads, and ``summary.txt`` with the worst slacks.

Each timing model is written in a session of its own, with only its corner's
libraries loaded, because a session with several corners gives every model
the slow corner's clock-to-output. The models are written from a copy of
``vcr_func.sdc`` without its ``set_driving_cell`` lines
(``model_constraints.sdc`` in the same folder), because the driving cell of
the clock port would otherwise be counted into every arc. The top's
constraints give the real drivers.

``make handoff`` also checks the views and stops on the first failure:

* the abstract has the size of the die and every pin of the layout, with
  the same direction, use, layer and shapes;
* OpenSTA reads each Liberty file back and finds every one of the 805 signal
  ports in it;
* the arc from ``clk`` to ``rs_valid`` is longer at each slower corner,
  which shows that no model carries the slow corner's clock-to-output. It
  reads 500.6 ps at SS, 379.7 ps at TT and 314.9 ps at FF in the frozen
  design, and 517.9 ps, 392.7 ps and 325.4 ps in the ECO.

Supplies
--------

The block has one supply, ``VDD`` at 0.7 V nominal, and ground ``VSS``.
Both are pins on M9, as vertical straps over the whole height of the core
(table Supply pins, under Pin order), and M8 and M9 carry nothing else. The core's
grid joins these straps on M9. Standard-cell rails are on M1 and M2, with
straps on M5 and M6, sparse straps on M7 and the mesh on M8 and M9.

The static drop limit of 3% (21 mV a rail) at the typical corner is counted
from the block's M9 pins and is used up inside the block, as derived in the
*Jawor-VCR specification*, section Power grid. The drop of the core's grid
down to these pins must therefore be budgeted at the core level. Each SRAM
is counted at 2.5 mW on top of its Liberty power.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Use
   * - ``clk``
     - south, centre
     - Core clock, 1111.1 ps in ``func`` and 10 ns in ``shift``.
   * - ``rst_n``
     - south, beside ``clk``
     - Reset of the ``clk`` domain, active low.
   * - ``aclk``
     - west, centre
     - AXI4-Lite clock, ``clk`` divided by two outside the block, with
       every rising edge nominally on a rising edge of ``clk``.
   * - ``aresetn``
     - west, beside ``aclk``
     - Reset of the ``aclk`` domain, active low.

Both resets are asynchronous at the pins and are synchronized inside the
block. Their minimum lengths and the effect of each alone are given in the
*Jawor-VCR interface* document, section Clocks and resets. ``aclk`` and
``clk`` are timed as one synchronous family, so the core's clock generator
must keep every rising edge of ``aclk`` within 20 ps of a rising edge of
``clk`` at the block's pins, either way. The constraints of both modes hold
every crossing between the two clocks to that offset, which they add to
the setup and hold uncertainty of each path between them (53 ps and 28 ps).

The routed designs leave room beyond the 20 ps. With the offset taken, the
worst crossing at SS and FF in either mode would allow ``aclk`` to arrive as
far after or before ``clk`` as the table gives, as ``make clock-offset``
found on the sign-off parasitics of the layouts signed off in run r27. Hold at
FF binds in every case: from ``clk`` to ``aclk`` for a late ``aclk`` and the
other way for an early one.

.. list-table::
   :header-rows: 1

   * - Design
     - ``aclk`` after ``clk`` (ps)
     - ``aclk`` before ``clk`` (ps)
   * - ``vcr`` (frozen)
     - 61.4
     - 85.6
   * - ``vcr`` (ECO)
     - 62.2
     - 88.4
   * - ``vcr_compact``
     - 86.9
     - 67.4
   * - ``vcr_fast``
     - 65.4
     - 88.5
   * - ``vcr_lp``
     - 69.1
     - 81.6

The clock trees start at the pins. The flow reports their insertion delays
in the functional mode (``timing/func/clocks.rpt`` and
``timing/func/port_registers.rpt`` in each hand-off folder), derates
included. The table gives them for the five designs as the hand-off of the
clean rebuild of run r27 wrote them. The range runs from the earliest
arrival at any sink of the clock under the early derate to the latest under
the late derate. The mean is that of the clock's registers, each taken midway between
its early and late arrival, and the port budgets below count from it.

.. list-table::
   :header-rows: 1

   * - Design
     - Corner
     - ``clk`` range (ps)
     - ``clk`` mean (ps)
     - ``aclk`` range (ps)
     - ``aclk`` mean (ps)
   * - ``vcr`` (frozen)
     - SS
     - 276.4 to 364.5
     - 329.7
     - 293.5 to 339.6
     - 316.3
   * - ``vcr`` (frozen)
     - FF
     - 156.2 to 221.1
     - 195.2
     - 171.8 to 199.5
     - 185.8
   * - ``vcr`` (ECO)
     - SS
     - 286.7 to 377.2
     - 341.1
     - 301.0 to 348.1
     - 323.9
   * - ``vcr`` (ECO)
     - FF
     - 160.5 to 228.4
     - 201.2
     - 175.9 to 204.1
     - 190.0
   * - ``vcr_compact``
     - SS
     - 236.9 to 320.8
     - 287.5
     - 264.4 to 306.0
     - 285.6
   * - ``vcr_compact``
     - FF
     - 133.9 to 194.2
     - 169.4
     - 160.2 to 187.3
     - 174.2
   * - ``vcr_fast``
     - SS
     - 290.4 to 400.4
     - 362.1
     - 335.4 to 387.1
     - 360.5
   * - ``vcr_fast``
     - FF
     - 168.6 to 253.0
     - 219.1
     - 192.9 to 221.3
     - 207.1
   * - ``vcr_lp``
     - SS
     - 258.9 to 369.8
     - 325.1
     - 311.9 to 365.4
     - 338.1
   * - ``vcr_lp``
     - FF
     - 154.2 to 231.3
     - 198.5
     - 183.6 to 216.4
     - 199.7

The low end of every ``clk`` range is a macro clock pin. The macro clocks
are built to lead the flops that feed them by 20 to 30 ps, which gives the
macro inputs their hold. The leads reached at SS and FF together are given
below with the largest offset of a port register's arrival from its clock's
mean. Every design leaves the band: ``vcr_lp`` above it, by up to 22.1 ps,
the frozen design below it, by up to 1.0 ps, and the ECO, ``vcr_compact``
and ``vcr_fast`` on both sides, by up to 25.3 ps above and 3.1 ps below,
because each macro clock gate is sized for slew first. Hold and setup at the macro pins are met in every design. Every
design keeps its port registers within 20 ps of the mean.

.. list-table::
   :header-rows: 1

   * - Design
     - Macro clock lead over the feeding flops (ps)
     - Largest port register offset from the mean (ps)
   * - ``vcr`` (frozen)
     - 19.0 to 29.7
     - 8.4
   * - ``vcr`` (ECO)
     - 19.8 to 31.6
     - 10.3
   * - ``vcr_compact``
     - 19.5 to 33.2
     - 11.5
   * - ``vcr_fast``
     - 16.9 to 55.3
     - 9.5
   * - ``vcr_lp``
     - 21.2 to 52.1
     - 16.3

A neighbour that launches or captures on its own clock sees the block's
ports shifted by the mean of the design that it meets. The timing models
carry these delays in their arcs, and the top's clock tree should treat
``clk`` and ``aclk`` at the block's pins as sinks with that design's mean
latency. Sign-off's ``clock_latency_ns`` is the larger of the two means at
SS on its own extraction: 0.333, 0.345, 0.289, 0.364 and 0.337 ns for the
frozen design, the ECO, ``vcr_compact``, ``vcr_fast`` and ``vcr_lp`` in run
r27, each within 4 ps of the table.

Pin order
---------

Signal pins are on M5 on the north and south edges and on M4 on the west and
east edges, each on a track at the die edge. Rename's pins lie in the middle
third of the north edge (103.68 um to 207.36 um), clear of the middle map
macro pair and its channels. The 384 restore bits ``rs_map`` lie in the six
channels beside the three map macro pairs, each macro's 64-bit slice in the
channel that its pins face, in slice order from west to east. The branch
unit's and the ROB's pins lie either side of ``clk`` and ``rst_n`` in the
middle of the south edge, the AXI4-Lite pins either side of ``aclk`` and
``aresetn`` in the middle of the west edge, and each scan chain's input
beside its output on the east edge.

Rename on the north side meets the ``rn_`` and ``rs_`` pins in the order of
the North edge table, and the branch and retire cluster on the south side
meets the ``br_`` and ``rob_`` pins in the order of the South edge table.
The ECO keeps every pin's edge, layer, shape and place, so both designs
have the same pin order. The tables below are not edited by hand. ``make
check-pin-order`` compares them with the placed design of a new build, and
``make signoff`` compares them with the routed DEF of the ECO too.

.. pin order, written by make pin-order

Written from the placed DEF by ``make pin-order``, which runs ``scripts/pin_order.py``.

.. list-table:: Edges
   :header-rows: 1

   * - Edge
     - Order
     - Layer
     - Pins
     - From (um)
     - To (um)
   * - North
     - west to east
     - M5
     - 525
     - 8.748
     - 251.340
   * - South
     - west to east
     - M5
     - 91
     - 153.324
     - 170.604
   * - West
     - south to north
     - M4
     - 108
     - 23.484
     - 54.300
   * - East
     - south to north
     - M4
     - 81
     - 8.172
     - 69.612

.. list-table:: North edge
   :header-rows: 1

   * - Ports
     - Pins
     - From x (um)
     - To x (um)
   * - ``rs_map[0:63]``
     - 64
     - 8.748
     - 19.548
   * - ``rs_map[64:127]``
     - 64
     - 37.452
     - 48.300
   * - ``rs_thread``
     - 1
     - 103.884
     - 103.884
   * - ``rs_valid``
     - 1
     - 104.364
     - 104.364
   * - ``rn_cfg_arch[0:1]``
     - 2
     - 104.796
     - 105.228
   * - ``rn_cfg_offer[0:3]``
     - 4
     - 105.708
     - 107.052
   * - ``rn_cfg_offer_valid[0:1]``
     - 2
     - 107.484
     - 107.916
   * - ``rn_pred_arch[0:2]``
     - 3
     - 108.348
     - 109.260
   * - ``rs_map[128:191]``
     - 64
     - 110.268
     - 121.068
   * - ``rs_map[192:255]``
     - 64
     - 138.972
     - 149.820
   * - ``rn_pred_arch[3:7]``
     - 5
     - 150.444
     - 152.220
   * - ``rn_pred_offer[0:13]``
     - 14
     - 152.652
     - 158.460
   * - ``rn_pred_offer_valid[0:1]``
     - 2
     - 158.892
     - 159.372
   * - ``rn_slot_offer[0:6]``
     - 7
     - 159.804
     - 162.492
   * - ``rn_slot_offer_valid[0:1]``
     - 2
     - 162.924
     - 163.356
   * - ``rn_vec_arch[0:19]``
     - 20
     - 163.836
     - 172.284
   * - ``rn_cfg_valid``
     - 1
     - 172.764
     - 172.764
   * - ``rn_ckpt``
     - 1
     - 173.196
     - 173.196
   * - ``rn_pred_valid[0:1]``
     - 2
     - 173.628
     - 174.108
   * - ``rn_thread``
     - 1
     - 174.540
     - 174.540
   * - ``rn_valid``
     - 1
     - 174.972
     - 174.972
   * - ``rn_ready[0:1]``
     - 2
     - 175.452
     - 175.884
   * - ``rn_vec_valid[0:5]``
     - 6
     - 176.316
     - 178.572
   * - ``rn_vec_arch[20:29]``
     - 10
     - 179.004
     - 183.036
   * - ``rn_vec_offer[0:47]``
     - 48
     - 183.468
     - 204.444
   * - ``rn_vec_offer_valid[0:5]``
     - 6
     - 204.924
     - 207.132
   * - ``rs_map[256:311]``
     - 56
     - 211.788
     - 221.244
   * - ``rs_map[368:375]``
     - 8
     - 221.388
     - 222.588
   * - ``rs_map[312:367]``
     - 56
     - 240.492
     - 249.948
   * - ``rs_map[376:383]``
     - 8
     - 250.140
     - 251.340

.. list-table:: South edge
   :header-rows: 1

   * - Ports
     - Pins
     - From x (um)
     - To x (um)
   * - ``br_ckpt[0:6]``
     - 7
     - 153.324
     - 154.476
   * - ``br_mispredict``
     - 1
     - 154.668
     - 154.668
   * - ``br_ready``
     - 1
     - 154.860
     - 154.860
   * - ``br_thread``
     - 1
     - 155.052
     - 155.052
   * - ``br_valid``
     - 1
     - 155.244
     - 155.244
   * - ``clk``
     - 1
     - 155.436
     - 155.436
   * - ``rst_n``
     - 1
     - 155.628
     - 155.628
   * - ``rob_cfg_id[0:3]``
     - 4
     - 155.820
     - 156.396
   * - ``rob_cfg_valid``
     - 1
     - 156.588
     - 156.588
   * - ``rob_pred_id[0:13]``
     - 14
     - 156.780
     - 159.276
   * - ``rob_pred_valid[0:1]``
     - 2
     - 159.468
     - 159.660
   * - ``rob_ready``
     - 1
     - 159.852
     - 159.852
   * - ``rob_thread``
     - 1
     - 160.044
     - 160.044
   * - ``rob_valid``
     - 1
     - 160.236
     - 160.236
   * - ``rob_vec_id[0:47]``
     - 48
     - 160.428
     - 169.452
   * - ``rob_vec_valid[0:5]``
     - 6
     - 169.644
     - 170.604

.. list-table:: West edge
   :header-rows: 1

   * - Ports
     - Pins
     - From y (um)
     - To y (um)
   * - ``s_axi_araddr[0:11]``
     - 12
     - 23.484
     - 26.652
   * - ``s_axi_arready``
     - 1
     - 26.940
     - 26.940
   * - ``s_axi_arvalid``
     - 1
     - 27.228
     - 27.228
   * - ``s_axi_awaddr[0:11]``
     - 12
     - 27.516
     - 30.684
   * - ``s_axi_awready``
     - 1
     - 30.972
     - 30.972
   * - ``s_axi_awvalid``
     - 1
     - 31.260
     - 31.260
   * - ``s_axi_bready``
     - 1
     - 31.548
     - 31.548
   * - ``s_axi_bresp[0:1]``
     - 2
     - 31.836
     - 32.124
   * - ``s_axi_bvalid``
     - 1
     - 32.412
     - 32.412
   * - ``s_axi_rdata[0:20]``
     - 21
     - 32.700
     - 38.460
   * - ``aclk``
     - 1
     - 38.748
     - 38.748
   * - ``aresetn``
     - 1
     - 39.036
     - 39.036
   * - ``s_axi_rdata[21:31]``
     - 11
     - 39.324
     - 42.204
   * - ``s_axi_rready``
     - 1
     - 42.492
     - 42.492
   * - ``s_axi_rresp[0:1]``
     - 2
     - 42.780
     - 43.068
   * - ``s_axi_rvalid``
     - 1
     - 43.356
     - 43.356
   * - ``s_axi_wdata[0:31]``
     - 32
     - 43.644
     - 52.572
   * - ``s_axi_wready``
     - 1
     - 52.860
     - 52.860
   * - ``s_axi_wstrb[0:3]``
     - 4
     - 53.148
     - 54.012
   * - ``s_axi_wvalid``
     - 1
     - 54.300
     - 54.300

.. list-table:: East edge
   :header-rows: 1

   * - Ports
     - Pins
     - From y (um)
     - To y (um)
   * - ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 19
     - 40
     - 8.172
     - 38.124
   * - ``scan_en``
     - 1
     - 38.892
     - 38.892
   * - ``scan_in[k]``, ``scan_out[k]`` for k = 20 to 39
     - 40
     - 39.660
     - 69.612

.. list-table:: Supply pins
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - First x (um)
     - Last x (um)
     - y (um)
   * - ``VDD``
     - M9
     - 28
     - 1.600
     - 10.800
     - 9.560
     - 301.160
     - 2.151 to 75.609
   * - ``VSS``
     - M9
     - 29
     - 1.600
     - 10.800
     - 4.160
     - 306.560
     - 2.151 to 75.609

.. end of pin order

Pin positions of vcr_compact
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative ``vcr_compact`` is 276.48 um by 69.12 um. It has the same
pins on the same edges and layers in the same order as the tables above,
and only their positions move with the smaller outline and its macro pairs.
Rename's pins lie in the middle third of its north edge (92.16 um to 184.32
um), and the pins that the tables above put west of the middle map pair
stay west of it. ``make check-pin-order`` holds the derivative's placed
design to the order above and to the positions below, and ``make signoff``
runs it on every build.

.. pin order of vcr_compact, written by make pin-order

Written from the placed DEF by ``make pin-order``, which runs ``scripts/pin_order.py``.

.. list-table:: Edges
   :header-rows: 1

   * - Edge
     - Order
     - Layer
     - Pins
     - From (um)
     - To (um)
   * - North
     - west to east
     - M5
     - 525
     - 8.748
     - 223.692
   * - South
     - west to east
     - M5
     - 91
     - 136.044
     - 151.836
   * - West
     - south to north
     - M4
     - 108
     - 19.164
     - 49.980
   * - East
     - south to north
     - M4
     - 81
     - 7.260
     - 61.884

.. list-table:: North edge
   :header-rows: 1

   * - Ports
     - Pins
     - From x (um)
     - To x (um)
   * - ``rs_map[0:63]``
     - 64
     - 8.748
     - 19.548
   * - ``rs_map[64:127]``
     - 64
     - 37.452
     - 48.300
   * - ``rs_thread``
     - 1
     - 92.316
     - 92.316
   * - ``rs_valid``
     - 1
     - 92.604
     - 92.604
   * - ``rn_cfg_arch[0:1]``
     - 2
     - 92.892
     - 93.132
   * - ``rn_cfg_offer[0:3]``
     - 4
     - 93.420
     - 94.284
   * - ``rn_cfg_offer_valid[0:1]``
     - 2
     - 94.572
     - 94.860
   * - ``rn_pred_arch[0:2]``
     - 3
     - 95.148
     - 95.724
   * - ``rs_map[128:191]``
     - 64
     - 96.444
     - 107.244
   * - ``rs_map[192:255]``
     - 64
     - 125.148
     - 135.996
   * - ``rn_pred_arch[3:7]``
     - 5
     - 136.764
     - 138.204
   * - ``rn_pred_offer[0:13]``
     - 14
     - 138.588
     - 143.340
   * - ``rn_pred_offer_valid[0:1]``
     - 2
     - 143.724
     - 144.108
   * - ``rn_slot_offer[0:6]``
     - 7
     - 144.444
     - 146.652
   * - ``rn_slot_offer_valid[0:1]``
     - 2
     - 147.036
     - 147.372
   * - ``rn_vec_arch[0:19]``
     - 20
     - 147.756
     - 154.716
   * - ``rn_cfg_valid``
     - 1
     - 155.100
     - 155.100
   * - ``rn_ckpt``
     - 1
     - 155.484
     - 155.484
   * - ``rn_pred_valid[0:1]``
     - 2
     - 155.820
     - 156.204
   * - ``rn_thread``
     - 1
     - 156.588
     - 156.588
   * - ``rn_valid``
     - 1
     - 156.924
     - 156.924
   * - ``rn_ready[0:1]``
     - 2
     - 157.308
     - 157.692
   * - ``rn_vec_valid[0:5]``
     - 6
     - 158.028
     - 159.852
   * - ``rn_vec_arch[20:29]``
     - 10
     - 160.236
     - 163.548
   * - ``rn_vec_offer[0:47]``
     - 48
     - 163.932
     - 181.164
   * - ``rn_vec_offer_valid[0:5]``
     - 6
     - 181.548
     - 183.372
   * - ``rs_map[256:311]``
     - 56
     - 184.140
     - 193.596
   * - ``rs_map[368:375]``
     - 8
     - 193.740
     - 194.940
   * - ``rs_map[312:367]``
     - 56
     - 212.844
     - 222.300
   * - ``rs_map[376:383]``
     - 8
     - 222.492
     - 223.692

.. list-table:: South edge
   :header-rows: 1

   * - Ports
     - Pins
     - From x (um)
     - To x (um)
   * - ``br_ckpt[0:6]``
     - 7
     - 136.044
     - 137.196
   * - ``br_mispredict``
     - 1
     - 137.388
     - 137.388
   * - ``br_ready``
     - 1
     - 137.580
     - 137.580
   * - ``br_thread``
     - 1
     - 137.772
     - 137.772
   * - ``br_valid``
     - 1
     - 137.964
     - 137.964
   * - ``clk``
     - 1
     - 138.156
     - 138.156
   * - ``rst_n``
     - 1
     - 138.348
     - 138.348
   * - ``rob_cfg_id[0:3]``
     - 4
     - 138.540
     - 139.020
   * - ``rob_cfg_valid``
     - 1
     - 139.212
     - 139.212
   * - ``rob_pred_id[0:13]``
     - 14
     - 139.404
     - 141.612
   * - ``rob_pred_valid[0:1]``
     - 2
     - 141.804
     - 141.996
   * - ``rob_ready``
     - 1
     - 142.140
     - 142.140
   * - ``rob_thread``
     - 1
     - 142.332
     - 142.332
   * - ``rob_valid``
     - 1
     - 142.476
     - 142.476
   * - ``rob_vec_id[0:47]``
     - 48
     - 142.668
     - 150.780
   * - ``rob_vec_valid[0:5]``
     - 6
     - 150.972
     - 151.836

.. list-table:: West edge
   :header-rows: 1

   * - Ports
     - Pins
     - From y (um)
     - To y (um)
   * - ``s_axi_araddr[0:11]``
     - 12
     - 19.164
     - 22.332
   * - ``s_axi_arready``
     - 1
     - 22.620
     - 22.620
   * - ``s_axi_arvalid``
     - 1
     - 22.908
     - 22.908
   * - ``s_axi_awaddr[0:11]``
     - 12
     - 23.196
     - 26.364
   * - ``s_axi_awready``
     - 1
     - 26.652
     - 26.652
   * - ``s_axi_awvalid``
     - 1
     - 26.940
     - 26.940
   * - ``s_axi_bready``
     - 1
     - 27.228
     - 27.228
   * - ``s_axi_bresp[0:1]``
     - 2
     - 27.516
     - 27.804
   * - ``s_axi_bvalid``
     - 1
     - 28.092
     - 28.092
   * - ``s_axi_rdata[0:20]``
     - 21
     - 28.380
     - 34.140
   * - ``aclk``
     - 1
     - 34.428
     - 34.428
   * - ``aresetn``
     - 1
     - 34.716
     - 34.716
   * - ``s_axi_rdata[21:31]``
     - 11
     - 35.004
     - 37.884
   * - ``s_axi_rready``
     - 1
     - 38.172
     - 38.172
   * - ``s_axi_rresp[0:1]``
     - 2
     - 38.460
     - 38.748
   * - ``s_axi_rvalid``
     - 1
     - 39.036
     - 39.036
   * - ``s_axi_wdata[0:31]``
     - 32
     - 39.324
     - 48.252
   * - ``s_axi_wready``
     - 1
     - 48.540
     - 48.540
   * - ``s_axi_wstrb[0:3]``
     - 4
     - 48.828
     - 49.692
   * - ``s_axi_wvalid``
     - 1
     - 49.980
     - 49.980

.. list-table:: East edge
   :header-rows: 1

   * - Ports
     - Pins
     - From y (um)
     - To y (um)
   * - ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 19
     - 40
     - 7.260
     - 33.900
   * - ``scan_en``
     - 1
     - 34.572
     - 34.572
   * - ``scan_in[k]``, ``scan_out[k]`` for k = 20 to 39
     - 40
     - 35.244
     - 61.884

.. list-table:: Supply pins
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - First x (um)
     - Last x (um)
     - y (um)
   * - ``VDD``
     - M9
     - 25
     - 1.600
     - 10.800
     - 9.560
     - 268.760
     - 2.151 to 66.969
   * - ``VSS``
     - M9
     - 26
     - 1.600
     - 10.800
     - 4.160
     - 274.160
     - 2.151 to 66.969

.. end of pin order of vcr_compact

Pin positions of vcr_fast
~~~~~~~~~~~~~~~~~~~~~~~~~

The speed grade ``vcr_fast`` has the outline of release 1.0, 311.04 um by
77.76 um, and the same pins on the same edges and layers in the same order
as the tables above. Only positions that its own layout moved differ from
them. ``make check-pin-order`` holds its placed design to the order above
and to the positions below, and ``make signoff`` runs it on every build.

.. pin order of vcr_fast, written by make pin-order

Written from the placed DEF by ``make pin-order``, which runs ``scripts/pin_order.py``.

.. list-table:: Edges
   :header-rows: 1

   * - Edge
     - Order
     - Layer
     - Pins
     - From (um)
     - To (um)
   * - North
     - west to east
     - M5
     - 525
     - 8.748
     - 251.340
   * - South
     - west to east
     - M5
     - 91
     - 153.324
     - 170.604
   * - West
     - south to north
     - M4
     - 108
     - 23.484
     - 54.300
   * - East
     - south to north
     - M4
     - 81
     - 8.172
     - 69.612

.. list-table:: North edge
   :header-rows: 1

   * - Ports
     - Pins
     - From x (um)
     - To x (um)
   * - ``rs_map[0:63]``
     - 64
     - 8.748
     - 19.548
   * - ``rs_map[64:127]``
     - 64
     - 37.452
     - 48.300
   * - ``rs_thread``
     - 1
     - 103.932
     - 103.932
   * - ``rs_valid``
     - 1
     - 104.364
     - 104.364
   * - ``rn_cfg_arch[0:1]``
     - 2
     - 104.844
     - 105.276
   * - ``rn_cfg_offer[0:3]``
     - 4
     - 105.756
     - 107.148
   * - ``rn_cfg_offer_valid[0:1]``
     - 2
     - 107.580
     - 108.060
   * - ``rn_pred_arch[0:2]``
     - 3
     - 108.540
     - 109.452
   * - ``rs_map[128:191]``
     - 64
     - 110.268
     - 121.068
   * - ``rs_map[192:255]``
     - 64
     - 138.972
     - 149.820
   * - ``rn_pred_arch[3:7]``
     - 5
     - 150.636
     - 152.412
   * - ``rn_pred_offer[0:13]``
     - 14
     - 152.844
     - 158.604
   * - ``rn_pred_offer_valid[0:1]``
     - 2
     - 159.084
     - 159.516
   * - ``rn_slot_offer[0:6]``
     - 7
     - 159.948
     - 162.636
   * - ``rn_slot_offer_valid[0:1]``
     - 2
     - 163.068
     - 163.500
   * - ``rn_vec_arch[0:19]``
     - 20
     - 163.980
     - 172.428
   * - ``rn_cfg_valid``
     - 1
     - 172.860
     - 172.860
   * - ``rn_ckpt``
     - 1
     - 173.292
     - 173.292
   * - ``rn_pred_valid[0:1]``
     - 2
     - 173.772
     - 174.204
   * - ``rn_thread``
     - 1
     - 174.636
     - 174.636
   * - ``rn_valid``
     - 1
     - 175.116
     - 175.116
   * - ``rn_ready[0:1]``
     - 2
     - 175.548
     - 175.980
   * - ``rn_vec_valid[0:5]``
     - 6
     - 176.412
     - 178.668
   * - ``rn_vec_arch[20:29]``
     - 10
     - 179.100
     - 183.084
   * - ``rn_vec_offer[0:47]``
     - 48
     - 183.564
     - 204.444
   * - ``rn_vec_offer_valid[0:5]``
     - 6
     - 204.924
     - 207.132
   * - ``rs_map[256:311]``
     - 56
     - 211.788
     - 221.244
   * - ``rs_map[368:375]``
     - 8
     - 221.388
     - 222.588
   * - ``rs_map[312:367]``
     - 56
     - 240.492
     - 249.948
   * - ``rs_map[376:383]``
     - 8
     - 250.140
     - 251.340

.. list-table:: South edge
   :header-rows: 1

   * - Ports
     - Pins
     - From x (um)
     - To x (um)
   * - ``br_ckpt[0:6]``
     - 7
     - 153.324
     - 154.476
   * - ``br_mispredict``
     - 1
     - 154.668
     - 154.668
   * - ``br_ready``
     - 1
     - 154.860
     - 154.860
   * - ``br_thread``
     - 1
     - 155.052
     - 155.052
   * - ``br_valid``
     - 1
     - 155.244
     - 155.244
   * - ``clk``
     - 1
     - 155.436
     - 155.436
   * - ``rst_n``
     - 1
     - 155.628
     - 155.628
   * - ``rob_cfg_id[0:3]``
     - 4
     - 155.820
     - 156.396
   * - ``rob_cfg_valid``
     - 1
     - 156.588
     - 156.588
   * - ``rob_pred_id[0:13]``
     - 14
     - 156.780
     - 159.276
   * - ``rob_pred_valid[0:1]``
     - 2
     - 159.468
     - 159.660
   * - ``rob_ready``
     - 1
     - 159.852
     - 159.852
   * - ``rob_thread``
     - 1
     - 160.044
     - 160.044
   * - ``rob_valid``
     - 1
     - 160.236
     - 160.236
   * - ``rob_vec_id[0:47]``
     - 48
     - 160.428
     - 169.452
   * - ``rob_vec_valid[0:5]``
     - 6
     - 169.644
     - 170.604

.. list-table:: West edge
   :header-rows: 1

   * - Ports
     - Pins
     - From y (um)
     - To y (um)
   * - ``s_axi_araddr[0:11]``
     - 12
     - 23.484
     - 26.652
   * - ``s_axi_arready``
     - 1
     - 26.940
     - 26.940
   * - ``s_axi_arvalid``
     - 1
     - 27.228
     - 27.228
   * - ``s_axi_awaddr[0:11]``
     - 12
     - 27.516
     - 30.684
   * - ``s_axi_awready``
     - 1
     - 30.972
     - 30.972
   * - ``s_axi_awvalid``
     - 1
     - 31.260
     - 31.260
   * - ``s_axi_bready``
     - 1
     - 31.548
     - 31.548
   * - ``s_axi_bresp[0:1]``
     - 2
     - 31.836
     - 32.124
   * - ``s_axi_bvalid``
     - 1
     - 32.412
     - 32.412
   * - ``s_axi_rdata[0:20]``
     - 21
     - 32.700
     - 38.460
   * - ``aclk``
     - 1
     - 38.748
     - 38.748
   * - ``aresetn``
     - 1
     - 39.036
     - 39.036
   * - ``s_axi_rdata[21:31]``
     - 11
     - 39.324
     - 42.204
   * - ``s_axi_rready``
     - 1
     - 42.492
     - 42.492
   * - ``s_axi_rresp[0:1]``
     - 2
     - 42.780
     - 43.068
   * - ``s_axi_rvalid``
     - 1
     - 43.356
     - 43.356
   * - ``s_axi_wdata[0:31]``
     - 32
     - 43.644
     - 52.572
   * - ``s_axi_wready``
     - 1
     - 52.860
     - 52.860
   * - ``s_axi_wstrb[0:3]``
     - 4
     - 53.148
     - 54.012
   * - ``s_axi_wvalid``
     - 1
     - 54.300
     - 54.300

.. list-table:: East edge
   :header-rows: 1

   * - Ports
     - Pins
     - From y (um)
     - To y (um)
   * - ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 19
     - 40
     - 8.172
     - 38.124
   * - ``scan_en``
     - 1
     - 38.892
     - 38.892
   * - ``scan_in[k]``, ``scan_out[k]`` for k = 20 to 39
     - 40
     - 39.660
     - 69.612

.. list-table:: Supply pins
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - First x (um)
     - Last x (um)
     - y (um)
   * - ``VDD``
     - M9
     - 28
     - 1.600
     - 10.800
     - 9.560
     - 301.160
     - 2.151 to 75.609
   * - ``VSS``
     - M9
     - 29
     - 1.600
     - 10.800
     - 4.160
     - 306.560
     - 2.151 to 75.609

.. end of pin order of vcr_fast

Pin positions of vcr_lp
~~~~~~~~~~~~~~~~~~~~~~~

The power-recovery level ``vcr_lp`` has the outline of release 1.0, 311.04
um by 77.76 um, and the same pins on the same edges and layers in the same
order as the tables above. Only positions that its own layout moved differ
from them. ``make check-pin-order`` holds its placed design to the order
above and to the positions below, and ``make signoff`` runs it on every
build.

.. pin order of vcr_lp, written by make pin-order

Written from the placed DEF by ``make pin-order``, which runs ``scripts/pin_order.py``.

.. list-table:: Edges
   :header-rows: 1

   * - Edge
     - Order
     - Layer
     - Pins
     - From (um)
     - To (um)
   * - North
     - west to east
     - M5
     - 525
     - 8.748
     - 251.340
   * - South
     - west to east
     - M5
     - 91
     - 153.324
     - 170.604
   * - West
     - south to north
     - M4
     - 108
     - 23.484
     - 54.300
   * - East
     - south to north
     - M4
     - 81
     - 8.172
     - 69.612

.. list-table:: North edge
   :header-rows: 1

   * - Ports
     - Pins
     - From x (um)
     - To x (um)
   * - ``rs_map[0:63]``
     - 64
     - 8.748
     - 19.548
   * - ``rs_map[64:127]``
     - 64
     - 37.452
     - 48.300
   * - ``rs_thread``
     - 1
     - 103.932
     - 103.932
   * - ``rs_valid``
     - 1
     - 104.364
     - 104.364
   * - ``rn_cfg_arch[0:1]``
     - 2
     - 104.844
     - 105.276
   * - ``rn_cfg_offer[0:3]``
     - 4
     - 105.756
     - 107.148
   * - ``rn_cfg_offer_valid[0:1]``
     - 2
     - 107.580
     - 108.060
   * - ``rn_pred_arch[0:2]``
     - 3
     - 108.540
     - 109.452
   * - ``rs_map[128:191]``
     - 64
     - 110.268
     - 121.068
   * - ``rs_map[192:255]``
     - 64
     - 138.972
     - 149.820
   * - ``rn_pred_arch[3:7]``
     - 5
     - 150.636
     - 152.412
   * - ``rn_pred_offer[0:13]``
     - 14
     - 152.844
     - 158.604
   * - ``rn_pred_offer_valid[0:1]``
     - 2
     - 159.084
     - 159.516
   * - ``rn_slot_offer[0:6]``
     - 7
     - 159.948
     - 162.636
   * - ``rn_slot_offer_valid[0:1]``
     - 2
     - 163.068
     - 163.500
   * - ``rn_vec_arch[0:19]``
     - 20
     - 163.980
     - 172.428
   * - ``rn_cfg_valid``
     - 1
     - 172.860
     - 172.860
   * - ``rn_ckpt``
     - 1
     - 173.292
     - 173.292
   * - ``rn_pred_valid[0:1]``
     - 2
     - 173.772
     - 174.204
   * - ``rn_thread``
     - 1
     - 174.636
     - 174.636
   * - ``rn_valid``
     - 1
     - 175.116
     - 175.116
   * - ``rn_ready[0:1]``
     - 2
     - 175.548
     - 175.980
   * - ``rn_vec_valid[0:5]``
     - 6
     - 176.412
     - 178.668
   * - ``rn_vec_arch[20:29]``
     - 10
     - 179.100
     - 183.084
   * - ``rn_vec_offer[0:47]``
     - 48
     - 183.564
     - 204.444
   * - ``rn_vec_offer_valid[0:5]``
     - 6
     - 204.924
     - 207.132
   * - ``rs_map[256:311]``
     - 56
     - 211.788
     - 221.244
   * - ``rs_map[368:375]``
     - 8
     - 221.388
     - 222.588
   * - ``rs_map[312:367]``
     - 56
     - 240.492
     - 249.948
   * - ``rs_map[376:383]``
     - 8
     - 250.140
     - 251.340

.. list-table:: South edge
   :header-rows: 1

   * - Ports
     - Pins
     - From x (um)
     - To x (um)
   * - ``br_ckpt[0:6]``
     - 7
     - 153.324
     - 154.476
   * - ``br_mispredict``
     - 1
     - 154.668
     - 154.668
   * - ``br_ready``
     - 1
     - 154.860
     - 154.860
   * - ``br_thread``
     - 1
     - 155.052
     - 155.052
   * - ``br_valid``
     - 1
     - 155.244
     - 155.244
   * - ``clk``
     - 1
     - 155.436
     - 155.436
   * - ``rst_n``
     - 1
     - 155.628
     - 155.628
   * - ``rob_cfg_id[0:3]``
     - 4
     - 155.820
     - 156.396
   * - ``rob_cfg_valid``
     - 1
     - 156.588
     - 156.588
   * - ``rob_pred_id[0:13]``
     - 14
     - 156.780
     - 159.276
   * - ``rob_pred_valid[0:1]``
     - 2
     - 159.468
     - 159.660
   * - ``rob_ready``
     - 1
     - 159.852
     - 159.852
   * - ``rob_thread``
     - 1
     - 160.044
     - 160.044
   * - ``rob_valid``
     - 1
     - 160.236
     - 160.236
   * - ``rob_vec_id[0:47]``
     - 48
     - 160.428
     - 169.452
   * - ``rob_vec_valid[0:5]``
     - 6
     - 169.644
     - 170.604

.. list-table:: West edge
   :header-rows: 1

   * - Ports
     - Pins
     - From y (um)
     - To y (um)
   * - ``s_axi_araddr[0:11]``
     - 12
     - 23.484
     - 26.652
   * - ``s_axi_arready``
     - 1
     - 26.940
     - 26.940
   * - ``s_axi_arvalid``
     - 1
     - 27.228
     - 27.228
   * - ``s_axi_awaddr[0:11]``
     - 12
     - 27.516
     - 30.684
   * - ``s_axi_awready``
     - 1
     - 30.972
     - 30.972
   * - ``s_axi_awvalid``
     - 1
     - 31.260
     - 31.260
   * - ``s_axi_bready``
     - 1
     - 31.548
     - 31.548
   * - ``s_axi_bresp[0:1]``
     - 2
     - 31.836
     - 32.124
   * - ``s_axi_bvalid``
     - 1
     - 32.412
     - 32.412
   * - ``s_axi_rdata[0:20]``
     - 21
     - 32.700
     - 38.460
   * - ``aclk``
     - 1
     - 38.748
     - 38.748
   * - ``aresetn``
     - 1
     - 39.036
     - 39.036
   * - ``s_axi_rdata[21:31]``
     - 11
     - 39.324
     - 42.204
   * - ``s_axi_rready``
     - 1
     - 42.492
     - 42.492
   * - ``s_axi_rresp[0:1]``
     - 2
     - 42.780
     - 43.068
   * - ``s_axi_rvalid``
     - 1
     - 43.356
     - 43.356
   * - ``s_axi_wdata[0:31]``
     - 32
     - 43.644
     - 52.572
   * - ``s_axi_wready``
     - 1
     - 52.860
     - 52.860
   * - ``s_axi_wstrb[0:3]``
     - 4
     - 53.148
     - 54.012
   * - ``s_axi_wvalid``
     - 1
     - 54.300
     - 54.300

.. list-table:: East edge
   :header-rows: 1

   * - Ports
     - Pins
     - From y (um)
     - To y (um)
   * - ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 19
     - 40
     - 8.172
     - 38.124
   * - ``scan_en``
     - 1
     - 38.892
     - 38.892
   * - ``scan_in[k]``, ``scan_out[k]`` for k = 20 to 39
     - 40
     - 39.660
     - 69.612

.. list-table:: Supply pins
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - First x (um)
     - Last x (um)
     - y (um)
   * - ``VDD``
     - M9
     - 28
     - 1.600
     - 10.800
     - 9.560
     - 301.160
     - 2.151 to 75.609
   * - ``VSS``
     - M9
     - 29
     - 1.600
     - 10.800
     - 4.160
     - 306.560
     - 2.151 to 75.609

.. end of pin order of vcr_lp

Port budgets
------------

The port budgets are the outside delays of the functional mode, counted from
the mean clock arrival at the block's port registers. An input delay is the
time that the neighbour takes before the block's pin, and an output delay
the time that it needs after it. The ports themselves are listed in the
sections of the *Jawor-VCR interface* document that the table names.

.. list-table::
   :header-rows: 1

   * - Ports
     - Interface section
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``rn_`` inputs and outputs
     - Rename link (north edge)
     - ``clk``
     - 445
     - 445
   * - ``rs_valid``, ``rs_thread``, ``rs_map``
     - Restore bus (north edge)
     - ``clk``
     -
     - 555
   * - ``br_`` inputs, ``br_ready``
     - Branch link (south edge)
     - ``clk``
     - 610
     - 555
   * - ``rob_`` inputs, ``rob_ready``
     - ROB link (south edge)
     - ``clk``
     - 500
     - 500
   * - ``s_axi_``
     - Control registers (west edge)
     - ``aclk``
     - 890
     - 890
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - Clocks and resets, Scan (east edge)
     - ``clk``
     - 555.6
     - 555.6
   * - ``scan_en``
     - Scan (east edge)
     - ``clk``
     - held at 0
     -
   * - ``aresetn``
     - Clocks and resets
     - ``aclk``
     - 555.6
     -

Every input is assumed driven by a ``BUFx2_ASAP7_75t_R`` and every output
loaded with 5 fF, and every minimum delay is 0. ``rn_ready`` answers the
rename inputs of the same cycle, so both rename budgets lie on the path
between them. The time that the budgets leave inside the block is derived in
the *Jawor-VCR specification*, section Timing budget. In the ``shift`` mode
both clocks run at 10 ns and every port has 4000 ps each way, ``scan_en``
included. Its paths to the SE pin of every scan flop and the test enable of
every clock gate are timed there, between the last shift edge and the
capture edge. From its pin, ``scan_en`` reaches the last of them within
2,493 ps at SS and 1,197 ps at FF in every design, which leaves at least
3,399 ps of setup against its budget (``make clock-offset`` on the layouts
signed off in run r27).

Port budgets of vcr_fast
~~~~~~~~~~~~~~~~~~~~~~~~

The speed grade's neighbours run at the faster clock as well, so each budget
keeps its share of the period of its clock, rounded up to 0.1%. The
constraints ``vcr_fast_func.sdc`` derive every delay from the period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Share of the period
     - Input delay (ps)
     - Output delay (ps)
   * - ``rn_`` inputs and outputs
     - ``clk``, 1000 ps
     - 40.1%
     - 401
     - 401
   * - ``rs_valid``, ``rs_thread``, ``rs_map``
     - ``clk``
     - 50.0%
     -
     - 500
   * - ``br_`` inputs, ``br_ready``
     - ``clk``
     - 54.9% in, 50.0% out
     - 549
     - 500
   * - ``rob_`` inputs, ``rob_ready``
     - ``clk``
     - 45.0%
     - 450
     - 450
   * - ``s_axi_``
     - ``aclk``, 2000 ps
     - 40.1%
     - 802
     - 802
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - ``clk``
     - 50.0%
     - 500
     - 500
   * - ``scan_en``
     - ``clk``
     -
     - held at 0
     -
   * - ``aresetn``
     - ``aclk``
     - 50.0%
     - 1000
     -

The drivers, loads and the ``shift`` mode are those of the table above.
The ``aresetn`` budget is half of ``aclk``, where release 1.0 gives it half
the core period, and the port feeds only its reset synchronizer.
