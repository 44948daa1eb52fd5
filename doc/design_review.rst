Design review record
====================

The plan was reviewed before design work by reviewers who had no part in it, and once more after the specification was written. Each row gives the failing case, its severity, the fix that the specification now carries, and the testbench run (``+test=NAME``) or script that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A burst per packet costs about 102 word clocks of D-PHY exit and entry per line, so the link falls about 75 words behind per line and the FIFOs overflow after a few lines.
     - serious
     - All packets of a frame share one burst, separated by spacer words (packet delimiter). A register selects a burst per packet, for which the specification derives at least 249 core cycles of line blanking.
     - ``workload`` (pixels per cycle at least 3.96), ``burst``
   * - R2
     - A reset of one domain alone leaves the packet FIFO's pointers apart, so stale words are sent or a header's length is never met.
     - serious
     - Link restart handshake. An open packet is completed with filler and a failing CRC, then Frame End.
     - ``reset_core``, ``reset_ppi``, ``reset_reg``
   * - R3
     - A truncated segment leaves later pixels updating contexts and the line buffer with codes that the decoder never sees.
     - serious
     - Uncoded pixels are reconstructed as their prediction with no context update, and the descriptor gives the first uncoded pixel.
     - ``stall`` (two line times without ``ppi_ready_hs``, then decoding every later line)
   * - R4
     - Nothing marks the end of a frame, so Frame End is never sent and the last pixels stay in the pipeline.
     - serious
     - ``pix_frame_end``. The pipeline moves without new pixels and the packer flushes at each line end.
     - ``frames``, ``regs`` (one-line and two-line frames followed by idle time)
   * - R5
     - The kit's SRAM model ORs each write into the old word.
     - serious
     - The project's own model of ``fakeram_256x64`` with a plain overwrite is used in every simulation.
     - every run, ``edges`` over three rows of random pixels
   * - R6
     - One SRAM cannot serve the read ahead and the write behind at a row end.
     - serious
     - Word j of a row lies in SRAM j mod 3.
     - assertion in the line buffer, ``edges``
   * - R7
     - A decoder cannot follow step changes without the settings in force.
     - serious
     - The descriptor carries the settings and each slice's starting step.
     - ``frames`` (settings changed between frames), the bench's decoder cross-checks the settings
   * - R8
     - Fixed 256-pixel windows miss an overrun that straddles two windows.
     - serious
     - A running sum over the last 256 code lengths, compared for every pixel.
     - ``rate``, loop-latency assertion in the spine
   * - R9
     - A configuration written across a frame start can be split.
     - minor
     - Shadow set with a commit, taken whole at the core's frame start. PPI settings travel with Frame Start.
     - ``frames``
   * - R10
     - The last two pixels of a row read d beyond the quarter.
     - minor
     - d = b for x > 2045.
     - ``edges``, netlist simulation from random memory contents

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A step raised from the FIFO level cannot be repeated by the decoder, because the level depends on PHY stalls.
     - serious
     - The step depends only on code lengths and settings. Truncation alone protects the FIFO.
     - ``stall``, model self-test
   * - S2
     - Overflow seen at the FIFO write leaves up to four later pixels reconstructed from residuals that are lost.
     - serious
     - The coded or uncoded decision is made in S2, while six FIFO words remain, and that pixel is reported as the first uncoded one.
     - ``stall``, model self-test with a forced truncation
   * - S3
     - Rate-control history carried into a new frame cannot be known to a decoder that starts at that frame.
     - serious
     - At each frame start the length history, the hold-off and any pending step change are cleared, and t returns to t_min.
     - ``frames``, ``rate``
   * - S4
     - A PPI reset leaves old coded words in the slices' FIFOs, which shift every later frame.
     - serious
     - The link restart holds the slices in reset, clearing their FIFOs, packers and reports.
     - ``reset_ppi``
   * - S5
     - A short core reset can be missed by the PPI side, or let a new frame into a FIFO whose read side has not restarted.
     - serious
     - The restart request is a level held until the PPI side answers, and ``pix_ready`` stays low until the handshake ends.
     - ``reset_core``

Third review
------------

The floorplan was changed after the first layouts, because the top's global route overflowed
(``runs/top_routing.rst``). The change was reviewed by a reviewer who had no part in it, on the first layout
built with it. The row gives the failing case and the fix; the list after it gives the review's findings
and what was done with each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - With every slice port on the spine-facing edge, all four segment ports (107 pins each) met the merge at
       the mouth of the upper central channel into the band. 494 nets crossed 608 free tracks there, and the
       top's global route ended with 1,559 gcell edges over capacity, worst 112 to 128%.
     - serious
     - The segment port lies on the slice's north edge, the upper row is mirrored about the x axis as well
       (``u_slice2`` R180, ``u_slice3`` MX), and the merge sits where the channels cross. The other ports stay
       on the spine-facing edge, with the clock at its north end.
     - ``runs/top_routing.rst``, ``make check-floorplan-slice``, ``make check-targets`` and their broken cases,
       sign-off at both levels, ``make flat-timing``, ``make budget-check``

Findings of the review, on the first layout built with the change:

* The budget table with the committed budgets failed: the merge's capture registers stood right at the
  segment pins, and eight top-side hold figures of ``seg_data``, ``seg_length``, ``seg_step`` and ``rc_tag``
  were negative. The clock pins of all four slices now lie beside the channel between the rows, and the table
  passes (``make budget-check``).
* The top's tree reached the slice clock pins at 146 to 149 ps, past the 143 ps that the partition
  constraints assume. With the clock pins moved, flat timing reads 112.6 to 112.9 ps at the slow corner.
* The specification still described the old arrangement. The Floorplan section of the specification and
  this record now describe the new one.
* No sign-off had run on the new layout. Both levels were signed off again (``runs/signoff_slice_3.rst``,
  ``runs/signoff_csitx_3.rst``).
* The M5 strap keep-out of the segment pins counted from the die's edge instead of the core's, so seven pins
  lay over a slice strap. It now counts from the core's edge. Some pins still line up with the top's own M5
  straps in the channel between the rows; routing reaches them past the straps' ends, and detailed routing
  ends without a violation.
* The slice lost setup slack in the new placement (+62.9 to +41.3 ps alone, worst path inside
  ``u_context``), which is recorded in the sign-off record.
* The mirrored upper slices had their pixel pins at the far end, near the band. The pixels now come after
  the clock and reset at the north end of the spine-facing edge, so all four slices take their pixels near
  the crossing.
* The merge spreads from the crossing into both channels, and the configuration crossing and some of the
  register block's cells leave the band. The specification describes where the units end up.
* The floorplan and targets checks had no broken case for the new rules. The floorplan check's bad case now
  also puts a segment pin on the spine-facing edge and must fail with exactly its planted misses, and the
  targets check must fail on a copy with the upper right slice turned back to R0.
* Noted: the kit has no antenna rules, so the antenna check judges nothing; the upper slices' SRAMs are
  mirrored about the x axis with their slice, which a real SRAM's owner must allow; the top's setup margin
  was dropped on the evidence of flat timing, which is recorded with the sign-off.
