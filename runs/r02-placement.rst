r02: placement at POOL = 96
===========================

The flow ran from synthesis through detailed placement on commit a1ec782
(``make place reports``, 8 threads, 39 s). The die is 311.04 um by 77.76
um, a 4:1 rectangle, with the core 2.16 um inside it on every side. The six
map macros stand in three pairs along the north edge and the six epoch
macros in three pairs along the south edge, staggered in x.

.. image:: r02-placed.png

Setup is met on both clocks at SS with ideal clocks, also with the M1 to M7
wire capacitance raised by 12%. The worst ``clk`` path is the rename
coverage check, from ``rn_ckpt`` at 445 ps to ``rn_ready[1]``, three cells
after the input buffer:

.. code-block:: text

   445.0  445.0 ^ input external delay
    34.4  492.1 ^ rebuffer6455/Y (BUFx2_ASAP7_75t_SL)
    20.5  512.6 v _078611_/Y (AOI221xp5_ASAP7_75t_SL)
    40.9  553.5 v _085404_/Y (AO21x2_ASAP7_75t_SL)
          633.1   data required time
           78.8   slack (MET)

The worst ``aclk`` path runs from the ``clk`` reset register to
``s_axi_wready``, which must fall with the reset in the same cycle (54.7
ps). A placement of the earlier, count-based coverage check had 5 ps on the
rename path with ``rn_ready`` away from the rename inputs, and 51 ps once the
pin was placed among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit wire RC
     - M1 to M7 capacitance +12%
   * - setup slack, clk
     - +78.8 ps
     - +75.5 ps
   * - setup slack, aclk
     - +54.7 ps
     - +53.7 ps
   * - hold slack, clk
     - -5.5 ps
     - -4.9 ps
   * - hold slack, aclk
     - -4.7 ps
     - -4.6 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after placement
     - 60,721
   * - registers
     - 13,554
   * - standard-cell area
     - 8,762 um2
   * - macro area
     - 3,370.8 um2
   * - utilization (cells, taps and macros over the core)
     - 54.4%
   * - SLVT cells
     - 4.8%
   * - cells of the kit update's banned classes
     - 266 (0.44%), all ``AOI322xp5``
   * - scan chains
     - 39 on clk of 339 to 346 flops, 1 on aclk of 67

The hold misses are input ports with a 0 ps minimum delay straight into a
register (``aresetn`` into its synchronizer, scan inputs); hold is repaired
after the clock tree, which this run does not build. Not run: clock tree,
routing, parasitic extraction and any sign-off timing. The picture is made
by ``flow/scripts/picture.tcl`` and scaled down for this record.
