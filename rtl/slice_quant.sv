// Slice quantization, reconstruction and step

module slice_quant #(
  parameter int CONTEXTS = 64,
  localparam int CONTEXT_BITS = $clog2(CONTEXTS)
) (
  input  logic                    clk,
  input  logic                    rst_pin_n,
  input  logic                    rst_n,
  input  logic [2:0]              rc_step,
  input  logic                    rc_step_valid,
  input  logic [11:0]             rc_apply,
  input  logic                    s0_valid,
  input  logic                    s0_frame_start,
  input  logic                    s1_valid,
  input  logic                    s1_frame_start,
  input  logic                    s1_frame_end,
  input  logic [9:0]              s1_pixel,
  input  logic [10:0]             s1_column,
  input  logic                    s1_row_odd,
  input  logic                    s1_word_end,
  input  logic [9:0]              s1_prediction,
  input  logic [CONTEXT_BITS-1:0] s1_context,
  input  logic                    s2_coded,
  output logic                    s2_valid,
  output logic                    s2_frame_start,
  output logic                    s2_frame_end,
  output logic [10:0]             s2_column,
  output logic                    s2_last,
  output logic                    s2_word_end,
  output logic [CONTEXT_BITS-1:0] s2_context,
  output logic [2:0]              s2_step,
  output logic [9:0]              s2_reconstructed,
  output logic [10:0]             s2_residual
);

  logic        update_valid;
  logic [2:0]  update_step;
  logic [11:0] update_apply;
  logic        pending_valid;
  logic [2:0]  pending_step;
  logic [11:0] pending_apply;
  logic        candidate_valid;
  logic [2:0]  candidate_step;
  logic [11:0] candidate_apply;
  logic        apply_match;
  logic [9:0]  pixel;
  logic [9:0]  prediction;
  logic [6:0]  half;
  logic [6:0]  low_mask;
  logic [6:0]  prediction_low;
  logic        negative;
  logic        round_down;
  logic [11:0] sum_up;
  logic [11:0] sum_down;
  logic [10:0] quotient_up;
  logic [10:0] quotient_down;
  logic [11:0] value_up;
  logic [11:0] value_down;
  logic [9:0]  reconstructed_up;
  logic [9:0]  reconstructed_down;

  // Step update input registers
  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= rc_step_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_step <= rc_step;
    update_apply <= rc_apply;
  end

  // Keep one pending update
  // A frame start in S0 drops what is pending, but an update that arrives with
  // it is kept.
  always_comb begin
    candidate_step = pending_step;
    candidate_apply = pending_apply;
    if (update_valid) begin
      candidate_valid = 1'b1;
      candidate_step = update_step;
      candidate_apply = update_apply;
    end else if (s0_valid & s0_frame_start) begin
      candidate_valid = 1'b0;
    end else begin
      candidate_valid = pending_valid;
    end
  end

  // Match the pixel entering S2
  // The comparison is made one stage early so that S2 sees its step from a
  // register. An update that reaches the input register while its pixel is
  // in S1 still applies.
  assign apply_match = s1_valid & candidate_valid & (candidate_apply == {s1_row_odd, s1_column});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      s2_step <= 3'd0;
    end else begin
      pending_valid <= candidate_valid & ~apply_match;
      if (apply_match) begin
        s2_step <= candidate_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_step <= candidate_step;
    pending_apply <= candidate_apply;
  end

  a_update_consumed: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !update_valid || (!pending_valid || (s0_valid && s0_frame_start)));

  // Stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_frame_start <= s1_frame_start;
    s2_frame_end <= s1_frame_end;
    s2_column <= s1_column;
    s2_word_end <= s1_word_end;
    s2_context <= s1_context;
    pixel <= s1_pixel;
    prediction <= s1_prediction;
  end

  assign s2_last = (s2_column == 11'd2047);

  // Decode the step
  assign half = (s2_step == 3'd0) ? 7'd0 : 7'd1 << (s2_step - 3'd1);
  assign low_mask = (7'd1 << s2_step) - 7'd1;
  assign prediction_low = prediction[6:0] & low_mask;
  assign negative = (pixel < prediction);
  assign round_down = negative & (s2_step != 3'd0);

  // Quantize both signs in parallel
  // For a negative residual q = (e + s/2 - 1) >> t rounded down, which equals
  // -((|e| + s/2) >> t).
  assign sum_down = {2'd0, pixel} + ~{2'd0, prediction} + {5'd0, half};
  assign sum_up = {2'd0, pixel} - {2'd0, prediction} + {5'd0, half};
  assign quotient_up = 11'($signed(sum_up) >>> s2_step);
  assign quotient_down = 11'($signed(sum_down) >>> s2_step);

  // Reconstruct both signs in parallel
  // P + q s keeps the low t bits of P, and its upper bits are those of
  // X + s/2 - (P mod s), rounded down, so no multiply or second shift is needed.
  assign value_up = {2'd0, pixel} + {5'd0, half} - {5'd0, prediction_low};
  assign value_down = {2'd0, pixel} + {5'd0, half} + ~{5'd0, prediction_low};

  always_comb begin
    if (value_up[11]) begin
      reconstructed_up = 10'd0;
    end else if (value_up[10]) begin
      reconstructed_up = 10'd1023;
    end else begin
      reconstructed_up = (value_up[9:0] & ~{3'd0, low_mask}) | {3'd0, prediction_low};
    end
  end

  always_comb begin
    if (value_down[11]) begin
      reconstructed_down = 10'd0;
    end else if (value_down[10]) begin
      reconstructed_down = 10'd1023;
    end else begin
      reconstructed_down = (value_down[9:0] & ~{3'd0, low_mask}) | {3'd0, prediction_low};
    end
  end

  // Select the outcome
  // An uncoded pixel reconstructs as its prediction with q = 0.
  always_comb begin
    if (!s2_coded) begin
      s2_reconstructed = prediction;
      s2_residual = 11'd0;
    end else if (round_down) begin
      s2_reconstructed = reconstructed_down;
      s2_residual = quotient_down;
    end else begin
      s2_reconstructed = reconstructed_up;
      s2_residual = quotient_up;
    end
  end

endmodule
