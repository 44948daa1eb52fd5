Sign-off from a clean checkout, release 1.0
===========================================

``make signoff THREADS=8`` ran in a fresh clone of commit 0bebda3 with an empty build folder. It synthesized and
laid out both levels, ran their ECO rounds (nothing to repair), then the sign-off command on the slice and the
top and the project's own steps. It took 43.7 minutes and closed with ``10 passed, 0 failed``. The sign-off command
reported the lock check as not applicable there, because the clone has no copy of the locked files beside it;
the lock check passes in the developer build and in the release runs.

::

  SIGNOFF PASS slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS csitx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  flat timing: PASS in func at slow
  handoff: build/handoff/slice/manifest.tsv, 15 files
  handoff: build/handoff/csitx/manifest.tsv, 12 files
  budget table: PASS, every instance keeps non-negative slack with the committed budgets, in 30 s
  scan shift: all 25730 scan flops lie on a chain
  four state: PASS, 0 of 3 runs failed
  check_targets: 0 targets missed
  10 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - sign-off, slice
     - PASS, 28 checks, record within 2% of ``runs/signoff.csv`` (16 of 16 figures)
   * - sign-off, top
     - PASS, 29 checks, record within 2% (18 of 18 figures)
   * - global route, top and slice
     - no overflow at the end of either level's stage (top: none at the first route, two edges one track over after the design repair, cleared after the timing repair)
   * - flat timing, func and shift, slow and fast, on the build and on the hand-off folder
     - the same figures from both: setup +29.3 ps, hold +27.1 / +8.5 ps (func) and +26.6 / +4.5 ps (shift), insertion 348.5 ps, core skew 39.9 ps
   * - hand-off, both levels
     - every view present, every SDC read in a plain session without error
   * - budget table with the committed budgets
     - every port of every instance non-negative
   * - scan shift, slice and top
     - 2 and 11 chains, every scan flop on a chain, no miss
   * - four-state run, RTL and both netlists
     - no control output unknown after reset
   * - targets check
     - every target met

The rebuilt layouts gave the same ECO figures as the developer build (slice +41.3 / +8.5 ps, top +199.5 /
+5.2 ps), and the sign-off figures equal those in the README, so the figures there stand for the release.

Before and after
----------------

Before is the clean-checkout run of the layout before the floorplan change (``runs/make_signoff_1.rst``,
commit 0cf8540, and its sign-off records); after is this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - top global route: gcell edges over the adjusted capacity, worst gcell
     - 1,559, 112 to 128% (allowed to end congested)
     - 0 at the end of the first route and of the stage, 98%
   * - flat setup WNS / TNS, func, slow
     - +62.9 ps / 0
     - +29.3 ps / 0
   * - flat hold, slow / fast (func)
     - +28.3 / +9.0 ps
     - +27.1 / +8.5 ps
   * - flat hold, slow / fast (shift)
     - +28.3 / +8.6 ps
     - +26.6 / +4.5 ps
   * - insertion, ``clk_core`` to every flop and SRAM, slow
     - 333.0 ps
     - 348.5 ps
   * - insertion to the slice clock pins, slow
     - up to 140 ps
     - 112.6 to 112.9 ps
   * - core skew, slow
     - 44.5 ps
     - 39.9 ps
   * - static IR drop, top / slice
     - 0.88% / 0.53%
     - 0.88% / 0.39%
   * - power, top / slice
     - 90.0 / 21.43 mW
     - 89.56 / 21.41 mW
   * - placed cells, slice / top / block
     - 13,687 / 18,859 / 73,607
     - 13,595 / 16,494 / 70,874
   * - top wire length
     - 183,339 um
     - 120,968 um
   * - die area
     - 54,938 um2
     - 54,938 um2
