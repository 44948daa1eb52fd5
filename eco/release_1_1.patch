Release 1.1 of the spine and its test cases, as a patch on the frozen sources of release 1.0.
Apply with patch -p1 in a copy of the project; make does so in build/release_1_1/src.

diff -ruN a/rtl/csitx.sv b/rtl/csitx.sv
--- a/rtl/csitx.sv
+++ b/rtl/csitx.sv
@@ -37,6 +37,8 @@
   logic                core_rst_n;
   logic                ppi_rst_n;
   logic                reg_rst_n;
+  logic                reg_running_core;
+  logic                reg_running_ppi;
 
   logic                enable;
   logic                enable_seen;
@@ -90,7 +92,7 @@
   logic [3:0]          seg_report_pop;
 
   logic                room;
-  logic [1:0]          frames_in_flight;
+  logic [2:0]          frames_in_flight;
   logic                push;
   logic [65:0]         push_data;
   logic                push_ready;
@@ -102,7 +104,8 @@
   logic [3:0]          slice_rst_n;
   logic                write_clear;
   logic                core_frame_cut;
-  logic [1:0]          core_frames_cut;
+  logic [2:0]          core_frames_cut;
+  logic                frame_end_taken;
   logic                ppi_run;
   logic                flush;
   logic                flushed;
@@ -145,6 +148,22 @@
     .rst_n(reg_rst_n)
   );
 
+  // See the register domain's reset in the core and PPI domains
+  // It clears the status crossings' source sides, and with a core reset the core's set.
+  sync_bit u_reg_reset_core (
+    .clk(clk_core),
+    .rst_n(1'b1),
+    .d(reg_rst_n),
+    .q(reg_running_core)
+  );
+
+  sync_bit u_reg_reset_ppi (
+    .clk(clk_ppi),
+    .rst_n(1'b1),
+    .d(reg_rst_n),
+    .q(reg_running_ppi)
+  );
+
   // Register port
   spine_regs u_regs (
     .clk_reg(clk_reg),
@@ -185,6 +204,7 @@
     .commit_pending(commit_pending),
     .clk_core(clk_core),
     .core_rst_n(core_rst_n),
+    .reg_running(reg_running_core),
     .frame_accept(frame_accept),
     .active(active),
     .active_valid(active_valid)
@@ -388,6 +408,7 @@
     .delimiter(delimiter),
     .room(room),
     .frames_in_flight(frames_in_flight),
+    .frame_end_taken(frame_end_taken),
     .seg_pop(seg_pop),
     .seg_data(seg_data),
     .seg_data_valid(seg_data_valid),
@@ -417,9 +438,11 @@
     .write_clear(write_clear),
     .frame_cut(core_frame_cut),
     .frames_cut(core_frames_cut),
+    .frame_end_taken(frame_end_taken),
     .clk_ppi(clk_ppi),
     .ppi_rst_n(ppi_rst_n),
     .flushed(flushed),
+    .frame_end_sent(frame_end_sent),
     .ppi_run(ppi_run),
     .flush(flush),
     .read_clear(read_clear)
@@ -472,9 +495,9 @@
     .COUNT_WIDTH(3)
   ) u_core_events (
     .clk_source(clk_core),
-    .source_rst_n(core_rst_n),
+    .source_rst_n(reg_running_core),
     .flags_in(core_flags),
-    .counts_in({1'b0, core_frames_cut}),
+    .counts_in(core_frames_cut),
     .clk_target(clk_reg),
     .target_rst_n(reg_rst_n),
     .flags_out(core_status),
@@ -487,7 +510,7 @@
     .COUNT_WIDTH(3)
   ) u_ppi_events (
     .clk_source(clk_ppi),
-    .source_rst_n(ppi_rst_n),
+    .source_rst_n(reg_running_ppi),
     .flags_in({packet_cut, ppi_frame_cut}),
     .counts_in({{2'b00, ppi_frame_cut}, {2'b00, frame_end_sent}}),
     .clk_target(clk_reg),
diff -ruN a/rtl/spine_config_cdc.sv b/rtl/spine_config_cdc.sv
--- a/rtl/spine_config_cdc.sv
+++ b/rtl/spine_config_cdc.sv
@@ -11,6 +11,7 @@
 
   input  logic             clk_core,
   input  logic             core_rst_n,
+  input  logic             reg_running,
   input  logic             frame_accept,
   output logic [WIDTH-1:0] active,
   output logic             active_valid
@@ -101,10 +102,15 @@
   // Take the set at a frame start, or at once when the core holds none
   assign take = request_seen && !acknowledge && (!active_valid || frame_accept);
 
+  // Keep the set through a core reset
+  // Only a reset of both domains clears it, since the register side then commits its defaults.
+  // A commit pending at a core reset is taken at the next accepted frame start.
   always_ff @(posedge clk_core) begin
     if (!core_rst_n) begin
       acknowledge <= 1'b0;
-      active_valid <= 1'b0;
+      if (!reg_running) begin
+        active_valid <= 1'b0;
+      end
     end else if (take) begin
       acknowledge <= 1'b1;
       active_valid <= 1'b1;
diff -ruN a/rtl/spine_event_cdc.sv b/rtl/spine_event_cdc.sv
--- a/rtl/spine_event_cdc.sv
+++ b/rtl/spine_event_cdc.sv
@@ -42,7 +42,8 @@
   end
 
   // Hold the launched events until the next launch
-  // A source reset clears them, so the transfer that the reset toggles carries nothing.
+  // The source side is cleared by the target's reset, seen in the source domain, and not by its own, so
+  // a transfer launched just before a source reset still arrives. A target reset clears the counts anyway.
   always_ff @(posedge clk_source) begin
     if (!source_rst_n) begin
       held_flags <= '0;
diff -ruN a/rtl/spine_merge.sv b/rtl/spine_merge.sv
--- a/rtl/spine_merge.sv
+++ b/rtl/spine_merge.sv
@@ -16,7 +16,8 @@
   input  logic [1:0]        virtual_channel,
   input  logic [7:0]        delimiter,
   output logic              room,
-  output logic [1:0]        frames_in_flight,
+  output logic [2:0]        frames_in_flight,
+  input  logic              frame_end_taken,
 
   output logic [3:0]        seg_pop,
   input  logic [3:0][63:0]  seg_data,
@@ -129,6 +130,12 @@
   logic [63:0]     word;
   logic            gap_at_open;
   logic            tail_missing;
+  logic [1:0]      frames_active;
+  logic [1:0]      open_distance;
+  logic            open_retired;
+  logic            frame_end_push;
+  logic [2:0]      frame_ends_owed;
+  logic [3:0]      frames_unsent;
 
   // Clear the merge in a link restart
   // The combined reset is registered once, as it reaches every control flop of the merge and its fetch units.
@@ -254,13 +261,35 @@
     end
   end
 
+  // Count the frames whose Frame End the PHY has not taken
+  // These are the frames not yet retired, an open frame already retired whose Frame End is still to be
+  // pushed, and the Frame Ends pushed but not yet taken. A frame whose lines were all dropped sends
+  // nothing and leaves the count when it is retired. Frames of a line or two with their lines cut short
+  // can leave several Frame Ends in the packet FIFO, so the counts have room for seven.
+  assign frames_active = accepted_count - retired_count;
+  assign open_distance = open_frame - retired_count;
+  assign open_retired = open && (open_distance == '0 || open_distance > frames_active);
+  assign frame_end_push = (state == CLOSE_OLD || state == CLOSE_END) && fire;
+
+  always_ff @(posedge clk_core) begin
+    if (!rst_n) begin
+      frame_ends_owed <= '0;
+    end else if (frame_end_push && !frame_end_taken) begin
+      frame_ends_owed <= frame_ends_owed == 3'd7 ? 3'd7 : frame_ends_owed + 3'd1;
+    end else if (!frame_end_push && frame_end_taken) begin
+      frame_ends_owed <= frame_ends_owed == 3'd0 ? 3'd0 : frame_ends_owed - 3'd1;
+    end
+  end
+
+  assign frames_unsent = 4'(frames_active) + 4'(open_retired) + 4'(frame_ends_owed);
+
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
       frames_in_flight <= '0;
       room <= 1'b0;
     end else begin
-      frames_in_flight <= accepted_count - retired_count;
-      room <= accepted_count - retired_count < 2'd2;
+      frames_in_flight <= frames_unsent > 4'd7 ? 3'd7 : frames_unsent[2:0];
+      room <= frames_active < 2'd2;
     end
   end
 
diff -ruN a/rtl/spine_regs.sv b/rtl/spine_regs.sv
--- a/rtl/spine_regs.sv
+++ b/rtl/spine_regs.sv
@@ -37,7 +37,7 @@
   localparam logic [7:0]  ADDRESS_STATUS = 8'h07;
   localparam logic [7:0]  ADDRESS_FRAMES = 8'h08;
   localparam logic [7:0]  ADDRESS_DROPPED = 8'h09;
-  localparam logic [31:0] IDENTIFIER = 32'h4353_5801;
+  localparam logic [31:0] IDENTIFIER = 32'h4353_5802;
   localparam logic [7:0]  MIN_HOLD_OFF = 8'd16;
 
   logic        access;
diff -ruN a/rtl/spine_restart.sv b/rtl/spine_restart.sv
--- a/rtl/spine_restart.sv
+++ b/rtl/spine_restart.sv
@@ -3,17 +3,19 @@
 module spine_restart (
   input  logic       clk_core,
   input  logic       core_rst_n,
-  input  logic [1:0] frames_in_flight,
+  input  logic [2:0] frames_in_flight,
   output logic       link_run,
   output logic       hold,
   output logic [3:0] slice_rst_n,
   output logic       write_clear,
   output logic       frame_cut,
-  output logic [1:0] frames_cut,
+  output logic [2:0] frames_cut,
+  output logic       frame_end_taken,
 
   input  logic       clk_ppi,
   input  logic       ppi_rst_n,
   input  logic       flushed,
+  input  logic       frame_end_sent,
   output logic       ppi_run,
   output logic       flush,
   output logic       read_clear
@@ -41,12 +43,17 @@
   logic        core_request;
   logic        ppi_request_seen;
   logic        done_seen;
+  logic [1:0]  frame_end_gray_seen;
+  logic [1:0]  frame_end_count_seen;
+  logic [1:0]  frame_end_count;
+  logic        cut_now;
 
   ppi_state_t  ppi_state;
   logic        settle_count;
   logic        ppi_request;
   logic        done;
   logic        core_request_seen;
+  logic [1:0]  frame_end_gray;
 
   // Cross the handshake
   // The request and done are levels held until answered, so a reset of
@@ -140,9 +147,32 @@
   // Clear the write pointer once the PPI side has stopped reading
   assign write_clear = core_state == CORE_REQUEST && done_seen;
 
+  // Bring the Frame Ends taken by the PHY to the core
+  // The PHY takes Frame Ends far apart, so the count seen moves by one step at most.
+  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_frame_end_sync
+    sync_bit u_sync (
+      .clk(clk_core),
+      .rst_n(1'b1),
+      .d(frame_end_gray[bit_index]),
+      .q(frame_end_gray_seen[bit_index])
+    );
+  end
+
+  assign frame_end_count_seen = {frame_end_gray_seen[1], ^frame_end_gray_seen};
+
+  always_ff @(posedge clk_core) begin
+    frame_end_count <= frame_end_count_seen;
+  end
+
+  assign frame_end_taken = frame_end_count_seen != frame_end_count;
+
   // Count the frames that the restart cuts
-  assign frame_cut = core_state == CORE_CUT && frames_in_flight != 2'd0;
-  assign frames_cut = core_state == CORE_CUT ? frames_in_flight : 2'd0;
+  // A core reset that meets a restart the PPI side asked for, before the cut, counts them in its first cycle,
+  // while the merge still holds its count.
+  assign cut_now = core_state == CORE_CUT
+                   || (!core_rst_n && (core_state == CORE_ENTER || (core_state == CORE_RUN && ppi_request_seen)));
+  assign frame_cut = cut_now && frames_in_flight != 3'd0;
+  assign frames_cut = cut_now ? frames_in_flight : 3'd0;
 
   // Step the PPI side
   // A PPI reset raises the side's own request and waits for the core to answer.
@@ -181,6 +211,16 @@
     end
   end
 
+  // Count the Frame Ends that the PHY takes, in Gray code
+  // Like the FIFO pointers, the count is cleared only in the restart, so a PPI reset never takes one back.
+  always_ff @(posedge clk_ppi) begin
+    if (ppi_state == PPI_CLEAR) begin
+      frame_end_gray <= '0;
+    end else if (frame_end_sent) begin
+      frame_end_gray <= {frame_end_gray[0], !frame_end_gray[1]};
+    end
+  end
+
   // Wait out the write pointer's synchronizer before reading again
   always_ff @(posedge clk_ppi) begin
     if (!ppi_rst_n || ppi_state != PPI_SETTLE) begin
diff -ruN a/tb/csitx_tb.sv b/tb/csitx_tb.sv
--- a/tb/csitx_tb.sv
+++ b/tb/csitx_tb.sv
@@ -417,8 +417,8 @@
     end
   endtask
 
-  task automatic core_reset(realtime width);
-    #(0.37);
+  task automatic core_reset(realtime width, realtime lead = 0.37);
+    #(lead);
     rst_core_n = 1'b0;
     restart_begun(1'b1);
     $display("%t bench: rst_core_n asserted for %0.2f ns", $realtime, width);
@@ -426,8 +426,8 @@
     rst_core_n = 1'b1;
   endtask
 
-  task automatic ppi_reset(int cycles);
-    #(0.83);
+  task automatic ppi_reset(int cycles, realtime lead = 0.83);
+    #(lead);
     rst_ppi_n = 1'b0;
     restart_begun(1'b0);
     $display("%t bench: rst_ppi_n asserted for %0d word clocks", $realtime, cycles);
@@ -863,6 +863,11 @@
     end
     expect_status_bits(32'hffff_ffff, 32'h0000_0060, "after the core resets");
     u_registers.expect_read(REG_DROPPED, 32'd1, "DROPPED after the core resets");
+
+    core_resets_with_frames_in_flight();
+    commits_across_core_resets();
+    core_reset_after_ppi_reset();
+    commit_during_core_reset();
   endtask
 
   task automatic run_reset_ppi();
@@ -920,6 +925,11 @@
     wait_frame_ends(4, 10.0 * 2048 * core_period);
     expect_status_bits(32'hffff_ffff, 32'h0000_0020, "after the second PPI reset in a frame");
     u_registers.expect_read(REG_DROPPED, 32'd3, "DROPPED after two frames cut at once");
+
+    commit_across_ppi_reset();
+    reset_at_frame_end(0, 6, "PPI reset with six words of the line packet and Frame End held");
+    reset_at_frame_end(0, 0, "PPI reset with Frame End held behind the spacer words");
+    ppi_reset_after_frame_end();
   endtask
 
   task automatic run_reset_reg();
@@ -964,6 +974,10 @@
     play(1);
     wait_frame_ends(4, 10.0 * 2048 * core_period);
     expect_status_bits(32'hffff_ffff, 32'h0, "after the register resets");
+
+    register_resets_after_commit();
+    register_resets_after_events();
+    register_reset_clears_counters();
   endtask
 
   // Register map, commit rules, and short frames followed by idle time
@@ -1070,6 +1084,477 @@
     check_counters(32'h0);
   endtask
 
+  // Wait for pix_ready to rise again after a link restart
+  task automatic wait_restart(string what);
+    realtime start;
+    start = $realtime;
+    while (restart_pending) begin
+      @(posedge clk_core);
+      if ($realtime - start > 10000.0) begin
+        report($sformatf("%s: pix_ready not high again 10 us after the restart", what));
+        finish_run();
+      end
+    end
+  endtask
+
+  // Wait for the PHY to take a Frame End, waking in the cycle it is taken
+  task automatic wait_frame_end_taken(int count, realtime limit_ns);
+    realtime start;
+    start = $realtime;
+    while (u_checker.frame_ends < count) begin
+      @(u_checker.frame_ends or posedge clk_reg);
+      if ($realtime - start > limit_ns) begin
+        report($sformatf("%0d Frame End packets after %0.0f ns, expected %0d", u_checker.frame_ends,
+                         limit_ns, count));
+        finish_run();
+      end
+    end
+  endtask
+
+  // Wait until only the given number of words of the open line packet are left to take
+  task automatic wait_packet_left(int words);
+    while (!(u_checker.in_packet &&
+             u_checker.packet_bytes.size() >= 8 * (u_checker.packet_words_needed - words))) begin
+      @(posedge clk_ppi);
+    end
+  endtask
+
+  task automatic play_whole(int frame, int max_lines = 0);
+    int frame_ends;
+    frame_ends = u_checker.frame_ends;
+    u_pixels.play_frame(frame, max_lines);
+    wait_frame_ends(frame_ends + 1, 10.0 * 2048 * core_period);
+  endtask
+
+  // First case frame whose set differs from the given one
+  function automatic int frame_with_other_set(settings_t settings);
+    for (int f = 0; f < source.frames(); f++) begin
+      if (source.frame_settings[f] != settings) begin
+        return f;
+      end
+    end
+    report("the case has no second settings set");
+    return 0;
+  endfunction
+
+  task automatic read_count(logic [7:0] address, output int value);
+    logic [31:0] data;
+    u_registers.read(address, data);
+    value = int'(data[15:0]);
+  endtask
+
+  task automatic expect_count_step(logic [7:0] address, int earlier, int step, string what);
+    int after;
+    string name;
+    name = (address == REG_FRAMES) ? "FRAMES" : "DROPPED";
+    read_count(address, after);
+    if (((after - earlier) & 16'hffff) != step) begin
+      report($sformatf("%s: %s went from %0d to %0d, expected a rise of %0d", what, name, earlier,
+                       after, step));
+    end else begin
+      $display("%t bench: %s: %s went from %0d to %0d", $realtime, what, name, earlier, after);
+    end
+  endtask
+
+  // Compare the settings of the last frame with a committed set
+  task automatic expect_frame_settings(settings_t expected, string what);
+    settings_t shown;
+    if (!u_checker.frame_set_known) begin
+      report($sformatf("%s: no line packet showed the frame's settings", what));
+      return;
+    end
+    shown = u_checker.frame_settings;
+    shown.delimiter = expected.delimiter;
+    if (shown != expected) begin
+      report($sformatf("%s: frame %0d uses %s, expected %s", what, u_checker.frame_number,
+                       settings_text(shown), settings_text(expected)));
+    end else begin
+      $display("%t bench: %s: frame %0d uses budget %0d on channel %0d", $realtime, what,
+               u_checker.frame_number, shown.budget, shown.channel);
+    end
+  endtask
+
+  // Commits pending at a core reset
+  task automatic commits_across_core_resets();
+    int frame;
+    int frame_ends;
+
+    // Hold a frame start from the reset on
+    frame = frame_with_other_set(last_committed);
+    $display("%t bench: commit pending across a core reset, frame start in the first cycle",
+             $realtime);
+    write_shadow(source.frame_settings[frame]);
+    commit(source.frame_settings[frame]);
+    repeat (30) @(posedge clk_reg);
+    u_registers.expect_read(REG_COMMIT, 32'h1, "COMMIT pending before the core reset");
+    frame_ends = u_checker.frame_ends;
+    fork
+      core_reset(20.0 * core_period);
+      begin
+        wait (rst_core_n === 1'b0);
+        repeat (2) @(posedge clk_core);
+        u_pixels.play_frame(frame, 1);
+      end
+    join
+    wait_frame_ends(frame_ends + 1, 10.0 * 2048 * core_period);
+    expect_frame_settings(source.frame_settings[frame], "commit pending across the core reset");
+    u_registers.expect_read(REG_COMMIT, 32'h0, "COMMIT after the frame start");
+
+    // Commit again during the reset, which must be ignored while the first is pending
+    frame = frame_with_other_set(last_committed);
+    $display("%t bench: commit pending across a core reset, another commit during the reset",
+             $realtime);
+    write_shadow(source.frame_settings[frame]);
+    commit(source.frame_settings[frame]);
+    repeat (30) @(posedge clk_reg);
+    u_registers.expect_read(REG_COMMIT, 32'h1, "COMMIT pending before the core reset");
+    fork
+      core_reset(1000.0);
+      begin
+        idle_ns(50.0);
+        u_registers.write(REG_BUDGET, 32'd300);
+        u_registers.write(REG_COMMIT, 32'h1);
+        u_registers.expect_read(REG_COMMIT, 32'h1, "COMMIT after a second commit in the core reset");
+      end
+    join
+    wait_restart("second commit during the core reset");
+    play_whole(frame, 1);
+    expect_frame_settings(source.frame_settings[frame], "commit ignored during the core reset");
+    u_registers.expect_read(REG_COMMIT, 32'h0, "COMMIT after the frame start");
+    u_registers.expect_read(REG_BUDGET, 32'd300, "BUDGET written during the core reset");
+  endtask
+
+  // Commit and a further shadow write during a core reset of 1 us
+  task automatic commit_during_core_reset();
+    settings_t held;
+    realtime released;
+    int frame_ends;
+
+    frame_ends = u_checker.frame_ends;
+    play(1, 1);
+    wait_frame_ends(frame_ends + 1, 10.0 * 2048 * core_period);
+    $display("%t bench: commit during a core reset of 1 us", $realtime);
+    held = last_committed;
+    held.budget = 14'd100;
+    fork
+      core_reset(1000.0);
+      begin
+        idle_ns(50.0);
+        u_registers.write(REG_BUDGET, 32'd100);
+        u_registers.write(REG_COMMIT, 32'h1);
+        u_checker.note_commit(held, $realtime);
+        last_committed = held;
+        u_registers.expect_read(REG_COMMIT, 32'h1, "COMMIT written during the core reset");
+        u_registers.write(REG_BUDGET, 32'd200);
+      end
+    join
+    released = $realtime;
+    wait_restart("commit during the core reset");
+    play_whole(1, 1);
+    $display("%t bench: frame start accepted %0.1f ns after the core reset", $realtime,
+             u_pixels.last_accept_time - released);
+    expect_frame_settings(held, "commit during the core reset");
+    u_registers.expect_read(REG_COMMIT, 32'h0, "COMMIT after the frame start");
+    u_registers.expect_read(REG_BUDGET, 32'd200, "BUDGET written after the commit");
+  endtask
+
+  // Time of the first fall of pix_ready after the bench arms the record
+  realtime pix_ready_fell = 0.0;
+  bit pix_ready_fall_armed = 0;
+
+  always @(negedge pix_ready) begin
+    if (pix_ready_fall_armed) begin
+      pix_ready_fell = $realtime;
+      pix_ready_fall_armed = 0;
+    end
+  end
+
+  // Sweep a core reset over 8 to 60 ns after a PPI reset in mid-packet
+  // The core enters the restart, and pix_ready falls, about 7 ns after the PPI reset, so every step
+  // resets the core after that, and the early ones before the register side can have sampled the count.
+  task automatic core_reset_after_ppi_reset();
+    realtime delays [14] = '{8.0, 10.0, 12.0, 14.0, 16.0, 20.0, 25.0, 30.0, 35.0, 40.0, 45.0, 50.0,
+                             55.0, 60.0};
+    realtime ppi_asserted;
+    int dropped;
+
+    foreach (delays[i]) begin
+      string what;
+      what = $sformatf("core reset %0.0f ns after a PPI reset in mid-packet", delays[i]);
+      u_registers.write(REG_STATUS, 32'h0000_007f);
+      read_count(REG_DROPPED, dropped);
+      fork
+        play(0, 1);
+        begin
+          @(u_pixels.frame_accepted);
+          wait_line_packet(8);
+          $display("%t bench: %s", $realtime, what);
+          ppi_asserted = $realtime + 0.83;
+          pix_ready_fall_armed = 1;
+          fork
+            ppi_reset(5);
+            core_reset(20.0 * core_period, 0.83 + delays[i]);
+          join
+        end
+      join
+      $display("%t bench: %s: pix_ready fell %0.2f ns after rst_ppi_n", $realtime, what,
+               pix_ready_fell - ppi_asserted);
+      pix_ready_fall_armed = 0;
+      wait_restart(what);
+      expect_status_bits(32'hffff_ffff, 32'h0000_0020, what);
+      expect_count_step(REG_DROPPED, dropped, 1, what);
+    end
+  endtask
+
+  // Stop the PHY near the end of a one-line frame, then reset the PPI or core domain
+  // The merge has then written the rest of the frame toward the PHY. Zero words left stops the PHY in
+  // the spacer words between the line packet and Frame End.
+  task automatic reset_at_frame_end(bit core, int words_left, string what);
+    int dropped;
+    int frame_ends;
+    int line_packets;
+    int cut;
+
+    $display("%t bench: %s", $realtime, what);
+    u_registers.write(REG_STATUS, 32'h0000_007f);
+    read_count(REG_DROPPED, dropped);
+    frame_ends = u_checker.frame_ends;
+    line_packets = u_checker.line_packets;
+    cut = u_checker.cut_packets;
+    fork
+      play(0, 1);
+      begin
+        @(u_pixels.frame_accepted);
+        if (words_left > 0) begin
+          wait_packet_left(words_left);
+        end else begin
+          wait (u_checker.line_packets > line_packets);
+        end
+        u_phy.stall(1000);
+        repeat (300) @(posedge clk_ppi);
+        if (core) begin
+          core_reset(20.0 * core_period);
+        end else begin
+          ppi_reset(5);
+        end
+        u_phy.stall_left = 0;
+      end
+    join
+    wait_restart(what);
+
+    // Expect the restart Frame End after a core reset, and nothing after a PPI reset
+    if (core) begin
+      wait_frame_ends(frame_ends + 1, 10.0 * 2048 * core_period);
+      if (u_checker.cut_packets - cut != int'(words_left > 0)) begin
+        report($sformatf("%s: %0d packets cut, expected %0d", what, u_checker.cut_packets - cut,
+                         words_left > 0));
+      end
+      expect_status_bits(32'hffff_ffff, (words_left > 0) ? 32'h0000_0060 : 32'h0000_0020, what);
+    end else begin
+      if (u_checker.frame_ends != frame_ends) begin
+        report($sformatf("%s: the PHY took Frame End before the reset", what));
+      end
+      expect_status_bits(32'hffff_ffff, 32'h0000_0020, what);
+    end
+    expect_count_step(REG_DROPPED, dropped, 1, what);
+  endtask
+
+  // Core resets with frames between the merge and the PHY
+  task automatic core_resets_with_frames_in_flight();
+    int dropped;
+    int frames;
+    int frame_ends;
+    int cut;
+
+    // Keep the second line of a two-line frame from the merge, so that the next frame is accepted but
+    // has not reached the PHY when the core reset comes
+    $display("%t bench: core reset with two frames in flight in the core", $realtime);
+    u_registers.write(REG_STATUS, 32'h0000_007f);
+    read_count(REG_DROPPED, dropped);
+    cut = u_checker.cut_packets;
+    fork
+      play(1);
+      begin
+        wait_line_packet(8);
+        u_phy.stall(8 * 640);
+      end
+    join
+    frame_ends = u_checker.frame_ends;
+    fork
+      play(2);
+      begin
+        @(u_pixels.frame_accepted);
+        idle_ns(200.0);
+        core_reset(20.0 * core_period);
+        u_phy.stall_left = 0;
+      end
+    join
+    wait_restart("core reset with two frames in flight");
+    wait_frame_ends(frame_ends + 1, 10.0 * 2048 * core_period);
+    idle_ns(4.0 * 2048 * core_period);
+    if (u_checker.frame_ends != frame_ends + 1 || u_checker.cut_packets != cut + 1) begin
+      report($sformatf("core reset with two frames in flight: %0d Frame End and %0d cut packets, expected 1 and 1",
+                       u_checker.frame_ends - frame_ends, u_checker.cut_packets - cut));
+    end
+    expect_status_bits(32'hffff_ffff, 32'h0000_0060, "core reset with two frames in flight");
+    expect_count_step(REG_DROPPED, dropped, 1, "core reset with two frames in flight");
+
+    reset_at_frame_end(1, 6, "core reset with six words of the line packet and Frame End held");
+    reset_at_frame_end(1, 0, "core reset with Frame End held behind the spacer words");
+
+    // Reset the core just after the PHY took Frame End
+    $display("%t bench: core reset 5 ns after Frame End", $realtime);
+    read_count(REG_FRAMES, frames);
+    read_count(REG_DROPPED, dropped);
+    frame_ends = u_checker.frame_ends;
+    play(0, 1);
+    wait_frame_end_taken(frame_ends + 1, 10.0 * 2048 * core_period);
+    core_reset(20.0 * core_period, 5.0);
+    wait_restart("core reset after Frame End");
+    repeat (20) @(posedge clk_reg);
+    expect_count_step(REG_FRAMES, frames, 1, "core reset 5 ns after Frame End");
+    expect_count_step(REG_DROPPED, dropped, 0, "core reset 5 ns after Frame End");
+  endtask
+
+  // Commit pending at a PPI reset
+  task automatic commit_across_ppi_reset();
+    int frame;
+    frame = frame_with_other_set(last_committed);
+    $display("%t bench: commit pending across a PPI reset", $realtime);
+    write_shadow(source.frame_settings[frame]);
+    commit(source.frame_settings[frame]);
+    repeat (30) @(posedge clk_reg);
+    u_registers.expect_read(REG_COMMIT, 32'h1, "COMMIT pending before the PPI reset");
+    ppi_reset(5);
+    wait_restart("commit pending across the PPI reset");
+    play_whole(frame, 1);
+    expect_frame_settings(source.frame_settings[frame], "commit pending across the PPI reset");
+    u_registers.expect_read(REG_COMMIT, 32'h0, "COMMIT after the frame start");
+  endtask
+
+  // Sweep a PPI reset over the first 30 ns after the PHY takes Frame End
+  // The register side samples the count a few register clocks later, so some steps reset the PPI side
+  // before that.
+  task automatic ppi_reset_after_frame_end();
+    realtime delays [9] = '{0.5, 4.0, 7.5, 11.0, 14.5, 18.0, 21.5, 25.0, 28.5};
+    int frames;
+    int dropped;
+    int frame_ends;
+
+    foreach (delays[i]) begin
+      string what;
+      what = $sformatf("PPI reset %0.1f ns after Frame End", delays[i]);
+      read_count(REG_FRAMES, frames);
+      read_count(REG_DROPPED, dropped);
+      frame_ends = u_checker.frame_ends;
+      play(0, 1);
+      wait_frame_end_taken(frame_ends + 1, 10.0 * 2048 * core_period);
+      ppi_reset(5, delays[i]);
+      wait_restart(what);
+      repeat (20) @(posedge clk_reg);
+      expect_count_step(REG_FRAMES, frames, 1, what);
+      expect_count_step(REG_DROPPED, dropped, 0, what);
+    end
+  endtask
+
+  // Register resets at several points of the commit handshake
+  // The reset commits the defaults, which must replace the set still on its way to the core.
+  task automatic register_resets_after_commit();
+    int delays [4] = '{0, 2, 5, 30};
+    int frame;
+
+    frame = frame_with_other_set(default_settings());
+    foreach (delays[i]) begin
+      string what;
+      what = $sformatf("register reset %0d register clocks after a commit", delays[i]);
+      $display("%t bench: %s", $realtime, what);
+      write_shadow(source.frame_settings[frame]);
+      commit(source.frame_settings[frame]);
+      repeat (delays[i]) @(posedge clk_reg);
+      @(negedge clk_reg);
+      reg_reset(3);
+      repeat (30) @(posedge clk_reg);
+      write_shadow(default_settings());
+      play_whole(frame, 1);
+      expect_frame_settings(default_settings(), what);
+    end
+  endtask
+
+  // Register resets just after events of the other domains
+  // The reset clears an event still on its way, so the counters must read 0 after it.
+  task automatic register_resets_after_events();
+    realtime delays [3] = '{2.0, 10.0, 20.0};
+    int frame_ends;
+
+    foreach (delays[i]) begin
+      string what;
+      what = $sformatf("register reset %0.0f ns after Frame End", delays[i]);
+      frame_ends = u_checker.frame_ends;
+      play(0, 1);
+      wait_frame_end_taken(frame_ends + 1, 10.0 * 2048 * core_period);
+      idle_ns(delays[i]);
+      reg_reset(3);
+      repeat (10) @(posedge clk_reg);
+      u_registers.expect_read(REG_FRAMES, 32'h0, {"FRAMES after a ", what});
+      u_registers.expect_read(REG_DROPPED, 32'h0, {"DROPPED after a ", what});
+    end
+
+    // Hold the register reset over the whole restart, so that its events are launched before the
+    // release or while the reset holds their source side clear
+    $display("%t bench: register reset 40 ns after a PPI reset in mid-packet, held for 500 ns",
+             $realtime);
+    fork
+      play(0, 1);
+      begin
+        @(u_pixels.frame_accepted);
+        wait_line_packet(8);
+        fork
+          ppi_reset(5);
+          begin
+            idle_ns(0.83 + 40.0);
+            reg_reset(50);
+          end
+        join
+      end
+    join
+    repeat (10) @(posedge clk_reg);
+    u_registers.expect_read(REG_FRAMES, 32'h0, "FRAMES after a register reset over a restart");
+    u_registers.expect_read(REG_DROPPED, 32'h0, "DROPPED after a register reset over a restart");
+    u_registers.expect_read(REG_STATUS, 32'h0, "STATUS after a register reset over a restart");
+  endtask
+
+  // Register reset after a frame and a frame cut
+  task automatic register_reset_clears_counters();
+    int frame_ends;
+
+    $display("%t bench: register reset after a frame and a PPI reset in mid-packet", $realtime);
+    frame_ends = u_checker.frame_ends;
+    play(0, 1);
+    wait_frame_ends(frame_ends + 1, 10.0 * 2048 * core_period);
+    fork
+      play(0, 1);
+      begin
+        @(u_pixels.frame_accepted);
+        wait_line_packet(8);
+        ppi_reset(5);
+      end
+    join
+    wait_restart("PPI reset before the register reset");
+    expect_status_bits(32'h0000_0020, 32'h0000_0020, "PPI reset before the register reset");
+    @(negedge clk_reg);
+    reg_reset(3);
+    repeat (10) @(posedge clk_reg);
+    u_registers.expect_read(REG_FRAMES, 32'h0, "FRAMES after the register reset");
+    u_registers.expect_read(REG_DROPPED, 32'h0, "DROPPED after the register reset");
+    u_registers.expect_read(REG_STATUS, 32'h0, "STATUS after the register reset");
+    frame_ends = u_checker.frame_ends;
+    play(0, 1);
+    wait_frame_ends(frame_ends + 1, 10.0 * 2048 * core_period);
+    repeat (20) @(posedge clk_reg);
+    u_registers.expect_read(REG_FRAMES, 32'h1, "FRAMES after one frame");
+    u_registers.expect_read(REG_DROPPED, 32'h0, "DROPPED after one frame");
+  endtask
+
   // Run selection
   initial begin
     int contexts;
@@ -1110,9 +1595,18 @@
         watchdog_ns = 500000.0;
         run_stall();
       end
-      "reset_core": run_reset_core();
-      "reset_ppi": run_reset_ppi();
-      "reset_reg": run_reset_reg();
+      "reset_core": begin
+        watchdog_ns = 400000.0;
+        run_reset_core();
+      end
+      "reset_ppi": begin
+        watchdog_ns = 400000.0;
+        run_reset_ppi();
+      end
+      "reset_reg": begin
+        watchdog_ns = 400000.0;
+        run_reset_reg();
+      end
       "regs": run_regs();
       default: report($sformatf("unknown test %s", test));
     endcase
diff -ruN a/tb/csitx_tb_pkg.sv b/tb/csitx_tb_pkg.sv
--- a/tb/csitx_tb_pkg.sv
+++ b/tb/csitx_tb_pkg.sv
@@ -17,7 +17,7 @@
   localparam logic [7:0] REG_FRAMES = 8'h08;
   localparam logic [7:0] REG_DROPPED = 8'h09;
 
-  localparam logic [31:0] ID_VALUE = 32'h4353_5801;
+  localparam logic [31:0] ID_VALUE = 32'h4353_5802;
 
   localparam logic [5:0] TYPE_FRAME_START = 6'h00;
   localparam logic [5:0] TYPE_FRAME_END = 6'h01;
diff -ruN a/tb/four_state/four_state_tb.sv b/tb/four_state/four_state_tb.sv
--- a/tb/four_state/four_state_tb.sv
+++ b/tb/four_state/four_state_tb.sv
@@ -4,7 +4,7 @@
 
 module four_state_tb;
 
-  localparam logic [31:0] ID_VALUE = 32'h4353_5801;
+  localparam logic [31:0] ID_VALUE = 32'h4353_5802;
   localparam logic [7:0] REG_ID = 8'h00;
   localparam logic [7:0] REG_COMMIT = 8'h06;
   localparam logic [7:0] REG_STATUS = 8'h07;
