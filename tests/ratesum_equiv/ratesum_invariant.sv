// Running length sum invariant

module ratesum_proof (
  input logic       rst_n,
  input logic       scan_mode,
  input logic       s4_valid,
  input logic       s4_frame_start,
  input logic [5:0] s4_length
);

  localparam int DEPTH = 256;

  // Toggle the clock at every step of the proof
  // Inputs may change at any step, with the clock high or low, and the clock gates' latches are modelled.
  (* gclk *) logic step;
  logic clk = 1'b0;

  always_ff @(posedge step) begin
    clk <= !clk;
  end

  logic [13:0] old_sum;
  logic        old_valid;
  logic [11:0] old_tag;
  logic [13:0] new_sum;
  logic        new_valid;
  logic [11:0] new_tag;

  // Both units behind the input rule
  ratesum_harness_2_0 u_old (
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

  ratesum_harness u_new (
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

  // Hold scan mode off
  always_comb begin
    assume (!scan_mode);
  end

  // Note the first reset
  // The registers power up free, so nothing is compared before rst_n has been low at a clock edge.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Compare the ports
  // The read lemma leaves the sums out, since they hold only once every entry is tied.
  always_comb begin
    if (reset_seen) begin
`ifndef RATESUM_READ
      assert (new_sum == old_sum);
`endif
      assert (new_valid == old_valid);
      assert (new_tag == old_tag);
    end
  end

  logic [7:0] position;
  logic       window_full;
  logic       frame_open;
  logic [8:0] written;

  assign position = u_new.u_unit.position;
  assign window_full = u_new.u_unit.window_full;
  assign frame_open = u_new.frame_open;

  // Count the valid pixels since the frame start, up to the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else if (u_new.unit_valid) begin
      if (s4_frame_start) begin
        written <= 9'd1;
      end else if (written != 9'(DEPTH)) begin
        written <= written + 9'd1;
      end
    end
  end

  // Tie the window to the pixel count
  always_comb begin
    if (reset_seen) begin
      assert (u_old.frame_open == frame_open);
      assert (u_old.u_unit.window_full == window_full);
      assert (written <= 9'(DEPTH));
      assert (frame_open || !window_full);
      assert (!window_full || written == 9'(DEPTH));
      assert (!(frame_open && !window_full) || (new_tag <= 12'd254 && 12'(written) == new_tag + 12'd1));
    end
  end

`ifdef RATESUM_READ
  // Check the read at every state
  always_comb begin
    assert (u_new.u_unit.oldest == u_new.u_unit.entry[position]);
  end

  // Watch one entry, chosen freely and held
  // The lemma below holds for every value of watch, so it holds at whatever entry position names.
  logic [7:0] watch;

  always_ff @(posedge step) begin
    watch <= watch;
  end

  // Count the valid pixels since the watched entry was written
  // The count steps with position, so the marks below compare it with constants alone.
  logic [7:0] age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= 8'd255 - watch;
    end else if (u_new.unit_valid) begin
      age <= age + 8'd1;
    end
  end

  // Mark the stage that holds the watched entry's value
  // The mark shifts with the history at every valid pixel, so no proof step has to index the history.
  logic [DEPTH-1:0] marked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marked <= '0;
    end else if (u_new.unit_valid) begin
      marked <= {marked[DEPTH-2:0], position == watch};
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (age == position - 8'd1 - watch);
    end
  end

  // Tie each marked stage to the watched entry and to its age
  for (genvar stage = 0; stage < DEPTH; stage++) begin : g_stage
    always_comb begin
      if (reset_seen) begin
        assert (!marked[stage] || u_old.u_unit.history[stage] == u_new.u_unit.entry[watch]);
        assert (!marked[stage] || age == 8'(stage));
        assert (marked[stage] || age != 8'(stage) || 9'(stage) >= written);
      end
    end
  end

  // Compare what leaves the window at the watched entry
  always_comb begin
    if (reset_seen && position == watch) begin
      assert (u_new.u_unit.leaving == u_old.u_unit.leaving);
    end
  end
`else
  // Take the read lemma at every position
  always_comb begin
    if (reset_seen) begin
      assume (u_new.u_unit.leaving == u_old.u_unit.leaving);
    end
  end
`endif

endmodule
