make signoff-2-2 from a fresh clone
===================================

``make signoff-2-2 THREADS=6 SIGNOFF_ARGS=--release`` ran in a fresh clone of release 2.2's commit bc9fc93, with
``build`` linked to an empty folder on a machine with no earlier build. It rebuilt release 1.3 from history, release
2.0 from release 1.3's sources (``make compact``), release 2.1's slice and kept top, applied release 2.2's patches,
and ran the 32 steps of ``RELEASE22_STEPS``: both sign-off configurations under the release bars, equivalence,
the top placed without the bypass rebuild and its crossing check, the project's checks, and the DEFs of releases
1.3, 2.0 and 2.1 against their released hashes. The run took 86.2 minutes and ended ``32 passed, 0 failed``.

Both sign-off runs pass with every record figure within its band. The clone has no lock folder beside it, so the
lock check had nothing to compare there, as in CI::

  signoff run signoff/slice_2_2.toml --release -j 6 --out .../build/release_2_2/signoff_slice
  PASS  bench        15 of 15 items passed, 567 s
  PASS  coverage     3 of 3 items passed, 636 s
  PASS  mutants      2 of 2 items passed, 1496 s
  PASS  record       16 of 16 items passed, 0 s
  figures: ... power_mw=10.181 period_ns=1.111 setup_slack_ns=0.075795 hold_slack_ns=0.009141 ...
  SIGNOFF PASS slice_2_2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  signoff run signoff/csitx_2_2.toml --release -j 6 --out .../build/release_2_2/signoff_csitx
  PASS  bench        17 of 17 items passed, 520 s
  PASS  coverage     3 of 3 items passed, 645 s
  PASS  mutants      2 of 2 items passed, 1743 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=44.737 period_ns=1.111 setup_slack_ns=0.21095 hold_slack_ns=0.009793 ...
  SIGNOFF PASS csitx_2_2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clone's figures equal those of the release build in ``runs/release_2_2.rst`` and the README: power 10.181 and
44.737 mW, setup +75.8 and +211.0 ps, hold +9.1 and +9.8 ps; coverage 99.546% / 99.468% at the slice and 98.987% /
97.561% at the top; mutants 28 of 30 and 19 of 20 at both levels; flat timing setup +70.4 ps, hold +28.2 and +10.0 ps
in both modes, insertion 344.7 and 214.8 ps, slice pins 108.1 to 108.2 ps, skew 25.9 and 18.2 ps. The bench times
differ with the load on the machine (here 567 s and 520 s inside the sign-off runs, each with coverage and mutants
beside it; 157 s and 130 s for release 2.2's bench on release 2.1's and 1.3's sources). Release 2.2's final DEFs,
which are release 2.1's, and both GDS files are byte for byte those of the release build::

  7952315da49b7123666a4288e111e5ed7ef5400d86a992f482edea74a3fa3763  build/release_2_1/slice/eco/7_eco.def
  17a41dcfb1741baf5545e82afa099df682a266cafbd56499ab497c6e83a84ed4  build/release_2_1/csitx/eco/7_eco.def
  68d648417b72797d42c9a459c6aa34861689b3b9a8a9232761b6011a1e81e208  build/release_2_1/csitx/eco/7_eco.gds
  959f7b9096a66c694b098efd26bb9a54504b464ccbb1f3ba8587db5a2b383321  build/release_2_1/slice/eco/7_eco.gds

The MTBF step regenerated ``doc/synchronizer_mtbf.rst`` from the committed fit and the clone's routed timing, and
the clone's checkout stayed clean, so the committed table is the one that this run gives. The other steps' closing
lines (flat timing's four lines came from the build and again from the hand-off)::

  release 2.2 layouts: both final DEFs are release 2.1's by their released hashes
  equivalence: PASSED, csitx_slice equal to its RTL, proved in 4.2 s
  equivalence: PASSED, csitx equal to its RTL, proved in 3.2 s
  release 2.2 bypass: release 2.2's placed top passes the crossing check without the rebuild, and release 2.1's fails it
  power breakdown: PASS, every instance read and every figure matched
  flat timing: PASS in func at slow
  flat timing: PASS in func at fast
  flat timing: PASS in shift at slow
  flat timing: PASS in shift at fast
  budget table: PASS, every instance keeps non-negative slack with the committed budgets, in 20 s
  scan shift: slice: PASS, 0 misses, simulation 1 s
  scan shift: csitx: PASS, 0 misses, simulation 2 s
  four state: PASS, 0 of 3 runs failed
  check_targets: 0 targets missed
  reset crossings: PASS, 2 listed crossings, 4326 flops checked against 3 resets in 3.3 s
  bench-mutant-2-1: PASS, mutant caught: ERROR 4177222 packets: line 0: 115 bytes differ from the expected packet
  ratesum-proof: PASS, read lemma and ports proved by induction
  ratesum-proof-planted: PASS, planted copy caught, failed assertion ratesum_proof._witness_.check_7907 at ratesum_invariant.sv:118.5-118.66
  ratesum-compare: PASS
  ratesum-compare-planted: PASS, planted copy caught, first mismatch at cycle 429
  ratesum-compare-mutant: PASS, mutant caught, first mismatch at cycle 595
  reset pulse paths: PASS
  mtbf: PASS
  mtbf cases: PASS, the good inputs pass and 7 broken ones fail
  sync inventory cases: PASS, the routed top passes and 6 broken copies fail
  metastability fit cases: PASS, 0 misses
  build/release_1_3/slice/7_eco.def: OK
  build/release_1_3/eco/7_eco.def: OK
  build/compact/slice/eco/7_eco.def: OK
  build/compact/csitx/eco/7_eco.def: OK
  build/release_2_1/slice/eco/7_eco.def: OK
  build/release_2_1/csitx/eco/7_eco.def: OK
  32 passed, 0 failed

Not in this run: the transistor-level characterization (``make flop-characterize``, 42 minutes at 6 threads), whose
fits are committed in ``runs/data`` and read by the MTBF step, and ``make ratesum-equiv``, which ends without an
answer and stays a listed miss.

CI ran beside this run in a fresh clone of 86efabb, whose build inputs are those of bc9fc93, with an empty
environment and HOME: ``.ci/run``, 25 passed, 0 failed, 487 s.
