// Rate controller of one slice

module spine_rate (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic [13:0] budget,
  input  logic [13:0] lower,
  input  logic [7:0]  hold_off,
  input  logic [2:0]  minimum_step,
  input  logic        frame_start,
  input  logic [13:0] rc_sum,
  input  logic        rc_valid,
  input  logic [11:0] rc_tag,
  output logic [2:0]  rc_step,
  output logic        rc_step_valid,
  output logic [11:0] rc_apply
);

  localparam logic [11:0] STEP_OFFSET = 12'd10;
  localparam logic [2:0]  MAX_STEP = 3'd7;

  logic [13:0] sum;
  logic        sum_valid;
  logic [11:0] tag;

  logic [2:0]  step;
  logic [7:0]  hold_count;
  logic        change;
  logic [11:0] change_apply;
  logic        raise;
  logic        drop;

  // Register the running sum at the slice port
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= rc_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    sum <= rc_sum;
    tag <= rc_tag;
  end

  // Decide on each pixel
  assign raise = sum > budget && step != MAX_STEP;
  assign drop = sum < lower && step > minimum_step;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      step <= '0;
      hold_count <= '0;
      change <= 1'b0;
    end else if (frame_start) begin
      step <= minimum_step;
      hold_count <= '0;
      change <= 1'b0;
    end else if (!sum_valid) begin
      change <= 1'b0;
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 8'd1;
      change <= 1'b0;
    end else if (raise) begin
      step <= step + 3'd1;
      hold_count <= hold_off;
      change <= 1'b1;
    end else if (drop) begin
      step <= step - 3'd1;
      hold_count <= hold_off;
      change <= 1'b1;
    end else begin
      change <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    change_apply <= tag + STEP_OFFSET;
  end

  // Send a change, or the minimum step with the frame's first pixel
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      rc_step_valid <= 1'b0;
    end else begin
      rc_step_valid <= frame_start || change;
    end
  end

  always_ff @(posedge clk_core) begin
    if (frame_start) begin
      rc_step <= minimum_step;
      rc_apply <= '0;
    end else begin
      rc_step <= step;
      rc_apply <= change_apply;
    end
  end

  // Bound the loop latency
  // An update other than the frame start answers a sum that the slice sent at most eight cycles earlier.
  property update_in_time;
    @(posedge clk_core) disable iff (core_rst_n !== 1'b1)
    rc_step_valid && !$past(frame_start) |->
      ($past(rc_valid, 1) && $past(rc_tag, 1) + STEP_OFFSET == rc_apply) ||
      ($past(rc_valid, 2) && $past(rc_tag, 2) + STEP_OFFSET == rc_apply) ||
      ($past(rc_valid, 3) && $past(rc_tag, 3) + STEP_OFFSET == rc_apply) ||
      ($past(rc_valid, 4) && $past(rc_tag, 4) + STEP_OFFSET == rc_apply) ||
      ($past(rc_valid, 5) && $past(rc_tag, 5) + STEP_OFFSET == rc_apply) ||
      ($past(rc_valid, 6) && $past(rc_tag, 6) + STEP_OFFSET == rc_apply) ||
      ($past(rc_valid, 7) && $past(rc_tag, 7) + STEP_OFFSET == rc_apply) ||
      ($past(rc_valid, 8) && $past(rc_tag, 8) + STEP_OFFSET == rc_apply);
  endproperty

  assert property (update_in_time);

endmodule
