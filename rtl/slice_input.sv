// Slice pixel input and position

module slice_input (
  input  logic        clk,
  input  logic        rst_pin_n,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic        pix_frame_start,
  input  logic        pix_line_start,
  input  logic        pix_frame_end,
  input  logic [9:0]  pix_data,
  output logic        s0_valid,
  output logic        s0_frame_start,
  output logic        s0_frame_end,
  output logic [9:0]  s0_pixel,
  output logic [10:0] s0_column,
  output logic [5:0]  s0_slot,
  output logic [2:0]  s0_bank,
  output logic        s0_row_odd,
  output logic        s0_row_early,
  output logic        s0_word_end,
  output logic [11:0] line_number,
  output logic [1:0]  frame_count
);

  logic        line_start;
  logic [10:0] column_next;
  logic [5:0]  slot_next;
  logic [2:0]  bank_next;
  logic [11:0] s0_line;
  logic [1:0]  s0_frame;

  // Input registers
  // The valid flag clears from the pin itself, so that a pixel in the first
  // cycle after reset is kept while the registered reset still holds the rest.
  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= pix_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_frame_start <= pix_frame_start;
    line_start <= pix_line_start;
    s0_frame_end <= pix_frame_end;
    s0_pixel <= pix_data;
  end

  // Position of the pixel in S0
  assign s0_column = line_start ? 11'd0 : column_next;
  assign s0_slot = line_start ? 6'b000001 : slot_next;
  assign s0_bank = line_start ? 3'b001 : bank_next;

  always_comb begin
    if (s0_frame_start) begin
      s0_line = 12'd0;
    end else if (line_start) begin
      s0_line = line_number + 12'd1;
    end else begin
      s0_line = line_number;
    end
  end

  assign s0_frame = s0_frame_start ? frame_count + 2'd1 : frame_count;
  assign s0_row_odd = s0_line[0];
  assign s0_row_early = (s0_line[11:1] == 11'd0);
  assign s0_word_end = s0_slot[5] | (s0_column == 11'd2047);

  // Advance the position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_next <= 11'd0;
      slot_next <= 6'b000001;
      bank_next <= 3'b001;
      line_number <= 12'd0;
      frame_count <= 2'd0;
    end else if (s0_valid) begin
      column_next <= s0_column + 11'd1;
      slot_next <= {s0_slot[4:0], s0_slot[5]};
      bank_next <= s0_slot[5] ? {s0_bank[1:0], s0_bank[2]} : s0_bank;
      line_number <= s0_line;
      frame_count <= s0_frame;
    end
  end

endmodule
