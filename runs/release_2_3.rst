Release 2.3
===========

Release 2.3 repairs two faults of release 2.2's spine and changes nothing else. The RTL change is a sixth patch,
``eco/release_2_3.patch``, and it is laid out once, as a functional ECO on release 2.1's routed top, which releases
2.0 to 2.2 share. The slice is release 2.1's. The figures below come from the build in ``build/release_2_3`` on
release 2.1's build (``THREADS=3`` to ``8``, the sign-off command with ``-j 8``), whose inputs are those of the
release commit.

The faults
----------

A register reset close after a commit's take committed a shadow write made after the reset. The register reset
clears ``request`` and sets ``wanted``, but ``acknowledge_seen``, the synchronizer of the core's acknowledge, has no
reset and still shows the take just before it. ``idle`` (``!request && !acknowledge_seen``) therefore stayed low
past the register domain's release, and ``load`` copied ``shadow`` into ``holding`` only after the core had lowered
its acknowledge and the register side had seen it, two or more ``clk_reg`` edges after the release, when a write
presented in the first cycle after ``rst_reg_n`` rose had already landed. The next frame then used that write with
every other setting at its default. The same wait let a ``COMMIT`` written during a core reset soon after a take
copy shadow writes made after it, which the interface specification had listed as a window to avoid.

``STATUS`` bit 4 stayed clear when the last lines of a frame, or all of its lines, were dropped. The merge raised
``line_dropped`` only in ``DECIDE``, when a later report showed a gap, and nothing when the 63-cycle timeout closed
a frame (``close_quiet``) or retired frames that sent no report (``retired_count`` taking ``ended_count``).

The change
----------

In ``spine_config_cdc.sv`` the holding register loads whenever the core can take no set, that is whenever no
request is out that the core has not answered (``settled = !request || acknowledge_seen``), and the request still
waits for ``idle``. ``committing`` marks the set from its copy until the core has taken it, so it is cleared only by
an acknowledge of a request that is out. After a register reset ``request`` is 0, so the holding register copies the
defaults at the first edge after the release, before a write can land, and a ``COMMIT`` copies the set at the next
edge whatever the handshake is doing. ``COMMIT`` reads 1 exactly as before.

In ``spine_merge.sv`` ``line_dropped`` is also raised when the quiet merge closes a frame from ``WAIT`` and when it
retires frames (``quiet`` at its limit with ``retired_count`` behind ``ended_count``). The first form of the change
flagged a frame that sent no report twice, at its retirement and again when the next frame opened past it, and the
bench's check of a cleared ``STATUS`` after the clean frame that follows caught that (below). A whole skipped frame
now counts at the next frame's open only if it was not retired already.

The bench's cases are ``eco/release_2_3_bench.patch``, which make checks to touch ``tb/`` alone and to add lines
only. They were written from the interface specification and the fault descriptions, apart from the RTL change.

* ``commit_handshake``, after ``frames``: ten register resets 0, 1, 2.5, 4 and 5 ns after the take, 250 ps and
  3.3 ns low, with a write of ``BUDGET`` = 3000 in the first or second ``clk_reg`` cycle after the release. Each
  checks that the next frame's descriptor holds the defaults, that its lines decode, that ``BUDGET`` reads 3000 and
  ``COMMIT`` reads 1 and then 0. Then a ``COMMIT`` as soon as ``COMMIT`` reads 0 again, followed at once by a shadow
  write, once without and twice with a 1 us core reset 5 ns after the take.
* ``dropped_lines``, after ``regs``: with ``ppi_ready_hs`` held for 20 us, a six-line frame of flat content whose
  line 5 every slice drops, then a five-line frame and a one-line frame whose only line is dropped, then a clean
  frame. ``STATUS`` must read 0x10 after each drop, and 0 after it is cleared before the clean frame.

Results of ``+test=frames +then=commit_handshake`` and ``+test=regs +then=dropped_lines`` in the simulator, seed 1::

  release 2.2:
  ERROR 51514694 bench: frame after a register reset 0.0 ns after a take, low for 0.25 ns, write at register
        edge 1: frame 2 uses vc 0 burst 0 delimiter 16 budget 3000 lower 912 hold-off 64 t_min 0, expected ...
        budget 1216 ...                                  (all ten steps, 24 errors with the checker's)
  ERROR 173919326 bench: frame after COMMIT as soon as a take clears it in a core reset, then a write of BUDGET:
        frame 1 uses ... budget 3000 ..., expected ... budget 1400 ...
  ERROR 48296900 bench: last line of a six-line frame dropped: STATUS reads 0x00000000, expected 0x00000010
  ERROR 73416900 bench: only line of a one-line frame dropped: STATUS reads 0x00000000, expected 0x00000010
  ERROR 76876900 bench: frame after the dropped lines: STATUS reads 0x00000010, expected 0x00000000
  first form of the change:
  ERROR 76876900 bench: frame after the dropped lines: STATUS reads 0x00000010, expected 0x00000000
  release 2.3: BENCH PASS in both runs, every step's frame with budget 1216, STATUS 0x10 after each drop and 0 after
  the clear

The ``COMMIT`` case without a core reset passes on release 2.2 as well, since there the window closes before the
next register transfer can reach it. ``make bench23-csitx-2-2`` runs release 2.3's twelve runs in the sign-off
command on a copy with release 2.2's RTL and passes only if exactly the two runs with the new cases fail::

  FAIL  bench        15 of 17 items passed, 248 s
  bench 2.3: 12 runs, failing on release 2.2: run/test=frames,then=commit_handshake, run/test=regs,then=dropped_lines

The ECO
-------

Synthesis of release 2.3's top with release 2.1's slice as a block gives 11,090 cells. ``scripts/eco_cones.py``
reads it against release 2.1's routed netlist with ``eco/release_2_3.cones`` and writes
``eco/release_2_3_netlist.tcl``: 54 registers (the 50 bits of ``holding``, ``wanted``, ``request``, ``committing``
and ``line_dropped``), none new, 275 cells and 275 nets, with the register domain's reset taken from the base's
bypass cell. Synthesis now names 178 of the top's registers with another flop type than the base (a synchronous
reset recognized), so the generator takes the base's name where the two differ in that suffix alone. The first
patch stage stopped with ``no placed neighbour for eco23_2``: the inverter of the new ``load`` has only nets of
over 40 pins, which the placement of new cells skipped. Such a cell is now placed at the centre of those nets after
20 passes, which changes nothing for the earlier ECOs, where every cell was placed before.

::

  patch: 0 registers, 0 clock gates and 275 cells added, 54 register inputs reconnected
  patch: 108 cells removed
  [WARNING DPL-9537] On the routed layout 7 cell(s) moved over 12 rows, eco23_210 by 22.3 um, ...
  patch: 701 nets to route
  patch: 0 routing violations left
  eco: before  slow setup   188.6 ps (TNS 0.0 ps, 0 ends), hold   36.2 ps (TNS 0.0 ps, 0 ends), ...
  eco: before  fast setup   430.6 ps (TNS 0.0 ps, 0 ends), hold   11.1 ps (TNS 0.0 ps, 0 ends), ...
  eco: nothing to repair, the outputs are the routed layout unchanged
  eco report: 275 cells added, 108 removed, 0 resized, 0 moved, 701 nets reconnected, 0 routed again,
              21 neighbours moved by the router; outline and pins unchanged
  release 2.3 top: the top's LEF equals release 2.1's (size, pins and obstructions)

The seven new cells that the legalizer placed up to 22.3 um from their ideal place carry the register domain's
logic, with 10 ns to settle. ``make check-release23-patch`` holds the committed patch to the one generated now.

Equivalence
-----------

The equivalence checker proves the ECO's netlist equal to release 2.3's RTL with the slice at its pins in 4.7 s
(``make release23-equiv-top``). With the stages of release 2.3's synthesis as hints, as the earlier releases ran, it
ended without an answer after 351 s (exit 2), since the hints name 178 registers otherwise than the netlist, so the
top's check runs without hints (``EQUIV_STAGES=none``). The same check against release 2.2's RTL must fail and does,
in 20 s, at ``u_slice0.rc_step_valid`` (``make release23-equiv-top-old``). The slice's netlist is proved equal to
release 2.3's slice RTL (``make release23-equiv-slice``). The sign-off command's own checks pass: equivalence of the
final netlist with the synthesized one (6 of 6) and of that with the RTL (7 of 7).

Flat timing, budgets and the other checks
-----------------------------------------

Flat timing now collects the sinks of all three clocks and holds each clock's insertion to every flop and SRAM to
600 ps. ``clk_ppi`` and ``clk_reg`` reach the spine alone, and their port delays count from the mean arrival, so no
earlier script or record measured their trees. With a limit of 1 ps each clock fails on its own line
(``make test-flat-insertion``). Release 2.2's layout, timed with the same script, gives the same ``clk_ppi`` and
``clk_reg`` figures as release 2.3's.

::

  flat timing: clk_core spine     3681 sinks, insertion  318.9 to  344.8 ps, latest u_merge.g_fetch[3]...
  flat timing: clk_ppi  spine      446 sinks, insertion   83.2 to   87.9 ps, latest u_packetizer.queue_data[1][8]...
  flat timing: clk_reg  spine      205 sinks, insertion   90.0 to   94.0 ps, latest u_ppi_events.counts_out[5]...
  flat timing: pass insertion to every flop and SRAM, clk_core      344.8 ps, at most 600 ps
  flat timing: pass insertion to every flop and SRAM, clk_ppi        87.9 ps, at most 600 ps
  flat timing: pass insertion to every flop and SRAM, clk_reg        94.0 ps, at most 600 ps
  (fast corner: 214.8, 53.3 and 55.2 ps)

Flat setup is +70.4 ps as in release 2.2. Flat hold at the slow corner rose from +28.2 to +34.2 ps: release 2.2's
worst hold path there ended at the scan input of ``u_merge.table_entry[3][41]``, whose net (``_04174_``) gained an
inverter of the new logic as a load in the patch, and the worst is now a slice's scan input. Hold at the fast corner is +10.0 ps in both modes, as before.

The budget table of the unchanged ``constraints/slice_compact.sdc`` keeps every port of every instance
non-negative, 11 ps at the least, as in release 2.1 (``make release23-budget-check``). Scan shift passes at both
levels, the four-state run on release 2.3's RTL and both netlists, the targets check (17,884 cells in the top, 73,372
placed), the reset-crossing check on the synthesized and routed tops (2 listed crossings, 4,326 flops), and the
reset pins' pulse narrowing (6.5 ps at most, as before). The synchronizers' MTBF table, timed on the new top, gives
the block 8,084 years at SS 0.63 V 100 C (release 2.2: 8,060), with the commit synchronizers' resolution times moved
by about a picosecond, and the cold corners unchanged.

Sign-off
--------

Both configurations ran with ``--record`` on this build, the slice first, since the top reads its report::

  SIGNOFF PASS slice_2_3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    (22.8 min with -j 8; 14 figures written, equal to release 2.2's)
  SIGNOFF PASS csitx_2_3: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    (26.0 min with -j 8; 16 figures written)
  PASS  slack        setup/func/SS 0.1922 ns, u_merge.accepted_count[1]$_DFFE_PP_/QN to u_merge.frames_in_flight[2]$_DFF_P_/D
                     hold/func/SS 0.035475 ns, reg_wdata[6] to u_regs.lower[6]$_DFFE_PP_/D
  PASS  ir           drop/VDD 0.70957 %, drop/VSS 0.72657 % (slice 0.27486 % and 0.24586 %)
  PASS  power        total 44.74 mW on the run test=workload; each csitx_slice counts with the 10.18 mW of its own run
  PASS  mutants      top 28 of 30 and 19 of 20, slice 28 of 30 and 19 of 20

The top's setup in sign-off fell from +211.0 to +192.2 ps: the worst path now runs from the merge's
``accepted_count``, which the new dropped-line logic also reads, to ``frames_in_flight``. Hold at the top is
+10.0 ps (release 2.2: +9.8). The top's surviving mutants are ``u_ppi_events.pending_counts[1]`` stuck at 0,
``u_slice2.u_coder.reached[10]`` stuck at 1 and, among the control mutants, ``u_slice1.u_report.entry_first``'s
queue compare stuck at 1. The slice's are release 2.2's. Coverage is 98.988% of lines and 97.561% of branches at the
top, 99.546% and 99.468% at the slice. The bench's runs took 84 s at the top and 104 s at the slice, and the power
breakdown matches the top's run (``make release23-power``, clock tree 1.005 mW of 44.739 mW).

CI passed in a fresh clone of commit 401c5c4 (release 2.3's sources and make targets, before these records) with an
empty environment and HOME: 25 stages, 0 failed, 529 s, beside the top's sign-off run.

Release 2.2 against release 2.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - top cells placed
     - 17,731
     - 17,884
   * - flat setup, func, slow
     - +70.4 ps
     - +70.4 ps
   * - flat hold, func and shift, slow / fast
     - +28.2 / +10.0 ps
     - +34.2 / +10.0 ps
   * - top setup / hold in sign-off
     - +211.0 / +9.8 ps
     - +192.2 / +10.0 ps
   * - slice setup / hold in sign-off
     - +75.8 / +9.1 ps
     - +75.8 / +9.1 ps
   * - insertion, slow / fast
     - ``clk_core`` 344.7 / 214.8 ps (``clk_ppi`` 87.9 / 53.3, ``clk_reg`` 94.0 / 55.2 ps, measured later)
     - ``clk_core`` 344.8 / 214.8 ps, ``clk_ppi`` 87.9 / 53.3 ps, ``clk_reg`` 94.0 / 55.2 ps
   * - budget table, least margin
     - 11 ps
     - 11 ps
   * - power on the workload
     - 44.74 mW
     - 44.74 mW
   * - IR drop, top
     - 0.73%
     - 0.73%
   * - block MTBF at SS 100 C
     - 8,060 years
     - 8,084 years
   * - mutants at the top
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

What failed or went unchecked
-----------------------------

* The first patch stage stopped on a cell with no small net (above), and the first equivalence run ended without an
  answer with hints. Both are mended in the scripts.
* The first form of the merge's change set bit 4 twice for one frame that sent no report, which the bench caught.
* The register-reset case runs ten of the twenty combinations of delay, low time and write cycle that it was first
  written with, to keep the run short; the first draft ran all twenty and failed each on release 2.2.
* Built with the platform's cell models in a Verilator build of its own, the bench's reset pulse runs fail, since
  those models miss an asynchronous clear that falls between clock edges. The sign-off command uses its own cell
  models, with which every run passes.
* ``make bench23-csitx-2-2`` was not itself tried on a bad input.
* The derivative's partition constraint set stays as released, rebudgeted twice and with ``seg_step`` padded at the
  top, which misses the requirement of one rebudget (README, open items).
