// Slice context store

module slice_context #(
  parameter int CONTEXTS = 64,
  localparam int CONTEXT_BITS = $clog2(CONTEXTS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,
  input  logic                    s2_valid,
  input  logic                    s2_coded,
  input  logic                    s2_frame_start,
  input  logic                    s2_last,
  input  logic                    s2_word_end,
  input  logic [CONTEXT_BITS-1:0] s2_context,
  input  logic [10:0]             s2_residual,
  output logic                    s3_valid,
  output logic                    s3_coded,
  output logic                    s3_frame_start,
  output logic                    s3_last,
  output logic                    s3_word_end,
  output logic [10:0]             s3_residual,
  output logic [10:0]             s3_k_reached
);

  logic [CONTEXT_BITS-1:0] context_index;
  logic [15:0] store_magnitude [CONTEXTS];
  logic [5:0]  store_count [CONTEXTS];
  logic [CONTEXTS-1:0] entry_clk;
  logic        initialize;
  logic        negative;
  logic [15:0] entry_magnitude;
  logic [5:0]  entry_count;
  logic [15:0] magnitude_sum;
  logic        halve;
  logic [15:0] next_magnitude;
  logic [5:0]  next_count;
  logic [15:0] write_magnitude;
  logic [5:0]  write_count;

  // Stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_coded <= s2_coded;
    s3_frame_start <= s2_frame_start;
    s3_last <= s2_last;
    s3_word_end <= s2_word_end;
    context_index <= s2_context;
    s3_residual <= s2_residual;
  end

  // Read the entry
  assign entry_magnitude = store_magnitude[context_index];
  assign entry_count = store_count[context_index];

  // Find k
  // Bit k is set when N 2^k >= A. The bits form a thermometer, and k is the
  // number of clear bits (11 when none is set).
  for (genvar k = 0; k < 11; k++) begin : g_k
    assign s3_k_reached[k] = (({12'd0, entry_count} << k) >= {2'd0, entry_magnitude});
  end

  // Update the entry
  // N is stored in 6 bits because a count that reaches 64 is halved to 32 at
  // once, so stored counts stay within 1 to 63.
  assign negative = s3_residual[10];
  assign magnitude_sum = entry_magnitude + {5'd0, s3_residual ^ {11{negative}}} + {15'd0, negative};
  assign halve = (entry_count == 6'd63);
  assign next_magnitude = halve ? {1'b0, magnitude_sum[15:1]} : magnitude_sum;
  assign next_count = halve ? 6'd32 : entry_count + 6'd1;

  // Reset every entry as the frame's first pixel enters S2
  assign initialize = s2_valid & s2_frame_start;
  assign write_magnitude = initialize ? 16'd16 : next_magnitude;
  assign write_count = initialize ? 6'd1 : next_count;

  // Context entries
  for (genvar entry = 0; entry < CONTEXTS; entry++) begin : g_entry
    clock_gate u_gate (
      .clk(clk),
      .enable(initialize | (s3_valid & s3_coded & (context_index == CONTEXT_BITS'(entry)))),
      .test_enable(scan_mode),
      .gated_clk(entry_clk[entry])
    );

    logic [15:0] magnitude;
    logic [5:0]  count;

    always_ff @(posedge entry_clk[entry]) begin
      magnitude <= write_magnitude;
      count <= write_count;
    end

    assign store_magnitude[entry] = magnitude;
    assign store_count[entry] = count;
  end

endmodule
