// Slice median edge prediction and context

module slice_predict #(
  parameter int CONTEXTS = 64,
  localparam int CONTEXT_BITS = $clog2(CONTEXTS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    s0_valid,
  input  logic                    s0_frame_start,
  input  logic                    s0_frame_end,
  input  logic [9:0]              s0_pixel,
  input  logic [10:0]             s0_column,
  input  logic                    s0_row_odd,
  input  logic                    s0_row_early,
  input  logic                    s0_word_end,
  input  logic [9:0]              s0_above,
  input  logic [9:0]              s0_above_left,
  input  logic [9:0]              s0_above_right,
  input  logic                    s2_valid,
  input  logic [9:0]              reconstructed_last,
  input  logic [9:0]              reconstructed_previous,
  output logic                    s1_valid,
  output logic                    s1_frame_start,
  output logic                    s1_frame_end,
  output logic [9:0]              s1_pixel,
  output logic [10:0]             s1_column,
  output logic                    s1_row_odd,
  output logic                    s1_word_end,
  output logic [9:0]              s1_prediction,
  output logic [CONTEXT_BITS-1:0] s1_context
);

  logic [9:0]  above;
  logic [9:0]  above_left;
  logic [9:0]  above_right;
  logic        row_early;
  logic [9:0]  left_raw;
  logic [9:0]  left;
  logic        column_early;
  logic        left_ge_above;
  logic        above_left_ge_left;
  logic        left_ge_above_left;
  logic        above_left_ge_above;
  logic        above_ge_above_left;
  logic [9:0]  larger;
  logic [9:0]  smaller;
  logic [9:0]  planar;
  logic [9:0]  median;
  logic [10:0] gradient1;
  logic [10:0] gradient2;
  logic [10:0] gradient3;
  logic [CONTEXT_BITS-1:0] context_index;

  // True when the magnitude of a difference is below 2^power
  function automatic logic below(input logic [10:0] difference, input int power);
    logic upper_zero;
    logic upper_ones;
    logic lower_nonzero;
    upper_zero = ((difference >> power) == 11'd0);
    upper_ones = ((difference >> power) == (11'h7ff >> power));
    lower_nonzero = ((difference & ((11'd1 << power) - 11'd1)) != 11'd0);
    return upper_zero | (upper_ones & lower_nonzero);
  endfunction

  function automatic logic level2(input logic [10:0] difference);
    return ~below(difference, 4);
  endfunction

  function automatic logic [1:0] level4(input logic [10:0] difference);
    logic [1:0] level;
    if (below(difference, 2)) begin
      level = 2'd0;
    end else if (below(difference, 4)) begin
      level = 2'd1;
    end else if (below(difference, 6)) begin
      level = 2'd2;
    end else begin
      level = 2'd3;
    end
    return level;
  endfunction

  function automatic logic [2:0] level8(input logic [10:0] difference);
    logic [2:0] level;
    level = 3'd7;
    for (int power = 7; power >= 1; power--) begin
      if (below(difference, power)) begin
        level = 3'(power - 1);
      end
    end
    return level;
  endfunction

  // Stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_frame_start <= s0_frame_start;
    s1_frame_end <= s0_frame_end;
    s1_pixel <= s0_pixel;
    s1_column <= s0_column;
    s1_row_odd <= s0_row_odd;
    row_early <= s0_row_early;
    s1_word_end <= s0_word_end;
    column_early <= (s0_column[10:1] == 10'd0);
    above <= s0_above;
    above_left <= s0_above_left;
    above_right <= s0_above_right;
  end

  // Select the left neighbour
  // R of pixel n-2 is the last value out of S2 while pixel n-1 occupies S2,
  // else the one before it.
  assign left_raw = s2_valid ? reconstructed_last : reconstructed_previous;

  always_comb begin
    if (!column_early) begin
      left = left_raw;
    end else if (row_early) begin
      left = 10'd512;
    end else begin
      left = above;
    end
  end

  // Compare the neighbours
  assign left_ge_above = (left >= above);
  assign above_left_ge_left = (above_left >= left);
  assign left_ge_above_left = (left >= above_left);
  assign above_left_ge_above = (above_left >= above);
  assign above_ge_above_left = (above >= above_left);
  assign larger = left_ge_above ? left : above;
  assign smaller = left_ge_above ? above : left;
  assign planar = left + above - above_left;

  // Predict
  // The first two rows see b = c = d = a, which the median turns into a.
  always_comb begin
    if (row_early) begin
      median = left;
    end else if (above_left_ge_left & above_left_ge_above) begin
      median = smaller;
    end else if (left_ge_above_left & above_ge_above_left) begin
      median = larger;
    end else begin
      median = planar;
    end
  end

  assign s1_prediction = median;

  // Quantize the gradients
  assign gradient1 = {1'b0, above_right} - {1'b0, above};
  assign gradient2 = {1'b0, above} - {1'b0, above_left};
  assign gradient3 = {1'b0, above_left} - {1'b0, left};

  if (CONTEXTS == 32) begin : g_contexts32
    assign context_index = {level4(gradient1), level4(gradient2), level2(gradient3)};
  end else if (CONTEXTS == 64) begin : g_contexts64
    assign context_index = {level4(gradient1), level4(gradient2), level4(gradient3)};
  end else begin : g_contexts128
    assign context_index = {level8(gradient1), level4(gradient2), level4(gradient3)};
  end

  assign s1_context = row_early ? '0 : context_index;

endmodule
