Release 1.2
===========

Release 1.2 removes the reset-domain crossings that release 1.1 added to the spine, and leaves spare cells in the
top, by a functional ECO on the routed top of release 1.1. The slice is release 1.0's. The figures below come from
the build of the release's sources with ``THREADS=8`` (the sign-off command's runs with ``-j 10`` for the top and
``-j 6`` for the slice).

The check first
---------------

``scripts/reset_crossings.py`` was written before the RTL change and run on release 1.1's netlists. On both the
synthesized netlist (``build/csitx_1_1/synth.v``) and the routed one it fails, with the same five flops, all on the
core reset::

  reset crossings:   u_config_cdc.active_valid$_DFFE_PP_ (clock clk_core): NOT LISTED
  reset crossings:   u_core_events.pending_counts[0]$_DFF_P_ (clock clk_core): NOT LISTED
  reset crossings:       path: u_core_events.pending_counts[0]$_DFF_P_/D < eco11_169 (OA331x1_ASAP7_75t_R) < eco11_185 (OR2x2_ASAP7_75t_R) < eco11_172 (INVx1_ASAP7_75t_R) < eco11_173 (AO32x1_ASAP7_75t_R) < eco11_178 (INVx2_ASAP7_75t_L) < eco11_13 (AO22x2_ASAP7_75t_SL) < load_slew7939 (BUFx2_ASAP7_75t_R) < u_core_reset.u_stage2/QN
  reset crossings:   u_core_events.pending_counts[1]$_DFF_P_ (clock clk_core): NOT LISTED
  reset crossings:   u_core_events.pending_counts[2]$_DFF_P_ (clock clk_core): NOT LISTED
  reset crossings:   u_core_events.pending_flags[5]$_DFF_P_ (clock clk_core): NOT LISTED
  reset crossings: FAIL, 5 crossings not listed, 0 stale entries, 4287 flops checked against 3 resets in 5.6 s

The path runs from the core reset synchronizer's second stage through the copy of its test bypass that release
1.1's patch made, into ``cut_now`` and the saturating adder of the core status crossing. The two listed crossings
are the first stages of ``u_reg_reset_core`` and ``u_reg_reset_ppi``, which take the register reset into the other
domains on purpose. Release 1.0's routed top has no crossing at all. The ten hand-written cases of
``tests/cases/reset_crossings`` each give their expected result, and ``make test-reset-crossings`` keeps both.

The RTL change
--------------

The first RTL took the cut count, the restart's state and the merge's frame number from a single register of the
core reset, and took the commit handshake's core side through a synchronizer. An independent reading of that change
(``doc/design_review.rst``, Release 1.2 review) found a Frame End that could carry frame number 0 and a single flop
whose settling time was a cycle less the logic behind it. Four changes followed, each run through the bench, the
reset-crossing check and the ECO:

.. list-table::
   :header-rows: 1

   * - RTL
     - Change
     - Found by
   * - 1
     - single register of the core reset for the restart, the count and the frame number; synchronizer for the commit handshake; ``flush_seen`` and ``output_frame_end`` without reset
     - the reset-crossing check on release 1.1, and reading
   * - 2
     - the register becomes a two-flop synchronizer (``u_restart.u_core_reset_sync``)
     - first reading, items 1 and 2
   * - 3
     - ``hold`` takes the core reset from the synchronizer alone, and the frame number clears from its own register (``u_merge.number_clear``)
     - deriving the windows again (C8)
   * - 4
     - a register of the reset's own edge (``u_restart.core_reset_registered``) joins the clear of the core side's outputs and the slice resets
     - second reading, items 3 and 4 (C9)

On the final RTL the check passes on the synthesized netlist (4,293 flops) and on the routed one (4,326 flops,
the 32 spare flops and the repair's count included), with only the two listed first stages.

The bench
---------

The reset runs gained resets at eight phases of each clock in mid-traffic, and a restart between the line packets
of an open frame. All twelve runs pass on release 1.2. ``make release-cases-1-1`` runs release 1.2's bench on
release 1.1's RTL: only the ``ID`` reads of ``regs`` and ``reset_reg`` fail there, since a zero-delay simulation
cannot show a metastable sample. ``make release-cases-1-0`` fails on release 1.0's RTL in ``regs``,
``reset_core``, ``reset_ppi`` and ``reset_reg`` alone (105 error lines), as release 1.1's bench did. On release
1.1's RTL the 3 error lines are the three ``ID`` reads, and the target fails if any other error appears (seen to
fail on a pattern that those lines do not match).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - line coverage
     - 98.43% (1255 of 1275)
     - 98.98% (1264 of 1277)
   * - branch coverage
     - 97.20% (520 of 535)
     - 97.38% (521 of 535)
   * - mutants, general / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20, the same survivors
   * - bench runs, all twelve
     - about 30 s
     - 50 s

The RTL change removes one covered branch (``flush_seen``'s reset), which took branch coverage to 97.19% until
the restart between line packets reached the PPI side's flush with a frame open and no packet in progress.

The base
--------

``make base-1-1`` unpacks commit 0eb71e4 into ``build/base_1_1/src`` and builds release 1.1's routed top there, on
the release 1.0 base that ``make base`` builds. It passes that base's folder to the older makefile, so the 1.0
build is shared and its content stamps stay as they were: in this session it rebuilt release 1.1 in 70 s, and the
routed DEF and netlist were byte for byte those of the release 1.1 build. In a clone made with ``--depth 1`` it
fails::

  base 1.1: FAIL, release commit 0eb71e4c3f9c2e65394194425c925cbbd2fe0146 is not in this clone's history

The ECO
-------

``eco/release_1_2.cones`` names the 45 registers whose next state changed (six of them new) and the reset
synchronizer whose output the patch takes from the base. The first ECO copied the synchronizer's test bypass from
release 1.2's synthesis, which maps it as an OA222 with a consensus term that keeps the reset pin in the data of the
flops behind it, and the sign-off crossings check failed::

  fail reset/rst_core_n: rst_core_n to u_restart.core_request: stage 1 of 2 (u_restart.core_request) must feed one flip-flop of its own clock and nothing else

``scripts/eco_cones.py`` now connects the cones to the base's own bypass output (an AO22), and the check passes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - patch
     - 6 registers and 268 cells added, 39 register inputs reconnected, 96 dead cells removed, 584 nets routed, 0 router violations
   * - spares
     - 33 clusters of 13 (429 cells) and 99 tie cells, 528 in all, on free sites in the north band (12 clusters), the channel between the rows (6) and the central channel (15); 25 ungated ``clk_core`` leaves take a spare flop, the farthest 5.1 um from a flop of its leaf; 0 router violations
   * - repair
     - slow setup +86.7 ps with 8 slew violations before, +137.4 ps after; 38 cells added and 13 resized or moved, 0 router violations; hold +26.3 ps slow, +4.8 ps fast in the flow's timing

The change report against release 1.1's routed top passes::

  eco report: 840 cells added, 96 removed, 1 resized, 2 moved, 743 nets reconnected, 6 routed again, 45 neighbours moved by the router; outline and pins unchanged
  eco report: pass, every change belongs to the patch or its repair
  eco report: the top's LEF equals release 1.1's (size, pins and obstructions)

The one resized and moved cell of the base is the core reset's bypass gate (``_12132_``, AO22x1 to AO22x2, one
site), which the patch loads with its new cones; a buffer beside it moved one site. On a copy with one other cell
moved the report fails (``make test-release-report``). The equivalence checker proves the ECO netlist equal to
release 1.2's RTL in 10.3 s.

Before repair the first ECO missed setup by 164.7 ps on the merge's frame number, whose cones the patch copies
whole, and the second by 108.3 ps (its paths were not kept); the repair round closed both.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/slice.toml -D views=build/base_1_0/build --release``
     - ``SIGNOFF PASS slice: 29 passed``, 17.5 minutes, figures as release 1.0's
   * - ``signoff run signoff/csitx_1_2.toml --record``
     - ``SIGNOFF PASS csitx_1_2: 30 passed``, 20.4 minutes; 16 figures written to ``runs/signoff.csv``
   * - ``signoff run signoff/csitx_1_2.toml --release``
     - ``SIGNOFF PASS csitx_1_2: 31 passed``, 22.7 minutes; record 18 of 18 within 2%

The release run's closing lines::

  PASS  mutants      2 of 2 items passed, 1354 s
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_pixels_per_cycle=3.973 bench_cycles=35483 synth_cells=10862 die_area_um2=54938 core_area_um2=52764 cell_area_um2=2814.7 wire_length_um=1.2775e+05 power_mw=89.654 period_ns=1.111 setup_slack_ns=0.15049 hold_slack_ns=0.003814 timed_endpoints=17734 exceptions=20 excepted_endpoints=676 max_delays_ns=1.111 die_aspect=2.0559
  SIGNOFF PASS csitx_1_2: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table:: The top in sign-off
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup / hold slack
     - +179.7 / +3.8 ps
     - +150.5 / +3.8 ps
   * - power on the workload
     - 89.59 mW
     - 89.65 mW
   * - static IR drop, worst rail
     - 0.88%
     - 0.88% (VSS), 0.65% (VDD)
   * - cells synthesized, top
     - 10,938
     - 10,862
   * - wire length
     - 124,745 um
     - 127,754 um

The project's own checks on the release's layouts pass: flat timing in both modes at both corners (setup +29.3 ps
in func; hold +27.1 / +8.5 ps in func and +25.7 / +4.1 ps in shift, slow / fast; insertion 348.6 ps; core skew
39.1 ps), the hand-off and flat timing on it, the budget table with the committed budgets, scan shift (chain 8 now
3,646 flops, chains 9 and 10 unchanged at 444 and 203), the four-state run on the RTL and on both netlists, and the
targets check (SLVT 3.2% of the top's 17,473 cells).

The metal-only trial
--------------------

``make spare-trial`` puts two spare inverters of cluster 10 in series on register read data bit 14
(``eco/spare_trial.tcl``) with ``flow/scripts/eco_metal.tcl``. The stage edited 2 spares, routed 4 nets with no
violation and kept every one of the 47,667 cells in its place with its master. The sign-off command's frozen check
(``eco/spare_trial.toml``, keep ``base_layers``, start at release 1.2's routed top) passes on the result and fails
on a copy with one cell moved by one site::

  PASS  frozen       1 of 1 items passed, 60 s
  FAIL  frozen       0 of 1 items passed, 64 s
          fail base_layers: 2 changes: _11550_ (INVx1_ASAP7_75t_R gone from 77.436 312.12 R0), _11550_ (INVx1_ASAP7_75t_R new at 77.49 312.12 R0)

The trial is not released. An earlier trial on release 1.1's routed top, with the spare stage run there, found that
the frozen check needs the slice's LEF to read the top's DEF, so the trial's configuration names the slice under
``[[macro]]``, and that the structure check names no spare.

Not run or not checked
----------------------

No MTBF was computed for any path, and every case that needs a flop to settle late rests on reading, since no
simulation here has delays. The single-flop paths that stand are listed in ``doc/plan.rst``. The SRAM has a
typical view only, so SRAM paths, power and IR drop are estimates, and DRC runs on sampled windows (116 of 578 in
the release run). The spare cells' own timing after a metal change is checked only by the flow's timer in the
trial.
