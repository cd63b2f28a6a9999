r09: drc window coverage of the released layouts
================================================

The drc check of the sign-off command runs the kit's deck on 52 of the die's
256 windows of 9.72 um, 32 columns by 8 rows, and ``--seed`` draws others.
``make drc-coverage`` ran further draws, each with its own ``--out``, on
both released layouts, and ``scripts/drc_coverage.py`` took the union of
the windows that each run checked. The GDS files judged are the same files,
byte for byte, as those of the release run r08.

.. list-table::
   :header-rows: 1

   * - Layout
     - Draws (seeds)
     - Windows checked
     - Never checked
     - Markers beyond the stock rules
   * - frozen design
     - 16 (1 to 16)
     - 198 of 256 (77.3%)
     - 58
     - 0
   * - ECO
     - 14 (1 to 14)
     - 194 of 256 (75.8%)
     - 62
     - 0

Every draw passed drc, with 34,120 to 37,409 markers of the rules that
stock blocks break too, which the check does not judge. No draw found a
marker of any other rule.

The bar of 90% was not reached on either layout. The draws are far from
even: 16 uniform draws of 52 would leave about 7 windows unchecked, and 58
were left. Most of them lie in the west and east edge columns and over
macro pairs (columns 2 to 3 and 23 to 24 in the north rows, 8 to 9, 18 to
19 and 28 to 29 in the south rows), so the draws favour windows of
standard cells. Over a macro the deck sees only the macro's pins and the
wires above it, because the macro has no layout. Each draw took 10 to 14
minutes at 3 cores, with up to three side by side, so the draws stopped at 16 on the frozen design and
14 on the ECO to keep within the time set for the release.

Windows of the frozen design never checked, by row from the south:

.. code-block:: text

   row 0 (y 0.00 to 9.72 um), columns 0 1 6 8 9 26 27 28 29 31
   row 1 (y 9.72 to 19.44 um), columns 0 1 7 8 18 19 28 31
   row 2 (y 19.44 to 29.16 um), columns 0 1 8 18 19 28 29 31
   row 3 (y 29.16 to 38.88 um), columns 28 31
   row 4 (y 38.88 to 48.60 um), columns 0 2 23 31
   row 5 (y 48.60 to 58.32 um), columns 0 2 3 23 24 31
   row 6 (y 58.32 to 68.04 um), columns 0 2 20 23 24 30 31
   row 7 (y 68.04 to 77.76 um), columns 0 2 3 5 8 9 20 21 23 24 29 30 31

Windows of the ECO never checked, by row from the south:

.. code-block:: text

   row 0 (y 0.00 to 9.72 um), columns 0 1 6 8 9 15 26 27 28 29 31
   row 1 (y 9.72 to 19.44 um), columns 0 1 7 8 18 19 28 31
   row 2 (y 19.44 to 29.16 um), columns 0 1 8 18 19 28 29 31
   row 3 (y 29.16 to 38.88 um), columns 16 28 31
   row 4 (y 38.88 to 48.60 um), columns 0 1 2 23 31
   row 5 (y 48.60 to 58.32 um), columns 0 2 3 13 23 24 31
   row 6 (y 58.32 to 68.04 um), columns 0 2 20 23 24 30 31
   row 7 (y 68.04 to 77.76 um), columns 0 2 3 5 8 9 20 21 23 24 29 30 31

``scripts/drc_coverage.py`` places each run's windows from the extent of
the wires in its window files, since no run lists them, and fails if a file
fits no single window. It fails on a run without its report, on a run whose
drc check did not pass, on a window file that holds the whole layout, and
on a union under the bar (``make drc-coverage-fails``).
