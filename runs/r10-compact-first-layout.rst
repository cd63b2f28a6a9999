r10: first layout of vcr_compact
================================

The derivative was synthesized on the updated kit and laid out by the
frozen design's scripts with the settings of ``flow/vcr_compact.mk``, as
committed in 6891074 but without the pin split and the slew bound of the
macro clock gates, which came after this run.
Synthesis gave 55,835 cells and 8,445.9 um2 with the flops counted as scan
flops. ``DIE_AREA_MAX`` of 20,000 um2 gave the tallest core of whole
eight-row steps, 64.8 um, in a die of 276.48 um by 69.12 um (19,110.3 um2),
at 67.0% starting utilization. A first try with a 1.728 um margin, which
would have allowed a 66.96 um core, stopped at the floorplan: the rows snap
the core edge to 1.89 um, and a macro flush with the core top then lies
outside it (MPL-0034).

The first pass of the clock tree stage stopped in the restitching of the
scan chains (``chain 18 starts on no scan flop``). Repair had put a slew
buffer between the ``scan_in[18]`` port buffer and the first flop of the
chain, and the restitching looked only at the port buffer's own net. The
script now follows such buffers to the first flop (commit 0ab040b), and the
frozen design rebuilds with it to the same routed DEF as run r08.

With that fix the layout routed with no router violation. The first global
route left 19 gcell edges over the derated capacity and none short of
tracks (release 1.0: 23), with 8.6% of the die above 100% (6.1%). The only
path left failing after the global-route repair was ``u_reset_sync`` to
``s_axi_wready`` at -1.48 ps, which the routed repair closed.

Sign-off, ``--only timing,placement,macros,grid,routing,power,ir,goals``
(10.5 minutes at 8 cores), passed every layout and timing check:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 224 s
   PASS  clocks       16 of 16 items passed, 623 s
   PASS  ir           2 of 2 items passed, 505 s
   figures: die_area_um2=19110 core_area_um2=17636 cell_area_um2=9349 wire_length_um=5.3474e+05
            power_mw=80.744 setup_slack_ns=0.050527 hold_slack_ns=0.006939
   SIGNOFF FAIL vcr_compact (not signed off): 14 passed; failed: goals

``goals`` failed only because the bench figures come from the bench run,
which was left out. Setup was +50.5 ps at SS, hold +6.9 ps at FF, clock
slew 35.3 ps at TT, sign-off's port skew 14.8 ps and the drop 2.05% on ``VDD`` and
1.61% on ``VSS``.

The layout failed one target: the pin order. The rename pins were spread
evenly over the middle third of the north edge less the middle map pair and
its channels, and the stretch west of that pair, 3.69 um long against 5.99
um in release 1.0, took 10 pins instead of 13. The order check against the
integration notes reported::

   pin order: FAIL, north edge, pin 139 from the west: build/vcr_compact/place/vcr.def has rs_map[128],
   doc/integration.rst has rn_pred_arch[0] (525 and 525 pins, 131 of the common positions differ)

The pin script now splits the rename pins at each map pair by the order of
the release table, which ``scripts/pin_order.py`` writes for the floorplan
(run r11). The south, west and east edges kept their order in r10.
