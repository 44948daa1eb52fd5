Release 1.2: make signoff from a fresh clone
============================================

``make signoff THREADS=8`` ran in a fresh clone of commit 8e4aa14, the release commit of release 1.2, with an
empty build folder; CI ran in a second clone beside it for its first 18 minutes. It rebuilt release 1.0 from its
commit (``make base``) and release 1.1's routed top from commit 0eb71e4 (``make base-1-1``), synthesized release
1.2's RTL, generated the netlist patch and found it equal to the committed one, applied the ECO, the spare cells
and the repair round, and ran every step of the release's sign-off. The run took 58.4 minutes and ended
``16 passed, 0 failed``.

::

  release cases: the bench of release 1.2 fails on the RTL of 1-0 in regs reset_core reset_ppi reset_reg alone, release 1.1's errata and the ID
  release cases: the bench of release 1.2 fails on the RTL of 1-1 in regs reset_reg alone, the ID reads alone: the reset-phase cases pass there in zero-delay simulation
  reset crossings: PASS, 2 listed crossings, 4293 flops checked against 3 resets in 5.1 s
  reset crossings: PASS, 2 listed crossings, 4326 flops checked against 3 resets in 5.8 s
  reset crossings: release 1.1's routed netlist fails on the cut count, as expected
  eco report: pass, every change belongs to the patch or its repair
  equivalence: PASSED, csitx equal to its RTL, proved in 8.5 s
  SIGNOFF PASS slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS csitx_1_2: 30 passed; not applicable: lock, antenna, rebuilt, faults
  budget table: PASS, every instance keeps non-negative slack with the committed budgets, in 31 s
  four state: PASS, 0 of 3 runs failed
  check_targets: 0 targets missed
  16 passed, 0 failed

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
     - +150.5 / +3.8 ps
     - +150.5 / +3.8 ps
   * - top power / IR drop
     - 89.65 mW / 0.88%
     - 89.65 mW / 0.88%
   * - coverage lines / branches, mutants general / control
     - 98.98% / 97.38%, 28 of 30 / 19 of 20
     - 98.98% / 97.38%, 28 of 30 / 19 of 20
   * - ECO cells added / removed, spare and tie cells
     - 840 / 96, 528
     - 840 / 96, 528
   * - flat setup (func, slow)
     - +29.3 ps
     - +29.3 ps
   * - flat hold func slow / fast, shift slow / fast
     - +27.1 / +8.5 / +25.7 / +4.1 ps
     - +27.1 / +8.5 / +25.7 / +4.1 ps
   * - spine chain 8
     - 3,646
     - 3,646

CI in the other fresh clone of the same commit, started with an empty environment and HOME, ended
``15 passed, 0 failed`` in 1,076 s, the reset-crossing stage on both releases' black-box synthesis among them.
