Release 1.1
===========

Release 1.1 fixes three faults of release 1.0's spine by a functional ECO on the routed top of release 1.0. The
slice is release 1.0's. The figures below come from the build of commit 0eb71e4 with ``THREADS=8``.

The faults and their cases
--------------------------

The faults are in the README's errata and in ``doc/design_review.rst`` (Release 1.1 review, E1 to E4). The
bench's cases were written from the interface specification and added to the runs ``regs``, ``reset_core``,
``reset_ppi`` and ``reset_reg`` of the release's bench (``eco/release_1_1.patch``). ``make release-cases-1-0``
runs that bench on the RTL of release 1.0 in a copy of the project: the four runs fail and the other eight
pass. Some of its 41 error lines:

::

  ERROR 143572422 bench: commit during the core reset: frame 1 uses vc 1 burst 0 delimiter 20 budget 1100 lower 800 hold-off 32 t_min 1, expected vc 1 burst 0 delimiter 20 budget 100 lower 800 hold-off 32 t_min 1
  ERROR 143596900 registers: COMMIT after the frame start: address 0x06 reads 0x00000001, expected 0x00000000
  ERROR 55286900 bench: PPI reset with six words of the line packet and Frame End held: STATUS reads 0x00000000, expected 0x00000020 under mask 0xffffffff
  ERROR 55306900 bench: PPI reset with six words of the line packet and Frame End held: DROPPED went from 3 to 3, expected a rise of 1
  ERROR 61296900 bench: PPI reset with Frame End held behind the spacer words: STATUS reads 0x00000000, expected 0x00000020 under mask 0xffffffff
  ERROR 123586900 bench: PPI reset with frames queued: DROPPED went from 3 to 5, expected a rise of 4
  ERROR 66306900 bench: PPI reset 0.5 ns after Frame End: FRAMES went from 4 to 4, expected a rise of 1
  ERROR 96416900 bench: PPI reset 21.5 ns after Frame End: FRAMES went from 4 to 4, expected a rise of 1
  ERROR 88966900 bench: core reset 7 ns after a PPI reset in mid-packet: DROPPED went from 4 to 4, expected a rise of 1
  ERROR 89186900 bench: core reset 7 ns after a PPI reset in mid-packet: STATUS reads 0x00000000, expected 0x00000020 under mask 0xffffffff
  ERROR 117276900 bench: core reset 35 ns after a PPI reset in mid-packet: DROPPED went from 4 to 4, expected a rise of 1
  ERROR 161916900 bench: PPI reset 20 ns after a core reset in mid-packet: DROPPED went from 9 to 9, expected a rise of 1
  ERROR 176900 registers: ID: address 0x00 reads 0x43535801, expected 0x43535802

On the RTL of release 1.1 all twelve runs pass. The first RTL of the release left a core reset 4 to 14 ns
after a PPI reset uncounted (E4), and the reading of the change found five more points; the RTL and the
interface specification were changed for them before the layout, and the bench gained a case for each.

The base
--------

``make base`` unpacks commit 0bebda3 from the clone's history into ``build/base_1_0/src`` and builds it in
``build/base_1_0/build``. Its top after the ECO round is byte-identical to the release's build (DEF and
netlist), and its slice gives the release's sign-off figures (below). In a shallow clone (``git clone --depth
1``), which lacks that commit, ``make base`` stops at once:

::

  base: FAIL, release commit 0bebda314018ba3db5d354373b1efb8b7406a4e2 is not in this clone's history

The ECO
-------

``scripts/eco_cones.py`` copies the D cone of every register that ``eco/release_1_1.cones`` names from the
release's synthesis into a patch (``eco/release_1_1_netlist.tcl``): 58 registers, 17 of them new, and 311
cells. ``flow/scripts/eco_patch.tcl`` applies it to the base's routed top, sweeps the 129 cells left driving
nothing, places the new cells beside their neighbours with every other cell locked, clocks and stitches each
new register beside one of its clock on an ungated leaf, routes 692 touched nets and fills. The legalizer moved
9 cells more than 12 rows, at most 25.2 um, for want of room nearer. ``flow/scripts/eco.tcl`` then repaired the
slews in one round.

.. list-table::
   :header-rows: 1

   * - Figure, the flow's own timing of the top
     - Base
     - After the patch
     - After the repair round
   * - setup, slow
     - +199.5 ps
     - +75.2 ps (``u_merge.frames_in_flight[0]``)
     - +167.8 ps
   * - hold, slow / fast
     - +27.2 / +5.2 ps
     - +26.4 / +4.8 ps
     - +26.4 / +4.8 ps
   * - slew violations
     - 0
     - 6 slow, 1 fast
     - 0
   * - router violations
     - 0
     - 0
     - 0

Three tries came before this result. The first clocked two new registers from a leaf behind a FIFO entry's
clock gate: the four-state run read ``STATUS`` unknown and the equivalence check failed, and the stitch now
takes only a leaf that reaches its port through buffers and inverters. The second named the new registers with
bare brackets, which the parasitics of 46 nets and the power run could not find: they now carry the escaped
names of the base. The third widened the count of frames owed to three bits with clamps, and ended at -429.5 ps
on ``frames_in_flight`` before its repair round; without the clamps the path starts at +75.2 ps.

``make release-report`` compares the DEFs: 364 cells added (17 registers, 311 of the patch, 36 buffers of the
repair), 129 removed, none resized, moved or turned, 728 nets with new connections, and 38 nets that the router
moved to make way, each with a cell within 20 um of the patch. Outline and pins are unchanged, and the top's LEF
equals release 1.0's. ``make test-release-report`` moves one untouched cell by a site in a copy, and the report
fails on that cell alone. The sign-off command's frozen check (outline, pins, pin order, and the clock tree but
for the new registers) passes.

``make equiv-release`` proves the ECO netlist equal to the release's spine RTL, with the slice compared at its
pins, in 3.6 s.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - slice: setup / hold slack
     - +47.5 / +8.4 ps
     - +47.5 / +8.4 ps (the same layout)
   * - top: setup / hold slack, slices by their views
     - +207.7 / +3.8 ps
     - +179.7 / +3.8 ps
   * - top: power / static IR drop
     - 89.56 mW / 0.88%
     - 89.59 mW / 0.88%
   * - top: placed cells
     - 16,494
     - 16,729
   * - top bench: line / branch coverage
     - 98.33% / 97.14%
     - 98.43% / 97.20%
   * - top bench: mutants caught, general / control draw
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20, the same survivors
   * - flat setup, func slow
     - +29.3 ps
     - +29.3 ps
   * - flat hold, func slow / fast
     - +27.1 / +8.5 ps
     - +27.1 / +8.5 ps
   * - flat hold, shift slow / fast
     - +26.6 / +4.5 ps
     - +25.7 / +4.1 ps
   * - clock insertion, slow / fast; core skew slow / fast
     - 348.5 / 218.5 ps; 39.9 / 25.7 ps
     - 348.5 / 218.5 ps; 39.2 / 25.6 ps
   * - insertion to the slice clock pins, slow (assumed 143 ps)
     - 112.6 to 112.9 ps
     - 112.6 to 112.9 ps
   * - spine scan chains 8 / 9 / 10
     - 3,628 / 439 / 203
     - 3,640 / 444 / 203

The top's run with ``--record`` (``signoff run signoff/csitx_1_1.toml --record``) passed every check but
frozen, whose clock-tree exception list lacked the PPI side's new flush flag; with it listed the frozen check
passes.

The release bars, under which an open item fails, were then applied at commit 0eb71e4 to both levels, one
after the other, each with an output folder of its own: ``signoff run signoff/slice.toml -D
views=build/base_1_0/build --release -j 8`` and ``signoff run signoff/csitx_1_1.toml --release -j 8``. Neither
level has a pending list. Both compared their figures with ``runs/signoff.csv`` and found them within 2%.

::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  frozen       5 of 5 items passed, 81 s
  PASS  drc          3 of 3 items passed, 1471 s
  PASS  mutants      2 of 2 items passed, 1477 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS csitx_1_1: 31 passed; not applicable: antenna, rebuilt, faults

The slice's run took 13.2 minutes and the top's 24.7 minutes, beside a clean-checkout ``make signoff``.

The project's own checks on the release's layouts passed: flat timing in both modes at both corners, the
hand-off and flat timing on it with the same figures, the budget table with the committed budgets (172 ports,
worst flat setup 41.3 ps and hold 27.1 ps at the ports), scan shift through all eleven chains (25,747 scan
flops), the four-state run on the release's RTL, on the RTL top with the slice netlist and on both netlists,
and the targets check.

Insertion to the slice clock pins
---------------------------------

Flat timing used to hold the insertion to each slice's clock pin to a typed 300 ps. It now reads the one
``set_clock_latency -source`` of ``clk_core`` from ``constraints/slice.sdc`` (143 ps) and fails when there is not
exactly one. ``make test-flat-latency`` runs it in func at the slow corner on a copy that assumes 100 ps, where it
must fail on the slice pins:

::

  flat timing: info: the partition constraints assume 100 ps of insertion to the slice clock pin
  flat timing: FAIL insertion to u_slice0/clk_core                  112.7 ps, at most 100 ps
  flat timing: FAIL insertion to u_slice1/clk_core                  112.9 ps, at most 100 ps
  flat timing: FAIL insertion to u_slice2/clk_core                  112.6 ps, at most 100 ps
  flat timing: FAIL insertion to u_slice3/clk_core                  112.8 ps, at most 100 ps

Flat setup against the slice alone
----------------------------------

Flat timing reads +29.3 ps of setup in func at the slow corner, and the sign-off command reads +47.5 ps in the
slice alone. Both worst paths run from ``u_quant.prediction[6]`` to ``u_context.s3_residual[4]`` through the
same adders, in ``u_slice1`` in flat timing. The two path reports were taken from flat timing (``make
flat-timing``, ``build/csitx/flat/func_slow.log``) and from a session of the same timer on the slice alone,
with the slice's netlist and parasitics after its ECO round, its SDC in func and the same Liberty files. That
session gave +41.3 ps, so 6.2 ps of the 18.2 ps lie between the sign-off command's own extraction and timing
of the slice and the flow's, and 12.0 ps between the flat session and the slice-alone session of one timer.

Clock path. Flat timing applies clock reconvergence pessimism removal. Launch and capture share the clock path
from ``clk_core`` down to ``u_slice1/clkbuf_2_3__f_clk_core``. On the top's part of that path the late
launch reaches the slice pin at 110.8 ps and the early capture at 95.9 ps, 14.9 ps apart by the 5% derates,
where the slice alone starts both from the 143 ps source latency of its SDC. The pessimism removed is 32.0 ps
in flat timing and 17.2 ps alone, 14.8 ps more, which takes back the top's 14.9 ps. Below the slice pin both
clock paths are the same to 0.3 ps. The top's tree therefore costs this path 0.1 ps.

::

  flat     launch clock at the flop 326.2 ps, capture 278.4 ps, reconvergence pessimism 32.0 ps
  alone    launch clock at the flop 358.2 ps, capture 325.2 ps, reconvergence pessimism 17.2 ps

Data path. The data delay from the launching flop is 1003.6 ps in flat timing and 991.6 ps alone. Reported
through the same cells, the two sessions differ on two full adders only: ``_15260_`` from CI to CON takes
38.3 ps flat and 26.9 ps alone, and ``_15274_`` to SN 98.2 ps flat and 85.3 ps alone. The timer's delay
calculation (``report_dcalc``) shows why: in the flat session it adds a delay for inputs that switch together
on these adders (10.0 ps on a rising CON, 12.2 ps on a falling one), and in the slice-alone session it adds
none, with the same netlist, parasitics, Liberty files and derates. All three inputs of ``_15260_`` come from
flops of ``u_quant``. The reports do not say what makes the flat session treat those inputs as switching
together. A spread of 15 ps between early and late source latency in the slice-alone session did not bring
the adder in, and linking the slice hierarchically did not either. Parasitics (the same file under the
instance's path, 19 unannotated drivers in each slice in both sessions, all on unused SRAM outputs and adder
carries) and derates (0.95 and 1.05 on cells and nets in both SDCs) are the same.


Not run or not checked
----------------------

The SRAM has a typical view only, so SRAM paths, power and IR drop are estimates. DRC runs on sampled windows
of the die. The bench was run with Verilator seed 1 only. The four-frame case is the most frames owed that the
bench reaches; counts of five to seven are held only by the assertion in the merge.
