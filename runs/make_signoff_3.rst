Release 1.1: make signoff from a fresh clone
============================================

``make signoff THREADS=8`` ran in a fresh clone of commit 0eb71e4, the release commit of release 1.1, with an
empty build folder, beside the release runs of both levels. It rebuilt release 1.0 from its commit (``make
base``), synthesized release 1.1's RTL, generated the netlist patch and found it equal to the committed one,
applied the ECO and its repair round, and ran every step of the release's sign-off. The run took 48.8 minutes and
ended ``13 passed, 0 failed``.

::

  release signoff: release-cases-1-0
  release cases: the bench of release 1.1 fails on the RTL of release 1.0 in regs, reset_core, reset_ppi and reset_reg alone
  eco report: pass, every change belongs to the patch or its repair
  equivalence: PASSED, csitx equal to its RTL, proved in 4.5 s
  SIGNOFF PASS slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS csitx_1_1: 30 passed; not applicable: lock, antenna, rebuilt, faults
  budget table: PASS, every instance keeps non-negative slack with the committed budgets, in 31 s
  four state: PASS, 0 of 3 runs failed
  check_targets: 0 targets missed
  13 passed, 0 failed

The lock check had nothing to compare in the clone's folder, which has no locked limits beside it, so it reads
not applicable there; the release runs in the project's own checkout passed it. Every figure equals the README's:

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Fresh clone
   * - slice setup / hold in sign-off
     - +47.5 / +8.4 ps
     - +47.5 / +8.4 ps
   * - top setup / hold in sign-off
     - +179.7 / +3.8 ps
     - +179.7 / +3.8 ps
   * - top power / IR drop
     - 89.59 mW / 0.88%
     - 89.59 mW / 0.88%
   * - ECO cells added / removed, top placed cells
     - 364 / 129, 16,729
     - 364 / 129, 16,729
   * - flat setup (func, slow)
     - +29.3 ps
     - +29.3 ps
   * - flat hold func slow / fast, shift slow / fast
     - +27.1 / +8.5 / +25.7 / +4.1 ps
     - +27.1 / +8.5 / +25.7 / +4.1 ps
   * - spine chains 8 / 9 / 10, scan flops on chains
     - 3,640 / 444 / 203, 25,747
     - 3,640 / 444 / 203, 25,747
