Release 1.2 of the spine and its test cases, as a patch on the sources of release 1.1.
Apply with patch -p1 after eco/release_1_1.patch; make does so in build/release_1_2/src.

diff -ruN a/rtl/csitx.sv b/rtl/csitx.sv
--- a/rtl/csitx.sv
+++ b/rtl/csitx.sv
@@ -106,6 +106,7 @@
   logic                core_frame_cut;
   logic [2:0]          core_frames_cut;
   logic                frame_end_taken;
+  logic                core_reset_seen;
   logic                ppi_run;
   logic                flush;
   logic                flushed;
@@ -394,7 +395,7 @@
   // Segment merge
   spine_merge u_merge (
     .clk_core(clk_core),
-    .core_rst_n(core_rst_n),
+    .core_reset_seen(core_reset_seen),
     .scan_mode(scan_mode),
     .hold(hold),
     .frame_accepted(frame_accepted),
@@ -439,6 +440,7 @@
     .frame_cut(core_frame_cut),
     .frames_cut(core_frames_cut),
     .frame_end_taken(frame_end_taken),
+    .core_reset_seen(core_reset_seen),
     .clk_ppi(clk_ppi),
     .ppi_rst_n(ppi_rst_n),
     .flushed(flushed),
diff -ruN a/rtl/spine_config_cdc.sv b/rtl/spine_config_cdc.sv
--- a/rtl/spine_config_cdc.sv
+++ b/rtl/spine_config_cdc.sv
@@ -29,6 +29,7 @@
   logic             request_seen;
   logic             acknowledge;
   logic             take;
+  logic             core_running;
 
   // Follow the handshake
   assign idle = !request && !acknowledge_seen;
@@ -99,16 +100,26 @@
     .q(valid_seen)
   );
 
+  // See the core reset through a synchronizer
+  // The set and its handshake outlive a core reset and still react to it, so they never sample its
+  // asynchronous assertion.
+  sync_bit u_core_reset_sync (
+    .clk(clk_core),
+    .rst_n(1'b1),
+    .d(core_rst_n),
+    .q(core_running)
+  );
+
   // Take the set at a frame start, or at once when the core holds none
   assign take = request_seen && !acknowledge && (!active_valid || frame_accept);
 
-  // Keep the set through a core reset
-  // Only a reset of both domains clears it, since the register side then commits its defaults.
+  // Keep the set and the handshake through a core reset
+  // Only a reset of both domains clears them, since the register side then commits its defaults.
   // A commit pending at a core reset is taken at the next accepted frame start.
   always_ff @(posedge clk_core) begin
-    if (!core_rst_n) begin
-      acknowledge <= 1'b0;
+    if (!core_running) begin
       if (!reg_running) begin
+        acknowledge <= 1'b0;
         active_valid <= 1'b0;
       end
     end else if (take) begin
diff -ruN a/rtl/spine_merge.sv b/rtl/spine_merge.sv
--- a/rtl/spine_merge.sv
+++ b/rtl/spine_merge.sv
@@ -2,7 +2,7 @@
 
 module spine_merge (
   input  logic              clk_core,
-  input  logic              core_rst_n,
+  input  logic              core_reset_seen,
   input  logic              scan_mode,
   input  logic              hold,
 
@@ -113,6 +113,7 @@
   logic [1:0]      last_frame;
   logic [11:0]     expected_line;
   logic [15:0]     frame_number;
+  logic            number_clear;
   logic [15:0]     frame_number_next;
 
   settings_t       table_entry [4];
@@ -139,8 +140,12 @@
 
   // Clear the merge in a link restart
   // The combined reset is registered once, as it reaches every control flop of the merge and its fetch units.
+  // It takes the core reset through hold and the restart's synchronized copy, never from the reset net, so the
+  // merge clears after the restart has read the count of frames in flight. The frame number clears at the same
+  // edge, from its own register of that copy.
   always_ff @(posedge clk_core) begin
-    rst_n <= core_rst_n && !hold;
+    rst_n <= !core_reset_seen && !hold;
+    number_clear <= core_reset_seen;
   end
 
   // Fetch each slice's segment
@@ -391,7 +396,7 @@
   assign frame_number_next = frame_number == 16'hFFFF ? 16'd1 : frame_number + 16'd1;
 
   always_ff @(posedge clk_core) begin
-    if (!core_rst_n) begin
+    if (number_clear) begin
       frame_number <= '0;
     end else if (state == OPEN && fire) begin
       frame_number <= frame_number_next;
diff -ruN a/rtl/spine_packetizer.sv b/rtl/spine_packetizer.sv
--- a/rtl/spine_packetizer.sv
+++ b/rtl/spine_packetizer.sv
@@ -299,12 +299,10 @@
 
   // Count a cut frame as soon as the flush begins
   // A PPI reset during the filler or with the restart's Frame End still waiting would otherwise lose the count.
+  // flush_seen has no reset, so a PPI reset during the flush cannot clear it apart from the state and count
+  // the frame a second time.
   always_ff @(posedge clk_ppi) begin
-    if (!ppi_rst_n) begin
-      flush_seen <= 1'b0;
-    end else begin
-      flush_seen <= flush;
-    end
+    flush_seen <= flush;
   end
 
   assign frame_cut = flush && !flush_seen && frame_open;
@@ -376,7 +374,6 @@
       ppi_request_hs <= 1'b0;
       ppi_upper_valid <= '0;
       output_last <= 1'b0;
-      output_frame_end <= 1'b0;
     end else begin
       if (taken && output_last) begin
         ppi_request_hs <= 1'b0;
@@ -386,14 +383,17 @@
       if (start_burst || advance) begin
         ppi_upper_valid <= queue_short[queue_read] ? 4'b0000 : 4'b1111;
         output_last <= queue_last[queue_read];
-        output_frame_end <= queue_frame_end[queue_read];
       end
     end
   end
 
+  // Mark a Frame End on the PPI
+  // The mark has no reset, so a PPI reset cannot clear it apart from ppi_request_hs and let the PHY take a
+  // Frame End that the count misses.
   always_ff @(posedge clk_ppi) begin
     if (start_burst || advance) begin
       ppi_data <= queue_data[queue_read];
+      output_frame_end <= queue_frame_end[queue_read];
     end
   end
 
diff -ruN a/rtl/spine_regs.sv b/rtl/spine_regs.sv
--- a/rtl/spine_regs.sv
+++ b/rtl/spine_regs.sv
@@ -37,7 +37,7 @@
   localparam logic [7:0]  ADDRESS_STATUS = 8'h07;
   localparam logic [7:0]  ADDRESS_FRAMES = 8'h08;
   localparam logic [7:0]  ADDRESS_DROPPED = 8'h09;
-  localparam logic [31:0] IDENTIFIER = 32'h4353_5802;
+  localparam logic [31:0] IDENTIFIER = 32'h4353_5803;
   localparam logic [7:0]  MIN_HOLD_OFF = 8'd16;
 
   logic        access;
diff -ruN a/rtl/spine_restart.sv b/rtl/spine_restart.sv
--- a/rtl/spine_restart.sv
+++ b/rtl/spine_restart.sv
@@ -11,6 +11,7 @@
   output logic       frame_cut,
   output logic [2:0] frames_cut,
   output logic       frame_end_taken,
+  output logic       core_reset_seen,
 
   input  logic       clk_ppi,
   input  logic       ppi_rst_n,
@@ -47,6 +48,8 @@
   logic [1:0]  frame_end_count_seen;
   logic [1:0]  frame_end_count;
   logic        cut_now;
+  logic        core_running;
+  logic        core_reset_registered;
 
   ppi_state_t  ppi_state;
   logic        settle_count;
@@ -79,10 +82,22 @@
     .q(core_request_seen)
   );
 
+  // See the core reset through a synchronizer
+  // The core side's state, the cut count and hold take a core reset only from its output, so none of them
+  // samples the reset's asynchronous assertion, and the merge, cleared through hold, clears after the count.
+  sync_bit u_core_reset_sync (
+    .clk(clk_core),
+    .rst_n(1'b1),
+    .d(core_rst_n),
+    .q(core_running)
+  );
+
+  assign core_reset_seen = !core_running;
+
   // Step the core side
   // A core reset enters the restart directly; its own record of frames in flight is gone.
   always_ff @(posedge clk_core) begin
-    if (!core_rst_n) begin
+    if (core_reset_seen) begin
       core_state <= CORE_REQUEST;
     end else begin
       case (core_state)
@@ -118,29 +133,47 @@
 
   // Let a frame start accepted as pix_ready fell reach the frame count before the cut
   always_ff @(posedge clk_core) begin
-    if (!core_rst_n || core_state != CORE_ENTER) begin
+    if (core_reset_seen || core_state != CORE_ENTER) begin
       enter_count <= '0;
     end else begin
       enter_count <= enter_count + 3'd1;
     end
   end
 
+  // Register the reset's own edge
+  // It covers the edge between a short reset's release and the synchronized copy, so the core side's outputs and
+  // the slice resets never let go in between.
+  always_ff @(posedge clk_core) begin
+    core_reset_registered <= !core_rst_n;
+  end
+
   // Drive the core side outputs
+  // The reset holds them from its first edge, and its registered and synchronized copies until the state has
+  // followed.
   always_ff @(posedge clk_core) begin
-    if (!core_rst_n) begin
+    if (!core_rst_n || core_reset_registered || core_reset_seen) begin
       core_request <= 1'b1;
-      hold <= 1'b1;
       link_run <= 1'b0;
     end else begin
       core_request <= core_state == CORE_CUT || (core_state == CORE_REQUEST && !done_seen);
-      hold <= core_state == CORE_CUT || core_state == CORE_REQUEST || (core_state == CORE_RELEASE && done_seen);
       link_run <= core_state == CORE_RUN && !ppi_request_seen;
     end
   end
 
+  // Hold the merge and the slices
+  // hold takes a core reset from the synchronized copy alone, as the cut count does, so the merge is cleared
+  // only after the count has read its frames in flight. The slices take the reset pin's own edge as well.
+  always_ff @(posedge clk_core) begin
+    if (core_reset_seen) begin
+      hold <= 1'b1;
+    end else begin
+      hold <= core_state == CORE_CUT || core_state == CORE_REQUEST || (core_state == CORE_RELEASE && done_seen);
+    end
+  end
+
   for (genvar slice = 0; slice < 4; slice++) begin : g_slice_reset
     always_ff @(posedge clk_core) begin
-      slice_rst_n[slice] <= core_rst_n && !hold;
+      slice_rst_n[slice] <= core_rst_n && !core_reset_registered && !core_reset_seen && !hold;
     end
   end
 
@@ -167,10 +200,10 @@
   assign frame_end_taken = frame_end_count_seen != frame_end_count;
 
   // Count the frames that the restart cuts
-  // A core reset that meets a restart the PPI side asked for, before the cut, counts them in its first cycle,
-  // while the merge still holds its count.
+  // A core reset that meets a restart the PPI side asked for, before the cut, counts them in the first cycle
+  // of its synchronized copy, while the merge still holds its count.
   assign cut_now = core_state == CORE_CUT
-                   || (!core_rst_n && (core_state == CORE_ENTER || (core_state == CORE_RUN && ppi_request_seen)));
+                   || (core_reset_seen && (core_state == CORE_ENTER || (core_state == CORE_RUN && ppi_request_seen)));
   assign frame_cut = cut_now && frames_in_flight != 3'd0;
   assign frames_cut = cut_now ? frames_in_flight : 3'd0;
 
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -83,20 +83,65 @@
    * - ``reset_core``
      - ``frames``
      - a core reset of 0.4 ns while idle with a frame start held from the first cycle after it, then a core reset in mid-packet. The open packet must be completed with filler and the inverted CRC and followed by Frame End, ``STATUS`` bits 5 and 6 and ``DROPPED`` must count the cut, and later frames must match the model.
+
+       The run ends with resets placed at eight phases of their own clock: 3 ps and 1 ps before and after a rising edge, and one to four fifths of the period after it. A simulation without delays lets every flop see the reset pin at the same edge, so each step must give the outcome that the specification states for a reset at the edge before or after it. On silicon the specification allows more, because flops that sample the pin can resolve apart. In each step one frame is 64 words into its line packet and the next frame has been accepted behind it. A core reset at each phase must complete the open packet with filler and Frame End and discard the frame behind it, ``DROPPED`` and ``FRAMES`` must each rise by exactly 1, and ``STATUS`` must read 0x60.
+
+       The same phases are then applied to a core reset during a restart that a PPI reset asked for, with both frames in flight when ``rst_ppi_n`` falls. A core reset counts the cut from one word clock and one core cycle after ``rst_ppi_n``, 4.668 ns with the bench's clocks, and one before then may leave it uncounted. The first group of steps straddles that point, the second starts when the core has learned of the PPI reset (one word clock and three core cycles, 6.892 ns) and the third six core cycles later. Before 4.668 ns ``DROPPED`` may rise by 0 or 2, and ``STATUS`` must read 0x20 when it rises and 0 when it does not. From then on ``DROPPED`` must rise by exactly 2 and ``STATUS`` must read 0x20. In every step ``FRAMES`` must stay and the PHY must take no Frame End. After each series the next frame must go out whole. The run's sweep of a core reset 4 to 60 ns after a PPI reset in mid-packet, at one phase a step, uses the same bound, so only its 4 ns step may leave the frame uncounted.
    * - ``reset_ppi``
      - ``frames``
      - a PPI reset while idle with ``ppi_ready_hs`` high in the first cycles after it, then a PPI reset in mid-packet, which ends the burst at once and drops the rest of the frame. ``STATUS`` bit 5 and ``DROPPED`` must count it. Then a stall holds the second line of a two-line frame from the merge, the next frame is accepted, and a PPI reset cuts both at once: ``DROPPED`` must rise by two.
+
+       The run ends with PPI resets at the eight phases of ``clk_ppi`` that ``reset_core`` uses, again with one frame 64 words into its line packet and the next accepted behind it. The burst must end at once with no Frame End, ``DROPPED`` must rise by exactly 2, ``FRAMES`` must stay, and ``STATUS`` must read 0x20.
+
+       The phases are then applied to a PPI reset during a restart that a core reset asked for, while the PHY takes the filler of the cut packet. The PPI side counts the cut frame once its flush has started, one core cycle and three word clocks after ``rst_core_n`` (11.780 ns with the bench's clocks) when the request's synchronizer settles in its first cycle, as it always does in this simulation. The first group of steps starts three word clocks before the end of that time and the second at its end. Inside that time ``DROPPED`` may rise by 0 or 1, with ``STATUS`` bit 5 set exactly when it rises, and after it ``DROPPED`` must rise by exactly 1. The PHY must take no Frame End, ``FRAMES`` must stay, and ``STATUS`` bits 4 to 0 must be clear. Bit 6 is not checked in these steps, because the specification does not say whether a completion that the PPI reset cuts short sets it.
    * - ``reset_reg``
      - ``frames``
      - a register reset across a held write request, which must be acknowledged after the reset, and one in mid-packet with an access in the first cycle after it. The registers return to their defaults, ``pix_ready`` falls, the frame in progress completes, and the committed defaults are used until software commits again.
+
+       The run ends with register resets at the eight phases of ``clk_reg`` that ``reset_core`` uses, taken from the rising edge at which a write to ``DELIMITER`` is acknowledged, with one frame 64 words into its line packet and the next accepted behind it. A write acknowledged before the reset must read back the default of 16, and one that the reset kept from its acknowledge must be answered after the reset and read back as written. Right after the reset ``FRAMES``, ``DROPPED``, ``STATUS`` and ``CONTROL`` must read 0 and ``pix_ready`` must fall. Both frames must still complete, and ``FRAMES`` must then read 2 with ``DROPPED`` and ``STATUS`` at 0.
    * - ``regs``
      - ``frames``
      - reset values, field widths and read-back, the hold-off floor of 16, read-only and unused addresses, write-1-to-clear, a commit that stays pending and a repeated commit that is ignored, a one-line and a two-line frame whose Frame End must follow within two line times, and ``CONTROL.enable`` cleared during a frame
 
+Release 1.1 cases
+-----------------
+
+Release 1.1 fixes three faults of the spine. Its RTL and its test cases are a patch on the frozen sources (``eco/release_1_1.patch``), which ``make`` applies to a copy in ``build/release_1_1/src``, and ``designs/csitx_1_1.json`` lists that copy's files for the sign-off command. In release 1.1's copy ``ID`` reads 0x43535802 in ``regs``, ``reset_reg`` and the four-state bench, and the three reset runs end with the cases below. The sign-off command accepts at most twelve runs, so each case joins the run of its subject. The patch also lets the PHY model take no more than a given number of words or leave a Frame End untaken, counts the frame starts accepted at the pixel port, and lets the packet checker accept frame numbers that skip after a PPI reset by as many frames as the restart lost, because the merge numbers a frame when it opens it, whether or not its Frame Start reaches the PHY. The twelve runs of the copy take about 30 seconds together, of which the three reset runs take about 11.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - Cases added in release 1.1
+   * - ``reset_core``
+     - A core reset then meets frames between the merge and the PHY. With the PHY inside a stalled frame and the next frame accepted behind it, only the open frame is counted: one cut packet and one Frame End, ``STATUS`` 0x60, and ``DROPPED`` up by 1. A core reset with six words of a frame's last line packet still held cuts that packet (0x60, up by 1), one with Frame End held behind the spacer words cuts no packet (0x20, up by 1), and one 5 ns after the PHY took Frame End leaves ``DROPPED`` as it was while ``FRAMES`` counts the frame.
+
+       Commits pending at a core reset must reach the next frame: with a frame start held from the reset on, and with a second commit during a 1 us reset, which must be ignored. Then a core reset follows a PPI reset in mid-packet by 4 to 60 ns in eighteen steps, and each step prints when ``pix_ready`` fell. The core learns of a PPI reset at most one word clock and three core cycles after it, which is 6.888 ns with the bench's clocks, and a core reset before then may leave the frame uncounted. In the steps of 4, 5 and 6 ns ``DROPPED`` may therefore rise by 0 or 1, and ``STATUS`` must read 0x20 when it rises and 0 when it does not. From the 7 ns step on, just outside that window, ``STATUS`` must read 0x20 and ``DROPPED`` must rise by exactly 1. On the RTL of release 1.1 ``pix_ready`` falls 6 to 7.2 ns after the PPI reset in the steps from 7 ns on, and the 4 ns step leaves the frame uncounted.
+
+       Then, with a set in use, the host writes ``BUDGET`` = 100 and ``COMMIT`` during a 1 us core reset, and ``BUDGET`` = 200 once ``COMMIT`` reads 1. The first frame after the reset must use a budget of 100, and ``COMMIT`` must read 0 after its frame start.
+
+       Last, a PPI reset follows a core reset in mid-packet by 2 ns, by 11 ns, by 20 ns while the filler of the cut packet is being sent, and once more while the PHY holds the restart's Frame End after taking that filler. The PPI side sees the core's request at most three word clocks after the core reset, which is 10.665 ns with the bench's clocks, and a PPI reset before then may leave the open frame uncounted. After the 2 ns step ``DROPPED`` may therefore rise by 0 or 1, and ``STATUS`` bit 5 must be set exactly when it rises. In the other three cases ``DROPPED`` must rise by exactly 1. In each case the PHY must take no Frame End and ``FRAMES`` must stay as it was, and the next frame must go out whole and raise ``FRAMES`` by 1 alone.
+   * - ``reset_ppi``
+     - A commit pending at a PPI reset must reach the next frame. Then the PHY stalls near the end of a one-line frame, with six words of the line packet left and, in a second frame, in the spacer words before Frame End, and ``rst_ppi_n`` is pulsed 300 word clocks later. The merge has closed the frame by then, but the PHY has not taken its Frame End, so no Frame End may follow, ``STATUS`` must read 0x20, and ``DROPPED`` must rise by exactly 1.
+
+       Then a PPI reset follows the PHY's taking of Frame End by 0.5 to 28.5 ns in nine steps, some of them before the register side can have sampled the count. ``FRAMES`` must rise by 1 in every step, and ``DROPPED`` must stay.
+
+       Last, frames wait behind a stalled PHY. The PHY takes nothing while a two-line frame of random pixels, coded lossless, and a one-line frame are coded. The first line fills the coded-line FIFOs, and the second starts 300 cycles late, once the merge has fetched what the packet FIFO holds, and fills them again, so the one-line frame is cut at x = 0 and its packet is four words long. The PHY then takes the first frame's packets and holds its Frame End, the short frame follows it into the packet FIFO, and two more frames are accepted. The bench counts the frame starts accepted at the pixel port and the Frame Ends taken at the PPI. At the PPI reset at least four frames must wait for their Frame End, ``DROPPED`` must rise by exactly their number, ``STATUS`` must show bit 5 without bits 4 and 6, and the next frame must go out whole. Four is the most that the bench reaches. ``pix_ready`` stays low while two frames are unfinished in the merge, and a frame waits whole in the packet FIFO only when it is cut at x = 0, which needs an unfinished frame ahead of it that fills the coded-line FIFOs.
+   * - ``reset_reg``
+     - Register resets then follow a commit by 0, 2, 5 and 30 register clocks, at every stage of its way to the core, and the next frame must use the defaults. A register reset 2, 10 and 20 ns after the PHY takes Frame End, and one held for 500 ns from 40 ns after a PPI reset in mid-packet, clears the events still on their way: ``FRAMES``, ``DROPPED`` and ``STATUS`` must read 0 after it. Then, after a frame and a frame cut by a PPI reset, a register reset must clear ``FRAMES``, ``DROPPED`` and ``STATUS``, and ``FRAMES`` must read 1 after the next frame.
+
+       A register reset alone then follows a frame on virtual channel 1 with a budget of 1,000. ``CONTROL`` (virtual channel 2), ``BUDGET`` = 1,100 and ``COMMIT`` are written while the defaults are still pending, so ``COMMIT`` must read 1 up to the next frame start and that frame must use the defaults. A ``COMMIT`` written 100 ns after that frame start must be taken, and the next frame must use virtual channel 2 and a budget of 1,100.
+
+       ``rst_core_n`` and ``rst_reg_n`` are then asserted together for 40 ns, with that set in use. Three register clocks after ``pix_ready`` is high again, which lets the core's acknowledge cross, ``COMMIT`` must read 0, and the next frame must use the defaults.
+
+       Last, the PHY holds a Frame End through register resets of 40, 10, 5 and 2 ns and takes it 10 to 12 word clocks after the register domain has left reset, taken as the third register clock after ``rst_reg_n`` rises. ``FRAMES`` must read 1 and ``DROPPED`` 0 after each, and ten more frames after the shortest reset must bring ``FRAMES`` to 11.
+
+Each of the cases for the three faults fails on the RTL of release 1.0 (``runs/release_1_1.rst`` keeps the failing lines), and passes on the RTL of release 1.1. On the RTL of release 1.1 the frame goes uncounted in two steps, both inside their windows: the core reset 4 ns after a PPI reset and the PPI reset 2 ns after a core reset. Release 1.2 keeps these cases, with the bounds that its own reset paths give (run table above).
+
 Running
 -------
 
-The design's JSON lists the twelve runs and the bench files in compile order: ``csitx_tb_pkg.sv``, ``csitx_decoder.sv``, ``pixel_source.sv``, ``pixel_driver.sv``, ``reg_driver.sv``, ``phy_model.sv``, ``packet_checker.sv`` and ``csitx_tb.sv``, with ``tests/cases`` as the bench's data folder. The SRAM model stands in the sign-off configuration as the macro's model. The sign-off command builds the bench with Verilator (``--binary --timing``) and runs it from the project's root once for each run, with ``+period_ns`` giving the core clock. All twelve runs take about 25 seconds together on the RTL, of which the ``stall`` run takes about 14. The simulator named in ``tools/`` runs the same files in four states.
+The design's JSON lists the twelve runs and the bench files in compile order: ``csitx_tb_pkg.sv``, ``csitx_decoder.sv``, ``pixel_source.sv``, ``pixel_driver.sv``, ``reg_driver.sv``, ``phy_model.sv``, ``packet_checker.sv`` and ``csitx_tb.sv``, with ``tests/cases`` as the bench's data folder. The SRAM model stands in the sign-off configuration as the macro's model. The sign-off command builds the bench with Verilator (``--binary --timing``) and runs it from the project's root once for each run, with ``+period_ns`` giving the core clock. All twelve runs take about 49 seconds together on the RTL, of which the ``stall`` run takes about 16 and the three reset runs about 27. The simulator named in ``tools/`` runs the same files in four states.
 
 Scan shift and four-state benches
 ---------------------------------
diff -ruN a/tb/csitx_tb.sv b/tb/csitx_tb.sv
--- a/tb/csitx_tb.sv
+++ b/tb/csitx_tb.sv
@@ -419,7 +419,9 @@
   endtask
 
   task automatic core_reset(realtime width, realtime lead = 0.37);
-    #(lead);
+    if (lead > 0.0) begin
+      #(lead);
+    end
     rst_core_n = 1'b0;
     restart_begun(1'b1);
     $display("%t bench: rst_core_n asserted for %0.2f ns", $realtime, width);
@@ -428,7 +430,9 @@
   endtask
 
   task automatic ppi_reset(int cycles, realtime lead = 0.83);
-    #(lead);
+    if (lead > 0.0) begin
+      #(lead);
+    end
     rst_ppi_n = 1'b0;
     restart_begun(1'b0);
     $display("%t bench: rst_ppi_n asserted for %0d word clocks", $realtime, cycles);
@@ -876,6 +880,8 @@
     ppi_reset_after_core_reset(11.0, 1'b0);
     ppi_reset_after_core_reset(20.0, 1'b0);
     ppi_reset_after_core_reset(0.0, 1'b1);
+    core_resets_at_phases();
+    core_resets_in_ppi_restart();
   endtask
 
   task automatic run_reset_ppi();
@@ -939,6 +945,8 @@
     reset_at_frame_end(0, 0, "PPI reset with Frame End held behind the spacer words");
     ppi_reset_after_frame_end();
     ppi_reset_with_frames_queued();
+    ppi_resets_at_phases();
+    ppi_resets_in_core_restart();
   endtask
 
   task automatic run_reset_reg();
@@ -990,6 +998,7 @@
     commit_after_register_reset();
     core_and_register_reset();
     frame_ends_after_register_reset();
+    register_resets_at_phases();
   endtask
 
   // Register map, commit rules, and short frames followed by idle time
@@ -1313,18 +1322,19 @@
   endtask
 
   // Sweep a core reset over 4 to 60 ns after a PPI reset in mid-packet
-  // The core learns of the PPI reset at most one word clock and three core cycles after rst_ppi_n
-  // (6.9 ns at the nominal clocks). A core reset before then may leave the frame uncounted, so the steps
-  // inside that window accept a DROPPED rise of 0 or 1. The 7 ns step lies just outside it.
+  // A core reset counts the cut from one word clock and one core cycle after rst_ppi_n (4.7 ns at the
+  // nominal clocks). A core reset before then may leave the frame uncounted, so the 4 ns step accepts a
+  // DROPPED rise of 0 or 1, and the 5 ns step lies just outside that window.
   task automatic core_reset_after_ppi_reset();
     realtime delays [18] = '{4.0, 5.0, 6.0, 7.0, 8.0, 10.0, 12.0, 14.0, 16.0, 20.0, 25.0, 30.0, 35.0,
                              40.0, 45.0, 50.0, 55.0, 60.0};
-    realtime learn_window;
+    realtime count_window;
     realtime ppi_asserted;
     int dropped;
 
-    learn_window = ppi_period + 3.0 * core_period;
-    $display("%t bench: the core learns of a PPI reset within %0.3f ns", $realtime, learn_window);
+    count_window = ppi_period + core_period;
+    $display("%t bench: a core reset counts the cut of a PPI reset from %0.3f ns after it", $realtime,
+             count_window);
 
     foreach (delays[i]) begin
       string what;
@@ -1350,7 +1360,7 @@
       pix_ready_fall_armed = 0;
       wait_restart(what);
       repeat (20) @(posedge clk_reg);
-      expect_cut_count(dropped, delays[i] < learn_window, 32'hffff_ffff, 32'h0000_0020, what);
+      expect_cut_count(dropped, delays[i] < count_window, 32'hffff_ffff, 32'h0000_0020, what);
     end
   endtask
 
@@ -1954,6 +1964,430 @@
     u_registers.expect_read(REG_FRAMES, 32'd11, "FRAMES after ten frames more");
   endtask
 
+  // Clocks of the three domains
+  typedef enum int {
+    CORE_DOMAIN,
+    PPI_DOMAIN,
+    REG_DOMAIN
+  } domain_t;
+
+  task automatic wait_rise(domain_t domain);
+    case (domain)
+      CORE_DOMAIN: @(posedge clk_core);
+      PPI_DOMAIN: @(posedge clk_ppi);
+      default: @(posedge clk_reg);
+    endcase
+  endtask
+
+  // Measure the period as applied, which the simulator's time step rounds
+  task automatic measure_period(domain_t domain, output realtime period);
+    realtime first;
+    wait_rise(domain);
+    first = $realtime;
+    wait_rise(domain);
+    period = $realtime - first;
+  endtask
+
+  // Phases of a reset against its own clock
+  // Steps 0 to 3 put the reset pin 3 ps and 1 ps before and after a rising edge, where a flop that samples
+  // the pin itself would go metastable on silicon. Steps 4 to 7 lie one to four fifths of the period after
+  // the edge.
+  localparam int PHASE_STEPS = 8;
+
+  function automatic realtime phase_offset(int step, realtime period);
+    realtime near [4] = '{-0.003, -0.001, 0.001, 0.003};
+    if (step < 4) begin
+      return near[step];
+    end
+    return real'(step - 3) * period / 5.0;
+  endfunction
+
+  // Wait for a phase of a clock, taken from a rising edge one or two periods ahead
+  task automatic wait_phase(domain_t domain, int step, output realtime offset);
+    realtime period;
+    measure_period(domain, period);
+    offset = phase_offset(step, period);
+    #((offset < 0.0) ? period + offset : offset);
+  endtask
+
+  // Wait until the second of two frames is accepted and the first one's line packet is 64 words out
+  task automatic wait_two_in_flight(int accepted_before);
+    while (frame_starts_accepted - accepted_before < 2) begin
+      @(posedge clk_core);
+    end
+    wait_line_packet(64);
+  endtask
+
+  // Frames accepted since a point whose Frame End the PHY has not taken
+  function automatic int frames_in_flight(int accepted_before, int frame_ends_before, string what);
+    int owed;
+    owed = (frame_starts_accepted - accepted_before) - (u_checker.frame_ends - frame_ends_before);
+    if (owed != 2) begin
+      report($sformatf("%s: %0d frames in flight at the reset, expected 2", what, owed));
+    end
+    return owed;
+  endfunction
+
+  // Check DROPPED, FRAMES and STATUS after a reset
+  // DROPPED must rise by the given step. Inside a window of the specification it may also stay, and then
+  // STATUS bit 5 must stay clear with it. STATUS must match under the mask.
+  task automatic expect_reset_counts(string what, int dropped, int frames, int dropped_step, bit may_miss,
+                                     int frames_step, logic [31:0] status_mask,
+                                     logic [31:0] status_expected);
+    int dropped_after;
+    int frames_after;
+    int step;
+    logic [31:0] status;
+    logic [31:0] expected;
+
+    repeat (20) @(posedge clk_reg);
+    read_count(REG_DROPPED, dropped_after);
+    read_count(REG_FRAMES, frames_after);
+    u_registers.read(REG_STATUS, status);
+    step = (dropped_after - dropped) & 16'hffff;
+    expected = status_expected;
+    if (may_miss && step == 0) begin
+      expected = status_expected & ~32'h0000_0020;
+    end
+
+    if (step != dropped_step && !(may_miss && step == 0)) begin
+      report($sformatf("%s: DROPPED went from %0d to %0d, expected a rise of %s%0d", what, dropped,
+                       dropped_after, may_miss ? "0 or " : "", dropped_step));
+    end
+    if (((frames_after - frames) & 16'hffff) != frames_step) begin
+      report($sformatf("%s: FRAMES went from %0d to %0d, expected a rise of %0d", what, frames,
+                       frames_after, frames_step));
+    end
+    if ((status & status_mask) !== (expected & status_mask)) begin
+      report($sformatf("%s: STATUS reads 0x%08h with DROPPED up by %0d, expected 0x%08h under mask 0x%08h",
+                       what, status, step, expected, status_mask));
+    end
+    $display("%t bench: %s: DROPPED up by %0d, FRAMES up by %0d, STATUS 0x%08h%s", $realtime, what, step,
+             (frames_after - frames) & 16'hffff, status, may_miss ? ", inside the window" : "");
+  endtask
+
+  // Check that the next frame goes out whole and counts in FRAMES alone
+  task automatic expect_whole_frame(string what);
+    int dropped;
+    int frames;
+    int frame_ends;
+
+    $display("%t bench: %s", $realtime, what);
+    read_count(REG_DROPPED, dropped);
+    read_count(REG_FRAMES, frames);
+    frame_ends = u_checker.frame_ends;
+    play(0, 1);
+    wait_frame_ends(frame_ends + 1, 10.0 * 2048 * core_period);
+    repeat (20) @(posedge clk_reg);
+    expect_count_step(REG_FRAMES, frames, 1, what);
+    expect_count_step(REG_DROPPED, dropped, 0, what);
+  endtask
+
+  // Core resets at every phase of clk_core in mid-packet, with the next frame accepted
+  // Frame A is 64 words into its line packet and frame B is being coded. The restart completes A with
+  // filler and Frame End and counts it. B, whose Frame Start the PHY has not taken, is discarded.
+  task automatic core_resets_at_phases();
+    for (int step = 0; step < PHASE_STEPS; step++) begin
+      string what;
+      realtime offset;
+      int dropped;
+      int frames;
+      int frame_ends;
+      int cut;
+      int accepted_before;
+      int owed;
+
+      u_registers.write(REG_STATUS, 32'h0000_007f);
+      read_count(REG_DROPPED, dropped);
+      read_count(REG_FRAMES, frames);
+      frame_ends = u_checker.frame_ends;
+      cut = u_checker.cut_packets;
+      accepted_before = frame_starts_accepted;
+      fork
+        begin
+          play(0, 1);
+          play(0, 1);
+        end
+        begin
+          wait_two_in_flight(accepted_before);
+          wait_phase(CORE_DOMAIN, step, offset);
+          what = $sformatf("core reset %0.0f ps from a clk_core edge in mid-packet", 1000.0 * offset);
+          owed = frames_in_flight(accepted_before, frame_ends, what);
+          $display("%t bench: %s, %0d frames in flight", $realtime, what, owed);
+          core_reset(20.0 * core_period, 0.0);
+        end
+      join
+      wait_restart(what);
+      wait_frame_ends(frame_ends + 1, 10.0 * 2048 * core_period);
+      expect_reset_counts(what, dropped, frames, 1, 1'b0, 1, 32'hffff_ffff, 32'h0000_0060);
+      if (u_checker.frame_ends - frame_ends != 1 || u_checker.cut_packets - cut != 1) begin
+        report($sformatf("%s: %0d Frame End and %0d cut packets, expected 1 and 1", what,
+                         u_checker.frame_ends - frame_ends, u_checker.cut_packets - cut));
+      end
+    end
+    expect_whole_frame("frame after the core resets at every phase");
+  endtask
+
+  // Core resets at every phase of clk_core during a restart that a PPI reset asked for
+  // Frames A and B are in flight as above when rst_ppi_n falls. A core reset counts the cut from one word
+  // clock and one core cycle after rst_ppi_n, and one before then may leave it uncounted. The first group
+  // of steps straddles that point, the second starts once the core has learned of the PPI reset, one word
+  // clock and three core cycles after it, and the third six core cycles later. Outside the window both
+  // frames must be counted exactly once.
+  task automatic core_resets_in_ppi_restart();
+    realtime core_measured;
+    realtime ppi_measured;
+    realtime count_window;
+    realtime learn_time;
+    realtime starts [3];
+
+    measure_period(CORE_DOMAIN, core_measured);
+    measure_period(PPI_DOMAIN, ppi_measured);
+    count_window = ppi_measured + core_measured;
+    learn_time = ppi_measured + 3.0 * core_measured;
+    starts = '{count_window - 2.0 * core_measured, learn_time, learn_time + 6.0 * core_measured};
+    $display("%t bench: a core reset counts the cut of a PPI reset from %0.3f ns after it", $realtime,
+             count_window);
+
+    foreach (starts[group]) begin
+      for (int step = 0; step < PHASE_STEPS; step++) begin
+        string what;
+        realtime offset;
+        realtime ppi_asserted;
+        realtime delay;
+        int dropped;
+        int frames;
+        int frame_ends;
+        int cut;
+        int accepted_before;
+        int owed;
+
+        u_registers.write(REG_STATUS, 32'h0000_007f);
+        read_count(REG_DROPPED, dropped);
+        read_count(REG_FRAMES, frames);
+        frame_ends = u_checker.frame_ends;
+        cut = u_checker.cut_packets;
+        accepted_before = frame_starts_accepted;
+        fork
+          begin
+            play(0, 1);
+            play(0, 1);
+          end
+          begin
+            wait_two_in_flight(accepted_before);
+            owed = frames_in_flight(accepted_before, frame_ends, "PPI reset before a core reset");
+            fork
+              ppi_reset(5);
+              begin
+                wait (rst_ppi_n === 1'b0);
+                ppi_asserted = $realtime;
+                #(starts[group]);
+                wait_phase(CORE_DOMAIN, step, offset);
+                delay = $realtime - ppi_asserted;
+                what = $sformatf("core reset %0.3f ns after a PPI reset, %0.0f ps from a clk_core edge",
+                                 delay, 1000.0 * offset);
+                $display("%t bench: %s, %0d frames in flight, restart %s", $realtime, what, owed,
+                         restart_pending ? "in progress" : "over");
+                core_reset(20.0 * core_period, 0.0);
+              end
+            join
+          end
+        join
+        wait_restart(what);
+        expect_reset_counts(what, dropped, frames, owed, delay < count_window, 0, 32'hffff_ffff,
+                            32'h0000_0020);
+        if (u_checker.frame_ends != frame_ends || u_checker.cut_packets != cut) begin
+          report($sformatf("%s: %0d Frame End and %0d cut packets, expected none", what,
+                           u_checker.frame_ends - frame_ends, u_checker.cut_packets - cut));
+        end
+      end
+    end
+    expect_whole_frame("frame after the core resets in a PPI restart");
+  endtask
+
+  // PPI resets at every phase of clk_ppi in mid-packet, with the next frame accepted
+  // The burst ends at once, and both frames are counted.
+  task automatic ppi_resets_at_phases();
+    for (int step = 0; step < PHASE_STEPS; step++) begin
+      string what;
+      realtime offset;
+      int dropped;
+      int frames;
+      int frame_ends;
+      int cut;
+      int accepted_before;
+      int owed;
+
+      u_registers.write(REG_STATUS, 32'h0000_007f);
+      read_count(REG_DROPPED, dropped);
+      read_count(REG_FRAMES, frames);
+      frame_ends = u_checker.frame_ends;
+      cut = u_checker.cut_packets;
+      accepted_before = frame_starts_accepted;
+      fork
+        begin
+          play(0, 1);
+          play(0, 1);
+        end
+        begin
+          wait_two_in_flight(accepted_before);
+          wait_phase(PPI_DOMAIN, step, offset);
+          what = $sformatf("PPI reset %0.0f ps from a clk_ppi edge in mid-packet", 1000.0 * offset);
+          owed = frames_in_flight(accepted_before, frame_ends, what);
+          $display("%t bench: %s, %0d frames in flight", $realtime, what, owed);
+          ppi_reset(5, 0.0);
+        end
+      join
+      wait_restart(what);
+      expect_reset_counts(what, dropped, frames, owed, 1'b0, 0, 32'hffff_ffff, 32'h0000_0020);
+      if (u_checker.frame_ends != frame_ends || u_checker.cut_packets != cut) begin
+        report($sformatf("%s: %0d Frame End and %0d cut packets, expected none", what,
+                         u_checker.frame_ends - frame_ends, u_checker.cut_packets - cut));
+      end
+    end
+    expect_whole_frame("frame after the PPI resets at every phase");
+  endtask
+
+  // PPI resets at every phase of clk_ppi during a restart that a core reset asked for
+  // The core reset falls with A 64 words into its line packet, and the PHY is still taking A's filler when
+  // the PPI reset comes. The PPI side counts A once its flush has started, one core cycle and three word
+  // clocks after rst_core_n when the request's synchronizer settles in its first cycle, as it always does
+  // here. The first group of steps lies inside that time, where A may go uncounted, and the second just
+  // after it. No Frame End may reach the PHY. STATUS bit 6 is left out, because the specification does not
+  // say whether a completion cut short by the PPI reset sets it.
+  task automatic ppi_resets_in_core_restart();
+    realtime core_measured;
+    realtime ppi_measured;
+    realtime request_window;
+    realtime starts [2];
+
+    measure_period(CORE_DOMAIN, core_measured);
+    measure_period(PPI_DOMAIN, ppi_measured);
+    request_window = core_measured + 3.0 * ppi_measured;
+    starts = '{request_window - 3.0 * ppi_measured, request_window};
+    $display("%t bench: the PPI side sees a core reset within %0.3f ns", $realtime, request_window);
+
+    foreach (starts[group]) begin
+      for (int step = 0; step < PHASE_STEPS; step++) begin
+        string what;
+        realtime offset;
+        realtime core_asserted;
+        realtime delay;
+        int dropped;
+        int frames;
+        int frame_ends;
+        int accepted_before;
+        int owed;
+
+        u_registers.write(REG_STATUS, 32'h0000_007f);
+        read_count(REG_DROPPED, dropped);
+        read_count(REG_FRAMES, frames);
+        frame_ends = u_checker.frame_ends;
+        accepted_before = frame_starts_accepted;
+        fork
+          begin
+            play(0, 1);
+            play(0, 1);
+          end
+          begin
+            wait_two_in_flight(accepted_before);
+            owed = frames_in_flight(accepted_before, frame_ends, "core reset before a PPI reset");
+            fork
+              core_reset(20.0 * core_period);
+              begin
+                wait (rst_core_n === 1'b0);
+                core_asserted = $realtime;
+                #(starts[group]);
+                wait_phase(PPI_DOMAIN, step, offset);
+                delay = $realtime - core_asserted;
+                what = $sformatf("PPI reset %0.3f ns after a core reset, %0.0f ps from a clk_ppi edge",
+                                 delay, 1000.0 * offset);
+                $display("%t bench: %s, %0d frames in flight", $realtime, what, owed);
+                ppi_reset(5, 0.0);
+              end
+            join
+          end
+        join
+        wait_restart(what);
+        expect_reset_counts(what, dropped, frames, 1, delay < request_window, 0, 32'hffff_ffbf,
+                            32'h0000_0020);
+        if (u_checker.frame_ends != frame_ends) begin
+          report($sformatf("%s: the PHY took %0d Frame End packets", what,
+                           u_checker.frame_ends - frame_ends));
+        end
+      end
+    end
+    expect_whole_frame("frame after the PPI resets in a core restart");
+  endtask
+
+  // Register resets at every phase of clk_reg against a write in flight, with two frames in flight
+  // The write to DELIMITER is presented at a falling edge and acknowledged at the next rising edge, which
+  // is the edge that the phases refer to. A write acknowledged before the reset is undone by it, and one not
+  // yet acknowledged is answered after the reset as a new transfer. The counters read 0 after the reset, and
+  // both frames complete and count in FRAMES.
+  task automatic register_resets_at_phases();
+    realtime period;
+
+    measure_period(REG_DOMAIN, period);
+    for (int step = 0; step < PHASE_STEPS; step++) begin
+      string what;
+      realtime offset;
+      realtime write_done;
+      realtime released;
+      int frame_ends;
+      int accepted_before;
+      int owed;
+
+      frame_ends = u_checker.frame_ends;
+      accepted_before = frame_starts_accepted;
+      fork
+        begin
+          play(0, 1);
+          play(0, 1);
+        end
+        begin
+          wait_two_in_flight(accepted_before);
+          fork
+            begin
+              u_registers.write(REG_DELIMITER, 32'd40);
+              write_done = $realtime;
+            end
+            begin
+              @(negedge clk_reg);
+              offset = phase_offset(step, period);
+              #(period / 2.0 + offset);
+              what = $sformatf("register reset %0.0f ps from the edge of a write's acknowledge",
+                               1000.0 * offset);
+              owed = frames_in_flight(accepted_before, frame_ends, what);
+              $display("%t bench: %s, %0d frames in flight", $realtime, what, owed);
+              reg_reset(3);
+              released = $realtime;
+            end
+          join
+
+          // Read the counters before the PHY takes the next Frame End
+          if (u_checker.frame_ends != frame_ends) begin
+            report($sformatf("%s: the PHY took a Frame End before the counters were read", what));
+          end
+          u_registers.expect_read(REG_FRAMES, 32'h0, {"FRAMES after a ", what});
+          u_registers.expect_read(REG_DROPPED, 32'h0, {"DROPPED after a ", what});
+          u_registers.expect_read(REG_STATUS, 32'h0, {"STATUS after a ", what});
+          u_registers.expect_read(REG_CONTROL, 32'h0, {"CONTROL after a ", what});
+          u_registers.expect_read(REG_DELIMITER, (write_done < released) ? 32'd16 : 32'd40,
+                                  (write_done < released) ? {"write acknowledged before a ", what} :
+                                                            {"write answered after a ", what});
+          expect_pix_ready(1'b0, what);
+        end
+      join
+      wait_frame_ends(frame_ends + 2, 10.0 * 2048 * core_period);
+      repeat (20) @(posedge clk_reg);
+      u_registers.expect_read(REG_FRAMES, 32'd2, {"FRAMES once both frames ended after a ", what});
+      u_registers.expect_read(REG_DROPPED, 32'h0, {"DROPPED once both frames ended after a ", what});
+      u_registers.expect_read(REG_STATUS, 32'h0, {"STATUS once both frames ended after a ", what});
+    end
+    expect_whole_frame("frame after the register resets at every phase");
+  endtask
+
   // Run selection
   initial begin
     int contexts;
@@ -1995,15 +2429,15 @@
         run_stall();
       end
       "reset_core": begin
-        watchdog_ns = 400000.0;
+        watchdog_ns = 800000.0;
         run_reset_core();
       end
       "reset_ppi": begin
-        watchdog_ns = 400000.0;
+        watchdog_ns = 800000.0;
         run_reset_ppi();
       end
       "reset_reg": begin
-        watchdog_ns = 400000.0;
+        watchdog_ns = 800000.0;
         run_reset_reg();
       end
       "regs": run_regs();
diff -ruN a/tb/csitx_tb_pkg.sv b/tb/csitx_tb_pkg.sv
--- a/tb/csitx_tb_pkg.sv
+++ b/tb/csitx_tb_pkg.sv
@@ -17,7 +17,7 @@
   localparam logic [7:0] REG_FRAMES = 8'h08;
   localparam logic [7:0] REG_DROPPED = 8'h09;
 
-  localparam logic [31:0] ID_VALUE = 32'h4353_5802;
+  localparam logic [31:0] ID_VALUE = 32'h4353_5803;
 
   localparam logic [5:0] TYPE_FRAME_START = 6'h00;
   localparam logic [5:0] TYPE_FRAME_END = 6'h01;
diff -ruN a/tb/four_state/four_state_tb.sv b/tb/four_state/four_state_tb.sv
--- a/tb/four_state/four_state_tb.sv
+++ b/tb/four_state/four_state_tb.sv
@@ -4,7 +4,7 @@
 
 module four_state_tb;
 
-  localparam logic [31:0] ID_VALUE = 32'h4353_5802;
+  localparam logic [31:0] ID_VALUE = 32'h4353_5803;
   localparam logic [7:0] REG_ID = 8'h00;
   localparam logic [7:0] REG_COMMIT = 8'h06;
   localparam logic [7:0] REG_STATUS = 8'h07;
