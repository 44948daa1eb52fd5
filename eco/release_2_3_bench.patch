Release 2.3 bench additions, as a patch on the bench of release 2.2. It adds the commit_handshake run, register
resets and commits just after the core takes a set, and the dropped_lines run, STATUS bit 4 after the last line of
a frame or every line of a frame is dropped and a clear STATUS after the clean frame that follows, with their
entries in run_added. It only adds lines.
Apply with patch -p1 in a copy of release 2.2's sources (build/release_2_2/src).

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -158,6 +158,25 @@
 
 Each of the cases for the three faults fails on the RTL of release 1.0 (``runs/release_1_1.rst`` keeps the failing lines), and passes on the RTL of release 1.1. On the RTL of release 1.1 the frame goes uncounted in two steps, both inside their windows: the core reset 4 ns after a PPI reset and the PPI reset 2 ns after a core reset. Release 1.2 keeps these cases, with the bounds that its own reset paths give (run table above).
 
+Release 2.3 cases
+-----------------
+
+Release 2.3 fixes two faults of the spine, and two added runs check them: ``commit_handshake`` and ``dropped_lines``. Like the runs added in release 2.2, each follows a run of its subject in the same simulation, as ``+test=frames +then=commit_handshake`` and ``+test=regs +then=dropped_lines``, so the design keeps twelve runs.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - What it checks
+   * - ``commit_handshake``
+     - A set with every field away from its default (budget 2,000) is committed and taken by a one-line frame. ``rst_reg_n`` then falls 0, 1, 2.5, 4 or 5 ns after the ``clk_core`` edge that takes the set, for 250 ps or 3.3 ns, and a write of ``BUDGET`` = 3,000 is presented at the first or second falling edge of ``clk_reg`` after the pin rises and held until it is acknowledged. Each delay runs with both low times, and each low time with both edges. ``COMMIT`` must read 1 while the defaults are pending. After ``CONTROL.enable`` is written, the next frame must use the defaults in every field and its line must match or decode, and ``BUDGET`` must then read 3,000.
+
+       Next, a set is committed, the following set is written to the shadow registers while the first is pending, and a frame takes the first. ``COMMIT`` is read until it shows 0 and written in the next transfer, and a write of ``BUDGET`` = 3,000 follows at once. The next frame must use the set that the shadow registers held when ``COMMIT`` was written. The sequence then runs twice with a core reset of 1 us that falls 5 ns after the take, so that ``COMMIT`` and the later write fall inside the reset, once with ``BUDGET`` and once with ``RATE`` as the later write. The reset discards the frame that took the first set before its Frame Start is sent.
+   * - ``dropped_lines``
+     - With ``STATUS`` cleared and the PHY taking nothing until 20 us after the frame start, a six-line frame of flat content (one value for each colour) fills the report queues, so every slice drops line 5. Lines 0 to 4 must go out untruncated and decode, Frame End must follow, and ``STATUS`` must read 0x10. A five-line frame and a one-line frame, started as soon as ``pix_ready`` allows, are then played with the PHY held the same way. The only line of the one-line frame is dropped, so that frame must send no packet, and ``STATUS`` must read 0x10 once the PHY has taken the five-line frame. A one-line frame must then go out whole, with ``FRAMES`` at 3 and ``DROPPED`` at 0. ``STATUS``, cleared before that frame, must then read 0 in every bit: bit 4 included, since the frame that sent nothing was flagged before the clear and must not be flagged again when the clean frame opens.
+
+On the RTL of release 2.2 both runs fail. After each of the ten register resets the next frame uses a budget of 3,000 with the other settings at their defaults, the write after ``COMMIT`` in a core reset reaches the committed set, and ``STATUS`` reads 0 after both drops and 0x10 after the frame that follows them. Without the core reset the ``COMMIT`` case passes on release 2.2 as well.
+
 Running
 -------
 
diff -ruN a/tb/csitx_tb.sv b/tb/csitx_tb.sv
--- a/tb/csitx_tb.sv
+++ b/tb/csitx_tb.sv
@@ -2960,6 +2960,331 @@
     expect_whole_frame("frame after the reset pulses");
   endtask
 
+  // Settings sets of the commit handshake cases
+  function automatic settings_t handshake_set(bit second);
+    settings_t set;
+    set = default_settings();
+    if (!second) begin
+      set.channel = 2'd1;
+      set.delimiter = 8'd20;
+      set.budget = 14'd2000;
+      set.lower = 14'd1500;
+      set.holdoff = 8'd32;
+      set.step_min = 3'd1;
+    end else begin
+      set.channel = 2'd2;
+      set.delimiter = 8'd18;
+      set.budget = 14'd1400;
+      set.lower = 14'd1000;
+      set.holdoff = 8'd48;
+    end
+    return set;
+  endfunction
+
+  // Register reset just after the core takes a set
+  // The take raises the core's acknowledge of the commit, which is still on its way back when rst_reg_n
+  // falls. The reset commits the defaults, and a BUDGET write presented at the first or second falling
+  // edge of clk_reg after the pin rises waits for the domain's release. That write must change the shadow
+  // register alone, and the next frame must use the defaults.
+  task automatic register_reset_after_take(int frame, realtime delay, realtime width, int write_cycle);
+    localparam logic [31:0] LATE_BUDGET = 32'd3000;
+    settings_t taken;
+    string what;
+    realtime fell;
+    realtime taken_at;
+    int frame_ends;
+    int checked;
+
+    taken = handshake_set(1'b0);
+    what = $sformatf("register reset %0.1f ns after a take, low for %0.2f ns, write at register edge %0d",
+                     delay, width, write_cycle);
+    $display("%t bench: %s", $realtime, what);
+    configure(taken);
+    frame_ends = u_checker.frame_ends;
+
+    fork
+      u_pixels.play_frame(frame, 1);
+      begin
+        @(u_pixels.frame_accepted);
+
+        // Pulse rst_reg_n after the edge that takes the set
+        @(posedge clk_core);
+        taken_at = $realtime;
+        #(delay);
+        fell = $realtime;
+        rst_reg_n = 1'b0;
+        u_checker.note_commit(default_settings(), $realtime);
+        last_committed = default_settings();
+        enabled = 0;
+        #(width);
+        rst_reg_n = 1'b1;
+
+        // Present the write before the domain is released
+        repeat (write_cycle) @(negedge clk_reg);
+        u_registers.present_now = 1;
+        u_registers.write(REG_BUDGET, LATE_BUDGET);
+        $display("%t bench: %s: pulse %0.3f ns after the take, BUDGET write acknowledged %0.1f ns after the pulse",
+                 $realtime, what, fell - taken_at, $realtime - fell);
+      end
+    join
+    wait_frame_ends(frame_ends + 1, 10.0 * 2048 * core_period);
+    expect_frame_settings(taken, {"frame in progress at a ", what});
+
+    // Start the next frame with the defaults still pending
+    u_registers.expect_read(REG_COMMIT, 32'h1, {"COMMIT with the defaults pending after a ", what});
+    u_registers.write(REG_CONTROL, 32'h1);
+    enabled = 1;
+    checked = u_checker.exact_packets + u_checker.decoded_lines;
+    play_whole(frame, 1);
+    expect_frame_settings(default_settings(), {"frame after a ", what});
+    if (u_checker.exact_packets + u_checker.decoded_lines - checked != 1) begin
+      report($sformatf("%s: the line of the next frame was neither matched nor decoded", what));
+    end
+    u_registers.expect_read(REG_BUDGET, LATE_BUDGET, {"BUDGET written after a ", what});
+    u_registers.expect_read(REG_COMMIT, 32'h0, {"COMMIT once the defaults are taken after a ", what});
+  endtask
+
+  // COMMIT written as soon as a take clears it, then one more shadow write
+  // The next set goes into the shadow registers while the first is pending, so that COMMIT can follow the
+  // read that shows 0 at once. The write after COMMIT must not reach the committed set. With a core reset
+  // 5 ns after the take, the core's acknowledge stays high until the reset ends, and COMMIT and the write
+  // both fall inside the reset.
+  task automatic commit_after_take(int frame, logic [7:0] address, logic [31:0] value, string name,
+                                   bit in_core_reset);
+    settings_t taken;
+    settings_t next;
+    logic [31:0] pending;
+    string what;
+    int frame_ends;
+    int polls;
+
+    taken = handshake_set(1'b0);
+    next = handshake_set(1'b1);
+    what = $sformatf("COMMIT as soon as a take clears it%s, then a write of %s",
+                     in_core_reset ? " in a core reset" : "", name);
+    $display("%t bench: %s", $realtime, what);
+    configure(taken);
+    write_shadow(next);
+    frame_ends = u_checker.frame_ends;
+
+    fork
+      u_pixels.play_frame(frame, 1);
+      begin
+        @(u_pixels.frame_accepted);
+        if (in_core_reset) begin
+          @(posedge clk_core);
+          core_reset(1000.0, 5.0);
+        end
+      end
+      begin
+        @(u_pixels.frame_accepted);
+
+        // Poll COMMIT until the take clears it
+        polls = 0;
+        do begin
+          u_registers.read(REG_COMMIT, pending);
+          polls++;
+        end while (pending[0] !== 1'b0 && polls < 200);
+        if (pending[0] !== 1'b0) begin
+          report($sformatf("%s: COMMIT still reads 1 after %0d reads", what, polls));
+        end
+
+        // Commit, then write one shadow register in the next transfer
+        u_registers.write(REG_COMMIT, 32'h1);
+        u_checker.note_commit(next, $realtime);
+        last_committed = next;
+        u_registers.write(address, value);
+        $display("%t bench: %s: COMMIT after %0d reads, %s = 0x%0h in the next transfer%s", $realtime,
+                 what, polls, name, value, (rst_core_n === 1'b0) ? ", both in the core reset" : "");
+      end
+    join
+
+    // Check the frame that took the first set
+    // A core reset this early discards that frame before its Frame Start is sent.
+    if (in_core_reset) begin
+      wait_restart(what);
+      if (u_checker.frame_ends != frame_ends) begin
+        report($sformatf("%s: the frame cut before its Frame Start sent Frame End", what));
+      end
+    end else begin
+      wait_frame_ends(frame_ends + 1, 10.0 * 2048 * core_period);
+      expect_frame_settings(taken, {"frame that took the first set, ", what});
+    end
+
+    u_registers.expect_read(REG_COMMIT, 32'h1, {"COMMIT pending, ", what});
+    play_whole(frame, 1);
+    expect_frame_settings(next, {"frame after ", what});
+    u_registers.expect_read(address, value, {name, " after ", what});
+    u_registers.expect_read(REG_COMMIT, 32'h0, {"COMMIT once the set is taken, ", what});
+  endtask
+
+  // Commit handshake around a take
+  task automatic run_commit_handshake();
+    realtime delays [5] = '{0.0, 1.0, 2.5, 4.0, 5.0};
+    realtime widths [2] = '{0.25, 3.3};
+    int base;
+
+    align_expected();
+    base = source.frames();
+    load_case("frames");
+    u_checker.exact_required = 0;
+    u_checker.decode_enabled = 1;
+    start_run();
+    watchdog_ns = $realtime + 300000.0;
+
+    // Pair each delay with both low times, and each low time with both write edges
+    foreach (delays[i]) begin
+      foreach (widths[j]) begin
+        register_reset_after_take(base, delays[i], widths[j], 1 + (i + j) % 2);
+      end
+    end
+
+    commit_after_take(base, REG_BUDGET, 32'd3000, "BUDGET", 1'b0);
+    commit_after_take(base, REG_BUDGET, 32'd3000, "BUDGET", 1'b1);
+    commit_after_take(base, REG_RATE, 32'h0000_0118, "RATE", 1'b1);
+  endtask
+
+  // Frame of flat content, one value for each colour of the Bayer pattern
+  function automatic int add_flat_frame(int lines);
+    logic [9:0] values [4];
+    values = '{10'd200, 10'd400, 10'd600, 10'd800};
+    for (int y = 0; y < lines; y++) begin
+      for (int x = 0; x < QUARTER_PIXELS; x++) begin
+        logic [9:0] value;
+        value = values[2 * (y % 2) + x % 2];
+        source.add_beat({y == lines - 1 && x == QUARTER_PIXELS - 1, y == 0 && x == 0, x == 0, 1'b1,
+                         {4{value}}});
+      end
+    end
+    source.index();
+    source.frame_settings.push_back(default_settings());
+    return source.frames() - 1;
+  endfunction
+
+  // Play frames with the PHY taking nothing until 20 us after the first frame start
+  // The report queues fill behind the first line while the PHY waits, so every slice drops the lines that
+  // follow the fifth. The input of six lines ends 13.7 us after the frame start.
+  task automatic play_with_phy_held(int first, int second, output realtime started);
+    localparam realtime HOLD_NS = 20000.0;
+
+    u_phy.allow(0);
+    fork
+      begin
+        u_pixels.play_frame(first);
+        if (second >= 0) begin
+          u_pixels.play_frame(second);
+        end
+      end
+      begin
+        @(u_pixels.frame_accepted);
+        started = $realtime;
+        #(HOLD_NS);
+        u_phy.allow(-1);
+      end
+    join
+    if (u_pixels.last_accept_time > started + HOLD_NS) begin
+      report("the last frame start was accepted after the PHY was released");
+    end
+  endtask
+
+  // Last line of a frame dropped
+  task automatic dropped_last_line(int frame);
+    string what;
+    realtime started;
+    int frame_ends;
+    int line_packets;
+    int dropped;
+    int truncated;
+
+    what = "last line of a six-line frame dropped";
+    $display("%t bench: %s", $realtime, what);
+    u_registers.write(REG_STATUS, 32'h0000_007f);
+    frame_ends = u_checker.frame_ends;
+    line_packets = u_checker.line_packets;
+    dropped = u_checker.dropped_lines;
+    truncated = u_checker.truncated_segments;
+    play_with_phy_held(frame, -1, started);
+    wait_frame_ends(frame_ends + 1, 10.0 * 2048 * core_period);
+
+    $display("%t bench: %s: %0d line packets, %0d lines dropped", $realtime, what,
+             u_checker.line_packets - line_packets, u_checker.dropped_lines - dropped);
+    if (u_checker.line_packets - line_packets != 5 || u_checker.dropped_lines - dropped != 1) begin
+      report($sformatf("%s: %0d line packets and %0d dropped lines, expected 5 and 1", what,
+                       u_checker.line_packets - line_packets, u_checker.dropped_lines - dropped));
+    end
+    if (u_checker.truncated_segments != truncated) begin
+      report($sformatf("%s: %0d segments truncated", what, u_checker.truncated_segments - truncated));
+    end
+    expect_status_bits(32'hffff_ffff, 32'h0000_0010, what);
+  endtask
+
+  // Every line of a frame dropped
+  // The five-line frame fills the report queues, so the only line of the one-line frame behind it is
+  // dropped and that frame sends no packet.
+  task automatic dropped_whole_frame(int first, int second);
+    string what;
+    realtime started;
+    int frame_starts;
+    int frame_ends;
+    int line_packets;
+    int lost;
+
+    what = "only line of a one-line frame dropped";
+    $display("%t bench: %s", $realtime, what);
+    u_registers.write(REG_STATUS, 32'h0000_007f);
+    frame_starts = u_checker.frame_starts;
+    frame_ends = u_checker.frame_ends;
+    line_packets = u_checker.line_packets;
+    play_with_phy_held(first, second, started);
+    wait_frame_ends(frame_ends + 1, 10.0 * 2048 * core_period);
+    idle_ns(2000.0);
+
+    // Forget the frame that sent nothing
+    lost = source.discard_before($realtime);
+    $display("%t bench: %s: %0d Frame Start, %0d line packets, %0d accepted frame without packets",
+             $realtime, what, u_checker.frame_starts - frame_starts, u_checker.line_packets - line_packets,
+             lost);
+    if (u_checker.frame_starts - frame_starts != 1 || u_checker.frame_ends - frame_ends != 1 ||
+        u_checker.line_packets - line_packets != 5 || lost != 1) begin
+      report($sformatf("%s: %0d Frame Start, %0d Frame End and %0d line packets, %0d frames without packets, expected 1, 1, 5 and 1",
+                       what, u_checker.frame_starts - frame_starts, u_checker.frame_ends - frame_ends,
+                       u_checker.line_packets - line_packets, lost));
+    end
+    expect_status_bits(32'hffff_ffff, 32'h0000_0010, what);
+  endtask
+
+  // Dropped lines at the end of a frame and a frame with no line left
+  task automatic run_dropped_lines();
+    int six_lines;
+    int five_lines;
+    int one_line;
+
+    align_expected();
+    six_lines = add_flat_frame(6);
+    five_lines = add_flat_frame(5);
+    one_line = add_flat_frame(1);
+    u_checker.exact_required = 0;
+    u_checker.decode_enabled = 1;
+    start_run();
+    u_checker.losses_allowed = 1;
+    u_registers.write(REG_CONTROL, 32'h1);
+    enabled = 1;
+
+    dropped_last_line(six_lines);
+    dropped_whole_frame(five_lines, one_line);
+
+    // Check that the next frame goes out whole
+    $display("%t bench: one-line frame after the dropped lines", $realtime);
+    u_checker.losses_allowed = 0;
+    u_registers.write(REG_STATUS, 32'h0000_007f);
+    play_whole(one_line);
+
+    // Every bit, 4 included: the frame with no packets must not be flagged again when this frame opens
+    expect_status_bits(32'hffff_ffff, 32'h0, "frame after the dropped lines");
+    u_registers.expect_read(REG_FRAMES, 32'd3, "FRAMES after the dropped lines");
+    u_registers.expect_read(REG_DROPPED, 32'h0, "DROPPED after the dropped lines");
+  endtask
+
   // Runs added in release 2.2, alone or after another run
   task automatic run_added(string name);
     watchdog_ns = $realtime + 200000.0;
@@ -2969,6 +3294,8 @@
       "reset_pulse_core": run_reset_pulses(1'b1, 1'b0, 1'b0);
       "reset_pulse_ppi": run_reset_pulses(1'b0, 1'b1, 1'b0);
       "reset_pulse_reg": run_reset_pulses(1'b0, 1'b0, 1'b1);
+      "commit_handshake": run_commit_handshake();
+      "dropped_lines": run_dropped_lines();
       default: report($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -3028,6 +3355,7 @@
       end
       "regs": run_regs();
       "windows", "reset_pulse", "reset_pulse_core", "reset_pulse_ppi", "reset_pulse_reg": run_added(test);
+      "commit_handshake", "dropped_lines": run_added(test);
       default: report($sformatf("unknown test %s", test));
     endcase
 
