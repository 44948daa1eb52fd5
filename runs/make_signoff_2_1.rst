make signoff-2-1 from a fresh clone
===================================

``make signoff-2-1 THREADS=6 SIGNOFF_ARGS=--release`` ran in a fresh clone of release 2.1's commit 2a579b6, with
``build`` linked to an empty folder. It rebuilt release 2.0 from release 1.3's sources (``make compact``), release
2.1's slice and kept top, ran both sign-off configurations under the release bars, the project's checks, and at the
end rebuilt releases 1.0 to 1.2 from their commits and release 1.3's ECO for the check of release 1.3's DEFs. The run
took 112.5 minutes and ended ``23 passed, 0 failed``.

Both sign-off runs pass with every record figure within its band. The clone has no lock folder beside it, so the
lock check had nothing to compare there, as in CI::

  SIGNOFF PASS slice_2_1: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS csitx_2_1: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s

The clone's figures equal those of the release build in ``runs/release_2_1.rst`` and the README: power 10.181 mW
and 44.737 mW, setup +75.8 and +211.0 ps, hold +9.1 and +9.8 ps, flat setup +70.4 ps, hold +28.2 and +10.0 ps in
both modes, insertion 344.7 and 214.8 ps, skew 25.9 and 18.2 ps, SLVT 7.2% and 6.2%, utilization 68.0%. Release
2.1's final DEFs and both GDS files are byte for byte those of the release build::

  7952315da49b7123666a4288e111e5ed7ef5400d86a992f482edea74a3fa3763  build/release_2_1/slice/eco/7_eco.def
  17a41dcfb1741baf5545e82afa099df682a266cafbd56499ab497c6e83a84ed4  build/release_2_1/csitx/eco/7_eco.def
  68d648417b72797d42c9a459c6aa34861689b3b9a8a9232761b6011a1e81e208  build/release_2_1/csitx/eco/7_eco.gds
  959f7b9096a66c694b098efd26bb9a54504b464ccbb1f3ba8587db5a2b383321  build/release_2_1/slice/eco/7_eco.gds

The other steps' closing lines::

  equivalence: PASSED, csitx_slice equal to its RTL, proved in 5.6 s
  equivalence: PASSED, csitx equal to its RTL, proved in 4.8 s
  release 2.1 top: the DEF is release 2.0's by its released hash, the netlist and parasitics equal release 2.0's, and so does the slice's LEF
  power breakdown: PASS, every instance read and every figure matched
  budget table: PASS, every instance keeps non-negative slack with the committed budgets, in 37 s
  scan shift: slice: PASS, 0 misses, simulation 2 s
  scan shift: csitx: PASS, 0 misses, simulation 2 s
  four state: PASS, 0 of 3 runs failed
  check_targets: 0 targets missed
  reset crossings: PASS, 2 listed crossings, 4326 flops checked against 3 resets in 5.3 s
  ratesum-compare: PASS
  ratesum-compare-planted: PASS, planted copy caught, first mismatch at cycle 429
  ratesum-compare-mutant: PASS, mutant caught, first mismatch at cycle 595
  ratesum-equiv-planted: PASS, difference found in the planted copy
  gds merge: slice: two more merges equal 7_eco.gds byte for byte
  gds merge: csitx: two more merges equal 7_eco.gds byte for byte
  build/release_1_3/slice/7_eco.def: OK
  build/release_1_3/eco/7_eco.def: OK
  build/compact/slice/eco/7_eco.def: OK
  build/compact/csitx/eco/7_eco.def: OK
  23 passed, 0 failed

Flat timing passed in all four runs from the build and all four from the hand-off. ``make ratesum-equiv``, which
ends without an answer, is not one of the steps, and stays a listed miss.
