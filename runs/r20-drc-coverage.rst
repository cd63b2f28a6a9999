r20: drc window coverage of the frozen design and the ECO
=========================================================

The drc check of the sign-off command runs the kit's deck on 52 of the die's
256 windows of 9.72 um, and ``--seed`` draws others. Draws with seeds 1 to 45
ran on the routed layouts of ``vcr`` and ``vcr_eco`` built by the release run
r15 of release 1.2, whose DEF and GDS are identical, byte for byte, to those
of r19, each with its own ``--out`` and 3 cores and at a lower priority
beside the other runs of the session. ``scripts/drc_coverage.py`` took the
union of the windows that the draws of each layout checked.

.. list-table::
   :header-rows: 1

   * - Layout
     - Draws (seeds)
     - Windows checked
     - Never checked
     - Markers beyond the stock rules
   * - ``vcr``, 32 by 8 windows
     - 45 (1 to 45)
     - 230 of 256 (89.8%)
     - 26
     - 0
   * - ``vcr_eco``, 32 by 8 windows
     - 45 (1 to 45)
     - 230 of 256 (89.8%)
     - 26
     - 0

.. code-block:: text

   drc coverage: 230 of 256 windows (89.8%) over 45 runs, bar 90%
   FAIL 89.8% of the windows checked, under the bar of 90%
   drc coverage: 230 of 256 windows (89.8%) over 45 runs, bar 90%
   FAIL 89.8% of the windows checked, under the bar of 90%

Every draw passed drc. The draws of the frozen design found 32,890 to 37,485
markers of the rules that stock blocks break too, which the check does not
judge, and those of the ECO 33,038 to 37,763. No draw found a marker of any
other rule. A draw took 10 to 23 minutes, the longer ones while the release
run shared the machine.

Both unions stop one window short of the 90% aimed at (231 of 256), up from
77.3% and 75.8% in run r09. The draws ended when the session's time for
them ran out. The two layouts share their floorplan, and the same 26
windows were never drawn on either, most of them at the die's west and east
edges and over the macro pairs, as in r09 and r16:

.. code-block:: text

   row 0 (y 0.00 to 9.72 um), columns 0 1 8 26 27 28 29
   row 1 (y 9.72 to 19.44 um), columns 0 8 18
   row 2 (y 19.44 to 29.16 um), columns 8 18 29 31
   row 3 (y 29.16 to 38.88 um), columns 31
   row 4 (y 38.88 to 48.60 um), columns 0 31
   row 5 (y 48.60 to 58.32 um), columns 0 23 31
   row 6 (y 58.32 to 68.04 um), columns 0 31
   row 7 (y 68.04 to 77.76 um), columns 8 21 23 30
