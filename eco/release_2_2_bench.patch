Release 2.2 bench additions, as a patch on the bench of release 2.1. It adds the windows run on the generated
case tests/cases_2_2/windows, the reset pulse runs, a check of each domain's reset span and the +then plusarg
that runs an added test after another run. It only adds lines.
Apply with patch -p1 in a copy of release 2.1's sources (build/release_2_1/src).

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -41,6 +41,8 @@
 
 The monitors also check that ``pix_ready`` is low during a core reset, ``ppi_request_hs`` is low during a PPI reset, ``reg_ack`` is low during a register reset, and that the PHY handshake holds: a request is raised only while ``ppi_ready_hs`` is low, and a word that was not taken stays on ``ppi_data``.
 
+A domain counts as in reset from the fall of its pin until its synchronizer releases it, at the second rising edge of its clock after the pin rises (the interface specification gives this edge for the register domain, and the three domains are released by the same synchronizer). The value that ``pix_ready``, ``ppi_request_hs`` or ``reg_ack`` takes at each edge of that span must be low, checked at the falling edge after it. This also covers a pulse that falls and rises between two edges, which no rising edge sees. The check starts after each pin's first release.
+
 Runs
 ----
 
@@ -106,6 +108,20 @@
    * - ``regs``
      - ``frames``
      - reset values, field widths and read-back, the hold-off floor of 16, read-only and unused addresses, write-1-to-clear, a commit that stays pending and a repeated commit that is ignored, a one-line and a two-line frame whose Frame End must follow within two line times, and ``CONTROL.enable`` cleared during a frame
+   * - ``windows``
+     - ``tests/cases_2_2/windows``
+     - a three-line frame under rate control, compared byte by byte. In lines 0 and 1 each slice codes 19 pixels of every 256-pixel window with 16 or 17 bits and predicts the others exactly, so its running length sum stands within 25 bits below the budget of 551 bits. The long codes move one position later in each window, so that by window 14 every entry of the sum has held a length with bit 4 set. A wrong bit 4 in any entry of any slice then shifts the sum by 16 and raises the step within the frame, which changes the coded bits. Line 2 is noise that raises the step to 7 and lets it fall to 0 again. The case's generator checks all 1,024 entries in the model with bit 4 stuck at 0.
+   * - ``reset_pulse``
+     - ``frames``
+     - a pulse of 40% of its clock period on each reset pin alone, placed between two rising edges, in mid-traffic: pixels enter and the PHY takes a line packet. ``reset_pulse_core``, ``reset_pulse_ppi`` and ``reset_pulse_reg`` run one of the three.
+
+       The core pulse (0.444 ns) must complete the open packet with filler and the inverted CRC and follow it with Frame End. ``DROPPED`` must rise by 1, ``FRAMES`` by 2 with the next frame and ``STATUS`` must read 0x60. A frame start is held from the pulse on and must be taken in the first cycle in which ``pix_ready`` is high, and that frame must match the model.
+
+       The PPI pulse (1.422 ns) must end the burst at once with no Frame End. ``DROPPED`` must rise by 1, ``FRAMES`` by 1 with the next frame and ``STATUS`` must read 0x20. The PHY holds ``ppi_ready_hs`` high in the first cycles after the pulse, where no request may be raised, and the next frame, held from the pulse on, must be taken in the first cycle of ``pix_ready`` and match the model.
+
+       The register pulse (4 ns) first falls after a write to ``BUDGET`` is presented and before the edge that would acknowledge it. The write must be answered at the fourth edge after the pulse, as a new transfer once the domain is released, and read back as written, while the other registers read their defaults, ``FRAMES``, ``DROPPED`` and ``STATUS`` read 0 and ``pix_ready`` falls. A second pulse falls between transfers, and a read of ``ID`` presented in the first cycle after the release must be acknowledged in the next cycle. The frame in flight must complete and count alone in ``FRAMES``, and the next frame must use the defaults.
+
+A run of the table above can be followed by ``windows``, ``reset_pulse`` or one of its three parts in the same simulation, with ``+then=NAME`` next to ``+test``. The sign-off command accepts at most twelve runs, so the added runs can join runs of their subject this way. The added run then starts with a power-on reset of its own.
 
 Release 1.1 cases
 -----------------
diff -ruN a/tb/csitx_tb.sv b/tb/csitx_tb.sv
--- a/tb/csitx_tb.sv
+++ b/tb/csitx_tb.sv
@@ -2470,10 +2470,514 @@
     expect_whole_frame("frame after the register resets at every phase");
   endtask
 
+  // Load a case from another folder of generated cases
+  task automatic load_case_in(string root, string name);
+    localparam logic [31:0] NO_WORD = '1;
+    string folder;
+    logic [31:0] words [0:319];
+    int sets;
+    int first_frame;
+    int beats;
+
+    folder = {root, "/", name};
+    for (int i = 0; i < 320; i++) begin
+      words[i] = NO_WORD;
+    end
+    $readmemh({folder, "/config.hex"}, words);
+    sets = 0;
+    while (sets < 64 && words[5 * sets] !== NO_WORD) begin
+      sets++;
+    end
+    if (sets == 0) begin
+      report($sformatf("%s/config.hex holds no settings set", folder));
+      return;
+    end
+
+    first_frame = source.frames();
+    beats = u_pixels.load({folder, "/pixels.hex"});
+    for (int f = first_frame; f < source.frames(); f++) begin
+      int set;
+      set = (sets == 1) ? 0 : f - first_frame;
+      if (set >= sets) begin
+        report($sformatf("%s/config.hex has %0d sets for %0d frames", folder, sets,
+                         source.frames() - first_frame));
+        set = 0;
+      end
+      source.frame_settings.push_back(settings_from_words(words[5 * set], words[5 * set + 1],
+                                                          words[5 * set + 2], words[5 * set + 3],
+                                                          words[5 * set + 4]));
+    end
+    u_checker.load_expected(folder);
+    $display("%t bench: case %s, %0d beats, frames %0d to %0d", $realtime, folder, beats, first_frame,
+             source.frames() - 1);
+  endtask
+
+  // Give each source frame without expected packets, which some runs add, an empty group
+  // The checker finds a frame's expected packets by its source index, so a case loaded next lines up with
+  // its own frames only when every earlier frame has a group.
+  function automatic void align_expected();
+    while (u_checker.expected_frame_packet.size() < source.frames()) begin
+      u_checker.expected_frame_packet.push_back(u_checker.expected_offset.size());
+      u_checker.expected_frame_packets.push_back(0);
+    end
+  endfunction
+
+  // Power on, or power on again after an earlier run of the same simulation
+  // A second power-on resets every domain, so frame numbers restart at 1, the defaults are committed and
+  // the frames still recorded as accepted are dropped.
+  task automatic start_run();
+    if (core_released_once) begin
+      idle_ns(2000.0);
+      void'(source.discard_before($realtime));
+      u_checker.numbers_restart = 1;
+      u_checker.note_commit(default_settings(), $realtime);
+      last_committed = default_settings();
+      enabled = 0;
+      u_phy.ready_after_reset = 0;
+      $display("%t bench: power-on reset for the next run", $realtime);
+    end
+    u_checker.exact_allowed = 1;
+    u_checker.losses_allowed = 0;
+    power_on();
+  endtask
+
+  // Running length sum over full windows, compared byte by byte
+  // Every entry of each slice's running sum takes a code length with bit 4 set while the sum stands at the
+  // budget, so a wrong bit 4 in any entry raises the step, and the coded bits differ from the model's.
+  task automatic run_windows();
+    int first;
+    int frame_ends;
+    int line_packets;
+    int exact;
+    int lines;
+
+    align_expected();
+    first = source.frames();
+    load_case_in("tests/cases_2_2", "windows");
+    u_checker.exact_required = 1;
+    u_checker.decode_enabled = 0;
+    start_run();
+    u_registers.write(REG_STATUS, 32'h0000_007f);
+    frame_ends = u_checker.frame_ends;
+    line_packets = u_checker.line_packets;
+    exact = u_checker.exact_packets;
+    lines = 0;
+    for (int f = first; f < source.frames(); f++) begin
+      if (f == first || source.frame_settings[f] != last_committed) begin
+        configure(source.frame_settings[f]);
+      end
+      $display("%t bench: windows frame %0d, %0d lines", $realtime, f, source.lines(f));
+      u_pixels.play_frame(f);
+      lines += source.lines(f);
+    end
+    wait_frame_ends(frame_ends + source.frames() - first, 20.0 * 2048 * core_period);
+    if (u_checker.line_packets - line_packets != lines || u_checker.exact_packets - exact != lines) begin
+      report($sformatf("windows: %0d of %0d line packets match the expected packets, %0d lines played",
+                       u_checker.exact_packets - exact, u_checker.line_packets - line_packets, lines));
+    end
+    expect_status_bits(32'hffff_ffff, 32'h0, "windows");
+  endtask
+
+  // Reset spans as the pins show them
+  // A domain is in reset from the fall of its pin until its synchronizer releases it at the second rising
+  // edge after the pin rises. The output that each edge of that span sets must be low, which covers a
+  // pulse that falls and rises between two edges. Each check starts after its pin's first release.
+  localparam int RELEASE_EDGES = 2;
+
+  bit core_pin_fell = 0;
+  bit ppi_pin_fell = 0;
+  bit reg_pin_fell = 0;
+  int core_span_edge = RELEASE_EDGES + 1;
+  int ppi_span_edge = RELEASE_EDGES + 1;
+  int reg_span_edge = RELEASE_EDGES + 1;
+  bit core_span_armed = 0;
+  bit ppi_span_armed = 0;
+  bit reg_span_armed = 0;
+
+  always @(negedge rst_core_n) begin
+    core_pin_fell = 1;
+  end
+
+  always @(negedge rst_ppi_n) begin
+    ppi_pin_fell = 1;
+  end
+
+  always @(negedge rst_reg_n) begin
+    reg_pin_fell = 1;
+  end
+
+  // Count the edges since the pin rose: 0 while it is low, 1 at the first edge after a pulse
+  function automatic int span_edge(logic pin, bit fell, int edge_count);
+    if (pin !== 1'b1) begin
+      return 0;
+    end
+    if (fell) begin
+      return 1;
+    end
+    return (edge_count > RELEASE_EDGES) ? edge_count : edge_count + 1;
+  endfunction
+
+  always @(posedge clk_core) begin
+    core_span_edge = span_edge(rst_core_n, core_pin_fell, core_span_edge);
+    core_pin_fell = 0;
+    if (core_span_edge > RELEASE_EDGES) begin
+      core_span_armed = 1;
+    end else if (core_span_armed) begin
+      @(negedge clk_core);
+      if (pix_ready !== 1'b0) begin
+        report("pix_ready is not low while the core domain is in reset");
+      end
+    end
+  end
+
+  always @(posedge clk_ppi) begin
+    ppi_span_edge = span_edge(rst_ppi_n, ppi_pin_fell, ppi_span_edge);
+    ppi_pin_fell = 0;
+    if (ppi_span_edge > RELEASE_EDGES) begin
+      ppi_span_armed = 1;
+    end else if (ppi_span_armed) begin
+      @(negedge clk_ppi);
+      if (ppi_request_hs !== 1'b0) begin
+        report("ppi_request_hs is not low while the PPI domain is in reset");
+      end
+    end
+  end
+
+  always @(posedge clk_reg) begin
+    reg_span_edge = span_edge(rst_reg_n, reg_pin_fell, reg_span_edge);
+    reg_pin_fell = 0;
+    if (reg_span_edge > RELEASE_EDGES) begin
+      reg_span_armed = 1;
+    end else if (reg_span_armed) begin
+      @(negedge clk_reg);
+      if (reg_ack !== 1'b0) begin
+        report("reg_ack is high while the register domain is in reset");
+      end
+    end
+  end
+
+  // Reset pulses shorter than a clock period
+  localparam real PULSE_SHARE = 0.4;
+  localparam realtime PULSE_MIN_NS = 0.2;
+
+  realtime pix_ready_rose = 0.0;
+
+  always @(posedge pix_ready) begin
+    pix_ready_rose = $realtime;
+  end
+
+  // Pulse a reset pin low for 40% of its clock period, from the given share of the period after a rising edge
+  task automatic reset_pulse(domain_t domain, real start_share, output realtime fell);
+    realtime period;
+
+    measure_period(domain, period);
+    if (start_share + PULSE_SHARE > 0.95) begin
+      report($sformatf("a pulse from %0.2f of the period does not end before the next edge", start_share));
+    end
+    #(start_share * period);
+    pulse_pin(domain, period, fell);
+  endtask
+
+  // Pulse a reset pin low now for 40% of the period, with the bookkeeping of its reset
+  task automatic pulse_pin(domain_t domain, realtime period, output realtime fell);
+    realtime width;
+    string pin;
+
+    width = PULSE_SHARE * period;
+    if (width < PULSE_MIN_NS) begin
+      report($sformatf("a pulse of %0.3f ns is shorter than %0.3f ns", width, PULSE_MIN_NS));
+    end
+    fell = $realtime;
+    case (domain)
+      CORE_DOMAIN: begin
+        pin = "rst_core_n";
+        rst_core_n = 1'b0;
+        restart_begun(1'b1);
+        #(width);
+        rst_core_n = 1'b1;
+      end
+      PPI_DOMAIN: begin
+        pin = "rst_ppi_n";
+        rst_ppi_n = 1'b0;
+        restart_begun(1'b0);
+        #(width);
+        rst_ppi_n = 1'b1;
+      end
+      default: begin
+        pin = "rst_reg_n";
+        rst_reg_n = 1'b0;
+        u_checker.note_commit(default_settings(), $realtime);
+        last_committed = default_settings();
+        enabled = 0;
+        #(width);
+        rst_reg_n = 1'b1;
+      end
+    endcase
+    $display("%t bench: %s low for %0.3f ns of its %0.3f ns clock period", $realtime, pin, width, period);
+  endtask
+
+  // Check that pixels enter and the PHY takes words as a pulse ends
+  task automatic expect_traffic(string what);
+    if (pix_valid !== 1'b1 || ppi_request_hs !== 1'b1 || ppi_ready_hs !== 1'b1) begin
+      report($sformatf("%s: no traffic at the pulse (pix_valid %b, ppi_request_hs %b, ppi_ready_hs %b)",
+                       what, pix_valid, ppi_request_hs, ppi_ready_hs));
+    end
+  endtask
+
+  // Hold a frame start from the pulse on, and check that it is taken in the first cycle of pix_ready
+  task automatic first_cycle_frame(int frame, realtime fell, string what);
+    @(negedge clk_core);
+    if (pix_ready !== 1'b0) begin
+      report($sformatf("%s: pix_ready is high after the first edge of the reset", what));
+    end
+    u_pixels.play_frame(frame);
+    if (u_pixels.last_accept_time < pix_ready_rose || u_pixels.last_accept_time - pix_ready_rose >= core_period) begin
+      report($sformatf("%s: frame start seen %0.3f ns after pix_ready rose, not in its first cycle", what,
+                       u_pixels.last_accept_time - pix_ready_rose));
+    end else begin
+      $display("%t bench: %s: frame start held from the pulse on, taken in the first cycle of pix_ready, %0.1f ns after the pulse",
+               $realtime, what, pix_ready_rose - fell);
+    end
+  endtask
+
+  // Core reset pulse while pixels enter and a line packet leaves
+  // The open packet is completed with filler and the inverted CRC and followed by Frame End, which counts
+  // in DROPPED and FRAMES. The frame start held from the pulse on is taken in the first cycle of pix_ready
+  // and its frame matches the model.
+  task automatic pulse_core_in_traffic(int base);
+    string what;
+    realtime fell;
+    int dropped;
+    int frames;
+    int frame_ends;
+    int cut;
+    int exact;
+
+    what = "core reset pulse in mid-traffic";
+    $display("%t bench: %s", $realtime, what);
+    u_registers.write(REG_STATUS, 32'h0000_007f);
+    read_count(REG_DROPPED, dropped);
+    read_count(REG_FRAMES, frames);
+    frame_ends = u_checker.frame_ends;
+    cut = u_checker.cut_packets;
+    fork
+      play(base + 2);
+      begin
+        wait_line_packet(8);
+        reset_pulse(CORE_DOMAIN, 0.2, fell);
+        expect_traffic(what);
+        u_pixels.stop = 1;
+      end
+    join
+    u_pixels.stop = 0;
+    exact = u_checker.exact_packets;
+    first_cycle_frame(base + 2, fell, what);
+    wait_frame_ends(frame_ends + 2, 10.0 * 2048 * core_period);
+    expect_reset_counts(what, dropped, frames, 1, 1'b0, 2, 32'hffff_ffff, 32'h0000_0060);
+    if (u_checker.cut_packets - cut != 1) begin
+      report($sformatf("%s: %0d cut packets, expected 1", what, u_checker.cut_packets - cut));
+    end
+    if (u_checker.exact_packets - exact != source.lines(base + 2)) begin
+      report($sformatf("%s: %0d line packets of the next frame match the model, expected %0d", what,
+                       u_checker.exact_packets - exact, source.lines(base + 2)));
+    end
+  endtask
+
+  // PPI reset pulse while pixels enter and a line packet leaves, with the PHY ready after it
+  // The burst ends at once and the open frame counts in DROPPED, with no Frame End. The PHY holds ready
+  // high in the first cycles after the pulse, which must not raise a request. The next frame goes out
+  // whole and matches the model.
+  task automatic pulse_ppi_in_traffic(int base);
+    string what;
+    realtime fell;
+    int dropped;
+    int frames;
+    int frame_ends;
+    int cut;
+    int exact;
+    int ready_cycles;
+
+    what = "PPI reset pulse in mid-traffic";
+    $display("%t bench: %s", $realtime, what);
+    u_registers.write(REG_STATUS, 32'h0000_007f);
+    read_count(REG_DROPPED, dropped);
+    read_count(REG_FRAMES, frames);
+    frame_ends = u_checker.frame_ends;
+    cut = u_checker.cut_packets;
+    u_phy.ready_after_pulse = 1;
+    fork
+      play(base + 2);
+      begin
+        wait_line_packet(8);
+        reset_pulse(PPI_DOMAIN, 0.2, fell);
+        expect_traffic(what);
+        u_pixels.stop = 1;
+
+        // Count the cycles in which the PHY is ready while no request is raised
+        ready_cycles = 0;
+        repeat (RELEASE_EDGES + 4) begin
+          @(posedge clk_ppi);
+          if (ppi_ready_hs === 1'b1 && ppi_request_hs === 1'b0) begin
+            ready_cycles++;
+          end
+        end
+      end
+    join
+    u_pixels.stop = 0;
+    u_phy.ready_after_pulse = 0;
+    if (ready_cycles < RELEASE_EDGES + 2) begin
+      report($sformatf("%s: the PHY was ready in %0d cycles after the pulse, expected %0d", what,
+                       ready_cycles, RELEASE_EDGES + 2));
+    end
+    exact = u_checker.exact_packets;
+    first_cycle_frame(base + 2, fell, what);
+    wait_frame_ends(frame_ends + 1, 10.0 * 2048 * core_period);
+    expect_reset_counts(what, dropped, frames, 1, 1'b0, 1, 32'hffff_ffff, 32'h0000_0020);
+    if (u_checker.cut_packets != cut) begin
+      report($sformatf("%s: %0d cut packets, expected none", what, u_checker.cut_packets - cut));
+    end
+    if (u_checker.exact_packets - exact != source.lines(base + 2)) begin
+      report($sformatf("%s: %0d line packets of the next frame match the model, expected %0d", what,
+                       u_checker.exact_packets - exact, source.lines(base + 2)));
+    end
+  endtask
+
+  // Register reset pulses during register transfers, with a frame in flight
+  // The first pulse falls after a write request is presented and before the edge that would acknowledge
+  // it, so the write is answered as a new transfer once the domain is released and reads back as written.
+  // The second falls between transfers, and a read presented in the first cycle after the release must be
+  // acknowledged in the next cycle. The registers return to their defaults, pix_ready falls, the frame in
+  // flight completes and counts in FRAMES alone, and the next frame uses the defaults.
+  task automatic pulse_reg_in_traffic(int base);
+    string what;
+    realtime fell;
+    realtime period;
+    realtime write_done;
+    realtime presented;
+    logic [31:0] value;
+    int frame_ends;
+    int issued;
+
+    what = "register reset pulse in mid-traffic";
+    $display("%t bench: %s", $realtime, what);
+    frame_ends = u_checker.frame_ends;
+    measure_period(REG_DOMAIN, period);
+    fork
+      play(base + 2);
+      begin
+        wait_line_packet(8);
+        u_registers.read(REG_FRAMES, value);
+        u_registers.read(REG_STATUS, value);
+
+        // Pulse while a write waits for its acknowledge
+        issued = u_registers.issued;
+        fork
+          begin
+            u_registers.write(REG_BUDGET, 32'd1000);
+            write_done = $realtime;
+          end
+          begin
+            wait (u_registers.issued > issued);
+            #(0.05 * period);
+            if (reg_req !== 1'b1 || reg_ack !== 1'b0) begin
+              report($sformatf("%s: no write waits for its acknowledge at the pulse", what));
+            end
+            pulse_pin(REG_DOMAIN, period, fell);
+          end
+        join
+        if (write_done - fell < 2.5 * period || write_done - fell > 3.5 * period) begin
+          report($sformatf("%s: write held across the pulse acknowledged %0.1f ns after it, expected at the fourth edge",
+                           what, write_done - fell));
+        end else begin
+          $display("%t bench: %s: write held across the pulse acknowledged %0.1f ns after it", $realtime,
+                   what, write_done - fell);
+        end
+        expect_pix_ready(1'b0, {"enable cleared by a ", what});
+        u_registers.expect_read(REG_BUDGET, 32'd1000, {"write held across a ", what});
+        u_registers.expect_read(REG_CONTROL, 32'h0, {"CONTROL after a ", what});
+        u_registers.expect_read(REG_LOWER, 32'd912, {"LOWER after a ", what});
+        u_registers.expect_read(REG_RATE, 32'h40, {"RATE after a ", what});
+        u_registers.expect_read(REG_DELIMITER, 32'd16, {"DELIMITER after a ", what});
+        u_registers.expect_read(REG_FRAMES, 32'h0, {"FRAMES after a ", what});
+        u_registers.expect_read(REG_DROPPED, 32'h0, {"DROPPED after a ", what});
+        u_registers.expect_read(REG_STATUS, 32'h0, {"STATUS after a ", what});
+
+        // Pulse between transfers, then a read in the first cycle after the release
+        repeat (2) @(posedge clk_reg);
+        reset_pulse(REG_DOMAIN, 0.2, fell);
+        repeat (RELEASE_EDGES) @(posedge clk_reg);
+        @(negedge clk_reg);
+        presented = $realtime;
+        u_registers.present_now = 1;
+        u_registers.expect_read(REG_ID, ID_VALUE, {"ID in the first cycle after a ", what});
+        if ($realtime - presented > 1.5 * period + 0.01) begin
+          report($sformatf("%s: read in the first cycle after the release acknowledged %0.1f ns after it was presented",
+                           what, $realtime - presented));
+        end
+        u_registers.expect_read(REG_BUDGET, 32'd1216, {"BUDGET after a second ", what});
+        if (u_checker.frame_ends != frame_ends) begin
+          report($sformatf("%s: the frame in flight ended before the checks of the pulses", what));
+        end
+      end
+    join
+    wait_frame_ends(frame_ends + 1, 10.0 * 2048 * core_period);
+    repeat (20) @(posedge clk_reg);
+    u_registers.expect_read(REG_FRAMES, 32'd1, {"FRAMES once the frame in flight ended after a ", what});
+    u_registers.expect_read(REG_DROPPED, 32'h0, {"DROPPED once the frame in flight ended after a ", what});
+    u_registers.expect_read(REG_STATUS, 32'h0, {"STATUS once the frame in flight ended after a ", what});
+
+    // The next frame takes the committed defaults
+    frame_ends = u_checker.frame_ends;
+    play(base + 1);
+    wait_frame_ends(frame_ends + 1, 10.0 * 2048 * core_period);
+    expect_frame_settings(default_settings(), {"frame after a ", what});
+    repeat (20) @(posedge clk_reg);
+  endtask
+
+  // Reset pulses of one domain or of all three, each in mid-traffic
+  task automatic run_reset_pulses(bit core, bit ppi, bit registers);
+    int base;
+    int frame_ends;
+
+    align_expected();
+    base = source.frames();
+    load_case("frames");
+    u_checker.exact_required = 0;
+    u_checker.decode_enabled = 1;
+    start_run();
+    frame_ends = u_checker.frame_ends;
+    play(base);
+    wait_frame_ends(frame_ends + 1, 10.0 * 2048 * core_period);
+    if (core) begin
+      pulse_core_in_traffic(base);
+    end
+    if (ppi) begin
+      pulse_ppi_in_traffic(base);
+    end
+    if (registers) begin
+      pulse_reg_in_traffic(base);
+    end
+    expect_whole_frame("frame after the reset pulses");
+  endtask
+
+  // Runs added in release 2.2, alone or after another run
+  task automatic run_added(string name);
+    watchdog_ns = $realtime + 200000.0;
+    case (name)
+      "windows": run_windows();
+      "reset_pulse": run_reset_pulses(1'b1, 1'b1, 1'b1);
+      "reset_pulse_core": run_reset_pulses(1'b1, 1'b0, 1'b0);
+      "reset_pulse_ppi": run_reset_pulses(1'b0, 1'b1, 1'b0);
+      "reset_pulse_reg": run_reset_pulses(1'b0, 1'b0, 1'b1);
+      default: report($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   // Run selection
   initial begin
     int contexts;
     logic [31:0] contexts_file [0:0];
+    string then_test;
 
     if (!$value$plusargs("test=%s", test)) begin
       test = "workload";
@@ -2523,8 +3027,15 @@
         run_reset_reg();
       end
       "regs": run_regs();
+      "windows", "reset_pulse", "reset_pulse_core", "reset_pulse_ppi", "reset_pulse_reg": run_added(test);
       default: report($sformatf("unknown test %s", test));
     endcase
+
+    // Run an added test after the first one, so that the design's runs stay at twelve
+    if ($value$plusargs("then=%s", then_test)) begin
+      $display("%t bench: then test %s", $realtime, then_test);
+      run_added(then_test);
+    end
     finish_run();
   end
 
diff -ruN a/tb/packet_checker.sv b/tb/packet_checker.sv
--- a/tb/packet_checker.sv
+++ b/tb/packet_checker.sv
@@ -129,6 +129,13 @@
   int reset_cycles = 0;
   bit released_once = 0;
 
+  // PPI reset pulses that fall and rise between two edges
+  bit ppi_pulse = 0;
+
+  always @(negedge rst_ppi_n) begin
+    ppi_pulse = 1;
+  end
+
   // Packet under assembly
   bit in_packet = 0;
   logic [7:0] packet_bytes[$];
@@ -185,6 +192,14 @@
         take(ppi_data, ppi_upper_valid);
       end
     end
+
+    // Take a pulse between two edges as a reset at the next edge
+    if (rst_ppi_n !== 1'b1) begin
+      ppi_pulse = 0;
+    end else if (ppi_pulse) begin
+      ppi_pulse = 0;
+      ppi_reset();
+    end
   end
 
   function automatic void ppi_reset();
diff -ruN a/tb/phy_model.sv b/tb/phy_model.sv
--- a/tb/phy_model.sv
+++ b/tb/phy_model.sv
@@ -21,6 +21,7 @@
   longint words = 0;
   int bursts = 0;
   bit ready_after_reset = 0;
+  bit ready_after_pulse = 0;
 
   bit high_speed = 0;
   bit entering = 0;
@@ -175,4 +176,13 @@
     ppi_ready_hs = ready_next && !frame_end_held;
   end
 
+  // Raise ready after a reset pulse shorter than a word clock
+  // No edge sees such a pulse, so ready is held high for the two edges of the reset span and four cycles
+  // more, while no request is raised.
+  always @(posedge rst_ppi_n) begin
+    if (ready_after_pulse) begin
+      release_left = RELEASE_READY_CYCLES + 2;
+    end
+  end
+
 endmodule
diff -ruN a/tb/pixel_driver.sv b/tb/pixel_driver.sv
--- a/tb/pixel_driver.sv
+++ b/tb/pixel_driver.sv
@@ -21,6 +21,7 @@
   realtime core_period = 1.111;
   int frame_gap_min = 20;
   int line_period_min = 0;
+  bit stop = 0;
 
   realtime last_frame_end_time = -1.0e6;
   realtime last_line_start_time = -1.0e6;
@@ -124,6 +125,10 @@
     for (int i = first + 1; i <= last; i++) begin
       beat = source.beats[i];
       @(negedge clk_core);
+      if (stop) begin
+        drive_idle();
+        break;
+      end
       if (beat[40] && beat[41]) begin
         while (!line_may_start(0)) begin
           drive_idle();
diff -ruN a/tb/reg_driver.sv b/tb/reg_driver.sv
--- a/tb/reg_driver.sv
+++ b/tb/reg_driver.sv
@@ -39,10 +39,22 @@
   int reset_for = 0;
   int released_for = 0;
   bit released_once = 0;
+  bit pulse_seen = 0;
+
+  // Note a reset pulse that falls and rises between two edges
+  always @(negedge rst_reg_n) begin
+    pulse_seen = 1;
+  end
 
   always @(posedge clk_reg) begin
     logic expected;
     expected = previous_req && !previous_ack;
+
+    // Give the domain its release cycles after a pulse, as after a longer reset
+    if (rst_reg_n === 1'b1 && pulse_seen) begin
+      released_for = 0;
+    end
+    pulse_seen = 0;
     if (rst_reg_n !== 1'b1) begin
       if (reset_for >= (released_once ? 1 : 3) && reg_ack !== 1'b0) begin
         report("reg_ack is high during reset");
