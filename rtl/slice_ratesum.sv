// Slice running length sum

module slice_ratesum #(
  parameter int GROUPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        s4_valid,
  input  logic        s4_frame_start,
  input  logic [5:0]  s4_length,
  output logic [13:0] rc_sum,
  output logic        rc_valid,
  output logic [11:0] rc_tag
);

  localparam int DEPTH = 256;
  localparam int GROUP_DEPTH = DEPTH / GROUPS;

  logic [5:0]  history [DEPTH];
  logic [GROUPS-1:0] group_clk;
  logic        window_full;
  logic [5:0]  leaving;
  logic [13:0] base;

  // Shift the last 256 lengths
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [5:0] stage [GROUP_DEPTH];

    clock_gate u_gate (
      .clk(clk),
      .enable(s4_valid),
      .test_enable(scan_mode),
      .gated_clk(group_clk[group])
    );

    always_ff @(posedge group_clk[group]) begin
      if (group == 0) begin
        stage[0] <= s4_length;
      end else begin
        stage[0] <= history[group * GROUP_DEPTH - 1];
      end
      for (int i = 1; i < GROUP_DEPTH; i++) begin
        stage[i] <= stage[i - 1];
      end
    end

    for (genvar i = 0; i < GROUP_DEPTH; i++) begin : g_stage
      assign history[group * GROUP_DEPTH + i] = stage[i];
    end
  end

  // Drop the length 256 pixels back
  // Lengths from before the frame start count as zero, so the history is not
  // cleared. The oldest entry counts only once pixel 256 of the frame has come.
  assign leaving = window_full ? history[DEPTH - 1] : 6'd0;
  assign base = rc_sum - {8'd0, leaving};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_valid <= 1'b0;
      rc_sum <= 14'd0;
      rc_tag <= 12'd0;
      window_full <= 1'b0;
    end else begin
      rc_valid <= s4_valid;
      if (s4_valid) begin
        if (s4_frame_start) begin
          rc_sum <= {8'd0, s4_length};
          rc_tag <= 12'd0;
          window_full <= 1'b0;
        end else begin
          rc_sum <= base + {8'd0, s4_length};
          rc_tag <= rc_tag + 12'd1;
          window_full <= window_full | (rc_tag == 12'd254);
        end
      end
    end
  end

endmodule
