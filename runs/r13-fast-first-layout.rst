r13: vcr_fast, first layout at 1.0 GHz, and two attempts at its hold buffers
=============================================================================

Run r13 laid out the speed grade from its synthesis at 1000 ps on the
updated kit, with the settings of commit a0b480e and the scripts of the
released levels, and no setting tuned for the shorter cycle. The layout took
about six minutes from the netlist to GDS on 8 threads. Sign-off's timing
groups (``--only parasitics,slack,clocks,electrical``) passed on the routed
design, and a whole sign-off run of the same layout passed every check but
``record``, which had no figures of the level yet.

.. image:: r13-fast-grt.png

The picture shows the design after global route: the map pairs on the north
edge, the epoch pairs on the south edge and the cells spread over the core
at 57% with no crowded region.

Stage by stage
--------------

Timing in the flow's columns is the layout tool's own, at SS for setup and
FF for hold, with ideal clocks before the tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - synthesis
     - 56,069
     - not judged
     - not judged
     - the estimate of synthesis gave -31.1 ps at a predicate bank count
   * - detailed placement
     - 63,103
     - +18.0 at the raised RC
     - +18.1
     - 55.4% of the core, SLVT 8.8% of the placed cells
   * - clock tree
     -
     - -15.5
     - +5.3
     - port registers within 10.4 ps of the mean, 523 hold buffers
   * - global route
     -
     - -10.3, TNS -26.5
     - +4.4
     - 3 gcell edges over the adjusted capacity, all with free tracks, 1,139 hold buffers
   * - routed, after the routed repair
     - 67,258
     - -5.3
     - +6.5
     - 0 router violations, 383 more hold buffers
   * - sign-off timing
     -
     - +12.2
     - +7.3
     - clock slew at TT 33.0 ps, sign-off's port skew 12.3 ps

The flow's worst setup path from global route on, ``rn_pred_valid[0]`` to
``rn_ready[0]``, is not a miss. The flow times the port budgets from the
clock pin of a port register, late at the launch and early at the capture,
and credits no reconvergence there, so this feedthrough carries 48 ps of
clock pessimism that sign-off does not see. At sign-off it keeps about +40
ps, as the plan carried it.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 193 s
   PASS  parasitics   3 of 3 items passed, 194 s
   PASS  slack        36 of 36 items passed, 195 s
   PASS  clocks       16 of 16 items passed, 698 s
   figures: period_ns=1 setup_slack_ns=0.012163 hold_slack_ns=0.007341

The worst setup path at sign-off runs from ``rn_vec_valid[4]`` into the free
vector of vector bank 4 (+12.2 ps), the cone that the plan expected to miss
by about 45 ps from the derivative's layout and to keep +29.9 ps from
release 1.0's. The bank free counts, which the plan expected to miss by
about 55 ps, were closed by the repair's sizing and SLVT. The worst path of
the ``clk`` to ``aclk`` group keeps +50.7 ps (``u_reset_sync`` to
``s_axi_wready``). The worst hold path runs from ``s_axi_araddr[7]`` into
``u_csr.read_word_q[5]`` (+7.3 ps at FF).

The whole sign-off run on this layout (``--out`` of its own) passed 28
checks, among them drc, lvs, ir (2.37% on ``VDD``, 1.66% on ``VSS``, against
2.35% and 1.66% in the plan's estimate), power (90.0 mW), gatesim and
mutants, and failed only ``record``.

Hold buffers
------------

The layout needed 2,046 hold buffers against 1,575 in release 1.0. By the
sink behind each chain of buffers, 1,460 drive a flop's data input, 328
logic, 241 a scan input and 15 a macro input. Most of them sit on three
register-to-register transfers without logic:

.. list-table::
   :header-rows: 1

   * - Capture registers
     - Launch registers
     - Hold buffers
     - Capture later than launch at FF
   * - ``u_epoch_store.write_data_q``
     - ``u_epoch_store.acc_q``
     - 303
     - 31.9 ps
   * - ``u_restore_if.map_q``
     - ``u_map_store.read_q``
     - 250
     - 26.4 ps
   * - ``u_map_store.write_data_q``
     - ``u_shadow_map.map_q``
     - 178
     - 23.5 ps

Each side hangs behind its own clock gate, and the gated branches of the
capture side run one level deeper or over a longer span than the launch
side. The scan order, the other cause that release 1.0 repaired, was already
set by clock leaf, and only 241 buffers drive a scan input (334 in release
1.0).

Two attempts at the clock arrival followed, each a layout from the clock
tree on with one setting changed:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Reason
     - Hold buffers
     - Flow setup WNS at global route
     - Macro clock leads
     - Result
   * - first layout
     -
     - 2,046
     - -10.3 ps
     - 19.1 to 43.7 ps
     -
   * - tree skew bound 10 ps in place of 20 ps
     - a tighter balance between the gated branches
     - 2,286
     - -16.0 ps
     - not taken
     - rejected: 240 more hold buffers and 5.7 ps less setup slack
   * - leaf diameter of 40 um
     - 54 leaves joined sinks in groups up to 63.5 um apart, the kind of
       leaf that gave the ECO its 59.0 ps slew
     - 1,731
     - -5.0 ps (routed)
     - 18.0 to 36.6 ps
     - taken into run r14

The leaf report (``make clock-leaves``) gave the largest spread of a leaf's
sinks as 46.1 um on the first layout's tree, at ``clknet_leaf_3__014414_``
(19 sinks). With the leaf diameter bounded, no leaf joins groups more than
40 um apart. The bound also brought the port registers from 12.4 to 8.9 ps
of the mean arrival in the flow's own report.

Vt recovery on the first tree
-----------------------------

The Vt recovery stage ran on the first layout before the leaf bound was
taken. It took SLVT from 10.32% to 2.69% of the routed standard cells (6,939
to 1,808 of 67,258) and their leakage at SS from 0.467 to 0.291 mW, and
sign-off setup fell from +12.2 to +9.9 ps (``--only slack,electrical``), with
hold unchanged at +7.3 ps.

Not done
--------

The two attempts at the hold buffers were judged by the flow's reports at
global route and after routing, not by sign-off. The skew bound of 10 ps was
tried once. A macro clock lead above the planned 30 ps comes from the
gate sizing for a macro pin slew of at most 55 ps, which takes precedence.
