r19: release 1.3
================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of commit
c38b975, in a folder with a copy of the locked files beside it, with the
make include's 8 layout threads and 12 sign-off cores, while drc draws of
run r20 ran beside it at a lower priority. It removed the five build
folders, rebuilt the frozen design, its ECO, the derivative ``vcr_compact``,
the speed grade ``vcr_fast`` and the power-recovery level ``vcr_lp`` from
synthesis to GDS with their hand-off views, and then ran the sign-off
command with the release bars and the project's own scripts on each. The
whole target took 96 minutes (the five builds 19 minutes, each sign-off run
13 to 16 minutes), and every one of its 33 steps passed.

.. code-block:: text

   SIGNOFF PASS vcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vcr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vcr_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vcr_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vcr_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: 33 passed, failed: none

The ``lock`` check passed on every level against the copy of the locked
files beside the checkout. The ``record`` check passed on all five levels,
17 of 17 items each, so every released level gave its released figures in
the same target that built the power-recovery level.

Routed layouts
--------------

The routed DEF and GDS of every released level are identical, byte for
byte, to those of release 1.2 (run r15), and those of ``vcr_lp`` to those
of run r18.

.. code-block:: text

   vcr          def 4bea613838487cc953dcd4fb61fbaa9b78f2d0be0cef56e8a338d4aa4cf9e6dc
                gds 0cf6d5763124f22305903526795b423763d3c3686a7b1131b95a1843f235896a
   vcr_eco      def f2c6811013844e1f55253b24602227301923c6bdddaf82b12aedfade0303f88f
                gds 347102ac9cb80a8da45edaafb7aa6ad33f6833cd67050a26883899350e01b673
   vcr_compact  def cd166813806bf8ce7c6dec2217b663cdd954c23032ceb2a5851932fbb36ea55f
                gds 32745c0ff8a3acfea5b9229175a402332e30f353b3f9fc63e82209d7889b61d1
   vcr_fast     def 9df5da0b82cebc6cb7bb5ed565df963b32bb5cfe6f972d088bea05e9a0034583
                gds 7816c08560be0529ed727f8398c8eb1b29f8f50a9333bc0ceccd79baabc387a0
   vcr_lp       def a436b41c2a81c6c564214514296c6fc715d6736b21491ae09abdf935832c1ca5
                gds 95db73b4668a41c42886478d21eda14afe1d27e76b6f35ca66d9911830f29f12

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
     - +37.5 ps
     - +7.8 ps
     - 72.10 mW
     - 14.5 ps
     - 34.8 ps
     - 70,780

The project's own steps of ``vcr_lp`` in the same target were the sign-off
command, the scan shift through all 40 chains of its hand-off netlist and
the four-state run on its RTL and netlist, the floorplan and scan check and
its failing demonstration, the target check and its failing demonstration,
the release pin order and its own pin table with the failing demonstration
on swapped pins, the cell check with its failing demonstration on the
frozen design, the bench with both assertion files and every listed case,
the damaged-RTL cases, and the activity check of its new clock gates with
its two damaged copies. The ``rtl`` check rests on 20,000 random cycles for
65, 65, 64, 63 and 63 compare points of the five levels, all in the
free-count pipelines. That number has varied between runs and levels: 64
in r05, 65 in r06, r07, r08 and r12 for the frozen design and the ECO, 64
for the derivative in r11 and r12, 65, 65, 64 and 63 for the four levels
of r15, and 63 of 44,925 for the power-recovery level in r18.

CI
--

``.ci/run`` in a clean clone of c38b975 with a copy of the locked files
beside it and an empty ``HOME`` passed all 20 steps in 22 minutes 19 s of
steps, with the drc draws of run r20 running beside it. The power-recovery
level's steps took 85 s (global placement), 25 s (equivalence), 113 s
(early run), 15 s (floorplan check) and 126 s (its assertions and activity
check).
