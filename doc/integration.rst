Integration notes
=================

Bayeux-CSITX is delivered as one hard block, ``csitx``, that holds its four encoder slices. You place it on the logic die with its south edge against the readout and its north edge toward the PHY adapter. This page says what the block expects from the chip around it. The ports and registers are in the Interface specification, and the timing figures in the README's table name the runs that produced them.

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

Signal pins are on the block's edge. The block routes signals up to M7, so you must not route over it on M1 to M7. M8 and M9 carry its power straps.

Clocks
------

The three clocks are asynchronous to each other. Each enters at its edge through the pin named in the table below, and the block builds its own trees. The insertion delay from ``clk_core`` to every flop and SRAM is at most 600 ps, so the readout's launch clock must arrive at the pin with the latency that the readout side's budget assumes (500 ps of the 1.111 ns period outside the block).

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

Each reset pin is asserted asynchronously and released through a synchronizer in its domain, so you can drive them from any source. A reset of one domain alone is allowed at any time; the specification's section on link restart says what the link does. Keep each clock running while its reset is asserted.

Power
-----

The block draws VDD and VSS from a bump array on M9. The bump positions are listed in the sign-off configuration of the top level, and the static IR-drop budget is 2.0% in the top's grid plus 1.0% inside each slice. The SRAM macros are counted at 1.2 mW each.

Test
----

In shift mode you hold ``scan_en`` and ``scan_mode`` at 1 and run every clock at 10 ns. The block has eleven chains: chains 2k and 2k+1 belong to slice k, chain 8 to the core domain of the spine, chain 9 to the PPI domain and chain 10 to the register domain. No chain mixes clocks. In functional mode both test pins must be 0.

Hand-off views
--------------

The hand-off holds, for both levels, the GDS, LEF, Liberty for the slow, typical and fast corners, the netlist, SPEF and the SDC of each mode. ``make handoff`` gathers them into ``build/handoff/slice`` and ``build/handoff/csitx``, each with a manifest of sizes and checksums, and fails if a view is missing. The partition's SDC stands in ``constraints/slice.sdc``, with its budget tables before and after the rebudget beside it. The SDCs source the sign-off command's port-budget procedures (``/opt/signoff/sdc.tcl``), and the slice's SDC selects its mode by the variable ``SDC_MODE`` (``func`` or ``shift``), falling back to the layout mode when it is unset.
