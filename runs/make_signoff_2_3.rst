make signoff-2-3 from a fresh clone
===================================

``make signoff-2-3 THREADS=6 SIGNOFF_ARGS=--release`` ran in a fresh clone of release 2.3's commit f582c3d, with
``build`` linked to an empty folder. It built release 2.0 from release 1.3's sources (``make compact``), release
2.1's slice and kept top, applied release 2.3's patches, synthesized release 2.3's top, applied the ECO to release
2.1's routed top, and ran the steps of ``RELEASE23_STEPS``: both sign-off configurations under the release bars,
the netlist patch, the change list and the LEF, equivalence, the project's checks, and the DEFs of releases 1.3, 2.0
and 2.1 against their released hashes. The run took 90.7 minutes and ended ``25 passed, 0 failed``.

A first clone of bf44bc8 stopped at once, with no rule for release 2.1's routed top, which only release 2.1's build
makes. f582c3d names those files as made by it, and changes nothing else.

Both sign-off runs pass with every record figure within its band. The clone has no lock folder beside it, so the
lock check had nothing to compare there, as in CI::

  signoff run signoff/slice_2_3.toml --release -j 6 --out .../build/release_2_3/signoff_slice
  PASS  bench        15 of 15 items passed, 773 s
  PASS  coverage     3 of 3 items passed, 932 s
  PASS  mutants      2 of 2 items passed, 1727 s
  PASS  record       16 of 16 items passed, 0 s
  figures: ... power_mw=10.181 period_ns=1.111 setup_slack_ns=0.075795 hold_slack_ns=0.009141 ...
  SIGNOFF PASS slice_2_3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  signoff run signoff/csitx_2_3.toml --release -j 6 --out .../build/release_2_3/signoff_csitx
  PASS  bench        17 of 17 items passed, 905 s
  PASS  coverage     3 of 3 items passed, 1238 s
  PASS  mutants      2 of 2 items passed, 2216 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=44.739 period_ns=1.111 setup_slack_ns=0.1922 hold_slack_ns=0.010029 ...
  SIGNOFF PASS csitx_2_3: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clone's figures equal those of the release build in ``runs/release_2_3.rst`` and the README: power 10.181 and
44.739 mW, setup +75.8 and +192.2 ps, hold +9.1 and +10.0 ps; flat setup +70.4 ps, hold +34.2 and +10.0 ps,
insertion of ``clk_core`` 344.8 and 214.8 ps, ``clk_ppi`` 87.9 and 53.3 ps, ``clk_reg`` 94.0 and 55.2 ps. The bench
times differ with the load on the machine. The top's DEF and GDS are byte for byte those of the release build, and
the slice's are release 2.1's::

  a12613433fa88ed697ddde58c875b02ac72502da5211089be399164e83f3a193  build/release_2_3/csitx/eco/7_eco.def
  bf997c6d1d7b694b4023bb168016b2c2d8d2a1301e80aab9070d73af17a29a69  build/release_2_3/csitx/eco/7_eco.gds

The MTBF step regenerated ``doc/synchronizer_mtbf.rst`` from the committed fit and the clone's routed timing, and
the clone's checkout stayed clean, so the committed table is the one that this run gives. The other steps' closing
lines (flat timing's four lines came from the build and again from the hand-off)::

  release 2.3 patch: eco/release_2_3_netlist.tcl matches the release's synthesis
  release 2.3 top: the top's LEF equals release 2.1's (size, pins and obstructions)
  eco report: 275 cells added, 108 removed, 0 resized, 0 moved, 701 nets reconnected, 0 routed again, 21 neighbours
              moved by the router; outline and pins unchanged
  eco report: pass, every change belongs to the patch or its repair
  equivalence: PASSED, csitx_slice equal to its RTL, proved in 3.5 s
  equivalence: PASSED, csitx equal to its RTL, proved in 5.2 s
  release 2.3 equivalence: the ECO's netlist differs from release 2.2's RTL, as it must
  power breakdown: PASS, every instance read and every figure matched
  flat timing: PASS in func at slow, func at fast, shift at slow, shift at fast
  budget table: PASS, every instance keeps non-negative slack with the committed budgets, in 22 s
  scan shift: slice: PASS, 0 misses, simulation 1 s
  scan shift: csitx: PASS, 0 misses, simulation 2 s
  four state: PASS, 0 of 3 runs failed
  check_targets: 0 targets missed
  reset crossings: PASS, 2 listed crossings, 4293 flops checked against 3 resets in 3.2 s
  reset crossings: PASS, 2 listed crossings, 4326 flops checked against 3 resets in 3.6 s
  bench 2.3: 12 runs, failing on release 2.2: run/test=frames,then=commit_handshake, run/test=regs,then=dropped_lines
  flat insertion: each clock's insertion fails a limit of 1 ps
  mtbf: PASS
  reset pulse paths: PASS
  build/release_1_3/slice/7_eco.def: OK
  build/release_1_3/eco/7_eco.def: OK
  build/compact/slice/eco/7_eco.def: OK
  build/compact/csitx/eco/7_eco.def: OK
  build/release_2_1/slice/eco/7_eco.def: OK
  build/release_2_1/csitx/eco/7_eco.def: OK
  25 passed, 0 failed

``eco/release_2_3_defs.sha256``, added after this run, holds release 2.3's final DEFs to these hashes for later
releases (``make check-release23-defs``).

In this clone the case of ``make test-flat-insertion`` wrote its 1 ps run over the func, slow log of
``make release23-flat-timing``, since the inner make's folder overrode the case's. The step's result stood, and
the case now runs in a folder of its own (committed after this run).

Not in this run: the transistor-level characterization (``make flop-characterize``), whose fits are committed in
``runs/data`` and read by the MTBF step. CI passed in a fresh clone of 401c5c4, whose build inputs are those of
f582c3d but for the rule that f582c3d adds, with an empty environment and HOME: ``.ci/run``, 25 passed, 0 failed,
529 s.
