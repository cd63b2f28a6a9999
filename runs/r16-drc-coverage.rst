r16: drc window coverage of the derivative and the speed grade
===============================================================

The drc check of the sign-off command runs the kit's deck on a draw of the
die's windows, and ``--seed`` draws others. ``make drc-coverage`` ran draws
by seed, each with its own ``--out`` and 3 cores, on the routed layouts of
``vcr_compact`` and ``vcr_fast`` built by the release run r15, and
``scripts/drc_coverage.py`` took the union of the windows that each draw
checked. The target stopped at its limit of 24 draws, or was stopped to
free the cores; further seeds were then drawn with the same command, and
the union below is the script run over every finished draw.

.. list-table::
   :header-rows: 1

   * - Layout
     - Draws (seeds)
     - Windows checked
     - Never checked
     - Markers beyond the stock rules
   * - ``vcr_compact``, 28 by 7 windows of 9.87 um
     - 31 (1 to 21, 25 to 34)
     - 182 of 196 (92.9%)
     - 14
     - 0
   * - ``vcr_fast``, 32 by 8 windows of 9.72 um
     - 39 (1 to 39)
     - 233 of 256 (91.0%)
     - 23
     - 0

.. code-block:: text

   drc coverage: 182 of 196 windows (92.9%) over 31 runs, bar 90%
   drc coverage: PASS
   drc coverage: 233 of 256 windows (91.0%) over 39 runs, bar 90%
   drc coverage: PASS

Every draw passed drc. The derivative's draws found 28,612 to 33,915
markers of the rules that stock blocks break too, which the check does not
judge, and the speed grade's 32,793 to 36,233. No draw found a marker of any
other rule. A draw took 8 to 10 minutes on the derivative and 11 to 13 minutes on the
speed grade, with up to five side by side.

``make drc-coverage`` alone reached 175 of 196 windows (89.3%) over the
derivative's seeds 1 to 21 and 217 of 256 (84.8%) over the speed grade's
seeds 1 to 24; its own report stops at its last round. The draws favour
windows of standard cells, as in r09: most windows never checked lie over
the centres of the back-to-back macro pairs, where the deck sees only the
macros' pins and the wires above them, and at the die's east and west
edges.

Windows of the derivative never checked, by row from the south. Its south
pairs are centred in columns 7, 16 and 25 and its north pairs in columns
2, 11 and 20:

.. code-block:: text

   row 0 (y 0.00 to 9.87 um), columns 24 25 27
   row 1 (y 9.87 to 19.75 um), columns 7 16 25
   row 2 (y 19.75 to 29.62 um), columns 7 16 25
   row 3 (y 29.62 to 39.50 um), columns 16
   row 4 (y 39.50 to 49.37 um), columns 11 20
   row 5 (y 49.37 to 59.25 um), columns 2 20

Windows of the speed grade never checked, by row from the south. Its south
pairs are centred in columns 8, 18 and 29 and its north pairs in columns
2, 13 and 23:

.. code-block:: text

   row 0 (y 0.00 to 9.72 um), columns 0 1 8 27 28 29
   row 1 (y 9.72 to 19.44 um), columns 0 8 28 29
   row 2 (y 19.44 to 29.16 um), columns 18 29
   row 5 (y 48.60 to 58.32 um), columns 0 2 23 31
   row 6 (y 58.32 to 68.04 um), columns 0 23 30 31
   row 7 (y 68.04 to 77.76 um), columns 15 23 30

``make LEVEL=vcr_compact drc-coverage-fails DRC_CONFIG=signoff/vcr_compact.toml``
showed the script failing, as it must, on a run without its report, on a
failed drc check, on a window file that holds the whole layout and on one
draw under the bar.
