r27: no AXI4-Lite transfer accepted in a clk reset, every design laid out again and signed off
==============================================================================================

The AXI4-Lite slave granted a request at an ``aclk`` edge at which the
synchronized ``clk`` reset was still low and accepted it at the next edge,
although ``br_ready`` had fallen in between. This run adds the test that
shows it, mends the RTL, lays out all five designs again and signs them off
in one ``make signoff`` run.

.. image:: r27-routed.png

The picture shows the routed frozen design as the flow draws it after the
final stage.

The fault and its test
----------------------

``vcr_csr`` grants at the ``aclk`` edge that sees the slave idle and ``rst``
low, and accepts at the next edge, two core cycles later. ``rst`` came from
the two-flop synchronizer, so a reset sampled at the ``clk`` edge in the
middle of an ``aclk`` cycle, or at the edge after the grant, reached
``br_ready`` and the ``clk`` registers before the acceptance.

The testbench's ``aclk`` monitor now fails any address or data handshake at
an ``aclk`` edge whose last core cycle has ``br_ready`` low, and
``+test=reset_min`` ends with a case that drives ``rst_n`` low for 8 cycles
from 4 core cycles before a read of ``GROUPS``, and before a write of
``ERROR``, to 11 cycles after it, 32 transfers, each of which must be
accepted once the reset has ended (commit bd5e56c). On the RTL before the
mend the run fails:

.. code-block:: text

   ERROR cycle 1111: AXI write accepted at an aclk edge that ends a core cycle with br_ready 0
   ERROR cycle 2599: AXI read accepted at an aclk edge that ends a core cycle with br_ready 0
   ERROR cycle 2639: AXI read accepted at an aclk edge that ends a core cycle with br_ready 0
   ERROR cycle 3303: AXI write accepted at an aclk edge that ends a core cycle with br_ready 0
   ERROR cycle 3343: AXI write accepted at an aclk edge that ends a core cycle with br_ready 0
   reset around transfers: 4 of 32 transfers accepted at an aclk edge ending a core cycle with br_ready low
   BENCH FAIL: 5 errors

The first line is a write of the older reset sweep of the same test. The
gate-level runs of the sign-off command's function group on the netlists of
run r26 failed the same way (``test=reset_min`` and ``test=random,seed=1``,
from every start).

The mend
--------

An ``aclk`` edge that grants has to know that ``rst`` stays low in both
core cycles up to the next ``aclk`` edge, and the latest value that it can
sample safely is the synchronizer's second stage, one core cycle old. So
``vcr_reset_ahead`` (commit 22e4a60) puts two ``clk`` flops behind the
synchronizer: the ``clk`` registers, ``br_ready``, ``rob_ready`` and
``rn_ready`` take the delayed reset, and the slave grants only at an edge
that sees neither the synchronized reset nor the first delay stage. The
synchronizer's first stage still feeds only its second, as the sign-off
command's crossing check requires. The reset now reaches the ``clk``
registers at the fourth ``clk`` edge that samples ``rst_n`` low, two edges
later than before, and leaves them as late. With the mend the case gives
0 of 32, and every run of the bench passes on the frozen RTL and on
``vcr_lp``'s.

The testbench's own reset bounds were those of the old latency: it failed
``br_ready`` high after 4 samples of ``rst_n`` low, and stepped the
reference model from the fourth sample, where the model's in-reset check
found the outputs still unknown at power-up. Both bounds moved by one sample
(commit bd5e56c); nothing else in the bench changed. No mend without that
latency was found: with ``br_ready`` low within three edges of the
sampling, a grant at the ``aclk`` edge one core cycle after the first
sampling edge would have to see the synchronizer's first stage.

Layouts
-------

The first layouts of the new RTL (commit 22e4a60) were judged by the sign-off
command's ``slack`` and ``electrical`` checks alone, each with its own
``--out``. The frozen design, the ECO and ``vcr_compact`` passed. Two did
not:

- ``vcr_fast`` missed setup at SS by 4.3 ps on one end, ``rn_vec_valid[0]``
  to a vector bank's ``candidate_index_q[0]``, with four more ends within
  +2.9 to +3.9 ps. The flow's routed repair had left them: it goes by the
  worst end, which in the flow's own timing is the ``rn_ready`` feedthrough
  at -26.9 ps, and, failing there, took the whole repair back. Sign-off
  reads that feedthrough at +27.1 ps: both its ends count from the one
  reference pin of the port budgets, whose late and early arrivals sign-off
  credits as common path and the flow's session does not. The routed
  repair of the speed grade now sets a false path from input to output
  ports in its own session (commit 8a623ae); the constraints keep every
  such path, and sign-off times them. The repair then resized 5 cells and
  the flow read +1.8 ps without the feedthroughs.
- ``vcr_lp`` failed the electrical check at SS on 8 pins, worst 396.7 ps
  against the 320 ps slew limit, on a restore map register's output net
  that a hold buffer of the routed repair had loaded, and its routed tree
  put a port register 34.1 ps after the mean arrival, against the plan's
  20 ps (10.5 ps on the estimate after the tree). The routed repair now runs
  ``repair_design`` after its hold repair in every level, and ``vcr_lp``'s
  clock leaves take no sinks more than 30 um apart (commit 196a81e): with
  40 um the worst port register was 25.0 ps off, with 30 um 16.3 ps. A
  tighter bound on the tree's skew (``CTS_MAX_SKEW`` 10 against 20) changed
  neither figure.

The added ``repair_design`` changed nothing in the frozen design, the ECO,
``vcr_compact`` or ``vcr_fast``: their routed DEF and GDS are identical,
byte for byte, to those built before it.

What ran
--------

- ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
  90a381e, with a copy of the locked files beside it, the make include's 8
  layout threads and 12 sign-off cores. It removed the five build folders,
  rebuilt the frozen design, the ECO, ``vcr_compact``, ``vcr_fast`` and
  ``vcr_lp`` from synthesis to GDS with their hand-off views, ran the
  sign-off command's whole run on each, one at a time, and the project's
  own steps, and passed all 35 steps in 13,658 s (3 hours 48 minutes), with
  drc draws and, for its first 28 minutes, a CI run beside it:

  .. code-block:: text

     SIGNOFF PASS vcr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     SIGNOFF PASS vcr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     SIGNOFF PASS vcr_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     SIGNOFF PASS vcr_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     SIGNOFF PASS vcr_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     signoff: 35 passed, failed: none

  Each sign-off run wrote its figures to ``runs/signoff.csv``. The run was
  made without the release bars, so release 1.4 stays the last release.
- ``make clock-offset`` on each design, on the parasitics that the sign-off
  command's ``slack`` runs extracted from the same layouts, and the
  insertion delays of each hand-off's reports, which the *Jawor-VCR
  integration notes* give.
- ``make worst-paths`` on the frozen design's sign-off parasitics, with the
  capacitance raised 12%: setup at SS +37.7 ps (+44.4 ps without the
  raise), hold at FF +7.5 ps (+7.6 ps); the excerpt of its worst paths by
  group is ``r27-paths-vcr.txt``.
- drc draws on the five layouts, below.

Routed layouts
--------------

.. code-block:: text

   vcr          def 148096a8fef7858b...  gds b2e2159a8b29370f...
   vcr_eco      def 6e7de3b36dcc8ae2...  gds 0f4d1e57b3770d22...
   vcr_compact  def ae4dff171748bb8b...  gds 816c9bc3cf32e218...
   vcr_fast     def f8d5a4b35148d08e...  gds 58cc61389b03484d...
   vcr_lp       def beac68a4a3c7e2c9...  gds 2fe0443564119a07...

The frozen design, the ECO and ``vcr_compact`` are identical, byte for byte,
to the layouts of commit 22e4a60, ``vcr_fast`` to the one built at commit
8a623ae and ``vcr_lp`` to the one built with its 30 um leaves before commit
196a81e, on which the checks above ran.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - ``power_mw``
     - ``port_skew_ns``
     - Clock slew at TT
     - ``clock_latency_ns``
     - Placed cells
     - Hold buffers
   * - ``vcr``
     - +44.4 ps
     - +7.6 ps
     - 81.38 mW
     - 14.0 ps
     - 37.0 ps
     - 333.3 ps
     - 67,065
     - 1,706
   * - ``vcr_eco``
     - +34.0 ps
     - +7.6 ps
     - 81.75 mW
     - 15.8 ps
     - 39.2 ps
     - 344.9 ps
     - 67,308
     - 1,706
   * - ``vcr_compact``
     - +49.5 ps
     - +10.4 ps
     - 80.75 mW
     - 12.7 ps
     - 32.8 ps
     - 288.8 ps
     - 67,115
     - 1,434
   * - ``vcr_fast``
     - +14.5 ps
     - +7.0 ps
     - 90.90 mW
     - 18.2 ps
     - 27.1 ps
     - 363.6 ps
     - 69,071
     - 2,530
   * - ``vcr_lp``
     - +47.4 ps
     - +4.5 ps
     - 72.53 mW
     - 19.9 ps
     - 28.0 ps
     - 337.0 ps
     - 74,581
     - 3,101

The project's own steps passed on every design: the scan shift through all
40 chains of each hand-off netlist and the four-state run, the floorplan and
scan check, the target check, the frozen design's routed cell check (SLVT
9.36% of 67,065 cells), the raised capacitance timing, the pin order, the
ECO's cell check (99.65% of the frozen cells kept, the 243 banned cells
replaced, none left), the kit update, the level cell checks (SLVT 5.91% for
``vcr_compact``, 2.39% for ``vcr_fast`` after its Vt recovery, 9.24% for
``vcr_lp``), the bench with both assertion files, the activity check and the
documents' check, each with its failing demonstration. Sign-off's mutants
left eight survivors on the frozen RTL, as in run r26, and nine on
``vcr_lp``'s, within the bars.

Clocks
------

``make clock-offset`` found the crossings bound by hold at FF in every
design. With the 20 ps offset taken, ``aclk`` may arrive up to 61.4 ps after
``clk`` (the frozen design, on the new crossing from
``u_reset_sync.delay_q`` to ``u_csr.write_grant_q``) and up to 67.4 ps
before it (``vcr_compact``), in every design. ``scan_en`` settles at its
last scan enable within 2,492.5 ps at SS (``vcr_lp``, at the new
``u_reset_sync.reset_q``), with at least +3,399.7 ps of setup.

The frozen design's ``clk`` tree is deeper again: its mean arrival at SS is
329.7 ps, against 309.0 ps in run r26 and 236.2 ps in release 1.4, and it
needs 1,706 hold buffers (1,963 in r26). The speed grade's mean is 362.1 ps
and ``vcr_lp``'s 325.1 ps; they need 2,530 and 3,101 hold buffers, against
1,451 and 1,489 in r26. None of these changes was traced to its cause in
the tree builder. Port skew, clock slew and hold are met in every design.

DRC windows
-----------

The drc check of the sign-off command runs the kit's deck on 52 of the 256
windows of 9.72 um (40 of the derivative's 196), and ``--seed`` draws
others. Beside the sign-off run, further seeds ran with 3 cores each at the
lowest priority, each with its own ``--out``, on the layouts above (those
of the frozen design, the ECO and ``vcr_compact`` built at commit 22e4a60,
identical to the signed-off ones). The seeds were picked from a first pass
in which each candidate draw was stopped once it had cut its windows, and
the draws that would add most windows were then run in full.
``scripts/drc_coverage.py`` took the union of each layout's draws and its
sign-off draw. Every draw passed drc, and none found a marker of a rule
beyond those that stock blocks break too.

.. list-table::
   :header-rows: 1

   * - Layout
     - Draws (seeds)
     - Windows checked
     - Release 1.4's layout
   * - ``vcr``
     - 8 (the sign-off draw, 15, 16, 18, 19, 25, 26, 41)
     - 191 of 256 (74.6%)
     - 231 of 256
   * - ``vcr_eco``
     - 8 (the sign-off draw, 15, 16, 18, 19, 25, 26, 41)
     - 191 of 256 (74.6%)
     - 231 of 256
   * - ``vcr_compact``
     - 7 (the sign-off draw, 1, 3, 5, 6, 7, 10)
     - 145 of 196 (74.0%)
     - 182 of 196
   * - ``vcr_fast``
     - 6 (the sign-off draw, 15, 16, 18, 19, 41)
     - 165 of 256 (64.5%)
     - 233 of 256
   * - ``vcr_lp``
     - 7 (the sign-off draw, 15, 16, 18, 19, 26, 41)
     - 180 of 256 (70.3%)
     - 224 of 256

No layout reaches the windows that release 1.4's covered. A draw took 15 to
33 minutes on 3 cores beside the sign-off run, and the draw favours some
windows: the first passes of 33 draws on the frozen design reached 227
windows together, most of the rest at the die's west and east edges and
over the macro pairs, as in runs r20 and r23. The draws ended with the
session's time for them.

Not run or short
----------------

- The drc coverage above, short of release 1.4's on every layout.
- The release bars, as above.

CI
--

``.ci/run`` in a clean clone of 1abbd2e, the commit that adds this record,
with an empty ``HOME``, passed all 21 steps in 772 s, 12 minutes 52 s,
against the 20 minutes aimed at, with the frozen design's worst-path
report running beside it for most of the run:

.. code-block:: text

   ci: 21 passed, 0 failed, 0 not run, in 772 s

An earlier run on 90a381e, at a lower priority beside the sign-off run and
the drc draws, passed all 21 steps in 1,689 s.
