Bayeux-CSITX specification
==========================

Bayeux-CSITX compresses the RAW10 Bayer output of a stacked image sensor's readout and sends it over a four-lane CSI-2 link through a 64-bit PPI. The readout delivers each 8,192-pixel line as four column quarters of 2,048 pixels, one pixel per core cycle per quarter. At 3.6 Gpixel/s this sets the core clock to 900 MHz (1.111 ns). Four identical encoder slices code one quarter each. A central spine feeds the slices, runs the rate control, merges the four coded segments of a line into one long packet and drives the PHY.

The kit is ASAP7. You will find the ports and registers in the Interface specification, and the review findings with their tests in the Design review record.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
   * - slice (hardened, four instances u_slice0 to u_slice3)
     - csitx_slice
     - input registers, line buffer (three SRAMs), predictor, quantizer, context store, Golomb-Rice coder, running length sum, bit packer, coded-line FIFO (one SRAM), line reports
   * - csitx (top)
     - csitx
     - pixel input, rate controller, segment merge, packet FIFO, packetizer, register block, reset and configuration crossings

The design's size is the measured one. With ``CONTEXTS`` at its largest allowed value of 128, a slice holds about 12,040 cells after synthesis and 14,166 placed in release 1.3, 336 spare and tie cells among them (13,595 in releases 1.0 to 1.2), and the spine about 17,473 placed from release 1.2, 528 spare and tie cells among them (16,729 in release 1.1 and 16,494 in release 1.0), so the assembled block holds about 74,137 placed cells with 16 SRAMs. The plan estimated about 22,000 cells a slice and 102,000 in all. The slice's logic is what the specification asks for, and nothing is added to reach the estimate (the trial synthesis record in ``runs/``).

Each slice contains four ``fakeram_256x64`` macros (``u_linebuf0`` to ``u_linebuf2`` and ``u_fifo``), used through the ``sram_256x64`` wrapper. Clock gates, synchronizers and reset synchronizers are used only through ``clock_gate``, ``sync_bit`` and ``reset_sync``.

Pixel input
-----------

Pixels arrive on ``pix_data`` with ``pix_valid``. Quarter *k* occupies bits 10k+9 to 10k and goes to slice *k*. ``pix_line_start`` marks the first pixel of a line and ``pix_frame_start`` the first pixel of a frame, together with ``pix_line_start``. ``pix_frame_end`` marks the last pixel of a frame. Every line has exactly 2,048 valid pixels per quarter. ``pix_valid`` can be low in any cycle, and the coded output never depends on such gaps.

The readout must keep these rules:

* A frame starts only in a cycle in which ``pix_ready`` is high.
* A frame ends with ``pix_frame_end`` before the next ``pix_frame_start``, and the next frame starts at least 16 cycles after it. This lets the last rate-control decisions of a frame settle before the next frame starts.
* A frame has at least one line.

A frame whose start is accepted is coded to its end, even if ``pix_ready`` falls during it. Pixels outside an accepted frame are discarded.

Within a slice, *x* is the column within the quarter (0 to 2,047), *y* the line within the frame, and *n* the pixel's index within the frame, counted over the slice's own pixels (n = 2048y + x). *X* is the input pixel and *R* the reconstructed value that both the encoder and the decoder hold.

Prediction
----------

The neighbours are the reconstructed values of the same colour:

* a = R(x-2, y), b = R(x, y-2), c = R(x-2, y-2), d = R(x+2, y-2)

Where a neighbour lies outside the frame or the quarter, a substitute is used, in this order:

#. For y of 2 or more: c = b when x < 2, and d = b when x > 2045.
#. a = b when x < 2 and y is 2 or more. a = 512 when x < 2 and y < 2.
#. For y < 2: b = c = d = a.

The median edge predictor gives P:

* P = min(a, b) when c >= max(a, b)
* P = max(a, b) when c <= min(a, b)
* P = a + b - c otherwise

P always lies in 0 to 1,023.

Context
-------

The gradients g1 = d - b, g2 = b - c and g3 = c - a select one of ``CONTEXTS`` contexts. Each gradient's magnitude is quantized into levels:

.. list-table::
   :header-rows: 1

   * - Function
     - Level 0
     - Level 1
     - Level 2
     - Level 3
     - Levels 4 to 7
   * - Q2
     - \|g\| < 16
     - otherwise
     -
     -
     -
   * - Q4
     - \|g\| < 4
     - \|g\| < 16
     - \|g\| < 64
     - otherwise
     -
   * - Q8
     - \|g\| < 2
     - \|g\| < 4
     - \|g\| < 8
     - \|g\| < 16
     - \|g\| < 32, < 64, < 128, otherwise

.. list-table::
   :header-rows: 1

   * - CONTEXTS
     - Context index
   * - 32
     - 8 Q4(g1) + 2 Q4(g2) + Q2(g3)
   * - 64
     - 16 Q4(g1) + 4 Q4(g2) + Q4(g3)
   * - 128
     - 16 Q8(g1) + 4 Q4(g2) + Q4(g3)

The block is built with ``CONTEXTS`` = 128.

A context entry holds the accumulated magnitude A (16 bits) and the count N (7 bits). Every entry is set to A = 16, N = 1 at each frame start. The Golomb-Rice parameter k of a pixel is taken from the entry as it stands before the pixel's own update: k is the smallest value from 0 to 11 with N x 2^k >= A, and 11 when there is none.

Quantization and reconstruction
-------------------------------

The step is s = 2^t, with the step exponent t from 0 to 7. t = 0 is lossless. The residual is e = X - P, and the quantized residual is

* q = e when t = 0
* q = sign(e) x ((\|e\| + 2^(t-1)) >> t) when t > 0

The reconstructed value is R = clamp(P + q x 2^t, 0, 1023). It differs from X by at most s/2.

After coding, the context entry is updated: A' = A + \|q\| and N' = N + 1. When N' reaches 64, the entry becomes A = A' >> 1 and N = 32, otherwise A = A' and N = N'. A never exceeds 65,472, so 16 bits suffice.

Golomb-Rice code
----------------

The residual is mapped to M = 2q for q >= 0 and M = -2q - 1 for q < 0, so M lies in 0 to 2,046. With u = M >> k:

* For u < 20 the code is u zero bits, a one bit and the k low bits of M, most significant first. Its length is u + 1 + k, at most 31 bits.
* Otherwise the code is an escape: 20 zero bits, a one bit and M in 11 bits, 32 bits in all.

The code length L of a pixel is the number of bits written, from 1 to 32. An uncoded pixel has L = 0.

Packer and segments
-------------------

Codes are packed most significant bit first into 64-bit words (bit 63 is the first bit of a word). The bits of one line of one slice form its segment. At the end of the line the last word is padded with zero bits, so a segment is a whole number of words, from 0 to 256. Each word goes into the slice's coded-line FIFO, a 256-word SRAM.

When the last word of a segment has been written, the slice pushes a line report onto its report queue, which holds four reports:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - length
     - 9
     - words in the segment
   * - first
     - 12
     - column of the first uncoded pixel, 2,048 when every pixel was coded
   * - line
     - 12
     - y
   * - frame
     - 2
     - frame count modulo 4, 1 for the first frame after a reset, the same in all slices
   * - frame end
     - 1
     - the line is the last of its frame
   * - step
     - 3
     - t in force for pixel x = 0 of the line

``seg_report_pop`` is never high in two consecutive cycles, since the next report is shown from the second edge after a pop.

Truncation and dropped lines
----------------------------

The pipeline never stalls, so a full FIFO is met by not coding. The slice decides in S2, for every pixel, whether it is coded:

* A line is dropped when, as its pixel x = 0 enters S2, the reports in the queue and the lines still to report add up to four. A dropped line gets no segment and no report.
* A line is truncated at the first pixel that enters S2 while fewer than six FIFO words are free (256 minus the words written and not yet read out). Six words hold every code that the pixels in S3 to S7, the packer's remainder, the pixel itself and the final padding can still add.
* Every pixel of a dropped line, and every pixel of a truncated line from the first uncoded one on, is uncoded.

Report queues fill and drain together, so all four slices drop the same lines. A line truncated at x = 0 has a segment of zero words, the only way a segment can be empty.

An uncoded pixel is reconstructed as its prediction (R = P, q = 0), updates no context, and adds no bits and L = 0. It still enters the line buffer and the running length sum. The descriptor gives the first uncoded pixel of each segment, and the line numbers show a dropped line, so a decoder stays in step with the encoder. The merge sets the sticky status bits for truncation and dropped lines. It flags a dropped line when a report's line number skips or its frame opens past line 0 or past a whole frame, when it closes a frame without its last line, and when it finishes, 63 idle cycles after its input ended, a frame that sent no report.

Rate control
------------

Each slice sends the running sum S of the code lengths of its last 256 pixels with every pixel, from S4:

* S(n) = L(n-255) + ... + L(n), where lengths before the frame's first pixel count as 0. S lies in 0 to 8,192.

The rate controller in the spine keeps, for each slice, the step exponent t and a hold-off count H. At the frame start (as the frame's first pixel enters the spine) it sets t = t_min and H = 0 and sends t_min to the slice to apply from n = 0. For each pixel n of the slice, in order:

#. If H > 0, H is decremented and nothing else changes.
#. Otherwise, if S(n) > budget and t < 7, t is incremented and H = hold-off.
#. Otherwise, if S(n) < lower and t > t_min, t is decremented and H = hold-off.

A change made at pixel n applies from pixel n + 10 of the same frame, so the next change can come no earlier than hold-off + 1 pixels after it. A change whose pixel lies beyond the end of the frame is dropped. The hold-off is at least 16, so at most one change is pending in a slice.

The offset of 10 follows from the loop. Pixel n's length is formed in S4, two stages after its S2. Pixel n + 10 enters S2 at the earliest ten cycles after pixel n did, that is eight cycles after pixel n's S4. The sum leaves the slice through its output register, crosses to the spine's input register, the controller's decision register and the spine's output register, and enters the slice's input register. The loop takes six cycles and must take at most eight, which an assertion checks. Because the update carries the pixel index from which it applies (``rc_apply``), gaps in ``pix_valid`` never move it.

``rc_tag`` carries n mod 4096 of the pixel whose sum is on ``rc_sum``, and ``rc_apply`` the n mod 4096 from which ``rc_step`` applies. The frame's t_min comes with ``rc_apply`` = 0 in the cycle in which the frame-start beat is on the slice's pixel inputs, or in the next.

A decoder repeats every decision, because it sees the same code lengths and the descriptor carries the settings in force. The FIFO level plays no part in the step, because it depends on PHY stalls that a decoder cannot see. Truncation alone protects the FIFO.

The settings are the budget (default 1,216 bits, 4.75 bit/pixel), the lower threshold (default 912 bits, 3.5625 bit/pixel), the hold-off (default 64 pixels, at least 16) and t_min (default 0).

Line buffer
-----------

The line buffer holds the reconstructed rows y-1 and y-2 of the quarter, six pixels per word. Pixel 6j+i of a row lies in bits 10i+9 to 10i of word j, and bits 63 to 60 are zero. A row takes 342 words (2,048 = 341 x 6 + 2), and word 341 holds pixels 2,046 and 2,047. Word j of row y lies in SRAM j mod 3 (``u_linebuf0`` to ``u_linebuf2``) at address 114 (y mod 2) + j div 3, so the two rows take 684 of the 768 words.

Row y overwrites row y-2 word by word behind the reads. The read of word j+1 of row y-2 and the write of word j-1 of row y always fall in different SRAMs, so they can share a cycle. No SRAM ever sees two accesses in one cycle, which an assertion checks. The line buffer is not cleared at a frame start, because the first two rows of a frame use substitutes.

The kit's SRAM view gives unknown read data in a cycle without a read, so ``sram_256x64`` captures the read data in the cycle after a read and holds it until the next read. From release 1.3 the wrapper clocks the macro through a clock gate (``u_gate``) enabled by its chip enable, with ``scan_mode`` as the gate's test enable, so the macro sees a clock edge only in cycles that select it. The kit's view charges 1.345 pJ at each clock edge whether or not the macro is selected, which was 2.42 of each macro's 3.76 mW on the workload, while the line-buffer SRAMs are selected in 11% of cycles and the FIFO SRAM in 13%. A cycle without a selection does nothing in the macro either way, and the held read data does not depend on the macro's output between reads. The kit's simulation model also ORs a write into the old word, which the macro does not do, so every simulation uses the project's own model of ``fakeram_256x64`` with a plain overwrite and the same read timing.

Slice pipeline
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - input registers; b, c and d unpacked from the row-above window
   * - S1
     - median edge prediction from a, b and c; context index from g1, g2 and g3
   * - S2
     - coded or uncoded decision; residual, quantization, reconstruction and clamp; step update applied
   * - S3
     - read, update and write of the context entry; k
   * - S4
     - mapping, code word and length; running sum of the last 256 lengths
   * - S5, S6
     - bit packer into 64-bit words
   * - S7
     - coded-line FIFO write

Every stage carries a valid bit, and stages move every cycle. State (the left-neighbour registers, the contexts, the line buffer, the length history and the packer) changes only for a valid pixel.

The left neighbour a of pixel n is R of pixel n-2. It leaves S2 of pixel n-2 and enters S1 of pixel n two cycles later, so prediction, quantization and reconstruction close in two cycles. The context entry of pixel n is read, updated and written in S3 in one cycle, so pixel n+1 already sees it. The coder therefore behaves exactly like a sequential encoder.

The last pixels of a line leave the pipeline by themselves, and the packer flushes at the end of each line. Each context entry has its own clock gate, enabled for its write and at the frame start.

The coded-line FIFO SRAM is single-ported. A word from S7 is written in the cycle it arrives. The spine requests words with ``seg_pop``, and the slice reads them in cycles without a write and returns them in order on ``seg_data`` with ``seg_data_valid``. The spine has at most four requests outstanding to each slice.

Segment merge and line descriptor
---------------------------------

When all four slices hold a line report, the merge takes the four reports at once. It sends the line descriptor and then the coded words, one from each segment in turn (slice 0, 1, 2, 3), skipping segments that are finished. The line's packet payload is the descriptor followed by those words, so the word count is known before the header is sent.

.. list-table:: Line descriptor (three 64-bit words)
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 63:52
     - line number y
   * - 0
     - 51:38
     - budget
   * - 0
     - 37:24
     - lower threshold
   * - 0
     - 23:16
     - hold-off
   * - 0
     - 15:13
     - t_min
   * - 0
     - 12
     - last line of the frame
   * - 0
     - 11:0
     - step exponent at x = 0, slice 0 in bits 11:9 to slice 3 in bits 2:0
   * - 1
     - 63:0
     - segment length in words, slice 0 in bits 63:48 to slice 3 in bits 15:0
   * - 2
     - 63:0
     - first uncoded pixel, slice 0 in bits 63:48 to slice 3 in bits 15:0

The settings in the descriptor are those the frame started with. The merge keeps them for each frame in flight, and ``pix_ready`` stays low while two accepted frames are not finished in the merge, so that the table of settings never overflows. A frame is finished at its frame-end line, when a later frame's report arrives, or 63 idle merge cycles after its input ended, which covers a frame whose last lines were dropped.

The merge opens a frame with Frame Start when a report arrives and no frame is open, or when the report's frame count differs from the open frame's, after closing that frame with Frame End. It sends Frame End after the line whose report has the frame-end flag. A frame whose lines were all dropped therefore sends nothing. When the last lines of a frame are dropped, its Frame End follows once the frame's input has ended and the merge has had no report for 63 cycles, or earlier if the next frame's first report arrives. The Frame Start and Frame End data field is the frame number, which counts frames opened by the merge from 1, wraps from 65,535 to 1. It restarts at 1 after a core reset and continues across a restart that the PPI side asked for.

Packets
-------

Every line becomes one CSI-2 long packet with data type 0x30 and the virtual channel from ``CONTROL``:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0
     - data identifier: virtual channel in bits 7:6, data type in bits 5:0
   * - 1, 2
     - word count WC, least significant byte first
   * - 3
     - header ECC
   * - 4 to WC+3
     - payload: the descriptor and coded words, each word most significant byte first, then two pad bytes of 0x00
   * - WC+4, WC+5
     - CRC-16 of the payload, least significant byte first

With m 64-bit payload words, WC = 8m + 2 and the packet is 8m + 8 bytes, exactly m + 1 PPI words.

The header ECC is the CSI-2 Hamming code over D[23:0], where D[7:0] is byte 0, D[15:8] byte 1 and D[23:16] byte 2. Bits 7 and 6 of the ECC byte are zero, and bits 5 to 0 are:

.. list-table::
   :header-rows: 1

   * - Bit
     - XOR of D bits
   * - P5
     - 10 11 12 13 14 15 16 17 18 19 21 22 23
   * - P4
     - 4 5 6 7 8 9 16 17 18 19 20 22 23
   * - P3
     - 1 2 3 7 8 9 13 14 15 19 20 21 23
   * - P2
     - 0 2 3 5 6 9 11 12 15 18 20 21 22
   * - P1
     - 0 1 3 4 6 8 10 12 14 17 20 21 22 23
   * - P0
     - 0 1 2 4 5 7 10 11 13 16 20 21 22 23

The checksum is the CSI-2 CRC-16: polynomial x^16 + x^12 + x^5 + 1, seed 0xFFFF, each byte taken least significant bit first, no final inversion. It covers every payload byte, the pad bytes included. Over the ASCII bytes ``123456789`` it gives 0x6F91.

Frame Start (data type 0x00) and Frame End (0x01) are short packets of four bytes: the data identifier, the frame number least significant byte first, and the ECC.

PPI and lanes
-------------

Byte i of a PPI word (i = 0 to 7, in order of transmission) goes to lane i mod 4, in the low byte of the lane for i < 4 and the high byte for i >= 4, that is to ``ppi_data[16 (i mod 4) + 8 (i div 4) +: 8]``. A long packet fills whole words. A short packet fills bytes 0 to 3 of a word, and bytes 4 to 7 carry the spacer byte 0xFF.

Between packets within a burst the transmitter sends spacer words (0xFF in every byte), at least ``DELIMITER`` of them and more until the next packet is ready. A line packet starts only when 12 of its payload words, or all of them, wait in the packet FIFO, so a burst never runs dry. No packet's first byte is 0xFF, so the receiver finds each packet after the spacer. This is the packet delimiter of the CSI-2 transport-efficiency option.

``ppi_upper_valid`` is 1111 in every word but the last word of a burst that ends with a short packet, where it is 0000.

The transmitter raises ``ppi_request_hs`` to start a burst, with the first word on ``ppi_data``. The PHY takes a word in every cycle in which ``ppi_ready_hs`` is high, and the next word is presented in the following cycle. The transmitter lowers ``ppi_request_hs`` in the cycle after the last word of the burst is taken, and raises it again only while ``ppi_ready_hs`` is low.

In the default mode all packets of a frame form one burst, from Frame Start to Frame End. With ``CONTROL.burst_per_packet`` every packet is a burst of its own, for a receiver without the delimiter option.

Link budget and line blanking
-----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - lane capacity
     - 64 bits x 281.25 MHz = 18.0 Gbit/s
   * - line time
     - 2,048 core cycles = 2,275 ns = 640 word clocks
   * - coded payload at the budget
     - 8,192 x 4.75 = 38,912 bits = 608 words
   * - descriptor, segment padding, header and footer
     - at most 8 words
   * - packet delimiter at the default of 16
     - 16 word clocks
   * - spare per line
     - at least 8 word clocks

Lines can follow each other with no blanking in the default mode. In burst-per-packet mode each packet also costs the D-PHY exit and entry, about 360 ns (102 word clocks) at 4.5 Gbit/s per lane. A line at the budget then needs 616 + 102 = 718 word clocks, 2,552 ns or 2,297 core cycles, so the readout must leave at least 249 core cycles of blanking after each line.

The coded-line FIFO holds the segment being sent (152 words at the budget) and the start of the next line. Since the merge drains each segment at about a quarter of the link rate, slightly more than the fill rate, the peak fill stays near 152 words at the budget and leaves about 100 words for rate-control overshoot and PHY stalls.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Entry
     - Setup / hold uncertainty
   * - core
     - clk_core
     - 1.111 ns
     - south
     - 30 ps / 10 ps
   * - PPI word clock
     - clk_ppi
     - 3.555 ns
     - north
     - 100 ps / 10 ps
   * - register
     - clk_reg
     - 10.0 ns
     - north
     - 300 ps / 10 ps

The three clocks are mutually asynchronous. Each domain has an active-low reset pin (``rst_core_n``, ``rst_ppi_n``, ``rst_reg_n``), asserted asynchronously and released through ``reset_sync``. Every other flop resets synchronously, because the kit's scan flops have no asynchronous reset. Clocks run during reset. Flops that only carry data have no reset.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``scan_mode`` are 1 and every clock runs at 10 ns. ``scan_mode`` bypasses the reset synchronizers and opens the clock gates. Chains never mix clock domains, so no lockup latch is needed. A slice has two chains. The top adds one chain each for the spine's core, PPI and register domains, eleven in all on ``scan_in[10:0]`` and ``scan_out[10:0]``: chains 2k and 2k+1 belong to slice k, chain 8 to the spine's core domain, 9 to the PPI domain and 10 to the register domain.

A reset synchronizer's output (``core_rst_n``, ``ppi_rst_n``, ``reg_rst_n``) falls as soon as its pin falls, without a clock, and rises at the second edge of its own clock after the pin rises. A flop that the reset clears takes it as a synchronous clear, so it is cleared from the first edge after the pin falls. A flop that outlives a reset but must still react to it never has the reset net in its data or clock-gate enable, because an assertion within the setup or hold window of a clock edge would reach each bit of such a flop at its own time. It sees the reset through a synchronizer (``sync_bit``) instead.

In this section E0 is the last ``clk_core`` edge before ``rst_core_n`` falls, and E1, E2 and so on follow it. P1 is the first ``clk_ppi`` edge after ``rst_ppi_n`` falls. The edges assume an assertion clear of the setup and hold window of E1 or P1, and synchronizers that settle within their first cycle. A synchronizer whose first stage settles late shows its input one edge later, and so does everything that follows it.

.. list-table:: Core reset (``rst_core_n``, clock ``clk_core``)
   :header-rows: 1
   :widths: 16 84

   * - Item
     - Behaviour
   * - assertion
     - ``core_rst_n`` falls with the pin. The next table gives the edges.
   * - release
     - ``core_rst_n`` rises at the second ``clk_core`` edge after the pin rises. Its two synchronizers, ``u_restart.u_core_reset_sync`` and ``u_config_cdc.u_core_reset_sync``, follow exactly two edges later, because their input is then synchronous to their clock. The link restart keeps ``pix_ready`` low until its handshake ends.
   * - clears
     - pixel input and frame acceptance, rate controllers and the restart's core side, which enters ``CORE_REQUEST``. The slices are cleared through their reset registers, which ``hold`` then keeps low, and the merge and its fetch units through the merge's registered clear. The frame number restarts at 1.
   * - survives
     - The active set, its valid flag and the acknowledge of the commit handshake, so that a set is kept and a commit is neither lost nor taken twice. Only a core reset that meets a register reset clears them. An acknowledge that is high when the reset comes stays high until the reset ends, so the register side copies no new set before then.

       The packet FIFO's write pointer and entries, which only the restart clears, so that the PPI side never sees the pointer jump.

       The count of Frame Ends that the PHY took, and the source side of the core status crossing, which only the register reset clears, so that an event just before the reset still arrives.

.. list-table:: Core reset by edge
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Action
   * - E1
     - ``pix_ready``, the pixel input and the rate controllers are cleared, and a frame start that would be accepted at this edge is discarded. The restart raises its request to the PPI side and clears ``link_run``, and the slice reset registers fall. The first stages of both synchronizers take the reset.
   * - E2
     - Both synchronizers show the reset, the restart's as ``u_restart.core_reset_seen``. Each slice clears its input flags, and its own reset register falls.
   * - E3
     - The restart's core state enters ``CORE_REQUEST`` and ``hold`` is set. The cut count of a restart that the PPI side started is taken from the merge's count of frames in flight, which is still intact. The merge's registered clear (``u_merge.rst_n``, a register of ``core_reset_seen`` and ``hold``) falls, and ``u_merge.number_clear``, which clears the frame number, rises. The slices are cleared. The merge registers the last word that it decided, in the cycle from E2 to E3, for the packet FIFO. The configuration crossing takes no set from this edge on.
   * - E4
     - The merge, its fetch units and the frame number are cleared, and the merge's last word is written into the packet FIFO.

When the first stage of ``u_restart.u_core_reset_sync`` settles late, everything that follows its output (the state, ``hold``, the cut count, the merge and the frame number) moves one edge later together, so the count still reads the merge before it is cleared. The slices still clear from the pin's own edges.

The slice reset registers, the restart's request and ``link_run`` also take ``u_restart.core_reset_registered``, a copy of ``core_rst_n`` one ``clk_core`` cycle late. A core reset that spans no ``clk_core`` edge is released at E2, one edge before ``hold`` is set, and that copy keeps the slices and the request in reset at E3. The slice reset registers take ``core_reset_seen`` as well, which covers E4 when the synchronizer settles late and ``hold`` is set one edge later.

A slice's ``rst_core_n`` stays low for at least two ``clk_core`` edges, and ``rc_valid``, ``seg_data_valid`` and ``seg_report_valid`` are cleared from the second.

.. list-table:: PPI reset (``rst_ppi_n``, clock ``clk_ppi``)
   :header-rows: 1
   :widths: 16 84

   * - Item
     - Behaviour
   * - assertion
     - ``ppi_rst_n`` falls with the pin. ``ppi_request_hs``, ``ppi_upper_valid``, the packetizer, the FIFO's head register and the restart's PPI side are cleared at P1, and the PPI side raises its restart request at P1.
   * - release
     - at the second ``clk_ppi`` edge after the pin rises. The PPI side reads the FIFO again once the restart's handshake ends.
   * - clears
     - packetizer state, open frame, frame settings and word queue, ``ppi_request_hs`` and ``ppi_upper_valid``, the FIFO's head register and the restart's PPI side
   * - survives
     - The FIFO's read pointer and the Gray count of Frame Ends that the PHY took, which only the restart clears, so that a reset never takes back a word or a Frame End that was sent.

       The source side of the PPI status crossing, which only the register reset clears.

       The packetizer's copy of the previous cycle's flush (``flush_seen``) and the Frame End mark of the word on the PPI (``output_frame_end``). They have no reset, so that an edge close to the assertion cannot clear them apart from the state and ``ppi_request_hs`` that they are used with.

``ppi_upper_valid`` keeps its reset, so that it is known after a reset, as the four-state run requires. An assertion close to P1 can therefore clear it one edge before ``ppi_request_hs``, and the PHY then takes one more word of the cut packet with ``ppi_upper_valid`` at 0000. The packet is cut in every case and the lanes stay in step, so this stands.

.. list-table:: Register reset (``rst_reg_n``, clock ``clk_reg``)
   :header-rows: 1
   :widths: 16 84

   * - Item
     - Behaviour
   * - assertion
     - ``reg_rst_n`` falls with the pin, and ``reg_ack`` and the registers are cleared from the next edge. The core and PPI domains see the reset two or three of their own edges later, through ``u_reg_reset_core`` and ``u_reg_reset_ppi``.
   * - release
     - at the second ``clk_reg`` edge after the pin rises, and two or three edges later in the other domains
   * - clears
     - every register to its default, ``STATUS``, ``FRAMES`` and ``DROPPED``, the register side of the commit handshake, which then commits the defaults, and the target sides of both status crossings. Through its synchronizers it clears the source sides of the status crossings and, together with a core reset, the core's active set.
   * - survives
     - The holding register of the commit. It loads only while the core can take no set, so it takes the defaults at the first edge after the release, before any write can land and before the register side requests again.

       The acknowledge of each status crossing, which follows the request even in reset, so that no transfer is taken twice.

The core's set is cleared at a ``clk_core`` edge at which both ``u_config_cdc.u_core_reset_sync`` and ``u_reg_reset_core`` show their resets. With the core reset first, that needs ``u_reg_reset_core`` to show the register reset, at the second or third edge after ``rst_reg_n`` falls, before the core synchronizer releases, two edges after ``core_rst_n`` rises. With the register reset first, it needs the core synchronizer to show the core reset, at E2 or E3, before ``u_reg_reset_core`` releases, two or three edges after the register domain's release. The interface specification gives the resulting windows for both orders.

When a PPI reset starts a restart, the core learns of it at the edge at which ``u_restart.u_ppi_request_sync`` shows the PPI side's request, the second or third ``clk_core`` edge after P1. Call that edge L. The state enters ``CORE_ENTER`` at L+1 and counts the cut from ``CORE_CUT`` eight edges later. A core reset during that restart counts the cut at the edge after ``core_reset_seen`` rises, provided it rises at L or later, that is when ``rst_core_n`` falls after edge L-2. An earlier core reset sends the state to ``CORE_REQUEST`` before the core has seen the request, and the cut is not counted. The count of Frame Ends taken by the PHY reaches the merge's count of frames in flight two edges after its own synchronizer shows it, so a count taken up to three edges after L can still hold a frame whose Frame End the PHY took at P1. The PPI side sees a core reset at the second or third ``clk_ppi`` edge after E1 and counts its open frame in the first cycle of its flush, which starts one edge later.

In release 1.1 five flops that outlive a core reset had ``core_rst_n`` in their data: the core's set-valid flag, and the pending count and frame-cut flag of the core status crossing, which take the frames that a core reset cuts during a restart that the PPI side started. If ``rst_core_n`` fell within the setup or hold window of a ``clk_core`` edge during such a restart, each bit of the saturating count could settle on its own. ``DROPPED`` could then gain any count from none to more than the frames cut, and ``STATUS`` bit 5 could disagree with it. Release 1.2 takes that count from ``u_restart.core_reset_seen``, a synchronizer's output, at E3. The restart's core state and ``hold`` take the reset from the same output at the same edge, and the merge and its frame number are cleared one edge later from registers of it, so the count reads the merge's count before the clear however the assertion falls. The set-valid flag and the acknowledge take the reset from a synchronizer of their own, and the core takes no set while it shows the reset.

At the ports, release 1.2 differs from release 1.1 as follows. The interface specification gives the windows.

* The merge is cleared two ``clk_core`` cycles later, so it can push up to two more words into the packet FIFO, which the PPI side sends or completes like any other before it sees the restart.
* A core reset during a restart that a PPI reset started counts the cut from two ``clk_core`` cycles before the core learns of the PPI reset, where release 1.1 counted it only from that time. The count now holds every frame accepted before the reset, where release 1.1 missed a frame accepted in the last two cycles.
* A core reset and a register reset count as together in windows that have moved by two ``clk_core`` cycles with the core reset first and by three with the register reset first.
* An acknowledge of the commit handshake that is high when a core reset comes stays high through the reset. ``COMMIT`` then reads 0 during the reset, and a ``COMMIT`` written then copies the shadow registers only after the reset, until release 2.3 copies them at once. In release 1.1 the acknowledge was cleared at once, so the register side usually missed it, ``COMMIT`` read 1 and the same set was taken again after the reset.
* ``ID`` reads 0x43535803.

The reset-crossing check (``scripts/reset_crossings.py``) reads the synthesized netlist. It follows each reset synchronizer's output forward through logic alone and lists every flop whose data or clock-gate enable the reset reaches, unless the flop is on the reset's clock and its next state is constant while the reset is asserted. That exception covers the two synchronizers of ``core_rst_n`` in the core domain. On release 1.1's netlist the check lists the five flops named above. On release 1.2's synthesized and routed netlists it lists only the first stages of ``u_reg_reset_core`` and ``u_reg_reset_ppi``, which are synchronizers. It does not cover:

* a path through a flop that the reset clears, the second-order case below,
* the inside of the slices, which the top reads as black boxes. Every slice input comes from a flop of the spine, and a slice sees only its registered reset ``slice_rst_n``.
* metastability, glitches and the timing of the asynchronous assertion. Recovery and removal at the reset synchronizers are timed in sign-off, and the sign-off crossings check covers the crossings between clocks.

In the second-order case a flop that the reset clears samples the assertion at the first edge, and a flop outside the reset takes its output one edge later. Where several such paths meet in one flop, an assertion close to the edge can reach some of them at E1 and the others at E2, which gives a state that no reset time gives. Release 1.2 removes these meetings:

* The restart's core state has three bits, and in release 1.1 a mix of its next and reset codes could read as ``CORE_CUT`` and count the frames of a plain core reset. The state, ``hold``, the cut count and the frame number now take the reset from ``u_restart.core_reset_seen``, the output of a two-flop synchronizer, so no single flop that samples the assertion fans out to them.
* ``hold`` takes a core reset from ``u_restart.core_reset_seen`` alone, like the cut count. If it took the assertion directly, an assertion close to E1 could set it at E1 while the synchronizer showed the reset an edge late, and the merge would be cleared before the count read it.
* The frame number is cleared at E4 by ``u_merge.number_clear``, and the merge's pushes stop at the same edge by its registered clear. Both are registers of ``core_reset_seen``, so they never take it at different edges, and a Frame Start or Frame End is never pushed with a frame number that is partly or wholly cleared.
* ``flush_seen`` has no reset, so a PPI reset during a flush cannot clear it apart from the state and count the cut frame twice.
* ``output_frame_end`` has no reset, so ``FRAMES`` and the Gray count of Frame Ends agree with ``ppi_request_hs``, which the PHY sees.

The paths that remain start at a single flop that the reset clears, whose either value gives a state that a reset one edge earlier or later also gives:

* the pixel input's frame-start flops into the configuration crossing's take, where either outcome loads the pending set, which the next accepted frame takes anyway,
* ``ppi_request_hs`` into the Gray count of Frame Ends, the same flop that drives the PHY,
* the slice reset registers, which can put two slices into reset one edge apart, while the restart holds every slice in reset and releases all four at one edge,
* the shadow registers into the holding register of the commit, which loads again from the defaults at the first edge after the release,
* ``u_restart.core_reset_registered`` into the request, ``link_run`` and the slice reset registers, each of which also takes ``core_rst_n`` directly, so that a late value at E1 is masked at E2.

Such a flop has a cycle of its clock, less the logic behind it, to settle when it samples the assertion inside its window. That is less than a synchronizer's first stage has. It is the same exposure as every flop that a reset clears, because the kit's scan flops have no asynchronous clear, so these paths stand. No MTBF figure is given for them.

The restart's PPI state has three bits as well, in the binary code that synthesis keeps, and its reset code is that of ``PPI_PENDING`` (001). An assertion close to an edge gives each bit its next or its reset value. A third state arises only where the next state is ``PPI_FLUSH`` (010) or ``PPI_DONE`` (100), and it is ``PPI_RUN``, ``PPI_CLEAR`` or ``PPI_SETTLE`` for one cycle. From ``PPI_RUN``, the usual state at a PPI reset, the next state is ``PPI_FLUSH`` only once the core's request has arrived. Both ``PPI_FLUSH`` and ``PPI_DONE`` therefore lie inside a restart, while the core holds the merge in reset, so a read of the FIFO or a clear of the Gray count in that cycle is undone when the restart clears both before the PPI side reads again.

Link restart
------------

The packet FIFO, the merge, the packetizer and the slices' FIFOs and reports restart together through a handshake, so that a reset of either side alone, however short above the pins' minimum low time of 250 ps, never leaves stale words in the link:

#. The core side enters restart when ``rst_core_n`` is asserted or when the PPI side requests it. In restart, the slices are held in reset, the merge and the FIFO's write pointer are cleared, ``pix_ready`` is low and pixels are discarded. The core side raises its restart request to the PPI side.
#. A reset of the PPI domain ends any burst at once and raises the PPI side's own request, which the core side answers by entering restart.
#. When the PPI side sees the core's request, it stops reading the FIFO. If a frame is open, it counts the frame as cut at once. If a packet is open, it completes it at the length its header promised, with payload bytes of 0x00 and the inverted CRC, so that the CRC cannot match, and sets ``STATUS.packet_cut``. If a frame is open, it sends Frame End. It then clears its read pointer and answers with done.
#. The core side drops its request when it sees done, and the PPI side drops done when it sees the request fall. The core side leaves restart when it sees done fall. Both pointers are then zero.

The core side discards pixels until the next accepted ``pix_frame_start``. A restart that the PPI side asked for counts in ``DROPPED`` every accepted frame whose Frame End the PHY has not taken, and sets ``STATUS.frame_cut``. The merge keeps that count: the frames not yet retired, an open frame that is retired but whose Frame End is still to be pushed, and the Frame Ends pushed into the packet FIFO that the PHY has not yet taken. The PPI side counts the Frame Ends that the PHY takes in a two-bit Gray count, which the core synchronizes. Like the FIFO pointers, that count is cleared only in the restart, so a PPI reset never takes back a Frame End that was sent. A frame whose lines were all dropped sends nothing and leaves the count when the merge retires it. Frames of a line or two whose lines are cut short can leave several Frame Ends in the packet FIFO. A frame that sends a Frame End takes at least five of the FIFO's 16 entries (its Frame Start, the three descriptor words of a line packet cut at x = 0, and its Frame End), so at most three wait there and one more in the packetizer. With the two frames that the merge may hold and an open frame retired but not yet closed, the count stays at seven or below, and assertions in the merge check it. A core reset erases the core's record, so then only the frame that the PPI side had open, and closes with its restart Frame End, is counted. A frame whose Frame Start had not reached the PHY is then discarded without a count. A core reset that meets a restart the PPI side asked for, before the core has counted the cut, counts it at E3 from ``u_restart.core_reset_seen``, one edge before the merge is cleared, so it reads the merge's count as it stood. The count is then the one the restart alone would take: every frame accepted before the reset whose Frame End the PHY has not taken, a frame whose Frame Start never reached the PHY included.

Status events cross to the register domain by a toggle handshake in ``spine_event_cdc``. Its source side is cleared by the register domain's reset, synchronized into the source domain, and not by the source domain's own reset, so an event launched or gathered just before a core or PPI reset still arrives. A register reset clears the counters anyway. For the same reason the three resets are asserted together at power-up.

A reset of the register domain alone returns the registers to their defaults, commits the defaults and leaves the other domains running. Because ``CONTROL.enable`` defaults to 0, ``pix_ready`` then falls and no new frame starts until software enables the block again. A frame in progress is completed.

Configuration
-------------

Software writes the shadow registers (``CONTROL`` bits other than ``enable``, ``BUDGET``, ``LOWER``, ``RATE`` and ``DELIMITER``) and then writes ``COMMIT``. The register block copies the shadow set into a holding register and requests the core to take it. The core takes the whole set at the next accepted frame start, and the settings that the PPI side needs (virtual channel, burst mode and delimiter) travel with that frame's Frame Start through the packet FIFO. Every frame therefore uses one consistent set. ``COMMIT`` reads 1 until the register side sees that the core has taken the set, up to four ``clk_reg`` cycles after the take, and a ``COMMIT`` written while it reads 1 is ignored.

The core keeps its set through a core reset, since the set's flops have no reset, and a commit pending at the reset is taken at the first accepted frame start after it. The core side of the handshake sees the core reset through a synchronizer and takes no set while it shows the reset. An acknowledge that is high when the reset comes stays high until the reset ends. A ``COMMIT`` written meanwhile still copies the shadow registers at the next ``clk_reg`` edge, since the core can take no set while its acknowledge is high, and its request follows once the handshake is idle after the reset. Only a core reset that meets a register reset, seen in the core domain through a synchronizer, clears the set. The register block then commits its defaults, and the core takes them at once, before ``pix_ready`` rises. The register block also resends its set whenever the core shows none. ``enable`` takes effect through a synchronizer without a commit.

Floorplan
---------

The die is about twice as tall as wide. Slices sit in mirrored pairs on either side of a central vertical channel: ``u_slice0`` (MY) and ``u_slice1`` (R0) at the bottom near the ``clk_core`` entry, ``u_slice2`` (R180) and ``u_slice3`` (MX) at the top. The upper row is mirrored about the x axis as well, so that the north edge of every slice faces the channel between the rows. The channel between the columns and the channel between the rows are each at most 10 um wide. The spine fills both channels and a band across the north edge. Pixel pins lie on the south edge, and the PPI, register and scan pins on the north edge.

In a slice, the three line-buffer SRAMs stand in a column along the outer edge with their pins facing the logic, and the FIFO SRAM sits beside the spine-facing edge at the north end. Every slice port faces the spine. The segment port (``seg_``, 107 pins) lies on the north edge on M5, beside the FIFO, and faces the merge in the channel between the rows. All other ports lie on the spine-facing edge on M4, from south to north scan, rate control, pixels, reset and clock, so that every slice's clock pin lies beside the channel between the rows. The slice routes on M1 to M6 and has its supply pins on M6. The top routes signals up to M7 and crosses the slices only on M7. The top grid has straps on M7, M8 and M9, and power enters on M9 from a bump array.

The outline follows from the measured slice. With 128 contexts, the placed slice holds 5,557 um2 of cells, taps and SRAMs, of which the four SRAMs take 2,809 um2. At 53% utilization the slice core needs 10,485 um2, which at 1:2 gives 72.414 x 144.72 um. The rows keep 1.08 um from each edge, so the slice is 74.574 x 146.88 um. The column of three line-buffer SRAMs (3 x 42.0 um plus two gaps) fits its height.

.. list-table:: Die
   :header-rows: 1

   * - Dimension
     - Derivation
     - Value
   * - width
     - two slices, the 10 um central channel and a 2.16 um margin on each side
     - 163.468 um
   * - height
     - two slices, the 10 um channel between the rows, the 28 um north band and a 2.16 um margin at each end
     - 336.08 um
   * - aspect
     - height over width
     - 2.06

The merge sits where the channels cross, between the four segment ports, and the pixel input and the rate controllers sit in the central channel next to the slice ports. The north band holds the packetizer, the packet FIFO, the register block and the crossings. Only the merged stream, the settings and the register traffic run between the crossing and the band. An earlier floorplan put every slice port on the spine-facing edge and the merge in the band, and its global route overflowed at the mouth of the upper channel into the band (the design review record, third review).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - clock insertion, top (pin to slice clock pin)
     - 300 ps
   * - clock insertion, slice (clock pin to every flop and SRAM)
     - 250 ps
   * - margin to the 600 ps cap
     - 50 ps
   * - core skew across both levels
     - 100 ps
   * - static IR drop, top / slice
     - 2.0% / 1.0%
   * - SLVT share
     - at most 35% of cells

The partition constraint set is one SDC for all four slices. It sets the clock latency at the slice's clock pin to the top's insertion, the uncertainty, and port budgets that give 60% of the period outside the slice and 40% inside. It is rebudgeted once from flat timing of the assembled block with extracted parasitics of both levels, and a table records each port's budget against its worst flat slack in each instance, before and after.

Compact derivative
------------------

The compact derivative is the same design in 15% less area. Its RTL is release 1.3's, with the same function, clocks, ports and targets, and both levels are laid out again by the released scripts with the settings of ``flow/compact.mk``. Release 1.3 keeps its own outline and stays buildable beside it. The derivative's area goals are at most 9,000 um2 for the slice and 46,700 um2 for the assembled block, with the block's height between 1.9 and 2.2 times its width.

Slice outline
~~~~~~~~~~~~~

The outline follows from release 1.3's routed slice, which holds 2,873 um2 of standard cells (2,716 um2 of logic and spare cells, 49 um2 of clock tree, 55 um2 of hold buffers and 53 um2 of taps) and 2,809 um2 of SRAMs, 5,682 um2 in all. At 65% of the slice's area these need 8,742 um2.

The height is set by the column of line buffers. Three SRAMs of 42.0 um with the released gaps of 1.62 um take 129.24 um, and the rows keep 1.08 um from each edge, so the column fits any slice of 131.40 um or more. The slice is 497 rows tall (134.19 um, 2.79 um over the column) and 1,240 sites wide (66.96 um), which gives 8,985 um2. Its core is 64.80 x 132.03 um (8,555 um2), so the released cells fill 66.4% of it.

.. list-table:: Slice outline
   :header-rows: 1

   * - Dimension
     - Derivation
     - Release 1.3
     - Compact
   * - height
     - the line-buffer column (3 x 42.0 + 2 x 1.62 um) and two 1.08 um margins, rounded up to whole rows, plus the room that the block's area leaves
     - 146.88 um
     - 134.19 um
   * - width
     - what the area goal leaves at that height, in whole sites
     - 74.574 um
     - 66.96 um
   * - area
     - width times height
     - 10,953 um2
     - 8,985 um2
   * - utilization
     - release 1.3's routed cells, taps and SRAMs over the core
     - 54%
     - 66%

A wider and shorter slice, with the third line buffer moved beside the FIFO, is needed only below 131.4 um of height. It would put a line buffer between the packer and the FIFO, so it was not taken.

SRAMs in the slice
~~~~~~~~~~~~~~~~~~

The SRAMs keep the released arrangement, because the data flow is unchanged. The line buffers stand in one column on the east (outer) edge, R0, with their pins facing west into the logic, since the line buffer unit reads and writes all three in every cycle and the predictor takes the two previous rows from them. The FIFO stands R0 at the north end, 18 um in from the core's spine-facing edge (19.08 um from the slice's), so that the packer writes it from the logic below and its read data leaves through the segment port above it. Rows stop 2 um short of every SRAM, and a soft keep-out of 4 um in front of each SRAM's pins keeps global placement out of the pin channel.

Across the slice this leaves, from west to east, a strip of 16 um of rows beside the spine-facing edge, the FIFO (16.72 um) over the north 42 um, a strip of 9.36 um of rows between the FIFO's halo and the column's, and the column (16.72 um). Below the FIFO the logic spans 46.08 um from the west rows to the column's halo over 88 um of height. Every row segment gets tap cells at both of its ends, because the kit's end cap is its tap cell, so the narrow strip is tapped too.

Pins
~~~~

Every slice port faces the spine, as in release 1.0. The segment port (107 pins) lies on the north edge on M5, from 1.0 um beside the spine-facing corner, at every sixth M5 track clear of the M5 straps, and ends 36.2 um from that corner, so it fits the narrower edge unchanged. The other 65 ports lie on the spine-facing (west) edge on M4, from south to north scan, rate control, pixels, reset and clock, now at a pitch of 1.584 um (release 1.3: 1.728 um). Placing every port on the central (west) edge instead would bring the segment port to the central channel, where release 1.0's top overflowed at the mouth of the band, so the north edge stays.

Top outline
~~~~~~~~~~~

.. list-table:: Top outline
   :header-rows: 1

   * - Dimension
     - Derivation
     - Release 1.3
     - Compact
   * - width
     - two slices, the 10 um central channel and a 2.16 um margin on each side
     - 163.468 um
     - 148.24 um
   * - height
     - two slices, the 10 um channel between the rows, the 28 um north band and a 2.16 um margin at each end
     - 336.08 um
     - 310.70 um
   * - area
     - width times height
     - 54,938 um2
     - 46,058 um2
   * - aspect
     - height over width
     - 2.06
     - 2.10

The band keeps its 28 um. Release 1.0's placed top holds 979 um2 of cells in its band (22.0% of 4,453 um2), because the merge sits at the crossing, so the 15.2 um narrower band (143.92 x 28 um, 4,030 um2) holds them at about 24%. The spine as a whole holds 2,898 um2 of cells in release 1.3 (logic and spares 2,699, clock tree 36, hold buffers 80, taps 83), which fill 32.4% of the core beside the slices (8,950 um2) and about 36% of it in the compact top (8,153 um2).

Both channels stay at most 10 um. The channels carry the same nets as in release 1.3, since the netlist is the same and the segment ports keep their place against the channel between the rows. The free vertical tracks across the central channel follow from its width and from where the supply straps fall in it, so they are counted on the derivative's floorplan rather than carried over. Release 1.3's busiest line, just above the crossing, had 372 nets against 603 free tracks. The margin is thin there, since a net can cross on more than one layer and the router keeps a quarter of each layer for detailed routing, so the top's first global route must end with no edge over capacity before the top is routed in detail. Over the slices the top may use M7, which runs vertically only, over a slice 10.2% narrower and 8.6% shorter.

Power grid
~~~~~~~~~~

Both levels keep the released grid. In the slice, M1 and M2 rails follow the rows at 0.54 um, pairs of M5 straps (0.12 um) and M6 straps (0.288 um) run at a 5.4 um pitch, and the M6 straps are the slice's supply pins. In the top, the spine's rows get the same M1 to M6 pattern, with the M6 straps shifted so that one pair lies in the middle of the channel between the rows (at the compact height two pairs would fall in it and take about a dozen of the horizontal tracks that the segment ports' wires need). M7 straps run at 10.8 um in the channels and the band and at 5.4 um over the slices, M8 straps (1.6 um) at 10 um, and M9 straps (1.6 um) at the 40 um bump pitch, VDD and VSS half a pitch apart, with 16 um pads.

The drop shares stay 1.0% for the slice and 2.0% for the top, from the 3% of each rail. The slice's current is the same in 18% less area, but the SRAMs and their halos keep their size, so the rows of logic shrink by a factor of 1.37 (from about 7,100 to 5,200 um2), and release 1.3's 0.27% becomes about 0.37% if the logic sets it. The limit holds for each rail. Seven M9 straps fit across the compact top, three for VDD and four for VSS, and seven rows of each rail fit its height, so VDD has 21 bumps where release 1.3 has 32 and VSS 28 where it has 32. Each VDD bump then carries 1.52 times the current, and release 1.3's 0.53% becomes about 0.81%. Both stay well inside their shares. The scaling leaves out where the bumps fall: both outer M9 straps are VSS, so the outer line-buffer columns have no VDD strap above them and draw their current along M8 over at least 31 um. The sign-off IR run on each rail covers this.

Clock
~~~~~

``clk_core`` enters at the centre of the south edge and runs up the central channel to the four slice clock pins, which lie at the north end of each slice's spine-facing edge beside the channel between the rows. The lower slices' clock pins lie about 134 um above the entry (release 1.3: 147 um), and the upper slices' pins 14.7 um farther, the row channel and twice a pin's inset from the slice's edge (release 1.3: 14.1 um). The partition constraints assume 143 ps of insertion at the slice pins (release 1.3 measured 112.7 to 112.9 ps). Inside the slice the farthest flop or SRAM is at most 66 um across and 133 um along the slice from its clock pin, against 75 and 145 um in release 1.3, so release 1.3's 240 ps from the slice pin to its latest SRAM is an upper bound. Insertion across both levels then stays about 400 ps, under the 600 ps cap.

Port budgets and spares
~~~~~~~~~~~~~~~~~~~~~~~

The released partition constraints (``constraints/slice.sdc``) are tried unchanged first, with a budget table from the derivative's flat timing on all four instances. Flat slack alone would not show that each side keeps within its share, so the table gives every port in every instance two margins, in setup and in hold: the top's (the port's budgeted outside share against the flat outside delay) and the slice's (the inside share against the slice's own path). If every margin is non-negative, the set holds for the derivative. Otherwise the derivative gets a set of its own, rebudgeted once from its flat timing, and the released set stays as it is. The released set left the top's hold margin of ``rc_sum`` at -7 ps in the lower slices, so the derivative has its own set, ``constraints/slice_compact.sdc``. That set misses the rule of one rebudget. It was rebudgeted twice: a first change moved the -min delay of ``rc_sum`` alone and was laid out, and it was replaced after that layout left the top's hold margin of ``seg_step`` at -2 ps in ``u_slice1``. The second, which stands, keeps the released shares and moves the -min delay of every group that lay within 15 ps of an end of its hold window to the middle of that window (``constraints/budget_compact_before.rst`` and ``budget_compact_after.rst``). After it the top's side of ``seg_step`` still fell 2 ps short in ``u_slice0`` and ``u_slice2``, and the top's ECO stage gives each of the twelve ``seg_step`` nets one buffer after the slice pin, which brings every margin to zero or above. The set has not changed since the second rebudget. Spare cells are placed as in releases 1.2 and 1.3: 2% of the slice's cells by the context store, the coder and the packer, and 2.5% of the top's in the band and the channels, each level's on its routed layout ahead of its ECO rounds.

Release 2.1 running length sum
------------------------------

Release 2.1 is the next release of the compact derivative. It changes one unit, the running length sum (``slice_ratesum``, instance ``u_ratesum``), so that it draws less power with the same function, and lays the compact slice out again in release 2.0's outline, pins and configuration. Release 2.0's routed top and its partition constraints (``constraints/slice_compact.sdc``) stay as they are. The power goals are at most 11.3 mW for the slice and 49.2 mW for the assembled block on the workload, against release 2.0's 12.823 mW and 55.300 mW.

Why
~~~

Release 2.0's power breakdown of the slice (the slice's sign-off power run, grouped by ``scripts/power_breakdown.py``) gives ``u_ratesum`` 2.256 mW of 12.823 mW (2.084 mW internal, 0.171 mW switching) and the clock tree 1.502 mW (0.964 mW of it the switching of the clock nets). Release 2.0's unit holds the last 256 lengths in a shift register of 1,536 flops behind 16 clock gates enabled by ``s4_valid``: at every valid pixel every one of the 1,536 flops sees a clock edge and takes its neighbour's value, while only the oldest entry is read. The clock pins of those flops and the gated clock nets that reach them carry most of that power.

Storage and pointer
~~~~~~~~~~~~~~~~~~~

The 256 lengths are held in place, one entry of six flops each, and a write pointer ``position`` (8 bits) names the entry of the next valid pixel. At a cycle with ``s4_valid``:

* the entry at ``position`` takes ``s4_length`` and ``position`` steps by one, from 255 back to 0;
* before that edge, the same entry holds the length of the valid pixel 256 valid pixels earlier, since the last 256 valid pixels wrote each entry once. That entry is the one that leaves the window, so ``leaving`` is ``entry[position]`` while ``window_full`` is set, and 0 otherwise, as in release 2.0.

``rc_sum``, ``rc_valid``, ``rc_tag`` and ``window_full`` keep release 2.0's registers and equations unchanged, so the slice's ports see the same values in the same cycles and the eight-cycle rate loop is untouched. After n valid pixels, entry (``position`` - 1 - i) mod 256 holds what release 2.0's ``history[i]`` holds, for every i below n and 256.

The entries are arranged as 16 banks of 16 entries: entry 16e + b is entry e of bank b, so ``position[3:0]`` names the bank and ``position[7:4]`` the entry in it. Each bank is then one subtree of the read below, whose first four levels choose by ``position[7:4]``, so a bank's flops, gates and the first levels of its read can be placed together.

Clock gates
~~~~~~~~~~~

The gates stay behind the clock-gate wrapper (``clock_gate``), each with ``scan_mode`` as its test enable, in two levels:

* 16 bank gates on ``clk``, bank b's enabled by ``s4_valid`` and ``position[3:0]`` = b;
* 256 entry gates, 16 on each bank's gated clock, entry e's enabled by ``position[7:4]`` = e. The 16 decoded lines of ``position[7:4]`` are shared by all banks;
* each entry's six flops on its entry gate.

At a cycle with ``s4_valid``, the 16 bank gates see the edge and one passes it, that bank's 16 entry gates see it and one passes it, and six entry flops take the length. ``position``, ``rc_sum``, ``rc_tag``, ``window_full`` and ``rc_valid`` see every edge of ``clk`` as in release 2.0 (``rc_valid`` takes ``s4_valid`` at every cycle; the others hold without ``s4_valid``). At a cycle without ``s4_valid``, the bank gates see the edge, none passes, and no entry flop sees an edge. In release 2.0 the same valid cycle clocks 16 gates and 1,536 flops.

Each bank's entries take their data from a bank bus, the length ANDed with the bank's decoded ``position[3:0]``, so only the bank being written and the bank written before it see their buses change, about 50 of their 192 D pins at a pixel. An entry flop with its clock stopped still draws power when its D pin toggles, and a length broadcast to all 1,536 D pins would toggle about half of them at every pixel. The written entry's gate is only enabled in its own bank, whose bus carries the length then, so the entry takes the same value as with a plain broadcast.

The flow sizes every clock gate to the tree's own gate (ICGx4, low threshold) ahead of the tree, as it does for the released gates. A bank gate drives 16 entry gates, about 38 fF, in about 91 ps at the slow corner, and an entry gate its six flops in about 50 ps. The entry flops therefore sit one gate deeper in the tree than release 2.0's history flops, and the tree builder balances them against the ungated registers. Their paths from ``s4_length`` and the bank buses launch on the ungated clock and are captured behind two gates, so hold at the fast corner is read on them in the layout's timing and repaired there. An entry that kept a wrong value would leave ``rc_sum`` off until the next frame start.

Read
~~~~

A 256-way read whose select moves at every pixel can cost more than the shift register saves, if every level of the multiplexer switches at every pixel. The read is an eight-level tree of two-way multiplexers, six bits wide, with the slowest select bit at the leaves: the first level chooses between entries i and i + 128 by ``position[7]``, the next between those results by ``position[6]``, and so on, and the last level chooses by ``position[0]``. Bit k of ``position`` changes every 2^k pixels and drives the 6 x 2^k multiplexers of its level, so the select pins see 48 toggles a pixel on average, whatever the bit (8 levels x 6 bits). A toggling select changes a multiplexer's output only where its two inputs differ. The value written at a pixel reaches the tree only along the path of its own entry, and that path is selected from the leaves up to the level of the highest bit in which the next ``position`` differs, which is the last level in half the pixels. So about 50 nodes of the tree change at a pixel in all, where the order with ``position[0]`` at the leaves would switch the 768 leaf multiplexers' selects and about half their 768 outputs at every pixel. Synthesis may map the levels to other cells, so the breakdown of the routed slice is the measure.

The read path starts at the entry flops, whose clock comes through two gates, and at ``position``, whose bit 7 drives 768 selects through a buffer tree, passes the eight levels, the subtraction of ``leaving`` and the addition of the length, and ends at ``rc_sum``. At the slow corner this is expected at about 0.81 ns of the 1.111 ns period: about 80 ps clock to output, 150 ps for the select tree, 240 ps for eight levels at about 30 ps each, 250 ps for the two adds, 55 ps of setup and uncertainty and 35 ps of OCV. The layout's worst paths are the measure. If the path does not close, a six-bit register can take the entry at the next read position ahead of time (``position`` + 1 after a valid pixel), which takes the tree out of the path to ``rc_sum``, since that entry is never written in the cycle in which it is read ahead.

Frame start, gaps, wrap, reset and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Frame start: ``position`` does not change beyond its usual step. ``window_full`` clears as in release 2.0, so ``leaving`` is 0 until 256 valid pixels of the new frame, the frame start's included, have written every entry once; the first entry then read is the frame start's own, at whatever ``position`` the frame began.
* A cycle without ``s4_valid``: nothing is written, ``position`` holds, and ``rc_valid`` falls as in release 2.0. A run of invalid cycles therefore does not move the window.
* Wrap: ``position`` steps from 255 to 0 and the entries are read and written in the same order.
* Reset (``rst_n`` low at an edge, the slice's synchronized core reset as in release 2.0): ``position`` clears to 0 with ``rc_sum``, ``rc_tag``, ``rc_valid`` and ``window_full``. The entries are not cleared, as release 2.0's history is not; an entry written during the reset is read only after being written again. Any write during the reset lands in an entry that the next frame overwrites before ``window_full`` can rise.
* Scan: the 1,536 entry flops, ``position`` and the other registers become scan flops in the slice's chains like every other flop. With ``scan_mode`` high both gate levels pass every edge, so shift moves every chain as in release 2.0, and capture loads each entry from its bank bus. The gates' enables are then not observed, so a stuck-at fault in the write decoders (about 50 cells) is not found by scan, as for release 2.0's 16 gate enables.

One case differs from release 2.0 at the unit's ports. If valid pixels follow a reset without a frame start, release 2.0 sets ``window_full`` after 255 of them, one pixel early, and its 256th pixel subtracts ``history[255]``, a length from before the reset; the new unit subtracts ``entry[255]``, another length from before the reset. Neither is a length of the window. The slice never sees this in the block, because the spine's pixel input passes pixels only from an accepted frame start on, after a core reset as after every frame end, and the slice's pipeline keeps their order. The proof and the comparison of the two units below therefore take the slice's input rule that the first valid pixel after a reset is a frame start.

Proof that the function is unchanged
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new unit is compared with release 2.0's unit by the equivalence checker in its sequential mode from reset, both wrapped in the same harness that holds ``s4_valid`` low until the first frame start after a reset. No entry is read before 257 valid pixels after a frame start, so a bounded result says nothing about the storage below that depth, and a difference in the read order may show only later (a swap of the two leaf-side select bits shows first at the frame's 321st pixel). An undecided proof is not a pass. A simulation therefore compares the two units cycle by cycle over more than a million cycles, with frame starts at every value of ``position``, runs of invalid cycles and resets in mid-line, and a difference planted in the new unit's read is shown to fail it. Both levels' final netlists are then proved equal to release 2.1's RTL, and the twelve bench runs, the four-state run and scan shift run as for release 2.0.

Expected power, cells and area
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.0's breakdown: the unit's 2.084 mW of internal power is about 1.36 uW for each of its 1,536 flops at the workload's pixel rate. Clocking 6 of them a pixel, 32 gates (each counted as one and a half flops) and ``position`` leaves about 0.1 mW. The 28 flops of ``rc_sum``, ``rc_tag``, ``rc_valid`` and ``window_full`` add about 0.04 mW, and the read tree (both select polarities), the decoders, the idle entry gates' latches and the bank buses about 0.1 mW more. The unit's switching power falls with the data that no longer moves through the shift register. The clock tree's share below the unit's 16 gates, about 1,536 of the slice's clock sinks, becomes a tree of 16 bank gates and one active bank at a time, about 0.5 mW less. The slice is then expected at about 10.45 mW, inside its 11.3 mW goal, and the block at about 45.8 mW (the spine's 4.0 mW and four slices), inside 49.2 mW.

Cells: the 1,536 scan flops stay. 272 gates replace 16 (ICGx4 after sizing, 0.306 um2 each, about 78 um2 more), the read tree takes about 1,530 two-way multiplexers' worth of cells (about 135 um2 as 0.087 um2 AOI22 cells), and the decoders and bank buses about 130 cells more. The shift register's flop-to-flop paths go, while the bank buses may take some hold buffers. Release 2.0's routed slice holds 2,873 um2 of cells and taps besides its 2,809 um2 of SRAMs (its final DEF), 66.4% of the 64.80 x 132.03 um core. The cells grow by about 240 um2, which puts the core at about 69%, in the same outline.

Release 2.2 resets
------------------

Release 2.2 is the next release of the compact derivative. It changes neither the function nor a layout: both levels are release 2.1's routed layouts, and their netlists are proved equal to release 2.2's RTL. It builds the reset synchronizer's test bypass in RTL, gives each reset pin a minimum low time from a transistor-level characterization of the synchronizer's flop, and gives the MTBF of every synchronizer.

Test bypass
~~~~~~~~~~~

Up to release 2.1 the bypass in ``reset_sync`` was the expression ``scan_mode ? rst_n_async : stage2_n``. Synthesis of release 1.3's and 2.1's sources builds the copies of the core and register resets each as one OA222 with the multiplexer's consensus term, ``(~scan_mode | rst_n_async) & (scan_mode | stage2_n) & (rst_n_async | stage2_n)``. With ``scan_mode`` at 0 the term changes nothing, but the sign-off crossing check follows it as a path of the raw reset into every flop that the core reset clears. The compact top's floorplan therefore found each such gate by its nets and rebuilt it as an AO22 (``CSITX_PLAIN_RESET_BYPASS`` in ``flow/compact.mk``), and any later layout of the top depended on that netlist edit.

Release 2.2's ``reset_sync`` instantiates the bypass as kit cells, as it already instantiates its two flops: an INVx1 (``u_select``) makes the inverse of ``scan_mode``, and an AO22x2 (``u_bypass``) gives ``rst_n = (scan_mode & rst_n_async) | (~scan_mode & stage2_n)``. ``rst_n_async`` enters only at A2, in the product with A1 = ``scan_mode``. In the AO22's first stage (an AOI22) A1 at 0 turns off the nMOS in series with A2's and turns on the pMOS in parallel with A2's, so neither network depends on A2, and the output follows ``stage2_n`` through B1 = 1 and B2 alone. The cell has no consensus term for synthesis to add, and synthesis keeps instantiated cells as they are.

The AO22 is the gate that the released top's floorplan built on the same nets, with synthesis' inverter of ``scan_mode``, so release 2.1's routed top already has this structure, and the equivalence checker proves its netlist equal to release 2.2's RTL. Release 2.2's top, synthesized afresh and placed without the rebuild, passes the sign-off crossing check, while release 2.1's RTL taken the same way, whose synthesis again gives both OA222 gates, fails it on ``rst_core_n`` (``make release22-bypass-check``). Releases 2.0 and 2.1 keep the rebuild in their builds, so they still build as released.

Minimum reset low time
~~~~~~~~~~~~~~~~~~~~~~

A reset pin drives the clear pin (RESETN) of its synchronizer's first stage and the set pin (SETN) of the second, both ``DFFASRHQNx1_ASAP7_75t_R``, whose Liberty gives no minimum pulse width on either pin. A pulse shorter than the flop needs can leave a stage half cleared or set, so the synchronizer's output could glitch or stay high while some of the domain's flops see the reset.

The flop was simulated at transistor level with the kit's models and cell netlist (``make flop-characterize``, ``runs/release_2_2.rst``), each input driven by a BUFx2 as the block's buffers drive it. A low pulse was placed at six phases of the 1.111 ns clock, with each initial state and data value, and its width stepped by 5 ps and then 1 ps. A width passes when the flop's output reaches and holds the cleared or set level until the next rising edge. The worst phase is a pulse that ends just before a rising edge, since the output must finish its change before that edge:

.. list-table:: Shortest low pulse at the flop's pin
   :header-rows: 1

   * - Corner
     - RESETN
     - SETN
   * - SS 0.63 V 100 C
     - 106.1 ps
     - 76.8 ps
   * - TT 0.70 V 25 C
     - 65.1 ps
     - 45.6 ps
   * - FF 0.77 V 0 C
     - 43.0 ps
     - 29.3 ps

On the routed top each pin reaches both flops through its buffers with a fall that is up to 6.5 ps slower than the rise at the slow corner (``rst_core_n``; 2.5 ps for ``rst_ppi_n`` and 2.0 ps for ``rst_reg_n``), so the pulse narrows by that much on the way (``make reset-pulse-paths``). The pin therefore needs 112.6 ps at the slow corner. The characterization covers no process variation, supply noise or aging, and drives the pins with slews close to the layout's (32 to 43 ps at SS), so a factor of two is kept as margin: every reset pin must stay low for at least 250 ps. That is 0.23 of a ``clk_core`` period, so a pulse shorter than a clock cycle still resets its domain, as the specification intends. The synchronizer then holds its output low until the second edge of its clock after the pin rises, so the domain sees the reset for at least one edge whatever the pulse's phase.

Synchronizer MTBF
~~~~~~~~~~~~~~~~~

The block has 30 synchronizers: the release of each reset synchronizer (its first stage cleared by the pin and released against its clock) and 27 ``sync_bit`` first stages, ten of them on the packet FIFO's Gray pointers. The MTBF of one is exp(t_r / tau) / (Tw x f_clk x f_data). The metastability sweep of each first stage's cell gives tau and Tw: the clock-to-output delay against the offset of the data (or of the clear's release) from the clock edge, fitted as a straight line in the logarithm of the offset near the balance point, with Tw chosen so that Tw x exp(-t_r / tau) is the window of offsets that resolve later than t_r beyond the nominal delay. Where a cell has a fit for a rising and a falling input, the larger tau and Tw are taken. t_r is the setup slack from the first stage's clock pin to the second stage's data pin on the routed top with its parasitics, which is the time beyond the nominal clock-to-output delay that the path leaves. f_clk is the destination clock, and f_data the fastest toggling that the design allows at the input: half the source clock for a Gray pointer bit, the source clock for a handshake level that a reset can cut short, and one release every two cycles for a reset pin, which the interface does not bound. The fits, the rates and the table are in the integration notes (Synchronizer MTBF), and the method and sweeps in ``runs/release_2_2.rst``.
