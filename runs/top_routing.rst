Top global route in the upper channel
=====================================

The top had only been placed. Its first global route (clock tree of this round, slice views from the routed
slice) stopped with GRT-0116.

Cause
-----

The overflow lay in the 10 um channel between the upper slices, from y = 240 um up to its mouth into the
north band (worst gcell at x = 78.7, y = 303.2 um, 116% of what detailed routing can fill), and was all on the
vertical layers M3, M5 and M7. Every segment port of the four slices and the merge's own wiring meet there.
Of the 1,218 nets named in the congestion report, 778 belong to the merge. The slices may be crossed only on
M7, which is vertical, so a net that enters the channel cannot leave it sideways over a slice.

Tries
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst gcell
     - Result
   * - t1, t2
     - placement density 0.70 and 0.80 (from 0.55)
     - 114%, 112%
     - still GRT-0116
   * - t3
     - inclusive region for the band's units
     - 3,396%
     - placement broke, dropped
   * - t4, t5
     - layer adjustment 0.1 and 0 (the platform's file sets 0.25)
     - 116%
     - no change: the router sets its own capacity, so the adjustment is dead, also the slice's
   * - t7, t8
     - soft blockage over the upper channel above 40 um and 0 um
     - 127%, 140%
     - worse: the merge's wires then all cross the mouth
   * - t6
     - global route allowed to end with overflow
     - 116%
     - detailed routing clean after 4 iterations (72, 12, 2, 0 violations)

Fix
---

``GLOBAL_ROUTE_ARGS`` of the top adds ``-allow_congestion``. The routed top has no router violation, and no
signal wire above M7 or over a slice. The detours cost setup, which flat timing shows (see the flat timing
record).

Report lines
------------

::

  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
  [INFO DRT-0199]   Number of violations = 0.

The router's own estimate put the worst gcell at 116% of what detailed routing can fill, with 10 gcell edges
short of free tracks. The final run ends global routing at 124% there, and detailed routing again ends with
no violation.
