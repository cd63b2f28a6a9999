r01: first synthesis and the POOL setting
=========================================

The first synthesis of the whole RTL at ``POOL`` = 128 gave 61,817 cells, of
which 16,087 were registers, and missed the 1111 ps clock by 539 ps by the
synthesis estimate of the layout. The worst path ran from the pool's age
order head to the release mask of the pointer table, through a linear search
for the next live slot.

.. code-block:: text

   Note: [FLOW-040] 61817 cells, 16087 of them registers, area 11772.5; the clock of 1111 ps is missed by 539 ps
   Note: [FLOW-046] the latest path runs from u_ckpt_pool.head_q[12]$_SDFFE_PP0P_/QN to u_ptr_table.port_b_mask_q[2]$_SDFF_PP0_/D

The linear priority chains of the pool and of the row allocators were
replaced by a tree-shaped find-first-set (``vcr_find_first``), and the
serial release path was split. The clock estimate then met on ``clk``; the
remaining miss was the ``clk`` reset to the AXI ready outputs, which layout
repairs (r02).

.. list-table::
   :header-rows: 1

   * - RTL
     - POOL
     - Cells
     - Registers
     - Estimate
   * - first full RTL
     - 128
     - 61,817
     - 16,087
     - -539 ps on clk
   * - first full RTL
     - 96
     - 54,516
     - 13,559
     - -513 ps on clk
   * - find-first trees
     - 128
     - 62,546
     - 16,082
     - clk met, aclk -252 ps
   * - find-first trees
     - 96
     - 55,266
     - 13,554
     - clk met, aclk -239 ps

Each pool slot costs about 240 cells, mostly in the pointer table (42
pointer bits, 12 row bits and a clock gate per row) and the pool's age
order links. The range of 96 to 128 slots moves the count by about 7,300
cells, and ``POOL`` = 96 comes nearest the planned 50,000 cells. The count
stays about 10% above the plan, so the planned size is corrected to about
55,000 cells rather than pushed further. At 128 slots the 16,082 registers
would also need chains of 411 flops on 39 ``clk`` chains, over the limit
of 400, while 96 slots give chains of 339 to 346.

Not run here: placement and any timing with wires beyond the synthesis
estimate.
