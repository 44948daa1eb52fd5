Release 2.0: make signoff-compact from a fresh clone
====================================================

``make signoff-compact THREADS=6`` ran in a fresh clone of commit 32ab6f1 with an empty build folder, beside the
release runs of the project's own checkout. Its build inputs equal those of release 2.0's commit ba5f614: the
commits between them change documents, records and ``runs/signoff.csv`` alone. It synthesized release 1.3's sources,
laid out both levels of the compact derivative, ran every step of the derivative's sign-off, and rebuilt releases 1.0
to 1.3 from their commits for the last step. The run took 104.3 minutes and ended ``16 passed, 1 failed``.

::

  check_floorplan: 0 misses                                   (slice and top)
  equivalence: PASSED, csitx_slice equal to its RTL, proved in 7.2 s
  equivalence: PASSED, csitx equal to its RTL, proved in 6.9 s
  SIGNOFF PASS slice_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL csitx_compact (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
          fail power_mw: 55.3, recorded as 4.0072 (within 0.0801)
  power breakdown: PASS, every instance read and every figure matched
  flat timing: PASS in func and shift at slow and fast
  budget table: PASS, every instance keeps non-negative slack with the committed budgets, in 40 s
  scan shift: slice: PASS, 0 misses, simulation 2 s
  scan shift: csitx: PASS, 0 misses, simulation 3 s
  four state: PASS, 0 of 3 runs failed
  check_targets: 0 targets missed
  reset crossings: PASS, 2 listed crossings, 4326 flops checked against 3 resets in 6.1 s
  build/release_1_3/slice/7_eco.def: OK
  build/release_1_3/eco/7_eco.def: OK
  16 passed, 1 failed

The one failure is the record at commit 32ab6f1. The top's first record run had failed its levels check, so the
power it recorded was the spine's alone (4.007 mW); the run that followed it recorded 55.300 mW, which release 2.0's
commit carries. The clone's top measured 55.3 mW, as the release run did. The top's sign-off alone was then run again in the same clone after checking out ba5f614, which rebuilt nothing, and passed with its record: ``SIGNOFF PASS csitx_compact: 29 passed``, ``PASS  record  18 of 18 items passed``, ``PASS  levels  1 of 1 items passed``.

Both final DEFs of the clone equal those of the release build byte for byte, and so do release 1.3's, which the
clone rebuilt from releases 1.0 to 1.2. Every figure equals the README's:

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Fresh clone
   * - slice / top setup slack in sign-off
     - +70.3 / +211.0 ps
     - +70.3 / +211.0 ps (0.070315 / 0.21095 ns)
   * - slice / top hold slack in sign-off
     - +11.5 / +9.8 ps
     - +11.5 / +9.8 ps
   * - slice / top power
     - 12.82 / 55.30 mW
     - 12.823 / 55.3 mW
   * - slice / top die area
     - 8,985 / 46,058 um2
     - 8,985.4 / 46,058 um2
   * - flat setup, func at slow; flat hold at fast, func / shift
     - +62.2 ps; +10.1 / +10.1 ps
     - +62.2 ps; +10.1 / +10.1 ps
   * - sustained throughput
     - 3.973
     - 3.973

The lock check read not applicable in the clone's folder; the release runs in the project's own checkout passed it.

CI (``.ci/run``) passed in another fresh clone of ba5f614 with an empty environment and HOME, beside the run above:
``16 passed, 0 failed`` in 940 s, the compact slice's placement and floorplan check among them (56 s and 3 s).
