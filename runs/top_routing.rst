Top global route
================

The top's global route used to end with overflow at the mouth of the upper central channel into the north
band, and the flow let it (``-allow_congestion``). Detailed routing cleared it, but the configuration paths to
the rate controllers detoured there and needed a 100 ps setup margin in the top's repair
(``runs/top_flat_setup.rst``). This record covers the cause, the tries and the fix. Before means the layout of
commit 754a269 (the same layout as fd848ec); after means the layout of commit 29b0054, which the
sign-off runs in this folder judge.

Cause
-----

``scripts/mouth_report.py`` was run on the placed and the globally routed top (``3_place``, ``6_final.def``
with the router's ``route.guide``). Synthesis flattens the spine, so the script gives each unnamed cell the
unit of most of its named neighbours.

The band was not too full for its units: 1,938 um2 of cells in 4,459 um2 (43.5%), against 37.0% in the upper
central channel, 2.1% in the channel between the rows and 6.2% in the lower central channel. The merge was the
problem. Its four fetch units (a 64-bit arrival register and four 64-bit buffer entries for each slice) and
its selection logic straddled the mouth, two thirds of it in the band and a third in the upper channel, and
the lower slices' fetch units sat there too, 150 um above their slices. At the mouth 494 nets crossed, 442 of
them between parts of the merge, against 608 vertical tracks left free by the supply straps. M7 over the
slices, free for the top, carried almost nothing.

.. list-table:: Nets across the mouth (y = 305.9 um) and free vertical tracks in the 10 um channel, before
   :header-rows: 1

   * - Layer
     - Free tracks
     - Nets crossing
     - Nets per free track
   * - M3
     - 277
     - 243
     - 0.88
   * - M5
     - 194 (14 under straps)
     - 163
     - 0.84
   * - M7
     - 137 (19 under straps)
     - 116
     - 0.85

The router reserves a quarter of each layer for detailed routing, so the mouth ended at 112 to 128% of what
detailed routing can fill, depending on the run, with 1,559 gcell edges over the adjusted capacity
(``doc/images/csitx_congestion_before.png``).

Tries
-----

Every try ran the top from its netlist to global route with the trial slice named, in a build folder of its
own, at four threads. Overflow is the router's count of gcell edges over the adjusted capacity at the end of
the first global route.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Overflow
     - Worst gcell
     - Result
   * - A
     - inclusive region for the lower fetch units' registers in the channel between the rows
     - 13,937
     - 164%
     - their outputs still ran up the channel to the merge's logic, dropped
   * - B
     - A, and regions for the rate controllers' registers beside their ``rc_`` pins
     - 7,509
     - 182%
     - dropped
   * - D, E, L
     - regions holding whole units (registers and the logic that most of their neighbours belong to), also a
       band region for the merge
     - 36,409 to 768,809
     - 310% and more
     - the placer sets each region apart, and wire length grew 1.4 to 4.8 times; regions dropped
   * - F
     - segment port at the north end of the spine-facing edge, level with the FIFO's read pins
     - 2,818
     - 122%
     - the merge still stood at the mouth, dropped
   * - I
     - segment port on the slice's north edge
     - 473
     - 110%
     - the upper slices' ports open into the band, but the lower ones' traffic still runs up the channel
   * - J, K, M
     - I with a soft keep-out over the upper channel, or register regions for the lower fetch units
     - 465 to 1,301
     - 108 to 113%
     - no gain, dropped
   * - N
     - I, and the upper row also mirrored about the x axis, so all four segment ports face the channel
       between the rows
     - 0
     - 102%
     - the merge moves to the crossing of the channels; the channel between the rows came out 10.008 um,
       fixed in the next run
   * - P, R, S, Q
     - N with the channels kept at most 10 um, at placement densities 0.45 to 0.75, 100 router iterations,
       the segment pins spread or moved outward, or the FIFO mirrored
     - 2 to 38
     - 101 to 105%
     - the few edges over capacity move with each run, and all have free tracks; density 0.65 kept
   * - V
     - segment port back on the spine-facing edge, at its north end, with the upper row mirrored
     - 2,183 to 4,420
     - 114 to 124%
     - the merge stays in the band or the upper channel, dropped

Fix
---

The slice's segment port (``seg_data`` and the segment reports, 107 pins) lies on its north edge on M5, beside
the FIFO, and the upper row is mirrored about the x axis as well (``u_slice2`` R180, ``u_slice3`` MX). All four
segment ports then face the channel between the rows, the merge is placed where the channels cross, and only
the merged stream, the settings and the register and crossing traffic run between the crossing and the band.
The top places at density 0.65, so that the merge stays close to the crossing. The west edge holds, from
south to north, scan, rate control, pixels, reset and clock, so every slice's clock pin lies beside the
channel between the rows. ``-allow_congestion`` is gone from the flow and the ECO stage, and the top's repair
keeps no setup margin (see ``runs/top_flat_setup.rst``).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - nets across the mouth (M3 / M5 / M7)
     - 494 (243 / 163 / 116)
     - 212 (123 / 67 / 46)
   * - busiest line across the central channel
     - the mouth, 494 nets
     - just above the crossing (y = 163 um), 372 nets against 603 free tracks
   * - gcell edges over the adjusted capacity, first global route
     - 1,559
     - 0
   * - gcell edges over the adjusted capacity after the repairs at global route
     - not reported (the route was allowed to end congested)
     - 2 after the design repair, none at the end of the stage
   * - worst gcell
     - 112 to 128%
     - 98%
   * - ``-allow_congestion``, top setup margin
     - set, 100 ps
     - gone, 0 ps
   * - detailed routing violations
     - 0
     - 0

The first global route of the top ends without overflow, and so does the stage: the design repair's
rerouting leaves two gcell edges one track over the adjusted capacity (both with free tracks), and the
rerouting after the timing repair clears them. The slice's global route ends without overflow as well (93%
at its worst gcell). Detailed routing ends without a violation at both levels. In the trial runs the number
of edges over the adjusted capacity moved by a few from run to run (0 to 38), so the margin is small: they
lie where the crossing meets the upper channel.

Pictures
--------

``doc/images/csitx_congestion_before.png`` and ``doc/images/csitx_congestion.png`` are drawn by
``scripts/congestion_map.py`` from each layout's ``6_final.def`` and ``route.guide`` (``make pictures`` redraws
the second). Each gcell (0.57 um) shows its guides over its free tracks in the worse direction: blue up to 40%,
green at 60%, yellow at 75% (the router's adjusted capacity), orange at 90% and red at 100%. The script counts
guides, not the router's own demand, so its figures run below the router's.
