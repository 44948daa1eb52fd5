Release 1.3
===========

Release 1.3 recovers power on the released layouts. It gates each slice SRAM's clock by its chip enable, by a
functional ECO on release 1.0's routed slice, and leaves spare cells in the slice. The top keeps release 1.2's
routed layout and reads the new slice views. The figures below come from the build of the release's sources with
``THREADS=8``, and the sign-off command's runs with ``-j 8`` for the slice and ``-j 10`` for the top.

Where the power goes
--------------------

The sign-off command's power check runs the workload (``test=workload``) on the final netlist in the simulator,
annotates every pin's activity, and sums each instance's internal, switching and leakage power at the typical corner
in the ``func`` mode, with the extracted parasitics. Each SRAM gets its Liberty power plus the specification's fixed
1.2 mW. The top counts each slice copy with the slice run's own figure, not through the slice's Liberty view, which
carries no power: a run of the top's power check alone gives 4.025 mW for release 1.2, and the full run 89.654 mW,
which is 4.025 + 4 x 21.407 mW.

The workload is two frames of 16 textured lines under rate control, fed back to back at one beat of four pixels per
``clk_core`` cycle (``pix_valid`` is high in 92% of the top's run, ``pix_ready`` in 99%). Each slice takes one pixel
a cycle. ``clk_core`` runs at 900 MHz, ``clk_ppi`` at 281 MHz and ``clk_reg`` at 100 MHz. The slice's figure is
averaged over the frame input alone, from 600 to 37,000 ns, so its idle clocks before and after count only at the
top, which averages over the whole 39,457 ns run. In the slice's window the line-buffer SRAMs are selected in 11.1%
of cycles, the FIFO SRAM in 13.4%, and the segment port pops a word in 6.5%.

``scripts/power_breakdown.py`` groups each run's per-instance file by unit and by kind and fails unless every kind,
internal, switching, leakage and the total match the run's figures within 1% (``make release13-power``). On release
1.2's runs it matched every figure to under 0.0001 mW. Generated cells are counted with the unit whose registers
they feed. ``tests/cases/power_breakdown`` breaks a copy of a run in four ways (a truncated line, a figure raised by
2%, a missing table, a renamed instance), and the script fails on each with its reason (``make
test-power-breakdown``).

.. list-table:: Release 1.2's slice by unit (mW, sign-off power run of release 1.0's slice)
   :header-rows: 1

   * - Unit
     - Cells
     - Internal
     - Switching
     - Leakage
     - Fixed
     - Total
     - Share
   * - SRAM macros
     - 4
     - 9.692
     - 0.013
     - 0.516
     - 4.800
     - 15.021
     - 70.2%
   * - running length sum (``u_ratesum``)
     - 3,465
     - 2.080
     - 0.167
     - 0.002
     -
     - 2.250
     - 10.5%
   * - clock tree (buffers and every clock gate)
     - 377
     - 0.585
     - 0.993
     - 0.002
     -
     - 1.579
     - 7.4%
   * - context store (``u_context``)
     - 5,075
     - 0.527
     - 0.295
     - 0.009
     -
     - 0.830
     - 3.9%
   * - line reports, packer, line buffer, quantizer, predictor, FIFO, input, coder and the SRAM wrappers
     - 4,532
     - 1.274
     - 0.434
     - 0.002
     -
     - 1.711
     - 8.0%
   * - output ports
     - 146
     - 0.003
     - 0.014
     - 0.000
     -
     - 0.017
     - 0.1%
   * - slice
     - 13,599
     - 14.161
     - 1.916
     - 0.531
     - 4.800
     - 21.407
     - 100%

Of each SRAM's 2.42 mW of internal power, 2.421 mW is its clock pin: the kit's view charges 1.345 pJ on the rising
and on the falling edge, selected or not (2 x 1.345 pJ x 900 MHz), and the other pins' 0.013 pJ a toggle add little.
By kind the slice is 1.579 mW clock network, 3.764 mW sequential, 1.043 mW combinational and 15.021 mW SRAMs. The
spine's 4.025 mW is 0.992 mW clock network, 2.216 mW sequential and 0.818 mW combinational, the merge (1.235 mW),
the pixel input (0.452 mW), the packetizer (0.345 mW) and the packet FIFO (0.299 mW) the largest units. Leakage of
the standard cells is 0.015 mW a slice and 0.013 mW in the spine at the typical corner.

Which levers can reach the target
---------------------------------

The target is 80.7 mW at the top, 8.95 mW below release 1.2. The fixed 1.2 mW of each SRAM (19.2 mW in all) and the
SRAMs' leakage (2.06 mW) cannot move.

.. list-table::
   :header-rows: 1

   * - Lever
     - At stake at the top
     - Reaches the target
   * - SRAM clock edges in cycles without a selection
     - 4 x 4 x 2.42 mW x (1 - selection rate), about 34 mW
     - yes, alone
   * - running length sum: a 256-entry shift register of 6-bit lengths moves every entry at every pixel, and only
       the oldest is read
     - most of 4 x 2.25 mW
     - not alone
   * - slice clock tree, built again with fewer or smaller buffers
     - part of 4 x 1.58 mW
     - no
   * - sizes and thresholds of cells with slack
     - standard-cell leakage is 0.07 mW in all, and internal and switching power of the logic move a little
     - no
   * - the spine (sizes, thresholds, tree)
     - part of 4.03 mW
     - no

Levers and attempts
-------------------

1. **SRAM clock gating (taken).** ``eco/release_1_3.patch`` puts a clock gate in ``sram_256x64`` enabled by the
   chip enable and test-enabled by ``scan_mode``, as every other clock gate of the slice. The bench (twelve runs,
   unchanged), the sign-off command's ``rtl`` and ``equiv`` checks and ``make equiv-release13-slice`` ran on it. The
   slice ECO (``make release13-slice``) adds the four gates, spares and hold repair:

   * The patch stage adds each gate as ``ICGx4_ASAP7_75t_L``, the tree's own clock-gate cell, beside the leaf buffer
     that clocked the SRAM alone, fed from that buffer's input, and removes the buffer. The synthesized
     ``ICGx1_ASAP7_75t_R`` gave 382 ps of slew on the SRAM's clock pin against the 320 ps limit, and hung on the
     leaf it cost 249 hold violations on the SRAM inputs (worst -89 ps at the slow corner) and 1,488 repair cells.
   * The spare stage adds 336 cells in 21 clusters, seven each by the context store, the coder and the packer.
   * The gated clock arrives a little later at the fast corner, and fast hold fell from 8.5 to 6.7 ps in the flow's
     timing. The ECO rounds repair hold up to 9 ps (239 cells added, 30 resized), which leaves 12.3 ps.
   * The first build tied the gates' test enables to the ``scan_mode`` port net itself. The slice's Liberty view
     then gave that pin 36.5 fF and the gate's 160 ps transition limit, and the top's sign-off failed slew at
     ``u_slice0`` to ``u_slice3/scan_mode`` (236 ps). The test enable now comes from another clock gate's pin,
     behind the slice's own buffering, and no pin of the slice's slow view differs from release 1.0's by more than
     0.5 fF or 5 ps.

   The slice's figure fell from 21.407 to 12.855 mW, the SRAMs' internal power from 9.69 to 1.15 mW.

2. **Sizes and thresholds by slack (tried, not taken).** A trial ECO round on the slice after the spares gave slack
   away with the router's power recovery, keeping 15 ps of setup in the flow's timing: it resized 1,333 cells for
   0.1% less area and took setup from +40.2 to +16.5 ps. The power check on the result read 12.827 mW, 0.027 mW or
   0.2% below the released slice, so the trial was left out. With 20 ps kept, the recovery found no move that kept
   its slack and took itself back. The trial's files are not kept.

3. **Not tried.** The clock tree and the spine cannot reach the target alone, and the target is met. The running
   length sum is the next lever: a circular buffer with one write a pixel would stop about 1,530 flops toggling at
   every pixel, for perhaps 1.5 to 2 mW a slice, but it rewrites 1,536 registers, too large a functional ECO for a
   power release on the routed slice.

Before and after
----------------

.. list-table:: Slice (mW), sign-off runs
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - clock network
     - 1.579
     - 1.531
   * - sequential
     - 3.764
     - 3.785
   * - combinational
     - 1.043
     - 1.068
   * - SRAMs (of which fixed)
     - 15.021 (4.800)
     - 6.471 (4.800)
   * - internal / switching / leakage
     - 14.161 / 1.916 / 0.531
     - 5.639 / 1.885 / 0.531
   * - power
     - 21.407
     - 12.855
   * - setup / hold in sign-off
     - +47.5 / +8.4 ps
     - +46.3 / +11.2 ps
   * - cells placed, SLVT share
     - 13,595, 4.4%
     - 14,170, 4.2%
   * - cell area
     - 2,771 um2
     - 2,820 um2
   * - static IR drop
     - 0.39%
     - 0.27%

.. list-table:: Top (mW), sign-off runs
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - spine: clock network / sequential / combinational
     - 0.992 / 2.216 / 0.818
     - 0.992 / 2.216 / 0.818
   * - four slices, each with its own run's figure
     - 85.628
     - 51.420
   * - power
     - 89.654
     - 55.445
   * - setup / hold in sign-off
     - +150.5 / +3.8 ps
     - +150.5 / +3.8 ps
   * - cells placed in the spine, SLVT share
     - 17,473, 3.2%
     - 17,473, 3.2%
   * - static IR drop
     - 0.88%
     - 0.53%

The top's figure is 38.2% below release 1.2's, against the target of 10%. Its DEF, netlist and SPEF are release
1.2's byte for byte (``make release13-report``: no cell added, removed, resized or moved), and its sign-off timing
with the new slice views equals release 1.2's.

The slice's clock network fell by 0.05 mW with the four leaf buffers removed, and the sequential and combinational
power rose by 0.02 mW each with the hold cells and the spare flops on their leaves. In the slice's breakdown the
SRAM macros now take 50% (6.47 mW, 4.8 of it fixed), the running length sum 17.5% and the clock network 11.9%
(``build/release_1_3/power_slice.rst``).

Floors
------

Every floor is judged where release 1.2 was, on the final layouts (``make release13-flat-timing``, the sign-off
runs, ``make release13-check-targets``, ``make release13-budget-check``).

.. list-table::
   :header-rows: 1

   * - Floor
     - Release 1.2
     - Release 1.3
   * - setup, flat (func, slow), at least +10 ps
     - +29.3 ps
     - +28.1 ps
   * - setup in sign-off, slice / top, at least +10 ps
     - +47.5 / +150.5 ps
     - +46.3 / +150.5 ps
   * - hold, flat func slow / fast, no more than 1 ps below release 1.2
     - +27.1 / +8.5 ps
     - +33.7 / +11.4 ps
   * - hold, flat shift slow / fast
     - +25.7 / +4.1 ps
     - +25.7 / +4.1 ps
   * - hold in sign-off, slice / top
     - +8.4 / +3.8 ps
     - +11.2 / +3.8 ps
   * - insertion to every flop and SRAM, at most 600 ps
     - 348.6 ps slow, 218.6 ps fast
     - 353.1 ps slow, 218.8 ps fast
   * - insertion to each slice pin, at most 143 ps
     - 112.7 to 112.9 ps slow
     - 112.7 to 112.9 ps slow
   * - slice pin to its latest flop or SRAM, at most 250 ps
     - 235.6 ps slow
     - 240.2 ps slow (the FIFO SRAM's gated clock)
   * - core skew, at most 100 ps
     - 39.1 ps slow, 25.7 ps fast
     - 43.6 ps slow, 25.9 ps fast
   * - SLVT share, slice / top / assembled
     - 4.4% / 3.2% / 4.1%
     - 4.2% / 3.2% / 4.0%
   * - static IR drop, slice / top (shares 1.0% / 2.0%)
     - 0.39% / 0.88%
     - 0.27% / 0.53%
   * - throughput on the workload
     - 3.973 pixels per cycle
     - 3.973 pixels per cycle
   * - budget table with ``constraints/slice.sdc``, unchanged
     - every instance non-negative
     - every instance non-negative
   * - slice and top LEF
     - as released
     - equal to release 1.0's and release 1.2's

The bench is release 1.2's, held by ``signoff lock``. Its twelve runs, the four-state run (RTL and both netlists,
4,447 checks, no unknown) and the scan shift (eleven chains, the slices' 2,682 and 2,683 long as before) pass.
Coverage is 99.54% of lines and 99.47% of branches at the slice (release 1.0: 99.5% and 99.5%) and 98.98% and
97.38% at the top, as in release 1.2. Mutants are caught 28 of 30 and 19 of 20 at both levels, with the same
survivors. Both ECO netlists are proved equal to release 1.3's RTL (the slice in 8.8 s, the top in 12.3 s), and the
reset-crossing check passes on the top's synthesized and routed netlists with the new slice views.

Spare cells and the metal-only trial
------------------------------------

The slice's spares are 273 gates and flops and 63 tie cells in 21 clusters, 2.4% of the slice's 14,170 cells: per
cluster three inverters, two buffers, two NAND2, two NOR2, an AOI21, an OAI21, an AO22 for the kit's missing
multiplexer and a plain flop. The clusters lie by the registers of the context store, the coder and the packer, seven
each, on free sites found by query, and each spare flop is on an ungated ``clk_core`` leaf within 4.3 um of a flop
of that leaf, 14 leaves in all. They are ``dont_touch`` and outside the scan chains. ``doc/slice_spare_cells.rst``
is generated from the stage's list.

``make slice-spare-trial`` ran ``flow/scripts/eco_metal.tcl`` on the released slice: two spare inverters of the coder's
cluster were put in series on the coder's frame-start register output (``_05346_``), with every cell and the fill held
(40,992 cells in place, no routing violation). The sign-off command's frozen check with ``keep = ["base_layers"]``
passed on the result and failed on a copy with one inverter moved by one site::

  PASS  frozen       1 of 1 items passed, 66 s
  FAIL  frozen       0 of 1 items passed, 62 s
          fail base_layers: 2 changes: _12281_ (INVx1_ASAP7_75t_R gone from 38.286 143.91 R180), _12281_ (INVx1_ASAP7_75t_R new at 38.34 143.91 R180)

The trial is not released.

The reading left open in release 1.2
------------------------------------

The last change of release 1.2, ``u_restart.core_reset_registered``, was read by a reviewer who had no part in it,
given only the interface specification, the specification and the change's RTL diff. The reading modelled every
case of the seven flops that sample the core reset taking it at E1 or an edge late, for each release edge (512
cases each): the old logic released the slices or dropped the restart's request before ``hold`` in 192, the new
logic in none. It found no fault. Its seven findings are in ``doc/design_review.rst`` (Release 1.2 review, third
reading): four corrections of the specification, which are made, a conditional weakness that the netlists rule out
(the register and the synchronizer's first stage are three separate flops in both routed netlists), and the missing
minimum low time of the reset pins, which stands in the README's open list for a functional release.

Sign-off
--------

Both levels were first run with ``--record``, which wrote their figures to ``runs/signoff.csv``, and then with
``--release``, which compares them and fails on any open item:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/slice_1_3.toml --record -j 8``
     - ``SIGNOFF PASS slice_1_3: 29 passed``, 14 figures written
   * - ``signoff run signoff/csitx_1_3.toml --record -j 10``
     - ``SIGNOFF PASS csitx_1_3: 29 passed``, 16 figures written
   * - ``signoff run signoff/slice_1_3.toml --release -j 6``
     - ``SIGNOFF PASS slice_1_3: 30 passed``, record 16 of 16
   * - ``signoff run signoff/csitx_1_3.toml --release -j 8``
     - ``SIGNOFF PASS csitx_1_3: 30 passed``, record 18 of 18, levels 1 of 1

Lines from the top's release run::

  PASS  power        5 of 5 items passed, 545 s
          note: each csitx_slice counts with the 12.86 mW of its own run
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_pixels_per_cycle=3.973 ... power_mw=55.445 period_ns=1.111 setup_slack_ns=0.15049 hold_slack_ns=0.003814 ...
  SIGNOFF PASS csitx_1_3: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's frozen check is not applicable because its configuration has no ``[frozen]`` table: a first run with one
ended ``frozen.start is the final layout itself``, since the top is release 1.2's layout unchanged. A first run of
the top with the first slice build failed ``electrical`` on the slew at ``u_slice*/scan_mode`` (item 1 above),
and the slice was built again before the runs in this table. The project's own checks on the final layouts are
those of ``make signoff``: the equivalence of both ECO netlists, the change reports and their broken case, flat
timing, the hand-off and flat timing on it, the budget table, scan shift, the four-state run, the targets, the
reset-domain crossings on release 1.3 and release 1.1, the power breakdown of both runs and its broken cases; each
passed.

Each new check was seen to fail once on a bad input. The power breakdown fails on the four broken copies of its
cases. The change report fails on a copy of the slice with one cell moved by one site (``make
test-release13-report``: ``MISS  cell _12281_ moved``). ``make check-release13-patch`` with a copy of the
committed netlist patch whose gate master was edited ended ``release 1.3 patch: FAIL, eco/release_1_3_netlist.tcl
differs from the one generated now``, and ``make release13-sources`` with a copy of the RTL patch that also
touched ``tb/README.rst`` ended ``release 1.3: FAIL, the patch touches the bench``.

What was not run or not checked
-------------------------------

* The SRAMs have a typical view only, and the power and IR drop rest on it and on the fixed 1.2 mW per macro.
* Glitch power is not counted, since the workload runs without cell delays.
* The fast-corner hold of the gated SRAM inputs rests on the flow's repair and on sign-off, which times the gated
  clock; no simulation here has delays.
* The reading of the gate's effect on the held read data rests on the wrapper's RTL and the bench, which pass; the
  macro's own behaviour without a clock edge is the project's model's.
