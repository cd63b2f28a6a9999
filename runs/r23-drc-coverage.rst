r23: drc window coverage of the frozen design, the ECO and vcr_lp
====================================================================

The drc check of the sign-off command runs the kit's deck on 52 of the die's
256 windows of 9.72 um, and ``--seed`` draws others. This run drew further
seeds, each with its own ``--out`` and 3 cores at a lower priority beside
the other runs of the session: seed 48 on the frozen design and on the ECO
as built by the release run r24, and 16 seeds on the layout of
``vcr_lp`` of run r22, which r24 built again byte for byte.
``scripts/drc_coverage.py`` took the union of the windows that the draws of
each layout checked. Every draw passed drc, and none found a marker of a
rule beyond those that stock blocks break too.

.. list-table::
   :header-rows: 1

   * - Layout
     - Draws (seeds)
     - Windows checked
     - Never checked
     - Markers beyond the stock rules
   * - ``vcr``, 32 by 8 windows
     - 46 (1 to 45 in r20, 48)
     - 231 of 256 (90.2%)
     - 25
     - 0
   * - ``vcr_eco``, 32 by 8 windows
     - 46 (1 to 45 in r20, 48)
     - 231 of 256 (90.2%)
     - 25
     - 0
   * - ``vcr_lp``, 32 by 8 windows
     - 17 (the sign-off draw of r22, and seeds 1, 3, 8, 12, 13, 18, 22, 23, 25, 26, 28, 31, 34, 36, 40, 48)
     - 224 of 256 (87.5%)
     - 32
     - 0

Frozen design and ECO
---------------------

The draws of run r20 (seeds 1 to 45) ran on layouts identical to those of
r24 and checked 230 windows of each; r20 lists the 26 that they never
checked. The draw with seed 48 checked window 159 (row 4, column 31, at the
east edge from y 38.88 to 48.60 um) on both layouts, and no other of the 26.
The union of 231 windows is that of r20's list and this draw's map, taken
by comparing the two (a short calculation, not a make target), since the
folders of r20's draws were not kept. The 25 windows never drawn lie at the
west and east edges and over the macro pairs, as in r20:

.. code-block:: text

   row 0 (y 0.00 to 9.72 um), columns 0 1 8 26 27 28 29
   row 1 (y 9.72 to 19.44 um), columns 0 8 18
   row 2 (y 19.44 to 29.16 um), columns 8 18 29 31
   row 3 (y 29.16 to 38.88 um), columns 31
   row 4 (y 38.88 to 48.60 um), columns 0
   row 5 (y 48.60 to 58.32 um), columns 0 23 31
   row 6 (y 58.32 to 68.04 um), columns 0 31
   row 7 (y 68.04 to 77.76 um), columns 8 21 23 30

.. code-block:: text

   drc-vcr-seed-48: 52 windows, drc pass, 33573 stock markers, 0 beyond the stock rules in 0 rules
   drc-vcr_eco-seed-48: 52 windows, drc pass, 33811 stock markers, 0 beyond the stock rules in 0 rules

vcr_lp
------

The union over the sign-off draw of r22 and 16 seeds reaches 224 of 256
windows (87.5%), seven short of the 90% aimed at. The seeds were taken in
the order in which each added most windows to the union of the frozen
design's draws of r20, since a seed draws mostly the same windows on every
layout of the outline; on ``vcr_lp`` about eight windows of each draw
differ. The last seven draws to finish added 19 windows, the last four 8. The draws
ended when the session's time for them ran out; the further seeds in line
were 5, 14, 16, 24, 27, 30, 32, 33, 43, 6 and 49 to 79. Each draw found
33,313 to 36,742 markers of the rules that stock blocks break too, which the
check does not judge, and none of any other rule.

.. code-block:: text

   drc coverage: 224 of 256 windows (87.5%) over 17 runs, bar 90%
   FAIL 87.5% of the windows checked, under the bar of 90%

The 32 windows never drawn lie at the die's west and east edges and beside
the macro pairs, most of them as on the frozen design:

.. code-block:: text

   row 0 (y 0.00 to 9.72 um), columns 0 1 8 15 17 29
   row 1 (y 9.72 to 19.44 um), columns 0 8 18 19 29
   row 2 (y 19.44 to 29.16 um), columns 0 8 18 19 29 31
   row 3 (y 29.16 to 38.88 um), columns 7
   row 4 (y 38.88 to 48.60 um), columns 5
   row 5 (y 48.60 to 58.32 um), columns 0 1 13 23
   row 6 (y 58.32 to 68.04 um), columns 0 2 23 31
   row 7 (y 68.04 to 77.76 um), columns 1 2 15 19 23

Not checked or weak
-------------------

- ``vcr_lp`` stays under the 90% aimed at, at 87.5%, with 16 seeds tried
  beside its sign-off draw.
- The union of the frozen design and the ECO is taken over the record of
  r20 and one new draw, not over one set of kept run folders.
- The drc deck is the kit's; windows never drawn were never checked.
