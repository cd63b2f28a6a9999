r26: the five designs rebuilt and signed off
============================================

Every design was laid out again after the mends of run r25. This run
rebuilt the five from a clean checkout, ran the project's own steps on each,
and signed each off with the sign-off command's whole run.

.. image:: r26-routed.png

The picture shows the routed frozen design as the flow draws it after the
final stage. The ECO's changed cells are marked below: the 383 banned
``AOI322xp5`` cells replaced by an ``AOI221xp5`` and an ``AND3x1`` each,
gathered in clusters in the middle of the die and beside the map macros 4
and 5.

.. image:: r26-eco-overview.png

What ran
--------

- ``make signoff SIGNOFF_ARGS="--release --record"`` on a clean checkout of
  commit ccae4b4, with a copy of the locked files beside it, the make
  include's 8 layout threads and 12 sign-off cores. It removed the five
  build folders, rebuilt the frozen design, the ECO, ``vcr_compact``,
  ``vcr_fast`` and ``vcr_lp`` from synthesis to GDS with their hand-off
  views in 46 minutes with the project's steps, and passed 30 of its 35
  steps. The five that failed are the sign-off command's runs, which it
  refused at once, because a run with the release bars compares its figures
  with ``runs/signoff.csv`` and writes none:

  .. code-block:: text

     SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
     signoff: 30 passed, failed: command eco-command compact-command fast-command lp-command

- The whole sign-off run of each design, ``signoff run signoff/LEVEL.toml
  --record``, without the release bars, in the working folder whose five
  layouts were built at commit 8ea1cc1 and are identical, byte for byte,
  to those of the clean rebuild (table below). The frozen design ran alone
  with 12 cores, the other four two or three at a time with 4 to 6 cores
  each, since one at a time would not have ended within the session. Each
  wrote its figures to ``runs/signoff.csv``.
- ``make clock-offset`` on each design's sign-off parasitics of run r25,
  whose layouts are those of this run.

A run with the release bars on the commit that holds the new record was
not made, so these designs are not a release, and release 1.4 stays the
last.

.. code-block:: text

   SIGNOFF PASS vcr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vcr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vcr_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vcr_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vcr_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routed layouts
--------------

.. code-block:: text

   vcr          def b78b9299e1acea0a...  gds 09b9640466cffb8f...
   vcr_eco      def 23c35ba55e2b1dd2...  gds 58c79305f6e8dc39...
   vcr_compact  def ba3a129032d3b48b...  gds 986f40c0a3feab7c...
   vcr_fast     def fd820e94b530dbb0...  gds e38127be49e88a28...
   vcr_lp       def 27cbe9ad90f90828...  gds 2e139658e61ec49d...

The same sha256 for the clean rebuild and for the layouts that the sign-off
runs judged.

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
     - +47.9 ps
     - +11.2 ps
     - 80.83 mW
     - 10.2 ps
     - 34.5 ps
     - 310.4 ps
     - 66,706
     - 1,963
   * - ``vcr_eco``
     - +35.6 ps
     - +11.3 ps
     - 81.19 mW
     - 12.1 ps
     - 35.5 ps
     - 320.2 ps
     - 67,089
     - 1,963
   * - ``vcr_compact``
     - +60.7 ps
     - +7.4 ps
     - 81.08 mW
     - 14.5 ps
     - 28.7 ps
     - 338.5 ps
     - 69,324
     - 2,234
   * - ``vcr_fast``
     - +12.9 ps
     - +7.9 ps
     - 89.83 mW
     - 13.9 ps
     - 30.9 ps
     - 318.5 ps
     - 66,791
     - 1,451
   * - ``vcr_lp``
     - +47.7 ps
     - +8.6 ps
     - 72.00 mW
     - 13.5 ps
     - 35.5 ps
     - 306.9 ps
     - 70,021
     - 1,489

The project's own steps passed on every design: the scan shift through all
40 chains of each hand-off netlist and the four-state run, the floorplan and
scan check, the target check, the frozen design's new routed cell check
(SLVT 7.12% of 66,706 cells), the raised capacitance timing, the pin
order, the ECO's cell check (99.45% of the frozen cells kept, the 383
banned cells replaced, none left), the kit update, the level cell checks
(SLVT 6.08% for ``vcr_compact``, 1.80% for ``vcr_fast`` after its Vt
recovery, 9.81% for ``vcr_lp``), the bench with both assertion files, the
activity check and the documents' check, each with its failing
demonstration.

Clocks
------

The frozen design's ``clk`` tree is deeper than before: its mean arrival at
SS is 309.0 ps, against 236.2 ps in release 1.4, its clock slew at TT fell
from 53.8 to 34.5 ps, and its hold buffers rose from 1,575 to 1,963. The ECO
follows it. The levels on the updated kit moved less (``vcr_lp`` 323.8 to
299.2 ps). The cause in the tree builder was not traced; no target binds on
the insertion delay, and port skew and clock slew are met.

``make clock-offset`` found the crossings bound by hold at FF in every
design. With the 20 ps offset taken, ``aclk`` may arrive up to 53.9 ps after
``clk`` (the frozen design, ``u_csr.retired_q[13]`` to
``u_csr.rdata_q[13]``) and up to 87.7 ps before it (``vcr_compact``), in
every design. ``scan_en`` settles at its last scan enable within 1,608.0 ps
at SS (``vcr_lp``), with at least +4,282.4 ps of setup and +267.0 ps of hold.

Not run or short
----------------

- Only each sign-off run's own drc draw covers the new layouts: 52 of the
  256 windows (20.3%) of each die, against 90.2% over 46 draws on the
  frozen design's previous layout. The further draws were stopped before
  any ended, to leave the cores to the sign-off runs.
- The release bars, as above.

CI
--

``.ci/run`` in a clean clone of 80d3335, the commit that adds this record,
with an empty ``HOME`` and nothing else running, passed all 21 steps in 766
s, 12 minutes 46 s, against the 20 minutes aimed at. The five chains ran
side by side. The function checks took the longest, 721 s for sign-off's
lock, design, bench, coverage and mutants with 6 cores, then 40 s for the
bench's assertions and 4 s for the documents' check. Each design's chain
took 423 to 492 s (global placement 46 to 127 s, equivalence 31 to 45 s,
the early sign-off run 283 to 304 s, the floorplan check 22 to 24 s), and the
power-recovery level's own assertions and duty 188 s more.

.. code-block:: text

   ci: function passed in 721 s
   ci: lp-early passed in 297 s
   ci: lp-assertions passed in 188 s
   ci: 21 passed, 0 failed, 0 not run, in 765 s
