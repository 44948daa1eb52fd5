// Pixel input and frame acceptance

module spine_pixel_in (
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             pix_valid,
  input  logic             pix_frame_start,
  input  logic             pix_line_start,
  input  logic             pix_frame_end,
  input  logic [39:0]      pix_data,
  output logic             pix_ready,
  input  logic             ready_allowed,
  input  logic             hold,
  output logic             frame_accept,
  output logic             frame_accepted,
  output logic             frame_ended,
  output logic [3:0]       slice_valid,
  output logic [3:0]       slice_frame_start,
  output logic [3:0]       slice_line_start,
  output logic [3:0]       slice_frame_end,
  output logic [3:0][9:0]  slice_data,
  output logic [3:0]       rate_frame_start
);

  logic        in_valid;
  logic        in_frame_start;
  logic        in_line_start;
  logic        in_frame_end;
  logic [39:0] in_data;
  logic        ready_seen;

  logic        frame_active;
  logic        start;
  logic        pass;

  logic        mid_valid;
  logic        mid_frame_start;
  logic        mid_line_start;
  logic        mid_frame_end;
  logic [39:0] mid_data;

  logic [3:0]      near_valid;
  logic [3:0]      near_frame_start;
  logic [3:0]      near_line_start;
  logic [3:0]      near_frame_end;
  logic [3:0][9:0] near_data;

  // Register the south pins
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
      in_frame_start <= 1'b0;
      in_line_start <= 1'b0;
      in_frame_end <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      in_valid <= pix_valid;
      in_frame_start <= pix_frame_start;
      in_line_start <= pix_line_start;
      in_frame_end <= pix_frame_end;
      ready_seen <= pix_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    in_data <= pix_data;
  end

  // Drive pix_ready
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= ready_allowed;
    end
  end

  // Accept a frame start seen while pix_ready was high
  assign start = in_valid && in_frame_start && ready_seen && !hold;
  assign pass = in_valid && (frame_active || start) && !hold;
  assign frame_accept = start;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || hold) begin
      frame_active <= 1'b0;
    end else if (start) begin
      frame_active <= 1'b1;
    end else if (pass && in_frame_end) begin
      frame_active <= 1'b0;
    end
  end

  // Pass accepted beats on
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      mid_valid <= 1'b0;
      mid_frame_start <= 1'b0;
      mid_line_start <= 1'b0;
      mid_frame_end <= 1'b0;
      frame_accepted <= 1'b0;
      frame_ended <= 1'b0;
    end else begin
      mid_valid <= pass;
      mid_frame_start <= start;
      mid_line_start <= pass && in_line_start;
      mid_frame_end <= pass && in_frame_end;
      frame_accepted <= start;
      frame_ended <= pass && in_frame_end;
    end
  end

  always_ff @(posedge clk_core) begin
    mid_data <= in_data;
  end

  // Pipeline toward each slice
  // Every slice sees the same latency, so all four make the same line-drop decisions.
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        near_valid[slice] <= 1'b0;
        near_frame_start[slice] <= 1'b0;
        near_line_start[slice] <= 1'b0;
        near_frame_end[slice] <= 1'b0;
        slice_valid[slice] <= 1'b0;
        slice_frame_start[slice] <= 1'b0;
        slice_line_start[slice] <= 1'b0;
        slice_frame_end[slice] <= 1'b0;
      end else begin
        near_valid[slice] <= mid_valid;
        near_frame_start[slice] <= mid_frame_start;
        near_line_start[slice] <= mid_line_start;
        near_frame_end[slice] <= mid_frame_end;
        slice_valid[slice] <= near_valid[slice];
        slice_frame_start[slice] <= near_frame_start[slice];
        slice_line_start[slice] <= near_line_start[slice];
        slice_frame_end[slice] <= near_frame_end[slice];
      end
    end

    always_ff @(posedge clk_core) begin
      near_data[slice] <= mid_data[10*slice +: 10];
      slice_data[slice] <= near_data[slice];
    end

    assign rate_frame_start[slice] = near_frame_start[slice];
  end

endmodule
