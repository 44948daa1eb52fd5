// Running length sum comparison

`timescale 1ns/1ps

module compare_tb;

  localparam int DEPTH = 256;
  localparam int REPORT_EVERY = 100_000;
  localparam int MAX_MISMATCHES = 10;

  // Gap classes: lengths 1, 2 and 3, 4 to 15, and 16 or more
  localparam int GAP_CLASSES = 5;
  localparam int LONG_GAP = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        s4_valid = 1'b0;
  logic        s4_frame_start = 1'b0;
  logic [5:0]  s4_length = 6'd0;

  logic [13:0] old_sum;
  logic        old_valid;
  logic [11:0] old_tag;
  logic [13:0] new_sum;
  logic        new_valid;
  logic [11:0] new_tag;

  int unsigned seed = 1;
  longint unsigned cycles = 1_200_000;
  longint unsigned cycle = 0;
  longint unsigned compared = 0;
  longint unsigned mismatches = 0;
  longint unsigned first_mismatch = 0;
  longint unsigned pixels = 0;
  bit checking = 1'b0;

  // Bench view of the stream
  logic [7:0] position = 8'd0;
  int unsigned frame_pixels = 0;
  bit in_line = 1'b0;

  // Coverage
  bit [DEPTH-1:0] start_map = '0;
  int unsigned frame_starts = 0;
  int unsigned starts_after_full = 0;
  int unsigned starts_after_partial = 0;
  int unsigned short_frames = 0;
  int unsigned long_frames = 0;
  int unsigned gaps [2][GAP_CLASSES];
  int unsigned resets = 0;
  int unsigned resets_mid_line = 0;
  int unsigned resets_in_fill = 0;
  int unsigned resets_after_fill = 0;
  int unsigned resets_with_pixel = 0;
  int unsigned starts_right_after_reset = 0;
  int unsigned reset_lengths [1:8];
  int unsigned resets_between_frames = 0;

  // Gate cell check
  logic gate_clk = 1'b0;
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gate_out;
  int unsigned gate_faults = 0;

  always #5 clk = ~clk;

  slice_ratesum_2_0 u_old (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .s4_valid(s4_valid),
    .s4_frame_start(s4_frame_start),
    .s4_length(s4_length),
    .rc_sum(old_sum),
    .rc_valid(old_valid),
    .rc_tag(old_tag)
  );

  slice_ratesum u_new (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .s4_valid(s4_valid),
    .s4_frame_start(s4_frame_start),
    .s4_length(s4_length),
    .rc_sum(new_sum),
    .rc_valid(new_valid),
    .rc_tag(new_tag)
  );

  clock_gate u_gate_check (
    .clk(gate_clk),
    .enable(gate_enable),
    .test_enable(gate_test),
    .gated_clk(gate_out)
  );

  task automatic expect_gate(logic expected, string text);
    #1;
    if (gate_out !== expected) begin
      $error("clock gate model: %s, gated clock %b", text, gate_out);
      gate_faults++;
    end
  endtask

  // Check that the gate cell model latches its enable while the clock is low
  task automatic check_gate();
    expect_gate(1'b0, "closed gate passes a low clock");
    gate_enable = 1'b1;
    expect_gate(1'b0, "enable passes while the clock is low");
    gate_clk = 1'b1;
    expect_gate(1'b1, "enabled gate holds the clock edge back");
    gate_enable = 1'b0;
    expect_gate(1'b1, "enable falling while the clock is high cuts the pulse");
    gate_clk = 1'b0;
    expect_gate(1'b0, "gated clock stays high with the clock low");
    gate_clk = 1'b1;
    expect_gate(1'b0, "disabled gate passes an edge");
    gate_enable = 1'b1;
    expect_gate(1'b0, "enable rising while the clock is high makes a pulse");
    gate_clk = 1'b0;
    gate_enable = 1'b0;
    gate_test = 1'b1;
    expect_gate(1'b0, "test enable passes while the clock is low");
    gate_clk = 1'b1;
    expect_gate(1'b1, "test enable does not open the gate");
    gate_clk = 1'b0;
    expect_gate(1'b0, "gated clock stays high after test enable");
    $display("compare_tb: clock gate model checked, %0d faults", gate_faults);
  endtask

  function automatic logic [5:0] random_length();
    int pick = $urandom_range(99);
    if (pick < 20) return 6'($urandom_range(63));
    if (pick < 70) return 6'($urandom_range(63, 40));
    return 6'($urandom_range(63, 56));
  endfunction

  function automatic int gap_class(int length);
    if (length <= 3) return length - 1;
    if (length < LONG_GAP) return 3;
    return 4;
  endfunction

  function automatic int coverage_count();
    int count = 0;
    for (int i = 0; i < DEPTH; i++) count += start_map[i];
    return count;
  endfunction

  // Compare the outputs of the last edge
  task automatic compare();
    bit unknown = $isunknown({old_sum, old_valid, old_tag, new_sum, new_valid, new_tag});
    if (!checking) return;
    compared++;
    if (unknown || old_sum !== new_sum || old_valid !== new_valid || old_tag !== new_tag) begin
      mismatches++;
      if (mismatches == 1) first_mismatch = cycle;
      $error("cycle %0d: release 2.0 rc_sum %0d rc_valid %b rc_tag %0d, release 2.1 rc_sum %0d rc_valid %b rc_tag %0d",
             cycle, old_sum, old_valid, old_tag, new_sum, new_valid, new_tag);
    end
  endtask

  // Run one cycle
  // Inputs change at the falling edge, so the gate latches and the flops see them settled at the rising edge.
  task automatic step(bit valid, bit start, bit reset, logic [5:0] length);
    @(negedge clk);
    compare();
    if (mismatches >= MAX_MISMATCHES) finish_run();

    if (checking && !reset && valid && start) begin
      if (u_new.position !== position) begin
        $error("cycle %0d: bench position %0d, unit position %0d", cycle, position, u_new.position);
        mismatches++;
      end
      start_map[position] = 1'b1;
      frame_starts++;
      if (frame_pixels >= DEPTH) starts_after_full++;
      else starts_after_partial++;
    end

    rst_n = !reset;
    s4_valid = valid;
    s4_frame_start = start;
    s4_length = length;

    // Follow the unit's write position and the window
    if (reset) begin
      position = 8'd0;
      frame_pixels = 0;
    end else if (valid) begin
      position++;
      pixels++;
      if (start) frame_pixels = 1;
      else frame_pixels++;
    end

    cycle++;
    if (cycle % REPORT_EVERY == 0)
      $display("compare_tb: cycle %0d, compared %0d, frame starts %0d, resets %0d, positions %0d/%0d, mismatches %0d",
               cycle, compared, frame_starts, resets, coverage_count(), DEPTH, mismatches);
  endtask

  // Invalid cycles with random length and frame start
  task automatic idle(int length);
    gaps[frame_pixels >= DEPTH][gap_class(length)]++;
    repeat (length) step(1'b0, 1'($urandom_range(1)), 1'b0, random_length());
  endtask

  function automatic int random_gap();
    int pick = $urandom_range(99);
    if (pick < 30) return 1;
    if (pick < 50) return 2;
    if (pick < 65) return 3;
    if (pick < 96) return $urandom_range(LONG_GAP - 1, 4);
    return $urandom_range(120, LONG_GAP);
  endfunction

  // Core reset in the middle of the stream
  // The pipeline can present one last pixel in the first reset cycle, and nothing after it. After the release
  // the next valid pixel is a frame start, from the first cycle on.
  task automatic core_reset();
    int length = ($urandom_range(9) == 0) ? $urandom_range(8, 4) : $urandom_range(3, 1);
    bit valid = 1'($urandom_range(1));
    bit start = valid && ($urandom_range(7) == 0);
    int wait_cycles = $urandom_range(5);

    resets++;
    reset_lengths[length]++;
    if (in_line) resets_mid_line++;
    if (frame_pixels >= DEPTH) resets_after_fill++;
    else resets_in_fill++;
    if (valid) resets_with_pixel++;
    if (wait_cycles == 0) starts_right_after_reset++;

    step(valid, start, 1'b1, random_length());
    repeat (length - 1) step(1'b0, 1'($urandom_range(1)), 1'b1, random_length());
    repeat (wait_cycles) step(1'b0, 1'($urandom_range(1)), 1'b0, random_length());
  endtask

  // Frame length, steered at times to a frame start position not yet seen
  function automatic int frame_length();
    int pick = $urandom_range(99);
    int target;
    if (pick < 2) return $urandom_range(9000, 4000);
    if (pick < 30) begin
      if ($urandom_range(3) == 0) return DEPTH + $urandom_range(1);
      return $urandom_range(1100, DEPTH);
    end
    if ($urandom_range(1) == 0 && coverage_count() < DEPTH) begin
      target = $urandom_range(DEPTH - 1);
      while (start_map[target]) target = (target + 1) % DEPTH;
      if (8'(target - position) != 0) return int'(8'(target - position));
    end
    return $urandom_range(DEPTH - 1, 1);
  endfunction

  task automatic frame();
    int length = frame_length();
    if (length >= DEPTH) long_frames++;
    else short_frames++;

    for (int index = 0; index < length; index++) begin
      in_line = index > 0;
      if (index > 0 && $urandom_range(99) < 5) idle(random_gap());
      if (index > 0 && $urandom_range(3999) == 0) begin
        core_reset();
        in_line = 1'b0;
        return;
      end
      step(1'b1, index == 0, 1'b0, random_length());
    end
    in_line = 1'b0;

    if ($urandom_range(99) < 30) idle(random_gap());
    if ($urandom_range(199) == 0) begin
      resets_between_frames++;
      core_reset();
    end
  endtask

  task automatic finish_run();
    int covered = coverage_count();
    bit pass = 1'b1;

    $display("compare_tb: compared %0d cycles of %0d, %0d valid pixels, %0d mismatches", compared, cycle, pixels,
             mismatches);
    $display("compare_tb: frame starts %0d (%0d after a full window, %0d after a partial one), frames %0d short and %0d long",
             frame_starts, starts_after_full, starts_after_partial, short_frames, long_frames);
    $display("compare_tb: frame start positions covered %0d/%0d", covered, DEPTH);
    for (int full = 0; full < 2; full++)
      $display("compare_tb: gaps %s the window fill: 1: %0d, 2: %0d, 3: %0d, 4-15: %0d, 16 or more: %0d",
               full ? "after" : "inside", gaps[full][0], gaps[full][1], gaps[full][2], gaps[full][3], gaps[full][4]);
    $display("compare_tb: resets %0d (%0d mid-line, %0d between frames, %0d inside the fill, %0d after it, %0d with a pixel in the first cycle, %0d with a frame start in the first cycle after)",
             resets, resets_mid_line, resets_between_frames, resets_in_fill, resets_after_fill, resets_with_pixel, starts_right_after_reset);
    $display("compare_tb: reset lengths 1: %0d, 2: %0d, 3: %0d, 4-8: %0d", reset_lengths[1], reset_lengths[2],
             reset_lengths[3], reset_lengths[4] + reset_lengths[5] + reset_lengths[6] + reset_lengths[7] +
             reset_lengths[8]);

    // Check that the stimulus reached every case
    if (gate_faults > 0) pass = 1'b0;
    if (mismatches > 0) begin
      $display("compare_tb: first mismatch at cycle %0d", first_mismatch);
      pass = 1'b0;
    end else begin
      if (compared <= 1_000_000) begin
        $error("only %0d cycles compared", compared);
        pass = 1'b0;
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (!start_map[i]) begin
          $error("no frame start at position %0d", i);
          pass = 1'b0;
        end
      end
      if (starts_after_full == 0 || starts_after_partial == 0) begin
        $error("frame starts not seen both after a full and after a partial window");
        pass = 1'b0;
      end
      for (int full = 0; full < 2; full++) begin
        for (int kind = 0; kind < GAP_CLASSES; kind++) begin
          if (kind != 3 && gaps[full][kind] == 0) begin
            $error("no gap of class %0d %s the window fill", kind, full ? "after" : "inside");
            pass = 1'b0;
          end
        end
      end
      if (resets_mid_line == 0 || resets_in_fill == 0 || resets_after_fill == 0 || resets_with_pixel == 0 ||
          starts_right_after_reset == 0) begin
        $error("reset cases missing");
        pass = 1'b0;
      end
    end

    if (pass) $display("compare_tb: PASS, %0d cycles compared, seed %0d", compared, seed);
    else $display("compare_tb: FAIL, seed %0d", seed);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    process::self().srandom(seed);
    $display("compare_tb: seed %0d, %0d cycles", seed, cycles);
    check_gate();

    // Start from a reset of four cycles
    repeat (4) step(1'b0, 1'b0, 1'b1, 6'd0);
    checking = 1'b1;

    while (cycle < cycles) frame();
    finish_run();
  end

endmodule
