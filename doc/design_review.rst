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

Release 1.2 review
------------------

Release 1.2 is a second functional ECO on the routed top. It removes the reset-domain crossings that release 1.1
added, where a flop that outlives a reset had the reset net in its data. The reset-crossing check
(``scripts/reset_crossings.py``) found two of them on release 1.1's netlist, and a reading of the reset paths found
the second-order cases that the check does not follow. The edges E0, E1 and so on, and P1, are those of the Clocks,
modes and resets section of the specification.

The bench's ``reset_core``, ``reset_ppi`` and ``reset_reg`` runs end with each reset asserted at eight phases of its
clock in mid-traffic. A zero-delay simulation cannot show a flop that samples the assertion going metastable, or two
flops that take it at different edges, so these steps pass on release 1.1 too. They hold the outcome to the
specification on both sides of every edge and check the windows. The crossings themselves are covered by the
reset-crossing check and by reading.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - During a restart that a PPI reset started, ``rst_core_n`` falls within the setup or hold window of a
       ``clk_core`` edge. ``core_rst_n`` reached the cut count (``u_core_events.pending_counts``) and its flag
       (``pending_flags[5]``) through logic alone, so each bit could settle on its own. ``DROPPED`` could gain any
       count from none to seven, and ``STATUS`` bit 5 could disagree with it.
     - medium
     - The count takes the reset from ``u_restart.core_reset_seen``, a synchronizer's output, at E3.
     - ``make reset-crossings`` on the synthesized and routed netlists, ``make test-reset-crossings`` (the check
       must fail on release 1.1's routed netlist and name the count), ``reset_core``
   * - C2
     - ``rst_core_n`` close to a ``clk_core`` edge reached the set-valid flag (``u_config_cdc.active_valid``)
       through logic alone, so the flag could settle late and apart from the acknowledge that shares its clear.
     - low
     - The flag and the acknowledge take the reset from ``u_config_cdc.u_core_reset_sync``, and the core takes no
       set while it shows the reset.
     - ``make reset-crossings``, ``make test-reset-crossings``, ``reset_core``, ``reset_reg``
   * - C3
     - The restart's core state took ``core_rst_n`` as a synchronous clear. An assertion close to E1 could give
       each of its three bits its next or its reset value, and from ``CORE_RUN`` the mix can read as
       ``CORE_CUT``, which counts the frames of a plain core reset in ``DROPPED``.
     - low
     - The state takes the reset from ``u_restart.core_reset_seen``.
     - reading only
   * - C4
     - The frame number was cleared by ``core_rst_n`` at E1, and the merge's registered clear sampled the same
       assertion. Close to E1 some bits of the number could clear while the clear missed the edge, and the merge
       then pushed a Frame End with a partly cleared number.
     - low
     - The number is cleared at E4 by ``u_merge.number_clear``, a register of ``u_restart.core_reset_seen``, at
       the edge at which the merge's registered clear, another register of it, stops the merge's pushes.
     - ``reset_core`` (every Frame End must repeat its Frame Start's number), reading
   * - C5
     - ``flush_seen`` was cleared by ``ppi_rst_n``. A PPI reset close to an edge during a flush could clear it
       apart from the state and count the cut frame a second time.
     - low
     - ``flush_seen`` has no reset.
     - ``reset_ppi`` (PPI reset during a restart that a core reset started), reading
   * - C6
     - ``output_frame_end`` was cleared by ``ppi_rst_n``. Close to P1 it could clear while ``ppi_request_hs`` did
       not, and the PHY took a Frame End that ``FRAMES`` and the Gray count of Frame Ends missed.
     - low
     - ``output_frame_end`` has no reset and loads with ``ppi_data``.
     - ``reset_ppi``, reading
   * - C7
     - In the RTL that was first reviewed, ``u_restart.core_reset_seen`` was a single flop of ``core_rst_n`` that
       fed the state, the cut count, the frame number and the merge's clear. Its settling time was a cycle less
       the logic behind it, and a late settling could let the state leave ``CORE_ENTER`` while the count missed
       the cut.
     - low
     - ``core_reset_seen`` is the output of a two-flop synchronizer (``u_restart.u_core_reset_sync``). The state
       and the count act one edge later, at E3, and the frame number with the merge at E4 (C8).
     - reading only
   * - C8
     - Found when the windows were derived again after the change of C7. ``hold`` took the assertion directly
       and cleared the merge's count of frames in flight two edges later, while the cut count followed the
       synchronizer. If ``hold`` took an assertion close to E1 at E1 and the synchronizer's first stage took it
       at E2, the merge was cleared at E3 and the count read at E4. A core reset during a restart that a PPI
       reset started then left the cut uncounted where a reset one edge later counts it. ``DROPPED`` and
       ``STATUS`` bit 5 agreed.
     - low
     - ``hold`` takes a core reset from ``u_restart.core_reset_seen`` alone, like the cut count, and the frame
       number is cleared by its own register of it (``u_merge.number_clear``). The count and ``hold`` act at
       E3, the merge and the frame number at E4, and a late synchronizer moves all of them together. The
       slices still clear from the pin's edge through ``slice_rst_n`` (see C9).
     - reading, the phase steps of ``reset_core`` in zero-delay simulation, ``make reset-crossings``
   * - C9
     - Found by a second independent reading of the changes of C7 and C8 (below). With ``hold`` following the
       synchronizer, a core reset that spans no ``clk_core`` edge released ``slice_rst_n`` for one edge between
       the reset's end and the synchronized copy, and a runt pulse inside the window of E1 could raise
       ``link_run`` for a cycle. Nothing was seen at the ports.
     - low
     - ``u_restart.core_reset_registered``, a register of ``core_rst_n``, joins the clear of ``core_request``,
       ``link_run`` and the slice resets, and covers the edge between the reset's release and
       ``core_reset_seen``.
     - reading, the idle 0.4 ns core reset of ``reset_core``, ``make reset-crossings``

Before the changes of items C7 and C8, the release was read by a reviewer who had no part in it and was given only
the interface specification, the specification and the RTL diff. The reading found the following, and the change
of item C7 answers item 2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Finding
     - Severity
     - Disposition
     - Covered by
   * - 1
     - The frame number was cleared one edge before the merge, so a Frame End pushed in the merge's last cycle
       could carry 0.
     - medium
     - Fixed by the change of item C7 and kept by that of C8. The number is cleared with the merge, now at E4.
       In the RTL that was read, the merge's push register took the registered clear in the cycle in which the
       number was 0, so the case needed the late settling of item 2.
     - ``reset_core``, reading
   * - 2
     - ``core_reset_seen`` was a single flop that sampled the assertion and fanned out to the state, the count
       and the merge.
     - low
     - Fixed by the change of item C7.
     - reading only
   * - 3
     - A PPI reset close to P1 can clear ``ppi_upper_valid`` one edge before ``ppi_request_hs``, and the PHY
       takes a word of the cut packet with ``ppi_upper_valid`` at 0000.
     - low
     - Stands. The packet is cut in every case and the lanes stay in step. ``ppi_upper_valid`` keeps its reset so
       that it is known after a reset, as the four-state run requires. The interface specification states the
       outcome.
     - reading only, ``make four-state``
   * - 4
     - The commit's acknowledge cannot fall during a core reset alone.
     - low
     - Closed in release 2.3. ``COMMIT`` reads 0 once the register side sees the acknowledge, and the register
       side now copies the shadow set at the edge after a ``COMMIT`` whenever the core can take no set, so a
       ``COMMIT`` written during a core reset soon after a take commits the set as written. Releases 1.2 to 2.2
       copied it only after the reset, so shadow writes made after the ``COMMIT`` reached the set.
     - bench run ``frames`` (its ``commit_handshake`` part, which fails on release 2.2's RTL)
   * - 5
     - The window in which a core reset and a register reset count as together was given for one order only.
     - low
     - The interface specification gives both orders, and the specification derives them.
     - reading only (every run's power-up passes through the two together)
   * - 6
     - Which frames a core reset counts during a restart that a PPI reset started was unclear.
     - low
     - Stated: the PPI reset's count, every frame accepted at least one ``clk_core`` cycle before the reset whose
       Frame End the PHY has not taken. With the count at E3, the merge's count already holds every such frame,
       so the latency exception that the reading proposed does not arise.
     - ``reset_core`` (both frames in flight, ``DROPPED`` rises by 2 after the window)
   * - 7
     - The merge pushes after a core reset, and the interface specification did not say so.
     - low
     - Stated. The last word that reaches the packet FIFO is the one decided in the cycle from E2 to E3. A word
       decided from E3 to E4 is not pushed, because the merge's registered clear is already low. Every word
       pushed was taken from the slices before they clear their outputs at E3.
     - ``reset_core``, reading
   * - 8
     - ``flush_seen`` without a reset stands.
     - none
     - Agreed. Every split of the state, ``frame_open`` and ``flush_seen`` counts the cut frame once or not at all.
     - ``reset_ppi``, reading
   * - 9
     - ``output_frame_end`` without a reset stands, provided that ``start_burst`` and ``advance`` hold no
       ``ppi_rst_n``.
     - none
     - Agreed. The reset-crossing check would list ``output_frame_end`` if they did, and it lists no PPI-side flop.
     - ``make reset-crossings``
   * - 10
     - The two views of the core reset in one domain meet only in ``pix_ready``.
     - none
     - Agreed. They are now the restart's and the configuration crossing's synchronizers, which can differ by one
       edge, and they still meet only in ``pix_ready``.
     - reading only
   * - 11
     - Windows checked against the change.
     - none
     - Derived again for the changes of items C7 and C8, which leave these bounds as they were. The core learns
       of a PPI reset within one ``clk_ppi`` and three ``clk_core`` cycles, and a core reset counts the cut from
       two ``clk_core`` cycles before then. The PPI side starts its flush one ``clk_ppi`` edge after it sees the
       core's request, so that bound is one ``clk_core`` and four ``clk_ppi`` cycles, or three when the
       synchronizer settles in its first cycle.
     - ``reset_core`` and ``reset_ppi`` (steps on both sides of 6.892 ns and 11.780 ns)
   * - 12
     - The specification said that the state, the merge and the count act at one edge.
     - low
     - Corrected. The state, ``hold`` and the count act at E3, the merge and the frame number are cleared at E4,
       and the count reads the merge's count before the clear.
     - reading only
   * - 13
     - The code analysis used "old and reset codes" and did not cover ``PPI_RUN``.
     - low
     - Corrected. It uses the next and reset codes with the state encoding. A third PPI state arises only where
       the next state is ``PPI_FLUSH`` or ``PPI_DONE``, and from ``PPI_RUN`` only once the core's request has
       arrived.
     - reading only
   * - 14
     - A single flop behind logic was said to settle as long as a synchronizer's first stage.
     - low
     - Corrected. It has less time. ``core_reset_seen`` is now a synchronizer's output, and the remaining
       single-flop paths stand because every flop that a reset clears has the same exposure. No MTBF figure is
       given.
     - reading only
   * - 15
     - A wholly cleared frame number could still be pushed.
     - medium
     - Fixed with item 1.
     - ``reset_core``, reading
   * - 16
     - The list of differences from release 1.1 missed the window for the register reset first and the
       ``COMMIT`` readback, and the release of ``u_config_cdc.u_core_reset_sync`` is exactly two edges.
     - low
     - Corrected. The specification lists five differences, and both synchronizers of ``core_rst_n`` release
       exactly two edges after it.
     - reading only
   * - 17
     - The promise that a reset close to an edge acts as one edge earlier or later needs every sampling flop to
       settle, and fails for items 2 and 3 and for the slice resets.
     - low
     - Corrected. The promise is stated under that condition, with the one case that differs, item 3. C8 was a
       second until its fix. The slice resets one edge apart change nothing at the ports, because the restart
       releases all four at one edge.
     - reading only
   * - 18
     - The rows for a core reset together with a register reset, and during a restart that a PPI reset started,
       were unclear.
     - low
     - Corrected with items 5 and 6.
     - reading only

After the changes of items C7 and C8, a second reviewer who had no part in the release read the change made after
the first reading, with the first reading's findings, the release's RTL diff and both versions of the two files
that changed. The reading walked the edges for an assertion just before and just after an edge, for a split between
the direct samplers and the synchronizer, and for the shortest pulse.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Finding
     - Severity
     - Disposition
     - Covered by
   * - 1
     - Finding 1 of the first reading: the frame number and the merge now clear at one edge for every phase of
       the pin, and a Frame End decided in the merge's last cycle carries its own number.
     - none
     - Fixed by C8.
     - ``reset_core`` (the packet checker holds every Frame End to its Frame Start's number), reading
   * - 2
     - Finding 2 of the first reading: the state, the cut count, ``hold``, the merge's clear and
       ``number_clear`` take one synchronizer output, so none can split from another.
     - none
     - Fixed by C7.
     - reading only
   * - 3
     - A core reset shorter than a ``clk_core`` cycle let the slices out of reset for one edge.
     - low
     - Fixed, C9.
     - reading, ``reset_core``
   * - 4
     - A runt reset inside the window of E1 could raise ``link_run`` for one cycle.
     - low
     - Fixed, C9.
     - reading only
   * - 5
     - The merge runs two cycles while the slices are in reset, and its last word reaches the packet FIFO up
       to four ``clk_core`` cycles after the pin falls.
     - low
     - Stands. The slices show no report and no segment data in reset, and the interface specification states
       when the merge's last word is written.
     - ``reset_core``, reading
   * - 6
     - Two synchronizers of ``core_rst_n`` (the restart's and the configuration crossing's) can differ by one
       edge on assertion.
     - none
     - Stands. They meet only through ``pix_ready``, which the restart keeps low for longer than the lag.
     - reading only
   * - 7
     - The windows between a PPI reset and a core reset's count moved with the synchronizer.
     - low
     - Derived again in the interface specification (4.668 ns with the bench's clocks).
     - ``reset_core`` phase steps
   * - 8
     - The comment on ``u_restart.u_core_reset_sync`` said that the state, the frame number and the count act at
       one edge.
     - low
     - Corrected in the RTL.
     - reading only
   * - 9
     - If the pixel input sees an assertion at E2 and the synchronizer at E1, a frame accepted between them is
       not counted by a core reset during a restart that a PPI reset started.
     - low
     - Stands. The outcome is that of a reset one edge later, which the interface specification allows for an
       assertion close to an edge.
     - reading only
   * - 10
     - The count cannot be taken twice, it is read before any PPI-side reaction reaches the core, no flop outside
       a reset takes that reset in its data, and power-up unknowns clear by the fourth edge.
     - none
     - Checked.
     - reading, ``make reset-crossings``

The change of item C9, made for items 3 and 4 of this reading, was first signed off without a further independent
reading. For release 1.3 a third reviewer who had no part in the release read it, given only the interface
specification, the specification and the change's RTL diff (``spine_restart.sv``). The reading walked every case of
the seven flops that sample the assertion taking it at E1 or one edge late, for runt and longer pulses, in a small
cycle model of the old and new clear logic (512 cases for each release edge): the old logic released the slices or
dropped the request before ``hold`` in 192 of them, the new logic in none. Release 1.3 changes no function of the
spine, so a fault found here would be listed in the README and left for a functional release. None was found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Finding
     - Severity
     - Disposition
     - Covered by
   * - 1
     - The change closes the gaps of a short reset. Before it, every reset that spans no ``clk_core`` edge
       released the slices for one cycle at E3, and with a late synchronizer the request fell and ``link_run``
       rose at E3.
     - none
     - Agreed. This is item C9.
     - the reading's cycle model, the idle 0.4 ns core reset of ``reset_core``
   * - 2
     - The slice reset registers need both new terms. With a late synchronizer, ``core_reset_registered``
       covers E3 and ``core_reset_seen`` covers E4, before ``hold``. Leaving out either releases the slices in 64
       of 512 cases. The specification named only ``core_reset_registered``.
     - documentation
     - Corrected in the specification. The RTL comment is left as released, since release 1.3 does not touch
       the spine's RTL.
     - the reading's cycle model
   * - 3
     - "A register of the reset's own edge" describes a copy of the reset level one cycle late, not an edge.
     - documentation
     - Corrected in the specification. The RTL label stays as released (see item 2).
     - reading only
   * - 4
     - The synchronizer's comment says that the merge is cleared "through hold", while the specification says
       that its registered clear is a register of ``core_reset_seen``.
     - documentation
     - Both are partly right. The merge's registered clear (``u_merge.rst_n``) registers ``core_reset_seen``
       and ``hold`` together, so it falls at E3, an edge after ``core_reset_seen`` rises, and stays low while
       ``hold`` is set.
       The specification now says so. The RTL comment stays as released.
     - reading of ``spine_merge.sv``
   * - 5
     - ``core_reset_registered`` samples the asynchronous assertion, yet it is not in the specification's list of
       single-flop paths. Each of its loads also takes ``core_rst_n`` directly, which still holds them at E2, so
       a late value cannot reach any state.
     - documentation
     - Added to the list with that reason.
     - reading, ``make reset-crossings`` (its next state is constant in reset, so the check excepts it)
   * - 6
     - ``core_reset_registered`` has the same clock and data as the first stage of ``u_core_reset_sync``, and a
       synthesis that merged them would make the synchronizer stage drive logic.
     - weakness
     - Not seen. Synthesis keeps every register by name, and release 1.2's and 1.3's routed netlists hold
       ``u_restart.core_reset_registered``, ``u_restart.u_core_reset_sync.meta`` and ``.q`` as three flops.
     - a search of the routed netlists, the sign-off crossings check
   * - 7
     - The interface specification gives no minimum low time for the reset pins, while the specification says
       that a reset works however short. A pulse below the reset synchronizer's minimum clear width can leave
       its output metastable, so that some flops take the reset and the restart's state does not. The new
       register then holds the false request for two cycles where one was held before.
     - weakness
     - Closed in release 2.2. The synchronizer's flop was characterized at transistor level, and the interface
       specification now asks for each reset pin to stay low for at least 250 ps, twice the 112.6 ps that the
       flop's clear needs at the slow corner with the pulse's narrowing on the way (the specification's Minimum
       reset low time section). It holds for every release, since each synchronizer uses the same flop.
     - reading; ``make flop-characterize``, ``make reset-pulse-paths``, the bench's short reset pulses
       (``+then=reset_pulse_core``, ``_ppi``, ``_reg``)

The reading did not cover the RTL of the synchronizers, the state machine or the merge beyond the points above, nor
a core reset that arrives as a restart that the PPI side started is ending.

Compact derivative review
-------------------------

The compact derivative lays release 1.3's RTL out again in 15% less area (the specification's Compact derivative
section). A reviewer with no part in the plan was given only the specification's targets, that section and the
record of release 1.0's top routing, and worked the cases below through it by hand from the kit's LEF files. One
further item (R11) came from reading the plan against the layouts before the final runs. The plan was corrected for
every item before the final layout, and R1, R6 and R7 got the runs named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The plan accepted the released port budgets if every port's flat slack was non-negative. That does not show
       that each side keeps within its share. A group with 60% outside could run 700 ps outside and 330 ps inside,
       pass flat with +51 ps, and then miss by 33 ps once the slice is closed to the 444 ps its budget allows.
     - serious
     - The acceptance test is the budget table's two margins for every port in every instance, in setup and hold:
       the top's (budgeted outside share against the flat outside delay) and the slice's (inside share against the
       slice's own path). The budget table already computes both, and the plan now says so.
     - ``make compact-budget-check`` on the derivative's flat timing, ``constraints/budget_compact.rst``
   * - R2
     - The top's drop was scaled by the average bump count of both rails (64 to 52). The limit holds per rail, and
       VDD goes from 32 bumps to 24, so each carries 1.33 times the current: about 0.71%, not 0.65%.
     - minor
     - Scaled per rail in the plan. With the band of R11 the top has 21 VDD bumps, 1.52 times the current each,
       about 0.81%, still inside the 2.0% share.
     - the top's sign-off IR check on each rail
   * - R3
     - The slice's drop was scaled by the whole slice area (1.22). The SRAMs and halos do not shrink, so the rows of
       logic shrink by 1.37, and 0.27% becomes about 0.37%.
     - minor
     - Scaled by the rows in the plan. Still inside the 1.0% share.
     - the slice's sign-off IR check
   * - R4
     - Seven M9 straps fit across 148.24 um, three for VDD and four for VSS, so neither outer line-buffer column has
       a VDD strap above it, and its far edge lies at least 31 um from VDD.
     - note
     - Stated in the plan. The bump array stays at its pitch.
     - the top's sign-off IR check on VDD
   * - R5
     - The plan said that the free tracks across a channel depend on its width alone. The released record itself
       gives 608 at the mouth and 603 above the crossing, since the straps' positions count too.
     - minor
     - The plan counts the tracks on the derivative's floorplan instead.
     - ``scripts/mouth_report.py`` on the compact top (``runs/compact.rst``)
   * - R6
     - 372 nets against 603 free tracks understates the load: the record's layer counts exceed its net counts by 6
       to 11%, so about 413 crossings meet 452 tracks that detailed routing can fill (91%), and release 1.0's
       trials moved between 0 and 38 edges over capacity.
     - note
     - The top's first global route is to end with no edge over capacity before detailed routing. Trial E did; the
       released top ends with 5 edges one track over, at the crossing's corners, and routes without a violation.
       Listed as open in the README.
     - the compact top's global route (``runs/compact.rst``, trials A to H)
   * - R7
     - The plan had no routing check for the slice. The same nets in 18% less area would take release 1.0's worst
       gcell of 93% to about 103%.
     - note
     - Run the slice's global route at the new outline and require no overflow.
     - the compact slice's global route (``runs/compact.rst``)
   * - R8
     - M7 over the slices is 10.2% narrower and 8.6% shorter, not 10% in each direction, and runs vertically only.
     - minor
     - Corrected.
     - none needed
   * - R9
     - The upper slices' clock pins lie 14.7 um farther from the clock entry than the lower ones, more than a
       channel's width.
     - minor
     - Corrected. The skew effect is a few picoseconds.
     - the sign-off skew and port-skew checks, ``make compact-flat-timing``
   * - R10
     - Small slips: the logic below the FIFO is 88 um tall, not 90. Release 1.3's utilization on the stated basis is
       54%, not 53%. The cells add up to 2,873 um2. The FIFO's 18 um counts from the core's edge.
     - minor
     - Corrected.
     - ``make compact-check-floorplan-slice`` (FIFO origin)
   * - R11
     - The plan grew the north band to 31 um to keep release 1.0's band density of 43.5%. That figure is from the
       layout before release 1.0's routing fix. Its final placed top holds 979 um2 in the band (22.0%), so the band
       needs no more height.
     - minor
     - The band keeps its 28 um, and the top is 46,058 um2.
     - ``scripts/mouth_report.py`` on both placed tops

Cases that passed: the slice's rows, sites and area (497 rows, 1,240 sites, 8,985 um2); the line-buffer column in
the core (129.24 um in 132.03 um, the gaps under the halos); the strips across the slice (16 + 2 + 16.72 + 2 + 9.36
+ 2 + 16.72 = 64.80 um); the 107 segment pins between 1.0 and 36.2 um; the 65 west pins at 1.584 um over 101.4 um;
the top's outline and aspect against the goals; the mouth's position; the four placements, which put every segment
port on the channel between the rows and every spine-facing edge on the central channel; the IR arithmetic; and
143 + 240 = 383 ps of insertion against the 600 ps cap.

Release 2.1 review
------------------

Release 2.1 changes the slice's running length sum so that it writes one entry a pixel (the specification's Release
2.1 running length sum section). A reviewer with no part in the design was given only the specification, the
interface specification and that section, worked the cases below through it with small cycle models of the unit as
described, and reported only what a case could show. No finding was serious. The section and the RTL were changed
for every item before the layout, and each item has the run named that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A bank gate drives 16 entry gates, about 38 fF. As the smallest gate (ICGx1) it takes about 262 ps with a
       540 ps transition at the slow corner, over the kit's 320 ps limit, and the section derived no insertion for
       flops behind two gates. An entry flop whose clock comes after its bank bus falls (the last entry of a bank at
       the step to the next bank) would store 0, and ``rc_sum`` would stay high until the next frame start.
     - minor
     - The flow sizes every gate to ICGx4 at low threshold ahead of the tree, as for the released gates (about 91
       ps here). The section now says so, places the entry flops one gate deeper, and names hold on the bank-bus and
       ``s4_length`` paths at the fast corner as read in the layout's timing.
     - the slice's sign-off checks (clocks, electrical, slack), ``make release21-flat-timing``
   * - V2
     - The read path was put at 0.6 ns, without clock to output, setup, uncertainty and OCV, and at 25 ps a level,
       below the kit's delay for the cell. Recomputed, it is about 0.81 ns.
     - minor
     - Restated at 0.81 ns with its terms, and a fallback that reads the next entry ahead into a register. The
       routed path measured 936 ps with +101.9 ps of slack at the slow corner, so the fallback was not needed.
     - the slice's sign-off slack check, ``make release21-flat-timing``, a timer session on the routed slice
       (``runs/release_2_1.rst``)
   * - V3
     - The proof plan did not say how deep a check must reach. No entry is read before 257 valid pixels after a
       frame start, and a swap of the two leaf-side select bits first shows at the frame's 321st pixel, so a shorter
       bound proves nothing about the storage. An undecided proof was not called a failure.
     - minor
     - The section states the depth, plants the difference in the read, and takes an undecided proof as not a
       pass, with the cycle-by-cycle comparison as the evidence.
     - ``make ratesum-compare`` and ``make ratesum-compare-planted`` (``runs/release_2_1.rst``)
   * - V4
     - With ``scan_mode`` as the test enable of both gate levels, the write decoders' faults (about 50 cells) are
       not observed by scan. A stuck decoded line writes a second entry at every pass, and ``rc_sum`` keeps the error
       until the next frame start.
     - note
     - Stated in the section and listed as open, as for release 2.0's 16 gate enables. The interface specification
       has ``scan_mode`` open every clock gate.
     - listed in the README
   * - V5
     - The power estimate left out the unit's other 28 flops, the idle entry gates' latches, the gates' larger clock
       pins, both select polarities and the bank buses' D pins, about 0.1 to 0.15 mW a slice.
     - note
     - Added. The slice is expected at about 10.45 mW and the block at about 45.8 mW.
     - the sign-off power checks, ``make release21-power``
   * - V6
     - Banks by ``position[7:4]`` cut across the read tree, whose first levels choose by ``position[7:4]``, so each
       of its subtrees took one entry from every bank, and either the bank clocks and buses or the leaf wires would
       span the whole array.
     - note
     - Banks by ``position[3:0]`` and entries by ``position[7:4]``, so each bank is one subtree of the read. The
       function and the tree are unchanged, and the bank bus now changes bank at every pixel.
     - the RTL of release 2.1 (``eco/release_2_1.patch``), and the slice's placement (``runs/release_2_1.rst``)
   * - V7
     - The toggle analysis named the lowest differing bit of the next position where it meant the highest.
     - note
     - Corrected.
     - none needed
   * - V8
     - The 2,873 um2 base was quoted from release 1.3's record.
     - note
     - Release 2.0's final DEF holds the same 2,873 um2 of cells and taps (2,831 and 43), 66.4% of the core with
       the SRAMs, now quoted from it.
     - ``make release21-check-targets`` (68.0% on release 2.1)

Cases that passed: frame starts at positions 0, 1, 127, 128 and 255, after a full window and after a short frame;
runs of 1, 2 and 40 invalid cycles in the fill and after it; the first subtraction at the frame's 257th valid pixel,
of the frame start's own length; a frame start with a full window before it; a core reset in mid-line followed by a
frame start; the difference after a reset without a frame start, outside the slice's input rule; scan shift and
capture through both gate levels and the return to function; glitch-free gating and the sign-off gating checks; the
read tree's select and output toggles (about 48 and 18 a pixel); the rate loop; and the area arithmetic.
