// Slice line control and report queue

module slice_report (
  input  logic        clk,
  input  logic        rst_pin_n,
  input  logic        rst_n,
  input  logic        s2_valid,
  input  logic [10:0] s2_column,
  input  logic        s2_last,
  input  logic        s2_frame_end,
  input  logic [2:0]  s2_step,
  input  logic [11:0] line_number,
  input  logic [1:0]  frame_count,
  input  logic        nearly_full,
  input  logic        s7_segment_end,
  input  logic [8:0]  s7_segment_length,
  input  logic        seg_report_pop,
  output logic        s2_coded,
  output logic        seg_report_valid,
  output logic [8:0]  seg_length,
  output logic [11:0] seg_first,
  output logic [11:0] seg_line,
  output logic        seg_frame_end,
  output logic [1:0]  seg_frame,
  output logic [2:0]  seg_step
);

  localparam int DEPTH = 4;

  logic        pop_request;
  logic        line_begin;
  logic [2:0]  queue_count;
  logic [2:0]  pending_lines;
  logic        drop;
  logic        dropped;
  logic        truncated;
  logic        truncating;
  logic        front_dropped;
  logic        front_truncated;
  logic [11:0] front_first;
  logic [11:0] front_line;
  logic [1:0]  front_frame;
  logic [2:0]  front_step;
  logic [11:0] first_next;
  logic        back_dropped;
  logic [11:0] back_first;
  logic [11:0] back_line;
  logic [1:0]  back_frame;
  logic [2:0]  back_step;
  logic        back_frame_end;
  logic        push;
  logic        pop;
  logic [DEPTH-1:0] entry_valid;
  logic [8:0]  entry_length [DEPTH];
  logic [11:0] entry_first [DEPTH];
  logic [11:0] entry_line [DEPTH];
  logic [1:0]  entry_frame [DEPTH];
  logic        entry_frame_end [DEPTH];
  logic [2:0]  entry_step [DEPTH];

  // Pop request input register
  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      pop_request <= 1'b0;
    end else begin
      pop_request <= seg_report_pop;
    end
  end

  // Count reports and lines still to report
  always_comb begin
    queue_count = 3'd0;
    for (int i = 0; i < DEPTH; i++) begin
      queue_count = queue_count + {2'd0, entry_valid[i]};
    end
  end

  assign line_begin = (s2_column == 11'd0);
  assign drop = ((queue_count + pending_lines) >= 3'(DEPTH));

  // Decide whether the pixel in S2 is coded
  assign dropped = line_begin ? drop : front_dropped;
  assign truncated = line_begin ? 1'b0 : front_truncated;
  assign truncating = s2_valid & ~dropped & ~truncated & nearly_full;
  assign s2_coded = s2_valid & ~dropped & ~truncated & ~nearly_full;

  // Track the line in S2
  always_comb begin
    if (truncating) begin
      first_next = {1'b0, s2_column};
    end else if (line_begin) begin
      first_next = 12'd2048;
    end else begin
      first_next = front_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_dropped <= 1'b0;
      front_truncated <= 1'b0;
    end else if (s2_valid) begin
      front_dropped <= dropped;
      front_truncated <= truncated | truncating;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      front_first <= first_next;
      if (line_begin) begin
        front_line <= line_number;
        front_frame <= frame_count;
        front_step <= s2_step;
      end
    end
  end

  // Hand the line over at its last pixel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_dropped <= 1'b1;
    end else if (s2_valid & s2_last) begin
      back_dropped <= front_dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid & s2_last) begin
      back_first <= first_next;
      back_line <= front_line;
      back_frame <= front_frame;
      back_step <= front_step;
      back_frame_end <= s2_frame_end;
    end
  end

  // Push once the segment's last word is written
  assign push = s7_segment_end & ~back_dropped;
  assign pop = pop_request & entry_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_lines <= 3'd0;
    end else begin
      pending_lines <= pending_lines + {2'd0, s2_valid & line_begin & ~drop} - {2'd0, push};
    end
  end

  a_push_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !push || (!entry_valid[DEPTH - 1] || pop));
  a_pop_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !pop_request || entry_valid[0]);

  // Shift the queue towards the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (pop) begin
          entry_valid[i] <= (i < DEPTH - 1) ? entry_valid[(i + 1) % DEPTH] : 1'b0;
        end
        if (push & (3'(i) == queue_count - {2'd0, pop})) begin
          entry_valid[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop & (i < DEPTH - 1)) begin
        entry_length[i] <= entry_length[(i + 1) % DEPTH];
        entry_first[i] <= entry_first[(i + 1) % DEPTH];
        entry_line[i] <= entry_line[(i + 1) % DEPTH];
        entry_frame[i] <= entry_frame[(i + 1) % DEPTH];
        entry_frame_end[i] <= entry_frame_end[(i + 1) % DEPTH];
        entry_step[i] <= entry_step[(i + 1) % DEPTH];
      end
      if (push & (3'(i) == queue_count - {2'd0, pop})) begin
        entry_length[i] <= s7_segment_length;
        entry_first[i] <= back_first;
        entry_line[i] <= back_line;
        entry_frame[i] <= back_frame;
        entry_frame_end[i] <= back_frame_end;
        entry_step[i] <= back_step;
      end
    end
  end

  // Report head
  assign seg_report_valid = entry_valid[0];
  assign seg_length = entry_length[0];
  assign seg_first = entry_first[0];
  assign seg_line = entry_line[0];
  assign seg_frame_end = entry_frame_end[0];
  assign seg_frame = entry_frame[0];
  assign seg_step = entry_step[0];

endmodule
