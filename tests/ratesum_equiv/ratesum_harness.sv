// Running length sum harness

module ratesum_harness (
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

  logic frame_open;
  logic unit_valid;

  // Track the first frame start after a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (s4_valid && s4_frame_start) begin
      frame_open <= 1'b1;
    end
  end

  // Hold back pixels ahead of that frame start
  // The slice pipeline can still hold a pixel while the reset is asserted, so pixels in reset cycles pass.
  assign unit_valid = s4_valid && (frame_open || s4_frame_start || !rst_n);

  slice_ratesum u_unit (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .s4_valid(unit_valid),
    .s4_frame_start(s4_frame_start),
    .s4_length(s4_length),
    .rc_sum(rc_sum),
    .rc_valid(rc_valid),
    .rc_tag(rc_tag)
  );

endmodule
