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

Release 1.1 review
------------------

After release 1.0, a reading of the released RTL against the interface specification found three faults, all in
the spine. Release 1.1 fixes them by a patch on the frozen sources (``eco/release_1_1.patch``), applied to the
routed top of release 1.0 as a functional ECO. The bench's cases for the faults were written from the interface
specification by an author who did not write the RTL, and each one failed on the RTL of release 1.0
(``runs/release_1_1.rst`` keeps the failing lines). The same author read the table "Where requests meet" for the
same class of gap, a state change in one domain while another holds a transfer open, and added a case for each
row (E4 and the list after the table).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A set is in use. During a 1 us core reset the host writes ``BUDGET`` = 100, ``COMMIT`` and then
       ``BUDGET`` = 200. The first frame after the reset used 200, not the pending 100. After the core reset
       the register side resent its set without marking it, so the ``COMMIT`` was taken later, from the
       shadow registers as they were by then.
     - medium
     - The core keeps its set through its own reset, and a commit pending at the reset is taken at the first
       accepted frame start after it. Only a core reset that meets a register reset clears the set.
     - ``reset_core``, and commits pending at core and PPI resets in ``reset_core`` and ``reset_ppi``
   * - E2
     - The merge has closed a frame, whose last words and Frame End still wait behind a stalled PHY. A PPI
       reset then dropped the frame without a Frame End, and ``DROPPED`` and ``STATUS`` bit 5 stayed as they
       were, because the restart counted only the frames not yet finished by the merge.
     - medium
     - The merge counts every accepted frame whose Frame End the PHY has not taken: frames not yet retired, an
       open frame retired but not yet closed, and Frame Ends pushed but not taken. The PPI side counts the
       Frame Ends that the PHY takes in a Gray count that only the restart clears.
     - ``reset_ppi``, PHY stalled with six words of the last line packet left, and in the spacer words
       before Frame End
   * - E3
     - The PHY takes a Frame End and ``rst_ppi_n`` follows within about 20 ns, or the core counts a restart's
       cut and ``rst_core_n`` follows within about 25 ns. The source reset cleared the event crossing's
       request and held count before the register side sampled it, so ``FRAMES`` or ``DROPPED`` missed the
       event.
     - low
     - The status crossings' source sides are cleared by the register reset, seen in each source domain
       through a synchronizer, and not by their own domain's reset.
     - ``reset_ppi`` (PPI reset 0.5 to 28.5 ns after a Frame End), ``reset_core`` (core reset 8 to 60 ns
       after a PPI reset), ``reset_reg`` (a register reset still clears the counts)
   * - E4
     - Found by the bench on the first RTL of release 1.1: a core reset 4 to 14 ns after a PPI reset, after
       the core had entered the restart but before it counted the cut, erased the count, and the PPI side
       had lost its open frame with its own reset.
     - low
     - A core reset that meets a restart the PPI side asked for, before the cut is counted, counts it in the
       reset's first cycle, while the merge still holds its count. Within three core cycles of the PPI reset
       the core cannot know of it, and the interface specification states that window.
     - ``reset_core``, core reset 8 to 60 ns after a PPI reset

The rows of "Where requests meet" that concern resets and commits were read for the same class of gap, and a
case now covers each transfer that a row leaves open:

* ``rst_core_n`` during a frame: frames between the merge and the PHY (the PHY inside a stalled frame with the
  next frame accepted, the last line packet held, Frame End held behind the spacer words, a core reset just
  after Frame End), a commit pending at the reset, and a status event on its way.
* ``rst_ppi_n`` during a burst: a finished frame waiting for the PHY (E2), a commit pending at the reset, and a
  Frame End just taken (E3).
* ``rst_reg_n`` during a transfer: a commit on its way to the core at every stage (0, 2, 5 and 30 register
  clocks after ``COMMIT``), and events on their way, which the register reset clears.
* A shadow write and a second ``COMMIT`` during a core reset, and a frame start in the first cycle after a core
  reset with a commit pending.
* Not covered by a case of its own: a core reset that meets a register reset (every run's power-up passes
  through it), a second PPI reset during a restart, and the rows that concern no reset or commit.

Before the layout, the change was read by a reviewer who had no part in it and was given only the interface
specification, the specification and the RTL diff. The findings, and what was done with each:

* A ``COMMIT`` written after a register reset alone, while ``CONTROL.enable`` is still 0, meets the pending
  defaults and is ignored, so the next frame uses the defaults (medium; release 1.0 behaves the same). Left as
  it is, because taking a set while no frame runs would need an idle signal of the rate controllers; the
  interface specification now states the outcome and the sequence to use, and the bench's ``reset_reg``
  checks it. It is listed among the open items.
* The count of frames whose Frame End the PHY has not taken saturated at three, and four or more can wait
  (low). The counts now have room for seven, with assertions in place of the clamps; ``reset_ppi`` reaches four
  frames owed and checks ``DROPPED`` against the frames accepted less the Frame Ends taken.
* A PPI reset during a core reset's flush, or the two resets close together, could leave the frame uncounted
  (low). The PPI side now counts a cut frame in the first cycle of the flush, and a core reset during a restart
  that the PPI side asked for counts the cut at once (E4). The windows that remain, under 7 ns after
  ``rst_ppi_n`` and under 10.7 ns after ``rst_core_n``, are stated in the interface specification and checked
  by ``reset_core`` on both sides of each bound.
* The status crossings' source sides leave their clear two or three source cycles after the register domain,
  so an event right at the end of a register reset can be lost (low). Stated in the interface specification;
  ``reset_reg`` checks that Frame Ends taken 10 word clocks after the release, and the ten after them, count.
* The interface specification lacked rows for a core reset together with a register reset, for the overlap
  of the resets at power-up, and for whether the restart's Frame End counts in ``FRAMES`` (low). All three are
  now stated, and ``reset_reg`` checks the first.
* Points to confirm from RTL that the diff did not show: a core reset counts the core's frames only during a
  restart that a PPI reset started, when the PPI side has lost its open frame and counts nothing, the open frame's flag falls on the edge of its Frame End push, the
  quiet close pushes its Frame End from ``CLOSE_END``, ``CORE_ENTER`` lasts eight core cycles, a register reset
  waits for the acknowledge to fall before committing the defaults, and the new synchronizers are constrained
  like the others (by the clock-pair maximum delays of the top's SDC). Each was read in the RTL and holds; the
  sign-off command's crossings check passes on the ECO's layout.

The final change, with the additions above, was read once more by another reviewer with the same three
documents. Its findings, and what was done with each:

* The count that a core reset takes in its first cycle during a restart that a PPI reset started samples the
  reset's asynchronous assertion, while every other use of the reset is repaired at the next edge. If the
  reset's edge falls in the setup window of a clock edge, the count can be lost or taken twice (medium, rare:
  it needs the core reset within a few core cycles of a PPI reset and its edge within tens of picoseconds of a
  clock edge). Not changed; listed among the open items, with the fix of taking the count from a registered
  copy of the reset. A zero-delay simulation cannot show it.
* A core reset within three core cycles after the core sees a PPI reset can count a frame whose Frame End the
  PHY took just before the PPI reset, because the Frame End count reaches the merge's count two cycles after
  the request (low). Stated in the interface specification as part of that window.
* When a frame's own Frame End already waits at the PHY at a core reset, the PPI side takes the frame as
  closed, and a PPI reset before the PHY takes that Frame End drops it without a count (low). Stated in the
  interface specification.
* A ``COMMIT`` written while ``rst_core_n`` outlasts ``rst_reg_n`` is ignored, and the rows did not say how long
  the two resets must overlap to count as together (low; release 1.0 behaves the same). Both are stated now.
* Two latencies in the table were shorter than the RTL's: the PPI side counts a cut one ``clk_core`` and three
  ``clk_ppi`` cycles after ``rst_core_n`` at most, and an event can be lost up to three ``clk_reg`` and three
  source cycles after ``rst_reg_n`` is released (low). Both are corrected. The bench's own bounds are the
  tighter ones it was written against (10.7 ns and 10 word clocks after the register domain's release), and it
  passes there.
* The bound of seven on the count of frames owed had no derivation (low). The specification now derives it
  from the packet FIFO's 16 entries and the five words of the shortest frame.
* Points that depend on RTL outside the diff (the core reset's target state, the merge held in reset through
  the restart, the flush waiting for the output stage, the open flag falling on the push, eight cycles of
  ``CORE_ENTER``, and the register side's resend) were read in the RTL and hold.
