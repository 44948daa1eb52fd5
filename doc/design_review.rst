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
