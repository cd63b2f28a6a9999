r25: free counts of one cycle, registered AXI4-Lite readies, and the constraints that follow
=============================================================================================

Release 1.4 had two faults that show at the ports. A read of ``FREE`` in
traffic could return a count that no cycle had, and the AXI4-Lite readies
followed the valid inputs within the cycle, which AXI4-Lite forbids. Four
constraints or checks were also weaker than the documents said: the offset
between ``clk`` and ``aclk`` that the block tolerates was never stated or
timed, ``scan_en`` was held by case analysis in both modes so that none of
its paths was timed, the frozen design's SLVT share was checked only before
the clock tree, and CI took 34 minutes 48 s against an aim of 20. This run
mended the RTL, added a test of each fault to the testbench, changed the
constraints and checks, and laid every design out again. Run r26 signs off
the result.

The free count
--------------

``vcr_free_class`` added the banks' counts, which each bank registers from
its free vector, to the offer count and the candidate valid bits of the
current cycle. The sum was therefore the previous cycle's free vector with
the current cycle's offers and candidates. Whenever a bank staged a register
without a take (an empty candidate register refilled) or a take left a bank
dry, the register was counted twice or not at all. Commit 3fde540 registers
the offer count and the candidate valid bits beside the banks' counts, so
each class's count is that of one cycle, two cycles behind. All three
classes share the module, so every design has the mend.

The readies
-----------

``s_axi_awready`` and ``s_axi_wready`` were ``write_accept`` and
``s_axi_arready`` was ``read_accept``, both decoded from the valid inputs of
the same cycle and from the ``clk`` domain's reset. Commit a5bd8e7 grants a
request at the ``aclk`` edge at which it is seen with the slave idle and
both domains out of reset, takes its address and data there, and accepts it
at the next edge, where a read samples its register and the response valid
rises. Every AXI output now comes from ``aclk`` registers, gated only by the
``aclk`` domain's synchronized reset. The responses keep their cycles, so a
read still samples the cycle that it sampled before; only the readies rise
one ``aclk`` cycle later.

A first version registered the readies behind the old pending registers,
which delayed every response by an ``aclk`` cycle. The bench's core reset
run then read ``GROUPS`` as 4 and 3 in the first cycles after the reset,
where it allows 2, so that version was dropped. The ``clk`` reset is
sampled only at ``aclk`` edges: a transfer granted in the ``aclk`` cycle in
which a ``clk`` reset begins is accepted at the next edge and completes as
one accepted before the reset (*Jawor-VCR interface*, section Same-cycle
outcomes). No register design can hold the readies low from a ``clk`` edge
inside an ``aclk`` cycle, since the reset is asynchronous at its pin.

The tests
---------

The testbench (commit ccae4b4, 498 lines added, none changed) checks every
``FREE`` read against the true counts of the cycles ``S-3`` to ``S``, ``S``
being the core cycle that ends at the ``aclk`` edge that raises
``s_axi_rvalid``, with the counts kept per cycle from the reference model.
It reads ``FREE`` back to back through the workload and at the end of each
random run, and in the ``axi`` run plays the case of one configuration
register released with all eight spares held. A monitor in every run fails
any change of an AXI output that is not at a rising edge of ``aclk``, and a
directed case in the ``axi`` run drives the valid and ready inputs between
the edges. The bench passed all 12 runs on the mended RTL, 6.5 s of
simulation together.

.. code-block:: text

   RTL of 0e024e8 (release 1.4), signoff --only design,bench: all 12 runs fail
   every run   cycle 11: AXI output s_axi_arready changed at 14.443 ns, between aclk edges
   workload    cycle 56: FREE read accepted in cycle 52, sampled in cycle 54: 65 vector registers free,
               but cycles 51 to 54 had 66 66 66 66
   random 1    cycle 3216: 8 configuration against 7 7 6 6
   axi         cycle 1494: FREE read accepted at the aclk edge ending cycle 1490, two cycles after the
               configuration release, reads 2 free; 0 or 1 expected

On copies of the RTL with one mend each, only the test of the other fault
failed, and a copy of the mended slave with ``rdata_q`` clocked by ``clk``
failed on ``s_axi_rdata`` changing at a ``clk`` edge that is not an
``aclk`` edge. The bench with the assertions bound failed all 12 runs before
the mend and passed them after it, on the frozen RTL and on ``vcr_lp``'s.

Where the counts move during a walk, the reference model does not say in
which cycle each of the walk's registers returns, so the check takes a range
there (147 of the workload's 376 reads). The steady phases and the directed
case are exact. On both RTLs a walk's last merge lands in the cycle after
``rn_ready`` rises, which the interface's Recovery section does not say;
the check allows two cycles for it.

Constraints and checks
----------------------

- Both modes add 20 ps to the setup and hold uncertainty of every path
  between ``clk`` and ``aclk`` (commit 8ea1cc1), for a clock generator that
  keeps the two within 20 ps at the pins either way. ``make clock-offset``
  (commit 3ff8b8d) gives the offset that the crossings' slack leaves room
  for on top of that.
- The shift mode no longer holds ``scan_en``, so its paths to every scan
  enable and clock gate test enable are timed against its 4000 ps budget.
  The flow repairs their hold and leaves their setup to the shift mode.
- ``make signoff`` checks the frozen design's SLVT share on its routed
  layout (step ``cells``, commit aa3f211), and shows the check failing on a
  copy with two fifths of its cells made SLVT.
- ``make ci`` runs five chains side by side (commit 627278c).

First layouts
-------------

Every design was laid out again with the make include's 8 threads at
commit 8ea1cc1, in about 15 minutes for all five side by side, and judged by
sign-off's timing group alone (``--only timing``, with ``power`` for
``vcr_lp``; the derivative and the ECO with ``slack,electrical``). Every
item passed. Slacks in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, release 1.4
     - Setup at SS, here
     - Hold at FF, release 1.4
     - Hold at FF, here
   * - ``vcr``
     - +64.4
     - +47.9
     - +10.6
     - +11.2
   * - ``vcr_eco``
     - +55.9
     - +35.6
     - +10.4
     - +11.3
   * - ``vcr_compact``
     - +22.9
     - +60.7
     - +10.8
     - +7.4
   * - ``vcr_fast``
     - +13.7
     - +12.9
     - +7.6
     - +7.9
   * - ``vcr_lp``
     - +32.9
     - +47.7
     - +9.0
     - +8.6

``vcr_lp`` took 71.99 mW. The frozen design's routed SLVT share is 7.12% of
66,706 cells. On the frozen design, ``make clock-offset`` on these
parasitics gave the worst crossing hold at FF as +33.9 ps from ``clk`` to
``aclk`` (``u_csr.retired_q[13]`` to ``u_csr.rdata_q[13]``) and +101.8 ps
from ``aclk`` to ``clk``, so ``aclk`` may arrive up to 53.9 ps after
``clk`` and 121.8 ps before it. ``scan_en`` settles at the last scan enable
in 1,504.8 ps at SS, with +4,385.1 ps of setup against its budget and
+269.8 ps of hold at FF.

Not run here
------------

The function checks ran on the mended RTL before the bench change
(``make ci-function``: lock, design, bench, coverage and mutants passed),
and the bench alone after it. The gate-level runs, coverage and mutants with
the new bench ran in the sign-off runs of r26, and the gate-level runs on
the frozen design's netlists beside them (24 of 24 items passed).
