Integration notes
=================

Bayeux-CSITX is delivered as one hard block, ``csitx``, that holds its four encoder slices. You place it on the logic die with its south edge against the readout and its north edge toward the PHY adapter. This page says what the block expects from the chip around it. The ports and registers are in the Interface specification, and the timing figures in the README's table name the runs that produced them.

Release 2.3
-----------

Release 2.3 repairs two faults of release 2.2's spine by a functional ECO on the routed top (``doc/releases.rst``,
Release 2.3). Take again the top's GDS, which holds release 2.1's slices, its netlist, Liberty views, SPEF and SDCs
from ``build/release_2_3/handoff/csitx`` (``make release23-handoff``). The top's LEF, its size, pins and
obstructions, equals release 2.1's, and ``make check-release23-lef`` fails if it does not, so the block drops into
the chip as before. The slice and every view of it are release 2.1's. The partition constraints are release 2.0's
``constraints/slice_compact.sdc``, unchanged. ``ID`` reads 0x43535803, and pins, resets, test and scan chains are as
in release 2.2. What changes for your software:

* A register reset soon after the core takes a set now commits exactly the defaults, and a ``COMMIT`` written
  during a core reset commits the set as it stood when it was written. No shadow write needs to wait for that.
* ``STATUS`` bit 4 is also set when a frame loses its last lines, or all of them, and no later frame follows.

The minimum low time of 250 ps for each reset pin stands. The table below is timed on release 2.3's top: the block's
30 synchronizers give an MTBF of 8,084 years at SS 0.63 V 100 C, where release 2.2's layout gave 8,060, and the cold
corners are as in release 2.2.

Synchronizer MTBF
~~~~~~~~~~~~~~~~~

.. include:: synchronizer_mtbf.rst

Release 2.2
-----------

Release 2.2 changes no function, view or layout of release 2.1. Both levels are release 2.1's routed layouts, so you keep release 2.1's GDS, netlists, LEF, Liberty views, SPEF and SDCs. ``make release22-handoff`` gathers the same views into ``build/release_2_2/handoff``. The RTL builds the reset synchronizer's test bypass from kit cells, which only matters to a new layout of the top. Two things are new for you:

* Your reset controller must hold each of ``rst_core_n``, ``rst_ppi_n`` and ``rst_reg_n`` low for at least 250 ps (Resets, below). This holds for releases 1.3 to 2.1 too, whose synchronizers use the same flop.
* The MTBF of every synchronizer was given for release 2.2's layout (release 2.3's table is under Release 2.3). At the specification's slow corner, SS 0.63 V 100 C, the block's 30 synchronizers together give an MTBF of 8,060 years with the fastest input toggling that the design allows, and far more at TT and FF. At 0.63 V the flops resolve more slowly when they are cold: the time constant is 21.6 ps at 100 C, 36.4 ps at 0 C and 53.9 ps at -40 C, so the block's MTBF falls to 2.7e-4 years (2.4 hours) at SS 0.63 V 0 C and 1.4e-7 years (4 s) at SS 0.63 V -40 C, led by the synchronizers into ``clk_core``. Those corners lie outside the specification's, which signs timing off at SS 0.63 V 100 C and FF 0.77 V 0 C, and the kit has no cold slow Liberty to time them, so their resolution times are taken from the 100 C timing. No temperature between 0 C and 100 C was characterized. If your product can run slow silicon at 0.63 V colder than 100 C, raise the supply there or ask for three-stage synchronizers into ``clk_core``, which a later functional release would have to add.

Release 2.1
-----------

Release 2.1 lowers the power of release 2.0 on the workload and changes no function. Each slice's running length sum
writes one entry of its history a pixel behind two levels of clock gates, so the slice draws 10.181 mW where release
2.0's draws 12.823 mW. The slice keeps release 2.0's outline, pins and LEF, and the top is release 2.0's routed top,
the same DEF, netlist and SPEF, so the block's outline, pins and bump array are release 2.0's. Take again the slice's
GDS, netlist, Liberty views, SPEF and SDCs from ``build/release_2_1/handoff/slice``, and the top's GDS, which holds the
new slices, its Liberty views and SDCs from ``build/release_2_1/handoff/csitx`` (``make release21-handoff``). The
partition constraints are release 2.0's ``constraints/slice_compact.sdc``, unchanged, with their budget table on
release 2.1 in ``constraints/budget_2_1.rst``. ``ID`` reads 0x43535803, and resets, test and scan chains are as in
release 2.0, except that each slice's two chains hold 2,686 and 2,687 flops (release 2.0: 2,682 and 2,683), with
the eight flops of the write position.

The slice's spare cells are placed as in release 2.0, 336 cells in 21 clusters by the context store, the coder and
the packer (``build/release_2_1/slice/eco/7_spares.csv``). The top's spares are release 2.0's.

.. include:: slice_2_1_spare_cells.rst

Release 2.0, the compact derivative
-----------------------------------

Release 2.0 is release 1.3's design laid out again at both levels in 16% less area: the block is 148.24 x 310.70 um
(46,058 um2) where release 1.3's is 163.468 x 336.08 um, and each slice 66.96 x 134.19 um. Its RTL, function,
clocks, ports, registers and scan chains are release 1.3's, and ``ID`` reads 0x43535803. Release 1.3 stays
available, so you choose one of the two. For release 2.0 take every view of both levels anew from
``build/compact/handoff/slice`` and ``build/compact/handoff/csitx`` (``make compact-handoff``): the outline, the pin
positions, the netlists and the bump array all differ from release 1.3's. The pins stay on the same edges in the same
order, and the north edge's pitch is 0.72 um instead of 0.816 um. The tables below give the compact top's pins and
the spare cells of both levels, and the other sections hold for it with the figures of the README.

The slice of release 2.0 has its own partition constraints, ``constraints/slice_compact.sdc``, which the hand-off
carries as ``slice.sdc`` with their budget tables before and after the rebudget that stands, the second of two
(``constraints/budget_compact_before.rst`` and ``budget_compact_after.rst``). The top's side of ``seg_step`` keeps
its hold budget only with the buffers that the top's ECO stage puts on those nets. They keep release 1.0's shares of the
period and move the -min delays of ``rc_sum``, ``rc_tag``, ``seg_line``, ``seg_step`` and ``scan_in``.

.. include:: csitx_compact_pins.rst

Release 2.0's slice holds 336 spare cells in 21 clusters by the context store, the coder and the packer, and its top
528 in 33 clusters over the north band and both channels, of the same mix as releases 1.2 and 1.3, placed on each
routed level ahead of its ECO rounds. ``build/compact/slice/eco/7_spares.csv`` and ``build/compact/csitx/eco/7_spares.csv``
list every cell.

.. include:: compact_slice_spare_cells.rst

.. include:: compact_top_spare_cells.rst

Release 1.3
-----------

Release 1.3 lowers the block's power on the workload from 89.65 mW to 55.45 mW and changes no function. Each slice SRAM is clocked through a clock gate enabled by its chip enable, by a functional ECO on release 1.0's routed slice, which also leaves spare cells in the slice. Take again the slice's GDS, netlist, Liberty views, SPEF and SDCs from ``build/release_1_3/handoff/slice``, and the top's GDS, which holds the new slices, Liberty views and SDCs from ``build/release_1_3/handoff/csitx`` (``make release13-handoff``). Both LEFs are unchanged, their size, pins and obstructions equal to release 1.0's slice and release 1.2's top, and ``make release13-report`` fails if they do not. The top's netlist and SPEF are release 1.2's. ``ID`` still reads 0x43535803, because the registers and their behaviour are unchanged. Pins, resets, test and scan chains are as in release 1.2.

Release 1.2
-----------

Release 1.2 changes the top alone, by a functional ECO on the routed top of release 1.1. It removes reset-domain crossings in the spine's reset and status handling (the README's errata of release 1.1) and leaves spare cells in the top for later metal-only changes. Take again the top's netlist, GDS, Liberty views, SPEF and SDCs from ``build/release_1_2/handoff/csitx`` (``make release-handoff``). The top's LEF is unchanged: its size, pins and obstructions equal release 1.1's, and ``make release-report`` fails if they do not. The slice and all of its views are release 1.0's. ``ID`` reads 0x43535803. The power-up rule for the resets is that of release 1.1 (see Resets), and the spine's core-domain scan chain is six flops longer (see Test).

Release 1.1
-----------

Release 1.1 changes the top alone, by a functional ECO on the routed top of release 1.0, and fixes three faults of its reset and status handling (the README's errata). Take again the top's netlist, GDS, Liberty views, SPEF and SDCs from ``build/release_1_1/handoff/csitx`` (``make release-handoff``). The top's LEF is unchanged: its size, pins and obstructions equal release 1.0's, and ``make release-report`` fails if they do not. The slice and all of its views are release 1.0's. ``ID`` reads 0x43535802. Two things change for you: at power-up hold ``rst_reg_n`` low together with ``rst_core_n`` and ``rst_ppi_n`` (see Resets), and the spine's scan chains are longer (see Test).

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - south
     - ``clk_core``, ``rst_core_n``, ``pix_*``
   * - north
     - ``clk_ppi``, ``rst_ppi_n``, ``ppi_*``, ``clk_reg``, ``rst_reg_n``, ``reg_*``, ``scan_*``

Signal pins are on the block's edge. The block routes signals up to M7, so you must not route over it on M1 to M7. M8 and M9 carry its power straps. The table below is taken from the hand-off LEF.

.. include:: csitx_pins.rst

Inside the block, each slice's segment port lies on the slice's north edge and all its other ports on the edge that faces the central channel. The upper slices are mirrored about the x axis, so their segment ports face the channel between the rows as well. The slice's hand-off LEF therefore has pins on two edges.

Clocks
------

The three clocks are asynchronous to each other. Each enters at its edge through the pin named in the table below, and the block builds its own trees. The insertion delay from ``clk_core`` to every flop and SRAM is at most 600 ps, so the readout's launch clock must arrive at the pin with the latency that the readout side's budget assumes (500 ps of the 1.111 ns period outside the block). The insertion delays below are those of the layout that is handed off.

.. list-table:: Clock insertion, from the clock pin to the registers
   :header-rows: 1

   * - Clock
     - Slow corner
     - Fast corner
     - Run
   * - ``clk_core``, to every flop and SRAM of both levels
     - 353.1 ps
     - 218.8 ps
     - ``make release13-flat-timing``
   * - ``clk_core``, to each slice's clock pin
     - 112.7 to 112.9 ps
     - 74.5 to 74.7 ps
     - ``make release13-flat-timing``
   * - ``clk_ppi``, mean arrival at its registers
     - 79 ps
     - 48 ps
     - ``runs/release_1_1.rst`` (releases 1.2 and 1.3 add no register on this clock, and the frozen check of release 1.2 holds its tree)
   * - ``clk_reg``, mean arrival at its registers
     - 90 ps
     - 52 ps
     - ``runs/release_1_1.rst`` (as for ``clk_ppi``)

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Input and output delay outside the block
   * - ``clk_core``
     - 1.111 ns
     - 500 ps for ``pix_*``
   * - ``clk_ppi``
     - 3.555 ns
     - 1.9 ns for ``ppi_*``
   * - ``clk_reg``
     - 10.0 ns
     - 4.0 ns for ``reg_*``

Pins are driven and loaded as by a BUFx4 cell with 5 fF (``pix_*``) or 10 fF (the others).

Resets
------

Each reset pin is asserted asynchronously and released through a synchronizer in its domain, so you can drive them from any source. Your reset controller must hold each pin low for at least 250 ps (the interface specification, from release 2.2's characterization of the synchronizer's flop); a glitch on a reset net shorter than that can leave a synchronizer half cleared. A reset of one domain alone is allowed at any time; the specification's section on link restart says what the link does. Keep each clock running while its reset is asserted. At power-up, start all three clocks and hold ``rst_reg_n`` low for at least three ``clk_core`` and three ``clk_ppi`` cycles while the other two resets are low too: from release 1.1 the register reset, seen in the other domains, clears the status crossings and the core's configuration, which the core and PPI resets no longer clear.

Power
-----

The block draws VDD and VSS from a bump array on M9. The bump positions are listed in the sign-off configuration of the top level. Power is the sign-off command's figure on the testbench's workload at 1.111 ns. Each SRAM macro is counted at its Liberty power plus 1.2 mW, as the specification's limits count it, so power and IR drop are estimates on the high side. From release 1.3 each SRAM sees a clock edge only in cycles that select it, which removed most of the clock energy that the kit's SRAM view charges on every edge.

.. list-table::
   :header-rows: 1

   * - Level
     - Workload power
     - Static IR drop
     - Share of the 3% budget
     - Run
   * - slice, each of four
     - 12.86 mW (21.41 mW in release 1.2)
     - 0.27%
     - 1.0%
     - ``runs/release_1_3.rst``
   * - top, with its four slices
     - 55.45 mW (89.65 mW in release 1.2)
     - 0.53%
     - 2.0%
     - ``runs/release_1_3.rst``

Spare cells
-----------

From release 1.2 the top holds spare cells for metal-only changes: 33 clusters of three inverters, two buffers, two NAND2, two NOR2, an AOI21, an OAI21, an AO22 (the kit has no multiplexer, so an AO22 with a spare inverter on its select stands in for one) and a flop, each cluster with its own tie cells. Their inputs are tied, their outputs drive nothing and every spare is marked dont_touch. The spare flops are plain flops without scan, clocked from ungated leaves of the ``clk_core`` tree within about 5 um of a flop of the same leaf, and lie on no scan chain. The equivalence checks compare outputs and registers of the RTL, so the spares, which reach neither, take no part in them. The sign-off command's structure check names none of them. The clusters follow the spine's logic over the north band, the channel between the rows and the central channel. Every name starts with ``spare_``, and ``build/release_1_2/eco/7_spares.csv`` lists each cell with its place and region. ``flow/scripts/eco_metal.tcl`` reconnects them from a change file with every cell and the fill held in place (``make spare-trial`` shows it on a test change).

.. include:: spare_cells.rst

From release 1.3 each slice holds spare cells of the same mix and kind: 21 clusters, seven each beside the registers of the context store, the coder and the packer, about 2.4% of the slice's cells with their tie cells. The spare flops hang on ungated ``clk_core`` leaves of the slice within about 4.3 um of a flop of the same leaf, and lie on no scan chain. ``build/release_1_3/slice/7_spares.csv`` lists each cell, and ``make slice-spare-trial`` shows the metal-only stage on the slice.

.. include:: slice_spare_cells.rst

Test
----

In shift mode you hold ``scan_en`` and ``scan_mode`` at 1 and run every clock at 10 ns. The block has eleven chains, and no chain mixes clocks. A chain that holds an odd number of scan flops leaves its pattern inverted, because the scan flop has only an inverted output. In functional mode both test pins must be 0. The lengths below were traced in the netlists that are handed off, and a pattern was shifted through every chain (``make release13-scan-shift``).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Output
   * - 0, 2, 4, 6 (slices 0 to 3)
     - ``clk_core``
     - 2,682
     - not inverted
   * - 1, 3, 5, 7 (slices 0 to 3)
     - ``clk_core``
     - 2,683
     - inverted
   * - 8 (spine, core domain)
     - ``clk_core``
     - 3,646 (3,640 in release 1.1, 3,628 in release 1.0)
     - not inverted
   * - 9 (PPI domain)
     - ``clk_ppi``
     - 444 (439 in release 1.0)
     - not inverted (inverted in release 1.0)
   * - 10 (register domain)
     - ``clk_reg``
     - 203
     - inverted

Hand-off views
--------------

``make release13-handoff`` gathers release 1.3's views into ``build/release_1_3/handoff/slice`` and ``build/release_1_3/handoff/csitx`` (``make release-handoff`` gathers release 1.2's into ``build/release_1_2/handoff`` and ``make handoff`` the frozen design's into ``build/handoff``), each with a manifest of sizes and checksums and a short README, and fails if a view is missing. ``make release13-flat-timing-handoff`` then times the block flat from those folders alone, and must give the same worst setup and hold as the build.

.. list-table::
   :header-rows: 1

   * - File
     - Slice (``csitx_slice``)
     - Top (``csitx``)
   * - GDS
     - ``csitx_slice.gds``
     - ``csitx.gds``, which holds the slices
   * - LEF
     - ``csitx_slice.lef``
     - ``csitx.lef``
   * - Liberty, slow, typical and fast
     - ``csitx_slice_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``csitx_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - netlist
     - ``csitx_slice.v``
     - ``csitx.v``, with the four slice instances
   * - SPEF, slow and fast
     - ``csitx_slice_slow.spef``, ``csitx_slice_fast.spef``
     - ``csitx_slow.spef``, ``csitx_fast.spef``, the top's own wiring
   * - SDC, func and shift at slow and fast
     - ``csitx_slice_func_slow.sdc`` and the three others
     - ``csitx_func_slow.sdc`` and the three others
   * - constraints of the partition
     - ``slice.sdc``, ``budget_before.rst``, ``budget_after.rst``
     - 

Every SDC in the hand-off has its values resolved, so it reads in a plain OpenSTA session with nothing else. Port budgets count from the register nearest the mean clock arrival, and that register can differ between corners, so each mode has a file for each corner. The top's SDCs are resolved on the assembled block, so read them with the slice netlist linked and each slice instance's SPEF under its path, as flat timing does. The kit has one set of extraction rules, so the slow and fast SPEF files of a level hold the same extraction. ``slice.sdc`` is the partition constraint set as the project keeps it: it selects its mode by the variable ``SDC_MODE`` and sources the sign-off command's port-budget procedures, so it reads only where those are installed.

Estimates
---------

The kit's SRAM has a typical view only. Paths into and out of the SRAMs are timed on that view with a 10% derate at every corner, and the SRAMs' power and IR drop rest on it, so these figures are estimates: the setup and hold slack of SRAM paths, the workload power of both levels, and the IR drop of both levels.
