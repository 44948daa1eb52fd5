Release 2.1
===========

Release 2.1 is the next release of the compact derivative. It changes one unit of the slice, the running length
sum, so that it writes one entry of its 256-length history a pixel instead of shifting all 1,536 flops (the
specification's Release 2.1 running length sum section, and its review in the design review record). The slice is
laid out again from release 2.1's sources with release 2.0's configuration (``flow/compact.mk``), and the top is
release 2.0's routed top, unchanged, signed with the new slice's views. The figures below come from the build in
``build/release_2_1`` with ``THREADS=8`` for the slice and the sign-off command's runs with ``-j 8`` (slice) and
``-j 12`` (top). The build's inputs are those of commit bb4303e, where the RTL patch (commit 1545532) and the top's
rules stand as released.

The change
----------

The patch (``eco/release_2_1.patch``, on release 1.3's sources) touches ``slice_ratesum.sv`` alone. The 256 entries
stand in 16 banks of 16, each bank behind a clock gate enabled by ``s4_valid`` and the low four bits of the write
position, and each entry behind a gate on its bank's clock enabled by the high four bits, all through the
``clock_gate`` wrapper with ``scan_mode`` as test enable. Each bank takes the length on a bus that only it sees
change. The oldest entry is the one at the write position, read before the write by a tree of two-way choices whose
leaves choose by the highest position bit. ``rc_sum``, ``rc_valid``, ``rc_tag`` and ``window_full`` keep release
2.0's registers and equations.

The first version placed the tree as continuous assignments into one array, which the simulator took for a loop
and evaluated again until it settled: the twelve bench runs took 225 s against release 2.0's 62 s. Written as one
combinational block that reduces the array level by level, they took 109 s. The rest of the slowdown comes from the
272 gated clocks. The review then moved the banks to the low position bits (item V6), so that each bank is one
subtree of the read.

Function
--------

The equivalence checker gave no proof that the new unit equals release 2.0's. In mode reset, with both units
behind the same harness that passes pixels only from the first frame start after a reset, it ended with exit 2 (no
relation between the registers found) after 1,130 s of its 1,200 s budget (``make ratesum-equiv``), and again with
``unset_registers: chosen_after_reset``. That target fails and is listed as open. On a copy whose read tree swaps
the select bits of two levels it found the difference (exit 1, at tick 632, ``make ratesum-equiv-planted``).

The cycle-by-cycle comparison in the simulator therefore stands in for the proof (``make ratesum-compare``,
``tests/ratesum_equiv/compare_tb.sv``). Both units run side by side on the same inputs, and every output is compared
at every cycle::

  compare_tb: compared 1200769 cycles of 1200773, 894324 valid pixels, 0 mismatches
  compare_tb: frame starts 2996 (733 after a full window, 2263 after a partial one), frames 2090 short and 906 long
  compare_tb: frame start positions covered 256/256
  compare_tb: gaps inside the window fill: 1: 7326, 2: 4891, 3: 3754, 4-15: 7624, 16 or more: 901
  compare_tb: gaps after the window fill: 1: 6277, 2: 4233, 3: 3179, 4-15: 6371, 16 or more: 832
  compare_tb: resets 237 (224 mid-line, 13 between frames, 126 inside the fill, 111 after it, 134 with a pixel in the first cycle, 36 with a frame start in the first cycle after)
  compare_tb: PASS, 1200769 cycles compared, seed 1

A second seed compared 2,000,384 cycles with no mismatch (4,871 frame starts, 407 resets; run by hand, not a make
target). The planted copy fails the same bench at its 429th cycle, the frame's 289th pixel, the first read at a
position whose bits 5 and 6 differ (``make ratesum-compare-planted``). The comparison keeps the slice's input rule
(after a reset, the first valid pixel is a frame start) and drives inputs at the falling edge with no delays, so it
does not exercise a gate's enable changing while its clock is high.

Both final netlists are proved equal to release 2.1's RTL (``make release21-equiv-slice``, 8.1 s;
``make release21-equiv-top``, 6.5 s, the slice at its pins), and the sign-off command's equiv and rtl checks pass at
both levels. The twelve bench runs pass on release 2.1 (126 s in the slice's sign-off run, over the 40 s note).
Coverage of the slice is 99.55% of lines and 99.47% of branches (release 2.0: 99.54% and 99.47%), and mutants 28 of
30 and 19 of 20, with the same three survivors as release 2.0 (14 and 17 of all, 93 of control); none survives
newly.

Layout
------

``make release21-slice`` ran synthesis (11,741 cells, 405 clock gates kept) and the whole slice flow to GDS with the
spare stage, the ECO rounds and the views, in about 10 minutes. It ran in one call, so the placement and the global
route below were read from their saved databases and logs once the flow had finished, not ahead of detailed
routing. The 1,536 entry flops placed in a region of 31 x 61
um on the slice's west side, each bank's 96 within about 5 to 12 um by 12 to 25 um, next to their gates and the
first levels of the read. The first global route had 559 edges over the adjusted capacity, none at the end of the
stage, with the tightest gcell at 90% of what detailed routing can fill (release 2.0: 799 edges at first, none at
the end). The wire length grew from 123,018 to 138,237 um at global route, with the read tree and the bank buses.
The tightest gcell, at (39.9, 53.6) to (42.2, 55.9) um, lies about 8 um east of the unit's
region at its south end. The slice's worst setup paths in sign-off run from ``u_quant`` to ``u_context`` (+75.8 ps),
as in release 2.0, not through the new unit. A timer session on the routed slice at the slow corner, with the
flow's SDC and no OCV derate, gave the read path from ``u_ratesum.position[2]`` to ``rc_sum[7]`` 936 ps from the
launching clock pin to the D pin and +101.9 ps of slack, and the path from the entries' own flops +246.5 ps. The
plan's estimate of 0.81 ns for the read path was about 0.13 ns short. The shortest path into an entry flop in that session, from
``position[3]`` through a bank bus, has +172.3 ps of hold slack at the slow corner; the fast corner was not run
there, and the sign-off's worst hold at the fast corner, +9.1 ps, lies in ``u_report``.
Detailed routing ended clean, and the ECO rounds had nothing to repair::

  eco: before  slow setup    70.4 ps (TNS      0.0 ps, 0 ends), hold   34.2 ps (TNS     0.0 ps, 0 ends), slew 0, capacitance 0, fanout 0
  eco: before  fast setup   195.5 ps (TNS      0.0 ps, 0 ends), hold   10.0 ps (TNS     0.0 ps, 0 ends), slew 0, capacitance 0, fanout 0
  eco: nothing to repair, the outputs are the routed layout unchanged

The slice's LEF equals release 2.0's byte for byte, so the top stays as laid out. ``make check-release21-top`` holds
the top's DEF to release 2.0's released hash and its netlist and parasitics to release 2.0's build::

  /work/main/build/release_2_1/csitx/eco/7_eco.def: OK
  release 2.1 top: the DEF is release 2.0's by its released hash, the netlist and parasitics equal release 2.0's, and so does the slice's LEF

The check fails on a copy of the top's DEF with one space added to its first line
(``make check-release21-top RELEASE21_TOP_DEF=...``)::

  /tmp/topcheck/7_eco.def: FAILED
  release 2.1 top: FAIL, the top's DEF differs from release 2.0's

The GDS merge now sets every library and structure date to one fixed time (``scripts/gds_dates.py``), so the same
DEF and GDS give the same bytes. ``make check-gds-merge-21`` merged each level twice more and compared::

  959f7b9096a66c694b098efd26bb9a54504b464ccbb1f3ba8587db5a2b383321  7_eco.gds
  959f7b9096a66c694b098efd26bb9a54504b464ccbb1f3ba8587db5a2b383321  merge_1/6_1_merged.gds
  959f7b9096a66c694b098efd26bb9a54504b464ccbb1f3ba8587db5a2b383321  merge_2/6_1_merged.gds
  gds merge: slice: two more merges equal 7_eco.gds byte for byte
  68d648417b72797d42c9a459c6aa34861689b3b9a8a9232761b6011a1e81e208  7_eco.gds
  68d648417b72797d42c9a459c6aa34861689b3b9a8a9232761b6011a1e81e208  merge_1/6_1_merged.gds
  68d648417b72797d42c9a459c6aa34861689b3b9a8a9232761b6011a1e81e208  merge_2/6_1_merged.gds
  gds merge: csitx: two more merges equal 7_eco.gds byte for byte

Releases 2.0 and 1.3 still build as released: ``make check-release20-defs`` and ``make check-release13-defs`` hold
their final DEFs to their released hashes. The second rebuilt release 1.3's ECO stages from the shared base in this
checkout, since the new checkout's file dates are newer than that build's.

Flat timing, budgets and the other checks
-----------------------------------------

``make release21-flat-timing`` linked release 2.0's top netlist with release 2.1's slice, each mode and corner in a
session of its own. It passes in every run, and the same figures come from the hand-off views
(``make release21-flat-timing-handoff``). The top's insertion to the slice pins is 2 ps lower than release 2.0's,
since the new slice's clock pin presents a different load to the same top tree.

.. list-table:: Flat timing, release 2.0 (``runs/compact_flat_timing.rst``) and release 2.1
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - worst setup slack, func, slow
     - +62.2 ps
     - +70.4 ps
   * - worst hold slack, func, slow / fast
     - +28.2 / +10.1 ps
     - +28.2 / +10.0 ps
   * - worst hold slack, shift, slow / fast
     - +28.2 / +10.1 ps
     - +28.2 / +10.0 ps
   * - insertion to every flop and SRAM, slow / fast
     - 344.7 / 213.6 ps
     - 344.7 / 214.8 ps
   * - insertion to the slice clock pins, slow
     - 110.2 to 110.4 ps
     - 108.1 to 108.2 ps
   * - core skew, slow / fast
     - 28.8 / 17.3 ps
     - 25.9 / 18.2 ps

The budget table of ``constraints/slice_compact.sdc`` on release 2.1's flat timing (``constraints/budget_2_1.rst``,
``make release21-budget-check``) gives every port of every instance a non-negative margin on both sides, in setup and
hold, at least +11 ps (release 2.0: +8 ps). ``rc_sum`` keeps +16 to +19 ps on the slice's side of hold and +34 to
+86 ps on the top's. The set was not changed::

  budget table: every port has a flat path in its mode, or is held by case analysis
  budget table: PASS, every instance keeps non-negative slack with the committed budgets, in 56 s

Scan shift passes through both of the slice's chains (2,686 and 2,687 flops; the history's flops now sit behind two
gates) and the top's eleven, the four-state run passes on release 2.1's RTL and both netlists (4,447 checks each, no
unknown), and the reset-crossing check passes on the top's netlists with the new slice's view (2 listed crossings,
4,326 flops). The targets check passes every target, with the slice at 68.0% of its core (5,814 um2 of cells, taps
and SRAMs), where the plan derived about 69% and release 2.0 had 66.4%::

  check_targets: pass  SLVT share, slice (own cells), at most 35%           7.2% (994 of 13872)
  check_targets: pass  SLVT share, assembled (4 slices and the spine), at most 35% 6.2% (4512 of 73219)
  check_targets: pass  slice utilization 69% +/- 2 points                   68.0% (5814 um2 of cells, taps and SRAMs in a 64.800 x 132.030 um core)
  check_targets: 0 targets missed

Sign-off
--------

Both levels ran with ``--record`` on this build, whose inputs are those of commit bb4303e, and wrote their figures
to ``runs/signoff.csv`` (committed in 3e80ca1 and 79ef04e)::

  SIGNOFF PASS slice_2_1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=10.181 period_ns=1.111 setup_slack_ns=0.075795 hold_slack_ns=0.009141 ...
  SIGNOFF PASS csitx_2_1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... power_mw=44.737 period_ns=1.111 setup_slack_ns=0.21095 hold_slack_ns=0.009793 ...

Both power goals of the locked limits pass, 10.181 mW against at most 11.3 mW for the slice and 44.737 mW against
at most 49.2 mW for the block, at the first design of the unit. The top's power check counts each slice with its own
run's 10.18 mW. Its setup, hold and insertion are release 2.0's, since the top is, and its IR drop is 0.73% (release
2.0: 0.74%), the slice's 0.27% (0.47%). Both levels then passed the release bars, under which an open item fails, on the same build (``-j 6`` and ``-j 7``,
side by side)::

  SIGNOFF PASS slice_2_1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS csitx_2_1: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with ``record 16 of 16`` at the slice and ``record 18 of 18`` and ``levels 1 of 1`` at the top. Neither level has a
pending list, so nothing is waived. ``make signoff-2-1 SIGNOFF_ARGS=--release`` passed every step in a fresh clone of
the release commit (``runs/make_signoff_2_1.rst``).

Power
-----

``make release21-power`` groups both levels' sign-off power runs by unit and kind, as ``make compact-power`` does for
release 2.0, on the same workload. The slice draws 10.181 mW where release 2.0's draws 12.823 mW (-20.6%), and the
block 44.737 mW where release 2.0's draws 55.300 mW (-19.1%). The spine's rows stay within 0.01 mW.

.. list-table:: Slice power by unit, release 2.0 and release 2.1 (mW, sign-off power runs)
   :header-rows: 1

   * - Unit
     - Release 2.0
     - Release 2.1
     - Change
   * - SRAM macros, with 1.2 mW each
     - 6.471
     - 6.473
     - 0.0%
   * - clock tree
     - 1.502
     - 0.932
     - -38.0%
   * - ``u_context``
     - 0.850
     - 0.854
     - +0.5%
   * - ``u_packer``
     - 0.243
     - 0.246
     - +1.3%
   * - ``u_report``
     - 0.246
     - 0.246
     - -0.1%
   * - line-buffer wrappers and ``u_linebuf``
     - 0.590
     - 0.611
     - +3.6%
   * - ``u_ratesum``
     - 2.256
     - 0.165
     - -92.7%
   * - other units, ports and unloaded cells
     - 0.665
     - 0.654
     - -1.7%
   * - total
     - 12.823
     - 10.181
     - -20.6%

.. list-table:: Power by kind, release 2.0 and release 2.1 (mW, sign-off power runs; the top's own cells, with the
   four slices as blocks)
   :header-rows: 1

   * - Kind
     - Slice, release 2.0
     - Slice, release 2.1
     - Top, release 2.0
     - Top, release 2.1
   * - clock
     - 1.502
     - 0.932
     - 1.006
     - 1.004
   * - sequential
     - 3.779
     - 1.713
     - 2.218
     - 2.218
   * - combinational
     - 1.070
     - 1.062
     - 0.784
     - 0.792
   * - macros and blocks
     - 6.471
     - 6.473
     - 51.293
     - 40.723
   * - internal / switching / leakage
     - 5.593 / 1.905 / 0.526
     - 3.446 / 1.396 / 0.538
     - 2.831 / 1.164 / 0.012
     - 2.831 / 1.171 / 0.012
   * - total
     - 12.823
     - 10.181
     - 55.300
     - 44.737

By kind, the slice's sequential power falls by 55% (2.066 mW), since 1,530 fewer flops take an edge at a pixel, and
its clock power by 38%; its switching falls by 27% with the history that no longer moves. The top's own kinds stay
within 1%, and its blocks fall by 10.570 mW, four times the slice's 2.642 mW.

The changes over 5%, from the breakdown:

* ``u_ratesum`` falls from 2.256 to 0.165 mW. Its internal power falls from 2.084 to 0.103 mW, since six entry
  flops take a clock edge at a pixel instead of 1,536, and its switching from 0.171 to 0.056 mW, since the history no
  longer moves. Its leakage rises from 0.002 to 0.006 mW with the read tree's cells (3,525 cells in the unit's row
  before, 3,079 now, without the shift register's buffers).
* The clock tree falls from 1.502 to 0.932 mW, switching from 0.964 to 0.566 mW and internal from 0.537 to
  0.364 mW. Its row holds every clock gate, 622 cells where release 2.0 had 377, but at a pixel only the 16 bank gates,
  one bank's 16 entry gates and one entry's six flops see an edge below the unit's part of the tree, where release 2.0
  clocked 16 gates and all 1,536 flops behind them.
* Among the line-buffer wrappers, whose cells the breakdown gives by forward walk, ``u_linebuf0`` rises by 12.6%,
  ``u_linebuf1`` by 26.1% and ``u_linebuf`` falls by 11.9%. Their cells were placed and buffered again (345, 265 and
  355 cells, against 267, 229 and 385), and the switching of their nets moved with them, ``u_linebuf1``'s from 0.013
  to 0.026 mW. Together they change by +0.021 mW.
* ``u_coder`` falls by 7.3% (0.062 to 0.057 mW) and the ports' row by 13.2% (0.019 to 0.017 mW), both in switching
  (0.017 to 0.012 and 0.016 to 0.014 mW), on nets routed again.

Leakage of the slice rises from 0.526 to 0.538 mW, with the read tree and the larger SLVT share (7.2% of the
slice's cells, against 1.9%), which the timing repair of the new layout chose.

Release 2.0 against release 2.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - slice power on the workload
     - 12.823 mW
     - 10.181 mW
   * - block power on the workload
     - 55.300 mW
     - 44.737 mW
   * - slice setup / hold in sign-off
     - +70.3 / +11.5 ps
     - +75.8 / +9.1 ps
   * - top setup / hold in sign-off
     - +211.0 / +9.8 ps
     - +211.0 / +9.8 ps
   * - flat setup, func, slow
     - +62.2 ps
     - +70.4 ps
   * - IR drop, top / slice
     - 0.74% / 0.47%
     - 0.73% / 0.27%
   * - slice cells and area of cells and taps
     - 14,111, 2,873 um2
     - 13,872, 3,005 um2
   * - slice utilization of its core
     - 66.4%
     - 68.0%
   * - SLVT share, slice / block
     - 1.9% / 2.2%
     - 7.2% / 6.2%
   * - slice wire length in sign-off
     - 93,255 um
     - 105,426 um
   * - bench runs' time in the slice's sign-off
     - 62 s
     - 126 s
   * - slice coverage, lines / branches
     - 99.54% / 99.47%
     - 99.55% / 99.47%
   * - mutants caught, slice and top (all, control)
     - 28/30, 19/20; 28/30, 19/20
     - 28/30, 19/20; 27/30, 19/20

What failed or went unchecked
-----------------------------

* The equivalence checker gave no proof that the new unit equals release 2.0's (exit 2 after 1,130 s, with either
  setting of unset registers), so ``make ratesum-equiv`` fails and stays a listed miss. The cycle-by-cycle
  comparison over 1.2 million cycles (and 2.0 million with a second seed, by hand) stands in for the proof. It keeps
  the slice's input rule after a reset and does not simulate delays.
* The top's bench leaves a new mutant alive: bit 4 of entry 111 of ``u_slice2``'s running length sum stuck at 0,
  which makes a window that holds a length of 16 or more at that entry read 16 too high once it leaves. The
  comparison catches it at its 595th cycle (``make ratesum-compare-mutant``). The locked bench was not changed.
* The bench's twelve runs take 126 s in the slice's sign-off, against 62 s for release 2.0, with the 272 gated
  clocks, so the note on 40 s stands.
* Scan does not observe the write decoders behind the gates' enables (review item V4).
* The slice's placement and global route were read after the flow had run to GDS, not before detailed routing.
* Power and IR drop rest on the SRAMs' typical-only view, as before.
