Top clock tree against the routed slice views
=============================================

The top's tree was built once the slice views came from the routed slice. Its buffers are the slice's
low-Vt BUFx8, BUFx12 and BUFx16f, and its 32 clock gates are sized to ICGx4 low-Vt before the tree, as in
the slice. The tree builder reads each slice's clock tree path from its view, so it reaches the slice pins
early and the spine's flops late, by about the slice's own insertion. No hand balancing was needed.

The spine's scan chains are reordered by leaf after the tree, as in the slice. The walk passes the repair
buffers that placement had put on long chain links, and the buffers left driving nothing are removed
(186 in the first run, among them the port buffers that the stitch had cut off ``scan_in[0..7]`` and
``scan_out[0..7]``). The tree step then inserted 56 hold buffers, from 125 before the reorder (16 in the final run, after the
spine's RTL change).

.. list-table:: ``clk_core`` at the slow corner, late arrival from the ``clk_core`` pin (run t9)
   :header-rows: 1

   * - Stage
     - Slice pins, ps
     - Spine flops, ps
   * - tree (placement estimate)
     - 133.5 to 141.3
     - 299.2 to 325.6
   * - global route (its estimate)
     - 165.6 to 171.7
     - 356.2 to 390.9

Flat timing of the routed levels gives the insertion to every flop and SRAM and the core skew across both
levels; the flat timing record has the figures. The PPI and register trees start at their north pins and
stay in the band: 441 sinks at 105 to 107 ps and 205 sinks at 75 to 77 ps (tree estimate).

::

  [INFO CTS-0010]  Clock net "clk_core" has 3634 sinks.
  scan reorder: chain 8, 3628 flops on 185 leaf nets, 3303 rewired
  scan reorder: chain 9, 439 flops on 18 leaf nets, 370 rewired
  scan reorder: chain 10, 203 flops on 7 leaf nets, 178 rewired
  [INFO RSZ-0032] Inserted 56 hold buffers.

The tree builder's own skew figure (183 ps, from 127 to 310 ps) compares the slice pins with the spine's
flops and is expected.
