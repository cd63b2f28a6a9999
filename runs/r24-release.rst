r24: release 1.4
================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of commit
32d08de, in a folder with a copy of the locked files beside it, with the
make include's 8 layout threads and 12 sign-off cores, while the drc draws
of run r23 ran beside it at a lower priority, two or three at a time. It
removed the five build folders, rebuilt the frozen design, its ECO, the
derivative ``vcr_compact``, the speed grade ``vcr_fast`` and the
power-recovery level ``vcr_lp`` from synthesis to GDS with their hand-off
views, and then ran the sign-off command with the release bars and the
project's own scripts on each. The whole target took 167 minutes, longer
than the 96 of r19 because of the draws beside it, and every one of its 34
steps passed, the documents' check among them.

.. code-block:: text

   SIGNOFF PASS vcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vcr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vcr_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vcr_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vcr_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: 34 passed, failed: none

The ``lock`` check passed on every level against the copy of the locked
files beside the checkout, and the ``record`` check on every level, so each
level gave the figures of ``runs/signoff.csv``, those of ``vcr_lp`` as
recorded by run r22.

Routed layouts
--------------

The routed DEF and GDS of the frozen design, the ECO, the derivative and the
speed grade are identical, byte for byte, to those of release 1.3 (run
r19). Those of ``vcr_lp`` differ from r19's, since its clock tree changed
(run r22), and are identical to those of run r22.

.. code-block:: text

   vcr          def 4bea613838487cc953dcd4fb61fbaa9b78f2d0be0cef56e8a338d4aa4cf9e6dc  as r19
                gds 0cf6d5763124f22305903526795b423763d3c3686a7b1131b95a1843f235896a  as r19
   vcr_eco      def f2c6811013844e1f55253b24602227301923c6bdddaf82b12aedfade0303f88f  as r19
                gds 347102ac9cb80a8da45edaafb7aa6ad33f6833cd67050a26883899350e01b673  as r19
   vcr_compact  def cd166813806bf8ce7c6dec2217b663cdd954c23032ceb2a5851932fbb36ea55f  as r19
                gds 32745c0ff8a3acfea5b9229175a402332e30f353b3f9fc63e82209d7889b61d1  as r19
   vcr_fast     def 9df5da0b82cebc6cb7bb5ed565df963b32bb5cfe6f972d088bea05e9a0034583  as r19
                gds 7816c08560be0529ed727f8398c8eb1b29f8f50a9333bc0ceccd79baabc387a0  as r19
   vcr_lp       def 272032f48995d8a644b4b9127f19d7a3b1841fa36550c687717f83b17788d0b1  as r22
                gds acf5f66b51a25315529c914e4b6e6fe60807e1afc15d319e50f29496d04bb07a  as r22

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - ``power_mw``
     - ``port_skew_ns``
     - Clock slew at TT
     - Placed cells
   * - ``vcr``
     - +64.4 ps
     - +10.6 ps
     - 80.67 mW
     - 17.7 ps
     - 53.8 ps
     - 65,735
   * - ``vcr_eco``
     - +55.9 ps
     - +10.4 ps
     - 81.05 mW
     - 20.5 ps
     - 59.0 ps
     - 66,060
   * - ``vcr_compact``
     - +22.9 ps
     - +10.8 ps
     - 81.03 mW
     - 15.4 ps
     - 44.6 ps
     - 67,616
   * - ``vcr_fast``
     - +13.7 ps
     - +7.6 ps
     - 90.07 mW
     - 11.2 ps
     - 32.3 ps
     - 67,308
   * - ``vcr_lp``
     - +32.9 ps
     - +9.0 ps
     - 71.95 mW
     - 16.0 ps
     - 36.5 ps
     - 70,163

The project's own steps of ``vcr_lp`` passed as in r19: the scan shift
through all 40 chains of its hand-off netlist (longest chain 388 flops,
against 385 in r19, since the chains are stitched again by clock leaf), the
four-state run, the floorplan and scan check, the target check, the pin
order, the cell check (SLVT 11.78%), the bench with both assertion files
and the activity check, each with its failing demonstration. The
integration notes' insertion delays and macro clock leads of ``vcr_lp``
come from this run's hand-off reports (*Jawor-VCR integration notes*,
section Clocks).

CI
--

``.ci/run`` in a clean clone of 53ff024, the commit that adds this record,
with a copy of the locked files beside it and an empty ``HOME``, passed all
21 steps in 34 minutes 48 s of steps, with nothing else running. That is
above the 25 minutes aimed at and above the 22 minutes 19 s of r19 on the
same steps and one more (the documents' check, 4 s). Every step took about
1.5 times its r19 time (the power-recovery level's global placement 133 s
against 85 s, its early run 179 s against 113 s), so the cause looks like
the machine rather than a step; it was not traced further.
