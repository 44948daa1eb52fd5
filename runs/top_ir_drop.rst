Top static IR drop
==================

The top's first full sign-off failed the drop check on VDD. The top's share of the specification's 3% per rail is
2.0%, and the slice's own run takes 0.55% of the slice's 1.0%.

::

  Worstcase IR drop: 3.36e-02 V
  Percentage drop  : 4.81 %
  ir: drop/VDD 4.81% (at most 2%), 33.6 mV at u_slice0 (39.447, 74.337)

VSS dropped 1.86%. The drop analysis fed 90 mW at 0.7 V, of which the four slices draw 21.4 mW each.

Cause
-----

The current file showed the largest currents on the M9 straps next to the bumps. One strap carried 7.5 mA
over the 12.8 um between the bump at (32.16, 62.16) and the next M8 crossing. At 0.4 ohm a square that is
3.2 ohm, or 24 mV. There were three reasons:

* VDD had no bottom row of bumps. The bump list kept a bump only 10 um inside the end of its strap, and pdngen
  ends each M9 strap at its last M8 crossing (y = 15.36 um for VDD), so the row at y = 22.16 um was dropped.
  The bumps at y = 62.16 um fed the whole bottom 60 um of the die alone.
* Each bump was one source point on a 1.6 um strap, so all of its current crowded through the strap next to
  it. A bump pad shorts the strap along its whole width.
* The slice current runs along the slices' 0.288 um M6 supply pins to the nearest M7 crossing, which was
  10.8 um away for each net. The slices' own figure was 8 to 10 mV once the bumps were fixed, while the worst
  cell of the spine was at 4.4 mV.

The slices' own grid is not in this figure. The top sees a slice as its M6 pins, and the slice's own run
covers the rest.

Fix
---

The slices' layout is unchanged. Each step was first estimated with the drop analysis on the signed-off
database, with the grid built again from the candidate script and the sign-off's instance power. The final
grid's estimate equalled the sign-off's figure for VDD and was 0.04 points under it for VSS.

.. list-table::
   :header-rows: 1

   * - Bump plan and grid
     - VDD
     - VSS
   * - as signed off
     - 4.81%
     - 1.86%
   * - bottom VDD row added, one point a bump
     - 3.62%
     - 1.86%
   * - bottom row, 16 um pads
     - 1.42%
     - 1.42%
   * - and M7 at 5.4 um a net over the whole die
     - 1.12%
     - 1.18%
   * - and M8 at 10 um a net
     - 0.81%
     - 0.80%
   * - final: staggered array, 16 um pads, M8 at 10 um, M7 at 5.4 um over the slices only
     - 0.65%
     - 0.84%
   * - final grid with one point a bump
     - 0.90%
     - 1.32%

The changes are:

* The bumps form a staggered array. Each rail has a bump every 40 um in both directions, and the VSS rows lie
  20 um above the VDD rows, so neighbouring bumps are 28.3 um apart. A pad is 16 um square, which leaves 12 um
  between pads. There are 32 bumps on each rail, and each pad is listed in the sign-off configuration as ten
  points, one strap width apart, along the strap under it (``BUMP_PITCH`` and ``BUMP_PAD`` in the floorplan
  settings).
* M9 reaches the die edge, so that the outer pads lie on it.
* M8 has a strap every 10 um for each net, in place of 20 um. M8 and M9 carry no signals.
* A second set of M7 straps over the slices brings the crossings of their M6 pins to 5.4 um for each net.
  The channels and the north band keep 10.8 um. A first build with 5.4 um over the whole die left 1,013
  router violations at the mouth of the upper channel after eight iterations, where the global router already
  overflows, so it was stopped.

Results
-------

The top was built again (``make final-csitx``, then ``make eco-csitx``, which found nothing to repair) and
routed with no violation. The sign-off checks ``power``, ``ir``, ``routing`` and ``grid`` then passed on it
(``signoff run signoff/csitx.toml --only power,ir,routing,grid``):

::

  PASS  grid         7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  power        5 of 5 items passed
  PASS  ir           2 of 2 items passed
  drop/VDD 0.65071 % (at most 2), 4.55 mV at u_slice1 (124.011, 74.337)
  drop/VSS 0.87914 % (at most 2), 6.15 mV at u_slice0 (39.447, 73.953)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - drop, VDD
     - 4.81% (33.6 mV)
     - 0.65% (4.55 mV)
   * - drop, VSS
     - 1.86% (13.0 mV)
     - 0.88% (6.15 mV)
   * - power
     - 90.0 mW
     - 90.0 mW
   * - router violations
     - 0
     - 0

With the slice's own 0.55%, VSS stands at 1.43% of the specification's 3%. The pad model carries part of
the gain. With one point a bump the estimate was 0.90% and 1.32%, still within the top's share. Timing, DRC,
LVS and the other checks were not run on this layout, and the routed wires differ from those of the last
full sign-off.
