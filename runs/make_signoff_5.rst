Release 1.3: make signoff from a fresh clone
============================================

``make signoff THREADS=8`` ran in a fresh clone of commit b6f4de9, the release commit of release 1.3, with an
empty build folder; CI ran in a second clone beside it for its first 25 minutes. It rebuilt release 1.0 from its
commit (``make base``), release 1.1's routed top from commit 0eb71e4 and release 1.2's from commit 8e4aa14 (``make
base-1-2``), synthesized release 1.3's slice, generated the netlist patch and found it equal to the committed one,
applied the slice ECO (clock gates, spares, repair round), timed release 1.2's top with the new slice views, and ran
every step of the release's sign-off. The run took 78.6 minutes and ended ``17 passed, 0 failed``.

::

  reset crossings: PASS, 2 listed crossings, 4293 flops checked against 3 resets in 4.4 s
  reset crossings: PASS, 2 listed crossings, 4326 flops checked against 3 resets in 5.0 s
  reset crossings: release 1.1's routed netlist fails on the cut count, as expected
  eco report: 579 cells added, 4 removed, 30 resized, 0 moved, 561 nets reconnected, 43 routed again, 6 neighbours moved by the router; outline and pins unchanged
  eco report: 0 cells added, 0 removed, 0 resized, 0 moved, 0 nets reconnected, 0 routed again, 0 neighbours moved by the router; outline and pins unchanged
  eco report: the slice's LEF equals release 1.0's (size, pins and obstructions)
  eco report: the top's LEF equals release 1.2's (size, pins and obstructions)
  equivalence: PASSED, csitx_slice equal to its RTL, proved in 7.6 s
  equivalence: PASSED, csitx equal to its RTL, proved in 11.5 s
  SIGNOFF PASS slice_1_3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS csitx_1_3: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  power breakdown: PASS, every instance read and every figure matched
  power breakdown cases: PASS, all 5 cases gave the expected result
  budget table: PASS, every instance keeps non-negative slack with the committed budgets, in 32 s
  four state: PASS, 0 of 3 runs failed
  check_targets: 0 targets missed
  17 passed, 0 failed

The lock check had nothing to compare in the clone's folder, which has no locked limits beside it, so it reads
not applicable there; the release runs in the project's own checkout passed it. The record check is not run by
``make signoff``, which runs the sign-off command without ``--release``. The slice's and the top's DEF equal those
of the release runs byte for byte, and every figure equals the README's:

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Fresh clone
   * - slice setup / hold in sign-off
     - +46.3 / +11.2 ps
     - +46.3 / +11.2 ps
   * - top setup / hold in sign-off
     - +150.5 / +3.8 ps
     - +150.5 / +3.8 ps
   * - slice / top power
     - 12.855 / 55.445 mW
     - 12.855 / 55.445 mW
   * - slice / top IR drop
     - 0.27% / 0.53%
     - 0.27% / 0.53%
   * - coverage lines / branches, slice and top
     - 99.54% / 99.47%, 98.98% / 97.38%
     - 99.54% / 99.47%, 98.98% / 97.38%
   * - mutants general / control, both levels
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - slice ECO cells added / removed / resized
     - 579 / 4 / 30
     - 579 / 4 / 30
   * - flat setup (func, slow)
     - +28.1 ps
     - +28.1 ps
   * - flat hold func slow / fast, shift slow / fast
     - +33.7 / +11.4 / +25.7 / +4.1 ps
     - +33.7 / +11.4 / +25.7 / +4.1 ps
   * - insertion slow / fast, core skew slow / fast
     - 353.1 / 218.8 ps, 43.6 / 25.9 ps
     - 353.1 / 218.8 ps, 43.6 / 25.9 ps

CI in the other fresh clone of the same commit, started with an empty environment and HOME, ended ``15 passed,
0 failed`` in 1,471 s beside the make run. Its two function stages on release 1.3's sources took 530 s (slice) and
610 s (top), and alone the slice's took 493 s, which takes CI past 20 minutes. Commit 4c18617 keeps the top's
function stage alone, whose bench simulates the slices from their RTL; CI on a fresh clone of that commit, alone on
the machine, ended ``14 passed, 0 failed`` in 862 s.
