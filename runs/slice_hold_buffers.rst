Slice hold buffers at the clock tree
====================================

The tree step of the slice inserted 2,882 hold buffers, and global routing 316 more. The paths were read
on the database saved just before the repair (same placement, same tree).

Cause
-----

Of the 2,611 endpoints under the 15 ps hold margin, 2,485 were scan inputs (SI). The layout mode leaves
``scan_en`` free, so every shift link is timed, and each link runs straight from one flop's QN to the next
flop's SI with no logic between them. At the fast corner such a link has about 38 ps of clock-to-QN against
10 ps of uncertainty, 5 to 9 ps of hold time and the margin, so it meets only if the capture clock is no more
than about 5 ps later than the launch clock. The chains had been stitched by location alone, so neighbours
sat on different leaves of the tree, often one behind a context clock gate and one not, 20 to 37 ps apart.

.. list-table:: Endpoints under the margin before repair (fast and slow corners)
   :header-rows: 1

   * - Endpoint
     - Count
     - Worst ps
   * - SI, slack 0 to 15 ps
     - 2,338
     - 0
   * - SI, slack under 0
     - 147
     - -19.7
   * - D (input ports)
     - 34
     - -16.7
   * - SRAM ``wd_in`` (50 ps hold)
     - 87
     - -10.1
   * - SRAM ``addr_in``
     - 5
     - 7.9

The SRAM hold of 50 ps accounts for under a tenth of the endpoints. Nine in ten buffers went to shift links
that met hold and were padded only for the 15 ps margin.

Fix
---

* The scan chains are reordered after the tree and before timing repair (``flow/scripts/scan_reorder.tcl``):
  each chain visits its flops leaf net by leaf net, so that neighbours share a clock net.
* The hold margin is 5 ps, which covers the 4 to 6 ps by which flat timing reads hold inside a block worse
  than the block alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree cells
     - Hold endpoints repaired
     - Hold buffers, tree step
     - Hold buffers, total
   * - as found
     - RVT
     - 2,641
     - 2,882
     - 3,198
   * - reorder and 5 ps margin (s2)
     - RVT
     - 125
     - 307
     -
   * - s3
     - LVT, ICGx4 LVT
     - 116
     - 282
     - 409
   * - final
     - LVT, ICGx4 LVT
     - 139
     - 329
     - 455

Report lines
------------

::

  [INFO RSZ-0046] Found 2641 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2882 hold buffers.
  scan reorder: chain 0, 2682 flops on 112 leaf nets, 2374 rewired
  scan reorder: chain 1, 2683 flops on 156 leaf nets, 2514 rewired
  [INFO RSZ-0046] Found 116 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 282 hold buffers.

The remaining buffers serve the SRAM data inputs and the input ports, whose minimum delay is counted from
the mean clock arrival. Global routing adds 126 more in the final run, nearly all for one port path
and the SRAM inputs.
