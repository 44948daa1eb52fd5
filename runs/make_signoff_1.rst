Sign-off from a clean checkout
==============================

``make signoff THREADS=6`` ran in a fresh clone of commit 0cf8540 with an empty build folder. It synthesized and laid out both levels, ran their ECO rounds, then the sign-off command on the slice and the top and the project's own scripts. It took 51.5 minutes and closed with ``8 passed, 0 failed``.

::

  SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS csitx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  flat timing: PASS in func at slow
  budget table: PASS, every instance keeps non-negative slack with the committed budgets, in 28 s
  scan shift: all 25730 scan flops lie on a chain
  four state: PASS, 0 of 3 runs failed

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - sign-off, slice
     - PASS, 28 checks, record within 2% of ``runs/signoff.csv``
   * - sign-off, top
     - PASS, 30 checks, record within 2%
   * - flat timing, func and shift, slow and fast
     - setup +62.9 ps, hold +28.3 / +8.6 ps, insertion 333.0 ps, core skew 44.5 ps
   * - budget table with the committed budgets
     - every port of every instance non-negative
   * - scan shift, slice and top
     - 2 and 11 chains, every scan flop on a chain, no miss
   * - four-state run, RTL and both netlists
     - 4,447 checks each, no control output unknown after reset
   * - targets check
     - every target met

The rebuilt layouts gave the same figures as the developer build they were compared with, so the flow repeats with its pinned thread count.
