Release history
===============

Release 1.0 is the frozen design, signed off at both levels. Releases 1.1, 1.2 and 1.3 are functional ECOs on routed databases, each with its RTL change as a patch in ``eco/``. Release 2.0 is release 1.3's RTL laid out again in a smaller outline, release 2.1 changes one unit of its slice for power, release 2.2 keeps release 2.1's layouts with the reset synchronizer's bypass in RTL and a characterized reset low time and MTBF, and release 2.3 repairs two faults of release 2.2's spine by a functional ECO on the routed top. Each release's sign-off record is in ``runs/`` (``runs/release_1_0.rst`` to ``runs/release_1_3.rst``, ``runs/compact.rst`` and ``runs/release_2_1.rst`` to ``runs/release_2_3.rst``).

The RTL is frozen at commit 28b7675. A later RTL change needs a reason from a report, a review or a failing test, named in its commit. The changes of releases 1.1 and 1.2 are the patches ``eco/release_1_1.patch`` and ``eco/release_1_2.patch``, for the faults in their errata, and release 1.3's is ``eco/release_1_3.patch``, for the SRAMs' clock power. Release 2.3's, ``eco/release_2_3.patch``, is for the faults in release 2.2's errata.

Release 2.3
-----------

Release 2.3 repairs two faults of release 2.2's spine, in the errata below, and changes nothing else. Its RTL
(``eco/release_2_3.patch``, after the patches of releases 1.1 to 2.2) touches the commit crossing and the merge. The
crossing copies the shadow set into its holding register at the first ``clk_reg`` edge at which the core can take
no set, where it used to wait until the handshake was idle, so a register reset commits exactly the defaults
whatever the handshake was doing, and a ``COMMIT`` commits the set as it stood when it was written. The merge flags
a dropped line when, after its 63 quiet cycles, it closes a frame without its last line or retires a frame that sent
no report, and it flags a whole skipped frame at the next frame's open only if it has not retired it so already.
The change is a functional ECO on release 2.1's routed top, which releases 2.0 to 2.2 share: the netlist patch
(``eco/release_2_3_netlist.tcl``, generated from ``eco/release_2_3.cones`` and the release's synthesis) replaces
the next-state logic of 54 registers with 275 new cells, the 108 cells left driving nothing are removed, and 701 nets
are routed again, with no other cell moved (``make release23-report``). The top's LEF is release 2.1's. The slice is
release 2.1's, with every view. The bench gains two cases (``eco/release_2_3_bench.patch``), and each fails on
release 2.2's RTL. ``ID`` still reads 0x43535803. Integration takes again the top's views (``doc/integration.rst``,
Release 2.3), and ``runs/release_2_3.rst`` records the runs.

.. list-table:: Errata of release 2.2
   :header-rows: 1

   * - Fault
     - Release 2.2
     - Release 2.3
     - Check
   * - A register reset 0 to about 20 ns after the core takes a committed set, followed by a shadow write in the
       first or second ``clk_reg`` cycle after the register domain is released
     - the register side copied the shadow set only when the taken set's handshake was idle, after the write, so
       the next frame used the write with every other setting at its default, a set never committed. ``COMMIT``
       read 1 all the while (medium)
     - the holding register copies the defaults at the first edge after the release, before any write can land
     - bench run ``frames``, its ``commit_handshake`` part: ten register resets 0 to 5 ns after a take, 250 ps and
       3.3 ns low, the write in the first or second cycle, each failing on release 2.2
   * - A ``COMMIT`` written during a core reset soon after a take, followed by a shadow write
     - the same wait let the later write reach the committed set. The interface specification stated the window
       (about 45 ns after a take) and told software to write no shadow register while ``COMMIT`` read 1 (low)
     - the ``COMMIT`` copies the set at the next edge
     - the same run, two cases with a 1 us core reset 5 ns after the take
   * - The last lines of a frame dropped, or all its lines
     - ``STATUS`` bit 4 stayed clear. It was set only when a later report showed a gap, so never for the last frame
       before an idle spell (medium)
     - the merge flags the frame when it closes or retires it after 63 quiet cycles, once
     - bench run ``regs``, its ``dropped_lines`` part: a six-line frame losing line 5, and a one-line frame losing
       its only line, then a clean frame after which a cleared ``STATUS`` must stay 0

Release 2.3 is commit f582c3d. Both levels pass the sign-off command's release bars: ``SIGNOFF PASS slice_2_3: 28
passed`` and ``SIGNOFF PASS csitx_2_3: 29 passed``, in ``make signoff-2-3 THREADS=6 SIGNOFF_ARGS=--release`` in a
fresh clone of the commit (``runs/make_signoff_2_3.rst``). Neither level has a pending list, so nothing is waived.
One target is missed as before: the derivative's partition constraint set was rebudgeted twice (README, open items).

Release 2.2 targets against measured results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the build whose inputs are those of release 2.2's commit bc9fc93 (``runs/release_2_2.rst``, and
a fresh clone of the commit in ``runs/make_signoff_2_2.rst``). Release 2.2's layouts are release 2.1's. The
insertion of ``clk_ppi`` and ``clk_reg`` was not measured for release 2.2 at its release. Flat timing of the same
layouts with the script of release 2.3 gives the figures in brackets (``make release22-flat-timing``).

.. list-table::
   :header-rows: 1

   * - Target
     - Release 2.2
     - Run
   * - setup slack, flat across both levels, func, slow
     - +70.4 ps
     - ``make release22-flat-timing``
   * - hold slack, flat, slow / fast
     - func +28.2 / +10.0 ps, shift +28.2 / +10.0 ps
     - as above
   * - slice setup / hold slack in sign-off
     - +75.8 / +9.1 ps
     - ``signoff/slice_2_2.toml``
   * - top setup / hold slack in sign-off, slices by their views
     - +211.0 / +9.8 ps
     - ``signoff/csitx_2_2.toml``
   * - clock insertion to every flop and SRAM, both levels
     - ``clk_core`` 344.7 ps slow, 214.8 ps fast (``clk_ppi`` 87.9 / 53.3 ps, ``clk_reg`` 94.0 / 55.2 ps)
     - flat timing
   * - clock insertion to each slice's clock pin
     - 108.1 to 108.2 ps
     - flat timing
   * - core skew across both levels
     - 25.9 ps slow, 18.2 ps fast
     - flat timing
   * - partition constraints
     - ``constraints/slice_compact.sdc`` as in releases 2.0 and 2.1, every margin non-negative (11 ps at the least),
       but rebudgeted twice and with ``seg_step`` padded at the top (Release 2.3 targets, in the README)
     - ``make release22-budget-check`` (its table equals ``constraints/budget_2_1.rst``)
   * - SLVT share
     - 7.2% slice, 3.0% top, 6.2% over the block
     - ``make release22-check-targets``
   * - slice area and utilization
     - 8,985 um2 (66.96 x 134.19 um), 68.0%
     - as above
   * - die
     - 148.24 x 310.70 um, 46,058 um2, 2.10
     - the sign-off command's goals
   * - channels between slices
     - 9.960 and 9.996 um
     - targets check
   * - static IR drop, 1.2 mW per SRAM
     - 0.73% top, 0.27% slice
     - the sign-off command's ir check
   * - power on the workload, top with four slices
     - 44.74 mW (slice 10.18 mW)
     - the sign-off command's power check, ``make release22-power``
   * - sustained throughput
     - 3.973
     - testbench run ``test=workload``
   * - minimum low time of each reset pin
     - 250 ps, twice the 112.6 ps that the flop's clear needs at SS with the pin's pulse narrowing
     - ``make flop-characterize``, ``make reset-pulse-paths`` (the specification, Minimum reset low time)
   * - synchronizer MTBF, the block's 30 synchronizers together
     - 8,060 years at SS 0.63 V 100 C, with the fastest toggling that the design allows; 2.7e-4 years (2.4 hours) at SS 0.63 V 0 C and 1.4e-7 years (4 s) at SS 0.63 V -40 C, the worst corner, outside the specification's corners
     - ``make mtbf-table`` (``doc/integration.rst``, Synchronizer MTBF)
   * - cells placed
     - 73,219 (4 x 13,872 and 17,731)
     - targets check

Release 2.2
-----------

Release 2.2 is the next release of the compact derivative and changes no function and no layout. Its RTL
(``eco/release_2_2.patch``, after the patches of releases 1.1 to 2.1) builds the reset synchronizer's test bypass
from an INVx1 and an AO22x2 in ``reset_sync``, the cells that the released top's floorplan had rebuilt, so that no
later layout of the top needs that netlist edit. Both levels are release 2.1's routed layouts, proved equal to
release 2.2's RTL. The interface specification gains a minimum low time of 250 ps for each reset pin, and the
integration notes the MTBF of every synchronizer, both from a transistor-level characterization of the synchronizer
flops. The bench gains a run that catches release 2.1's surviving top mutant and short reset pulses in mid-traffic
(``eco/release_2_2_bench.patch``), and the running length sum is proved against release 2.0's by induction.
Integration keeps release 2.1's views (``doc/integration.rst``, Release 2.2), and ``runs/release_2_2.rst`` records
the runs.

Release 2.2 is commit bc9fc93. Both levels pass the sign-off command's release bars: ``SIGNOFF PASS slice_2_2: 28
passed`` and ``SIGNOFF PASS csitx_2_2: 29 passed``, in ``make signoff-2-2 THREADS=6 SIGNOFF_ARGS=--release`` in a
fresh clone of the commit, which rebuilt releases 1.3, 2.0 and 2.1 from history and passed 32 of 32 steps in 86.2
minutes with the README's figures (``runs/make_signoff_2_2.rst``). Neither level has a pending list, so nothing is
waived.

Release 2.1
-----------

Release 2.1 is the next release of the compact derivative. It changes the slice's running length sum alone
(``eco/release_2_1.patch``, after the patches of releases 1.1 to 1.3), so that it writes one entry of its history a
pixel behind two levels of clock gates instead of shifting all 1,536 flops, with the same function at the slice's
ports. The slice is laid out again from release 2.1's sources with release 2.0's configuration, in the same outline
and with the same LEF, and the top is release 2.0's routed top, the same DEF byte for byte, signed with the new
slice's views. The slice's power on the workload falls from 12.823 mW to 10.181 mW and the block's from 55.300 mW to
the figure in the README. ``ID`` still reads 0x43535803, because the registers and their behaviour are unchanged. Its
design is the specification's Release 2.1 running length sum section, with the review in the design review record,
and ``runs/release_2_1.rst`` records the runs. Integration takes again the slice's GDS, netlist, Liberty views, SPEF
and SDCs and the top's GDS, Liberty views and SDCs from ``build/release_2_1/handoff`` (``doc/integration.rst``,
Release 2.1).

Release 2.1 targets against measured results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the build whose inputs are those of commit bb4303e, which release 2.1's commit 2a579b6 keeps
(``runs/release_2_1.rst``, and a fresh clone of the release commit in ``runs/make_signoff_2_1.rst``). Its
specification is release 2.0's with the power goals of at most 11.3 mW for the slice and 49.2 mW for the block on
the workload. Release 2.1's top is release 2.0's routed top, so its top-level layout figures are release 2.0's.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 2.1
     - Run
   * - setup slack, flat across both levels, func, slow
     - +70.4 ps
     - ``make release21-flat-timing``
   * - hold slack, flat, slow / fast
     - func +28.2 / +10.0 ps, shift +28.2 / +10.0 ps
     - as above
   * - slice setup / hold slack in sign-off
     - +75.8 / +9.1 ps
     - ``signoff/slice_2_1.toml``
   * - top setup / hold slack in sign-off, slices by their views
     - +211.0 / +9.8 ps
     - ``signoff/csitx_2_1.toml``
   * - clock insertion to every flop and SRAM, both levels
     - 344.7 ps slow, 214.8 ps fast
     - flat timing
   * - clock insertion to each slice's clock pin
     - 108.1 to 108.2 ps
     - flat timing
   * - core skew across both levels
     - 25.9 ps slow, 18.2 ps fast
     - flat timing
   * - partition constraints
     - ``constraints/slice_compact.sdc`` as in release 2.0, every margin non-negative (11 ps at the least)
     - ``make release21-budget-check`` (``constraints/budget_2_1.rst``)
   * - SLVT share
     - 7.2% slice, 3.0% top, 6.2% over the block
     - ``make release21-check-targets``
   * - slice area and utilization
     - 8,985 um2 (66.96 x 134.19 um), 68.0%
     - as above
   * - die
     - 148.24 x 310.70 um, 46,058 um2, 2.10
     - the sign-off command's goals
   * - channels between slices
     - 9.960 and 9.996 um
     - targets check
   * - static IR drop, 1.2 mW per SRAM
     - 0.73% top, 0.27% slice
     - the sign-off command's ir check
   * - power on the workload, top with four slices
     - 44.74 mW (slice 10.18 mW)
     - the sign-off command's power check, ``make release21-power``
   * - sustained throughput
     - 3.973
     - testbench run ``test=workload``
   * - cells placed
     - 73,219 (4 x 13,872 and 17,731)
     - targets check

Release 2.0, the compact derivative
-----------------------------------

Release 2.0 lays release 1.3's RTL out again at both levels in an outline of 16% less area, by the released scripts
with the settings of ``flow/compact.mk``: the slice is 66.96 x 134.19 um (8,985 um2) and the block 148.24 x 310.70
um (46,058 um2). Its function, clocks, ports, registers and scan chains are release 1.3's, and ``ID`` reads
0x43535803. Its plan is the specification's Compact derivative section, with the review in the design review record,
and ``runs/compact.rst`` records the floorplan trials, the timing closure, the two rebudgets of the derivative's own
partition constraints (``constraints/slice_compact.sdc``) and the rebuilt reset bypasses. Release 1.3 stays
buildable and unchanged beside it: ``make signoff-compact`` holds release 1.3's final DEFs to their released hashes.
Integration takes every view of both levels anew from ``build/compact/handoff`` (``doc/integration.rst``, Release
2.0).

Release 2.0 targets against measured results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the build of commit f4c89b9, whose build inputs release 2.0's commit ba5f614 keeps
(``runs/compact.rst``, and the flat timing of the released layout in ``runs/compact_flat_timing.rst``). Its
specification is the compact derivative's: the slice at most 9,000 um2 and the block at most 46,700 um2, with the
other targets as for release 1.3.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 2.0
     - Run
   * - setup slack, flat across both levels, func, slow
     - +62.2 ps
     - ``make compact-flat-timing`` (``runs/compact_flat_timing.rst``)
   * - hold slack, flat, slow / fast
     - func +28.2 / +10.1 ps, shift +28.2 / +10.1 ps
     - as above
   * - slice setup / hold slack in sign-off
     - +70.3 / +11.5 ps
     - ``signoff/slice_compact.toml``
   * - top setup / hold slack in sign-off, slices by their views
     - +211.0 / +9.8 ps
     - ``signoff/csitx_compact.toml``
   * - clock insertion to every flop and SRAM, both levels
     - 344.7 ps slow, 213.6 ps fast
     - flat timing
   * - clock insertion to each slice's clock pin
     - 110.2 to 110.4 ps
     - flat timing
   * - core skew across both levels
     - 28.8 ps slow, 17.3 ps fast
     - flat timing
   * - partition constraints
     - ``constraints/slice_compact.sdc``, every margin non-negative (8 ps at the least)
     - ``make compact-budget-check``
   * - SLVT share
     - 1.9% slice, 3.0% top, 2.2% over the block
     - ``make compact-check-targets``
   * - slice area and utilization
     - 8,985 um2 (66.96 x 134.19 um), 66.4%
     - as above
   * - die
     - 148.24 x 310.70 um, 46,058 um2, 2.10
     - the sign-off command's goals
   * - channels between slices
     - 9.960 and 9.996 um
     - targets check
   * - static IR drop, 1.2 mW per SRAM
     - 0.74% top, 0.47% slice
     - the sign-off command's ir check
   * - power on the workload, top with four slices
     - 55.30 mW (slice 12.82 mW)
     - the sign-off command's power check, ``make compact-power``
   * - sustained throughput
     - 3.973
     - testbench run ``test=workload``
   * - cells placed
     - 74,175 (4 x 14,111 and 17,731)
     - targets check

Release 1.3
-----------

Release 1.3 is commit b6f4de9. At that commit both levels pass the sign-off command's release bars, under which an open item fails: ``SIGNOFF PASS slice_1_3: 30 passed`` and ``SIGNOFF PASS csitx_1_3: 30 passed`` (``runs/release_1_3.rst``). Neither level has a pending list, so nothing is waived. ``make signoff THREADS=8`` in a fresh clone of the commit rebuilt the three bases and both ECOs and passed every step, 17 of 17, with the same figures as the targets table below (``runs/make_signoff_5.rst``). CI, which since commit 4c18617 runs the function checks of release 1.3 at the top alone, passed in another fresh clone of that commit (14 stages, 862 s).

Release 1.3 recovers power and changes no function. The top's sign-off figure on the workload falls from 89.65 mW to 55.45 mW, 38% lower, against the target of at most 80.7 mW, and each slice's from 21.41 mW to 12.86 mW. The kit's SRAM view charges its clock energy on every edge, selected or not, which was 9.7 of each slice's 21.4 mW, while the SRAMs are selected in 11 to 13% of cycles. Each slice SRAM is now clocked through a clock gate enabled by its chip enable (``eco/release_1_3.patch``, RTL only, applied after release 1.2's patch). The change is a functional ECO on release 1.0's routed slice (``make release13-slice``), which also leaves spare cells in the slice. The top keeps release 1.2's routed layout, the same DEF byte for byte, which ``make base-1-2`` rebuilds from its commit (8e4aa14); a clone without that commit fails there. The bench, its cases, the model and the released patches are held as release 1.2 left them, and ``signoff lock`` checks them.

.. list-table:: Power on the workload (mW), sign-off runs
   :header-rows: 1

   * - Level and kind
     - Release 1.2
     - Release 1.3
   * - slice: clock network / sequential / combinational
     - 1.579 / 3.764 / 1.043
     - 1.531 / 3.785 / 1.068
   * - slice: SRAMs, of which the fixed 4 x 1.2 mW
     - 15.021 (4.800)
     - 6.471 (4.800)
   * - slice: internal / switching / leakage
     - 14.161 / 1.916 / 0.531
     - 5.639 / 1.885 / 0.531
   * - slice
     - 21.407
     - 12.855
   * - spine: clock network / sequential / combinational
     - 0.992 / 2.216 / 0.818
     - 0.992 / 2.216 / 0.818
   * - top, with each slice counted at its own run's figure
     - 89.654
     - 55.445

``scripts/power_breakdown.py`` groups each run's power by unit and by kind and fails unless the sums match the run's figures within 1% (``make release13-power``, with broken copies in ``make test-power-breakdown``). ``runs/release_1_3.rst`` gives the breakdown, which levers can and cannot reach the target, and a trial of sizes and thresholds by slack, which saved 0.2% of the slice and was left out. The next lever is the slice's running length sum, a 256-entry shift register that moves every entry at every pixel (2.25 mW a slice).

The slice ECO adds the four clock gates beside the leaf buffers that clocked each SRAM alone, fed from those buffers' inputs, and removes those buffers. It adds 336 spare and tie cells and 239 hold cells, which keep the fast-corner hold above release 1.0's, and resizes 30 cells. No other cell moved or changed (``make release13-report``). Both ECO netlists are proved equal to release 1.3's RTL (``make equiv-release13-slice`` and ``equiv-release13-top``). Chip integration must take again the slice's GDS, netlist, Liberty views, SPEF and resolved SDCs, and the top's GDS, Liberty views and resolved SDCs (``build/release_1_3/handoff``). Both LEFs, their size, pins and obstructions, are unchanged, and so are the top's netlist and SPEF. Every floor of the release held (``runs/release_1_3.rst``): flat setup +28.1 ps, hold no lower than release 1.2's at any corner and mode, insertion within its limits with 240.2 ps from a slice pin to its latest SRAM, SLVT share 4.2% in the slice, IR drop 0.27% and 0.53%, throughput 3.973 pixels per cycle, and the budget table with the unchanged partition constraints.

The slice's spare cells are 273 gates and flops and 63 tie cells in 21 clusters, seven each by the context store, the coder and the packer, about 2.4% of the slice's cells, in the top's mix (table in ``doc/integration.rst``). ``make slice-spare-trial`` ran the metal-only stage once on the slice: the frozen check holding the base layers passed, and it failed on a copy with one cell moved by one site. The trial is not released.

Release 1.3 targets against measured results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures in this table are release 1.3's: the slice is the ECO's layout on release 1.0's routed slice, and the top is release 1.2's routed top (rebuilt by ``make base-1-2``) with the new slice, as the sign-off command's runs (``signoff/slice_1_3.toml`` and ``signoff/csitx_1_3.toml``) and the project's own scripts (the ``release13-*`` steps of ``make signoff``) measured them with ``THREADS=8``, at commit b6f4de9. Power, IR drop and paths through the SRAMs rest on the kit's typical-only SRAM view, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - setup slack, flat across both levels, func, slow corner
     - at least 0 at 1.111 ns
     - +28.1 ps
     - ``make release13-flat-timing``
   * - hold slack, flat across both levels, slow / fast
     - at least 0
     - +33.7 / +11.4 ps (func), +25.7 / +4.1 ps (shift)
     - ``make release13-flat-timing``
   * - slice setup / hold slack in sign-off
     - at least 0
     - +46.3 ps / +11.2 ps
     - ``signoff/slice_1_3.toml``
   * - top setup / hold slack in sign-off, slices by their views
     - at least 0
     - +150.5 ps / +3.8 ps
     - ``signoff/csitx_1_3.toml``
   * - clock insertion, ``clk_core`` pin to every flop and SRAM across both levels
     - at most 600 ps
     - 353.1 ps slow, 218.8 ps fast
     - ``make release13-flat-timing``
   * - clock insertion, ``clk_core`` pin to each slice's clock pin
     - at most 143 ps, as the partition constraints assume
     - 112.7 to 112.9 ps slow, 74.5 to 74.7 ps fast
     - ``make release13-flat-timing``
   * - clock insertion, slice clock pin to every flop and SRAM
     - at most 250 ps
     - 240.2 ps slow (latest register or SRAM less the pin)
     - ``make release13-flat-timing``
   * - core skew across both levels
     - at most 100 ps
     - 43.6 ps slow, 25.9 ps fast
     - ``make release13-flat-timing``
   * - partition budgets
     - one constraint set for all four instances, rebudgeted once
     - every port of every instance keeps non-negative flat slack with the committed budgets
     - ``make release13-budget-check``
   * - top global route
     - no overflow
     - none at the end of the first route or of the stage, worst gcell 98%, at release 1.0; the ECO's incremental routes end with no router violation
     - ``runs/top_routing.rst``, ``runs/release_1_1.rst``, ``runs/release_1_2.rst``, ``runs/release_1_3.rst``
   * - SLVT share
     - at most 35% of cells
     - 4.2% slice, 3.2% top, 4.0% over the block
     - ``make release13-check-targets``
   * - slice utilization
     - 53%
     - 54.2% in a 74.574 x 146.88 um outline (53.7% before the spare and hold cells of release 1.3)
     - ``make release13-check-targets``
   * - channels between slices
     - at most 10 um
     - 9.912 um between columns, 9.960 um between rows
     - ``make check-targets``
   * - die
     - at most 54,940 um2, height over width 1.9 to 2.2
     - 163.468 x 336.08 um, 54,938 um2, 2.056
     - ``signoff/csitx_1_3.toml``
   * - static IR drop
     - 3% per rail, 2.0% top and 1.0% slice
     - top 0.53%; slice 0.27%
     - ``signoff/csitx_1_3.toml``, ``signoff/slice_1_3.toml``
   * - power on the workload, top with four slices
     - at most 80.7 mW in release 1.3, 10% below release 1.2's 89.65 mW
     - 55.45 mW (slice 12.86 mW)
     - ``signoff/csitx_1_3.toml``, ``signoff/slice_1_3.toml``
   * - sustained throughput
     - at least 3.96 pixels per cycle
     - 3.973
     - testbench run ``test=workload``
   * - cells
     - about 102,000 planned
     - 74,153 placed (4 x 14,170 in the slices with 336 spare and tie cells each, 13,595 before release 1.3; 17,473 in the spine with 528 spare and tie cells; 16,729 at release 1.1, 16,494 at release 1.0), with CONTEXTS at its largest allowed value of 128
     - sign-off figures, ``runs/trial_synthesis.rst``

Release 1.2
-----------

Release 1.2 is commit 8e4aa14. At that commit both levels pass the sign-off command's release bars, under which an open item fails: ``SIGNOFF PASS slice: 29 passed`` (release 1.0's slice, from ``make base``) and ``SIGNOFF PASS csitx_1_2: 31 passed`` (``runs/release_1_2.rst``). Neither level has a pending list, so nothing is waived. ``make signoff THREADS=8`` in a fresh clone of the commit rebuilt both bases and the ECO and passed every step, 16 of 16, with the same figures as the README of that release (``runs/make_signoff_4.rst``), and CI passed in another fresh clone (15 stages).

Release 1.2 removes the reset-domain crossings that release 1.1 added to the spine, and leaves spare cells in the top for later metal-only changes. It is a functional ECO on the routed top of release 1.1, which ``make base-1-1`` rebuilds from its commit (0eb71e4) on release 1.0's base; a clone without that commit fails there. The RTL change and the bench's new cases are a second patch (``eco/release_1_2.patch``), which ``make`` applies after release 1.1's to a copy in ``build/release_1_2/src``. The slice is release 1.0's, with the same GDS, LEF, Liberty and netlist and the same sign-off figures. ``ID`` reads 0x43535803 (revision 3).

.. list-table:: Errata of release 1.1
   :header-rows: 1

   * - Fault
     - Release 1.1
     - Release 1.2
     - Check
   * - During a restart that a PPI reset started, ``rst_core_n`` falls within the setup or hold window of a ``clk_core`` edge. The core reset reached the cut count and its flag through logic alone, in flops that a core reset does not clear.
     - each bit of the saturating count could settle on its own: ``DROPPED`` could gain any count from none to seven, and ``STATUS`` bit 5 could disagree with it (medium: rare, and a wrong count with no indication). Release 1.1's README described only a count lost or taken twice.
     - the count, the restart's core state, ``hold`` and through it the merge take the core reset from a two-flop synchronizer, so the count reads the merge's frames in flight one edge before the merge is cleared and is taken once
     - ``make test-reset-crossings``: the reset-crossing check fails on release 1.1's routed netlist and names ``u_core_events.pending_counts`` and ``pending_flags[5]``; ``make reset-crossings`` passes on release 1.2's synthesized and routed netlists
   * - A core reset close to a ``clk_core`` edge while the core takes a committed set
     - the set-valid flag (``u_config_cdc.active_valid``) took the reset in its data and could settle late, apart from the acknowledge (low)
     - the core side of the commit handshake sees the core reset through a synchronizer and takes no set while it shows the reset
     - the same two checks; the release 1.1 run names ``active_valid``
   * - Flops that one reset clears independently meet in a flop outside it: the restart state's three bits, a frame number cleared one edge before the merge, the packetizer's ``flush_seen`` and ``output_frame_end``
     - a plain core reset could count its frames as cut, a Frame End could carry a cleared number, and a PPI reset during a flush could count a frame twice or let the PHY take a Frame End that ``FRAMES`` missed (low)
     - each takes the reset from one register or synchronizer, or keeps no reset
     - reading (``doc/design_review.rst``, C3 to C9)

A zero-delay simulation cannot show a flop that samples a reset's assertion going metastable, so the bench's new cases, which assert each reset at eight phases of its clock in mid-traffic and check ``DROPPED``, ``FRAMES`` and ``STATUS``, pass on release 1.1 too (``make release-cases-1-1``: only the ``ID`` reads fail there). The reset-crossing check (``scripts/reset_crossings.py``) is the test that fails on release 1.1. It finds each reset synchronizer by query, follows the internal reset through logic alone and lists every flop whose data or clock-gate enable it reaches without clearing it, and it runs in CI on both releases' synthesized netlists and in ``make signoff`` on the layout's. ``doc/plan.rst`` (Clocks, modes and resets) gives a table per reset and what the check does not cover. Two independent readings of the change and their findings are in ``doc/design_review.rst`` (Release 1.2 review).

The ECO adds 6 registers and 268 cells and removes 96 cells that were left driving nothing; the spare stage adds 528 cells, and the repair round adds 38 cells, upsizes the core reset's test-bypass gate that the patch loads further and moves it and one buffer by a site. No other cell moved or changed, and 45 neighbouring nets were moved by the router (``make release-report``). The ECO netlist is proved equal to release 1.2's RTL (``make equiv-release``) and passes the sign-off command's own equivalence, RTL and frozen checks. Chip integration must take again the top's netlist, GDS, Liberty views, SPEF and resolved SDCs (``build/release_1_2/handoff/csitx``). The top's LEF, its size, pins and obstructions, and every view of the slice are unchanged.

The spare cells are 429 gates and flops in 33 clusters with their tie cells, about 2.5% of the top's own cells, spread over the north band, the channel between the rows and the central channel (table in ``doc/integration.rst``). Their inputs are tied, their outputs drive nothing, and the spare flops are plain flops on ungated ``clk_core`` leaves, outside the scan chains. ``flow/scripts/eco_metal.tcl`` reconnects spares with every cell and the fill held. ``make spare-trial`` ran it once on two spare inverters: the sign-off command's frozen check, holding the base layers, passed on the result and failed on a copy with one cell moved by one site (``runs/release_1_2.rst``). The trial is not released.

Release 1.1
-----------

Release 1.1 is commit 0eb71e4. At that commit both levels pass the sign-off command's release bars, under which an open item fails: ``SIGNOFF PASS slice: 29 passed`` (release 1.0's slice, from ``make base``) and ``SIGNOFF PASS csitx_1_1: 31 passed`` (``runs/release_1_1.rst``). Neither level has a pending list, so nothing is waived. ``make signoff THREADS=8`` in a fresh clone of the commit rebuilt the base and the ECO and passed every step, 13 of 13, with the same figures as the README of that release (``runs/make_signoff_3.rst``).

Release 1.1 fixes three faults of the spine that a reading of release 1.0's RTL against the interface specification found after release. The fixes are a functional ECO on the routed top of release 1.0: the RTL of release 1.0 stays frozen, and its change and the bench's new cases are a patch (``eco/release_1_1.patch``) that ``make`` applies to a copy in ``build/release_1_1/src``. ``make base`` rebuilds release 1.0 from its commit (0bebda3) in a folder of its own, and a clone without that commit fails there. The slice is release 1.0's, with the same GDS, LEF, Liberty and netlist and the same sign-off figures. ``ID`` reads 0x43535802 (revision 2).

.. list-table:: Errata of release 1.0
   :header-rows: 1

   * - Fault
     - Release 1.0
     - Release 1.1
     - Bench case
   * - A commit written during a core reset takes later shadow writes
     - the first frame after the reset did not use the pending ``BUDGET`` of 100: in the bench it used the set in use before the reset, and with a later frame start it takes the 200 written after the commit
     - the core keeps its set through its own reset, and the pending set is taken at the first frame start after it
     - ``reset_core``, commit during a 1 us core reset
   * - A PPI reset after the merge closed a frame and before the PHY took its Frame End drops the frame uncounted
     - ``DROPPED`` and ``STATUS`` bit 5 stayed as they were
     - every accepted frame whose Frame End the PHY has not taken is counted
     - ``reset_ppi``, PHY stalled near the end of a frame, and four frames owed
   * - An event just before a reset of its source domain can be lost
     - a Frame End taken up to about 22 ns before ``rst_ppi_n`` was not counted in ``FRAMES``, and a core reset up to 40 ns after a PPI reset lost the restart's cut
     - only ``rst_reg_n`` clears an event on its way; a core reset during a restart that a PPI reset started counts the cut
     - ``reset_ppi`` and ``reset_core`` sweeps

Each case fails on the RTL of release 1.0 (``make release-cases-1-0``) and passes on release 1.1. The windows that remain when two resets come within a few cycles of each other are stated in the interface specification, table "Where requests meet". ``doc/design_review.rst`` (Release 1.1 review) gives each fault and the findings of an independent reading of the change, and ``runs/release_1_1.rst`` records the runs.

The ECO adds 17 registers and 311 cells, removes 129 cells that were left driving nothing, and its repair round adds 36 buffers; no other cell moved or changed, and 38 neighbouring nets were moved by the router beside the patch (``make release-report``). The ECO netlist is proved equal to release 1.1's RTL (``make equiv-release``) and passes the sign-off command's own equivalence and RTL checks. Chip integration must take again the top's netlist, GDS, Liberty views, SPEF and resolved SDCs (``build/release_1_1/handoff/csitx``). The top's LEF, its size, pins and obstructions, and every view of the slice are unchanged.

Release 1.0
-----------

Release 1.0 is commit 0bebda3. At that commit both levels pass the sign-off command's release bars, under which an open item fails: ``SIGNOFF PASS slice: 29 passed`` and ``SIGNOFF PASS csitx: 30 passed`` (``runs/release_1_0.rst``). ``make signoff`` in a fresh clone of the commit, with an empty build folder, rebuilt both levels and passed every step (``runs/make_signoff_2.rst``). The layouts are those of commit 29b0054, which the later commits up to the release did not change. At release 1.0 the README's Status table held the targets and the measured results, each with the run that gave it. Neither level has a pending list (``signoff/pending`` and ``tb/pending`` do not exist), so nothing is waived. The README lists what is closed and what is open.

Open items at release 1.3
-------------------------

The list below is the README's list of closed and open items as it stood at release 1.3. The README now keeps the
list of what is open for both current releases.

Closed: the specification, the interface specification, the design review record, the reference model with its decoder and test cases, the RTL of both levels (frozen), the testbench with twelve runs, mutants caught at both levels (28 of 30), coverage, the constraints and their one rebudget with the budget tables before and after, the layout flow to GDS of both levels with an ECO stage, a top global route without overflow, the functional ECOs of release 1.1 on the routed top of release 1.0, of release 1.2 on that of release 1.1 and of release 1.3 on release 1.0's routed slice, each with its equivalence proof and change report, the reset-domain crossing check, the power breakdown and the power target of release 1.3, spare cells in the top and the slice with a metal-only ECO stage tried once on each, the independent reading of release 1.2's last reset change, scan chains with a shift simulation, the four-state run, flat timing, the targets check, hand-off views with resolved SDCs timed flat from their own folder, and CI.

Open at release 1.3:

* A ``COMMIT`` written after a register reset alone, before the next frame start, meets the defaults that the reset committed and is ignored, so the first frame after the reset uses the defaults. Release 1.0 behaves the same. The interface specification states it with the sequence to use; changing it would need the core to take a set while no frame runs, which the rate controllers' timing does not yet show.
* Two resets within a few cycles of each other leave short windows in which a cut frame can go uncounted, or once counted although its Frame End was taken, and an event at the very end of a register reset can be lost; the interface specification gives each window.
* A few paths from a single flop that a reset clears into a flop outside that reset stand, with a full cycle of their clock to settle: the pixel input's frame-start flops into the configuration crossing's take, ``ppi_request_hs`` into the Gray count of Frame Ends, the shadow registers into the commit's holding register, and ``u_restart.core_reset_registered`` into the request and the slice resets, where ``core_rst_n`` itself masks a late value. The reset-crossing check does not follow a path through a flop, so these rest on the reading in ``doc/plan.rst`` (Clocks, modes and resets), as does every case that needs a flop to settle late, which no simulation here shows. No MTBF figure was computed.
* A PPI reset close to a ``clk_ppi`` edge during a line packet can clear ``ppi_upper_valid`` while ``ppi_request_hs`` stays high for a cycle, so the PHY takes one word of the cut packet marked with no valid bytes; the packet is cut either way (``doc/design_review.rst``, Release 1.2 review, item 3 of the first reading). A core reset within about 45 ns after the core took a set ends that set's handshake only after the reset, so a shadow write during such a reset can reach a ``COMMIT`` written then; the interface specification tells software not to write the shadow registers while ``COMMIT`` reads 1, and no bench case covers it.
* The interface specification gives no minimum low time for the reset pins, while the specification says that a reset works however short. A pulse below the reset synchronizer's minimum clear width can leave its output metastable, so that some flops take the reset and the restart's state does not, and since release 1.2 the false request is then held for two ``clk_core`` cycles where one was held before (``doc/design_review.rst``, Release 1.2 review, item 7 of the third reading). Release 1.3 changes no function, so a minimum low time is left for a functional release. The same reading found that the RTL comments of ``u_restart`` call the register of the reset an edge and say the merge is cleared through ``hold`` alone; the specification is corrected and the comments stay as released.
* The top's sign-off configuration of release 1.3 has no frozen check: the top is release 1.2's layout byte for byte, and the sign-off command refuses a frozen start that equals the final layout. ``make release13-report`` compares the DEFs and LEFs instead.
* The slice's running length sum, a 256-entry shift register of 6-bit lengths that moves every entry at every pixel, takes 2.25 mW of each slice's 12.86 mW; a circular buffer would save most of it but rewrites 1,536 registers, and was not tried. The slice's clock network (1.53 mW) was not built again, and a trial of sizes and thresholds by slack saved 0.03 mW a slice and was left out.
* The bench's twelve runs take about 50 s, over the 40 s beyond which the sign-off command warns that gate-level simulation and mutants run slowly; the top's sign-off run took 20.4 minutes with 10 threads.
* The flat worst setup path (+29.3 ps) lies 18 ps below the slice alone in sign-off (+47.5 ps). 6 ps of it lie between the sign-off command's timing and the flow's, and 12 ps come from a delay for inputs that switch together that the flat session adds on two full adders and the slice-alone session does not; the reports do not show why (``runs/release_1_1.rst``).
* The assembled block is 71,853 placed cells against the plan's estimate of about 102,000, because the slice's logic at the largest allowed context count is smaller than estimated (``runs/trial_synthesis.rst``). Nothing was added to reach the estimate.
* Power and IR drop count the SRAMs' Liberty power plus the specification's 1.2 mW per macro, so they read high. The kit's SRAM view charges its clock energy on every clock edge whether or not the macro is selected; release 1.3 gates the SRAMs' clocks, and the figure of release 1.3 rests on that view too.
* The test that catches the slice FIFO's request-count mutant covers lags of 44 to 77 core cycles on the present RTL; the meeting it depends on is not visible at the ports, so a latency change beyond that range would need the stalls moved (``tb/README.rst``).
* Two mutants of the general draw and one of the control draw survive at each level; ``tb/README.rst`` gives the reason each cannot show at a port.
* The top's hold slack in shift at the fast corner is +3.8 ps in sign-off and +4.1 ps flat, and the margin of the top's global route is small: trial runs moved by a few gcell edges over the adjusted capacity from run to run (``runs/top_routing.rst``).
* Some segment pins line up with the top's M5 straps in the channel between the rows; detailed routing reaches them past the straps' ends without a violation.
* The segment port lies on each slice's north edge and faces the merge in the channel between the rows, while every other port faces the central channel. The requirement that every slice port faces the spine is read here as facing the spine's logic, which now fills both channels. With every port on the edge toward the central channel, the top's global route overflowed in every try (``runs/top_routing.rst``), so that reading is open for confirmation.

Builds of the earlier releases
------------------------------

You need the installed sign-off command ``signoff``, the ASAP7 kit and OpenROAD-flow-scripts, and the four tools named in ``tools/README.rst``, which also says which tool runs each step.

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make ci``
     - the test command: model self-test, testbench with coverage and mutants on release 1.3's top, which holds the slice's RTL (the slice's own function checks run in ``make signoff``, or alone as ``make function-slice-1-3``), the reset-crossing check on both releases' synthesis with its cases, slice flow through placement with its checks, equivalence, early sign-off and the floorplan check
   * - ``make cases``
     - regenerates ``tests/cases`` from the reference model
   * - ``make layout``
     - synthesizes and lays out the slice, writes its views, then the top, from the frozen sources (release 1.0)
   * - ``make base``
     - rebuilds release 1.0 from its commit in ``build/base_1_0``, the base of release 1.1's ECO
   * - ``make base-1-1``
     - rebuilds release 1.1's routed top from its commit in ``build/base_1_1``, on release 1.0's base, as the base of release 1.2's ECO
   * - ``make base-1-2``
     - rebuilds release 1.2's routed top from its commit in ``build/base_1_2``, on the bases of releases 1.0 and 1.1, as the top of release 1.3
   * - ``make release-eco``
     - applies release 1.2 to release 1.1's routed top: the netlist patch, its placement, routing and repair, the spare cells, the GDS and the top's LEF, in ``build/release_1_2/eco``
   * - ``make release13-slice``
     - applies release 1.3 to release 1.0's routed slice: the clock gates, the spare cells, the repair rounds, the GDS and the slice's views, in ``build/release_1_3/slice`` and ``slice_views``
   * - ``make release13-eco``
     - the slice as above, and release 1.2's routed top timed and repaired with the new slice views, its GDS, LEF and views, in ``build/release_1_3/eco``
   * - ``make signoff``
     - signs off release 1.3: rebuilds the bases of releases 1.0, 1.1 and 1.2 and both ECOs, runs the reset-crossing check on release 1.3 and, where it must fail, on release 1.1, the change reports and a broken case, equivalence of both ECO netlists, the sign-off command on both levels, the power breakdown and its broken cases, and the project's own checks: flat timing, the hand-off and flat timing on it, the budget table, scan shift, the four-state run and the targets check. Run it with ``THREADS=8`` to repeat the figures above
   * - ``make spare-trial``, ``make slice-spare-trial``
     - the metal-only trials on release 1.2's spare cells in the top and release 1.3's in the slice, with the frozen check on the result and on a copy with a moved cell
   * - ``make signoff-1-0``
     - the same for the frozen design alone, as release 1.0 was signed off
   * - ``make release13-handoff``
     - gathers release 1.3's hand-off views of both levels, with resolved SDCs, into ``build/release_1_3/handoff`` (``make release-handoff`` does it for release 1.2 and ``make handoff`` for the frozen design)
   * - ``make pictures``
     - redraws the layout pictures and the top's congestion map in ``doc/images``

Make ``build`` a link to a folder outside the checkout before you start, since layouts take several gigabytes.

Pictures
--------

.. list-table::
   :header-rows: 1

   * - Picture
     - Shows
   * - ``doc/images/csitx_1_2.png``
     - the routed top of release 1.2, which release 1.3 keeps
   * - ``doc/images/csitx_1_1.png``, ``doc/images/csitx.png``
     - the routed tops of releases 1.1 and 1.0
   * - ``doc/images/slice_1_3.png``, ``doc/images/slice.png``
     - one routed slice of release 1.3 and of release 1.0
   * - ``doc/images/csitx_congestion.png``, ``doc/images/csitx_congestion_before.png``
     - release 1.0's top global route against the free tracks, after and before its floorplan changed
   * - ``doc/images/csitx_compact.png``, ``doc/images/slice_compact.png``, ``doc/images/csitx_compact_congestion.png``
     - release 2.0's routed top and slice, and its top global route against the free tracks

