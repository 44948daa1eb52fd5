Trial synthesis and the context count
=====================================

The plan sized the slice at about 22,000 cells with 64 contexts and allowed 32 to 128 contexts after trial synthesis. The first synthesis of the complete slice came out at roughly half that size, so the context count was set to the largest value allowed.

.. list-table:: Slice, slow corner, 1.111 ns, registers kept by name
   :header-rows: 1

   * - CONTEXTS
     - Cells
     - Registers
     - Clock gates
     - Note
   * - 32
     - 6,988
     - 3,248
     - 49
     - area-balanced run during RTL bring-up
   * - 64
     - 8,186
     - 3,954
     - 81
     - area-balanced run during RTL bring-up
   * - 64
     - 9,867
     -
     -
     - first run of the synthesis script
   * - 128
     - 12,065
     - 5,365
     - 145
     - synthesis script, 4,964 um2 with the four SRAMs (2,155 um2 of cells)

With 128 contexts the slice is still about 10,000 cells short of the estimate, and no larger count is allowed. The shortfall comes from the datapath being narrower than the estimate assumed: the line-buffer SRAM wrappers' held read data serve as the row-above window, and one packer buffer is also the FIFO write register. Cells are not added to reach the estimate.

The last run estimates 5 ps of setup margin at 1.111 ns. Its latest path runs from the context index register through the 128-entry read and the update to an entry's accumulated magnitude in S3, the one-cycle read-modify-write that the specification fixes. Synthesis used 95.2% RVT, 2.3% LVT and 2.5% SLVT cells.

The spine, with the slices as black boxes, came out at 10,913 cells against the plan's 14,000. The assembled block is therefore about 4 x 12,065 + 10,913 = 59,200 cells before layout, against the plan's 102,000.

The slice outline was derived again from the 128-context area: 74.574 x 146.88 um at 53% utilization.
