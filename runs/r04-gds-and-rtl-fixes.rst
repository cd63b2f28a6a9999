r04: routed layout with the RTL fixes and the corrected GDS merge
=================================================================

Commit 54304b7 carries the RTL fixes of commit 698dfff (a release of a
register offered and granted in its own port cycle is now dropped, a
restore in flight is not delivered during a core reset, and the shadow map
no longer uses a part-select with a variable index) and the corrected GDS
merge. ``make final`` rebuilt from the clock tree on in about a minute, since
synthesis through placement had run on the same RTL before.

.. image:: r04-routed.png

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
     - With M1 to M7 capacitance +12%
   * - func, SS
     - +26.9 ps
     - +19.2 ps
     - +21.3 ps setup
   * - func, FF
     - +95.3 ps
     - +5.4 ps
     - +5.1 ps hold
   * - shift, SS
     - +1805.8 ps
     - +19.2 ps
     -
   * - shift, FF
     - +1874.2 ps
     - +5.4 ps
     -

These are the flow's own reports on extracted parasitics. Total negative
slack is 0 in every mode and corner. Global routing ended with 29 edges over
the derated capacity and none short of tracks, and detailed routing left 0
violations. The macro clocks lead the flops that feed them by 20.5 to 53.7
ps, wider than the planned 20 to 30 ps, because the feeding flops' arrivals
differ from macro to macro. The worst of 1,314 port registers lies 11.3 ps
from the mean arrival, against the 20 ps kept for the kit update.

The decks on a layout of the same commit built in a separate folder (8
minutes at 6 cores) passed:

.. code-block:: text

   PASS  drc      drc_violations 0, drc_stock_markers 33871
   PASS  lvs      0 opens of 69114 nets, 0 shorts, 0 wells
   PASS  routing  0 violations

Each drc run covers 52 of the die's 256 windows of 10 um; two draws were
clean and the other windows are unchecked. About 3,300 hold buffers were
added, mostly on scan hops between flops on different clock branches and at
the macro inputs.
