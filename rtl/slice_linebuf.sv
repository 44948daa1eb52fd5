// Slice line buffer

module slice_linebuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        s0_valid,
  input  logic        s0_frame_start,
  input  logic [10:0] s0_column,
  input  logic [5:0]  s0_slot,
  input  logic [2:0]  s0_bank,
  output logic [9:0]  s0_above,
  output logic [9:0]  s0_above_left,
  output logic [9:0]  s0_above_right,
  input  logic        s2_valid,
  input  logic [9:0]  s2_reconstructed,
  input  logic        s3_valid,
  input  logic        s3_frame_start,
  input  logic        s3_word_end,
  input  logic        s3_last,
  output logic [9:0]  reconstructed_last,
  output logic [9:0]  reconstructed_previous,
  output logic [2:0]  bank_enable,
  output logic [2:0]  bank_write,
  output logic [2:0][7:0] bank_address,
  output logic [63:0] write_data,
  input  logic [2:0][59:0] bank_data
);

  localparam int LAST_ADDRESS = 227;

  logic [2:0]  bank_read;
  logic        read_request;
  logic [2:0]  read_bank;
  logic [7:0]  read_address;
  logic        write_request;
  logic [2:0]  write_bank;
  logic [7:0]  write_address;
  logic [9:0]  assembly [5];
  logic        chain_clk;
  logic [9:0]  above_raw;
  logic [9:0]  above_left_raw;
  logic [9:0]  above_right_raw;

  // Read the word ahead
  // Word j+1 of row y-2 is read at column 6j+2, and word 0 of the next row at
  // column 2046. Data reach the held registers two cycles later.
  assign read_request = s0_valid & (s0_slot[2] | (s0_column == 11'd2046));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= 3'b010;
      read_address <= 8'd0;
    end else if (s0_valid & s0_frame_start) begin
      read_bank <= 3'b010;
      read_address <= 8'd0;
    end else if (read_request) begin
      read_bank <= {read_bank[1:0], read_bank[2]};
      if (read_bank[2]) begin
        read_address <= (read_address == 8'(LAST_ADDRESS)) ? 8'd0 : read_address + 8'd1;
      end
    end
  end

  // Write the finished word behind
  assign write_request = s3_valid & s3_word_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 3'b001;
      write_address <= 8'd0;
    end else if (s3_valid & s3_frame_start) begin
      write_bank <= 3'b001;
      write_address <= 8'd0;
    end else if (write_request) begin
      write_bank <= {write_bank[1:0], write_bank[2]};
      if (write_bank[2]) begin
        write_address <= (write_address == 8'(LAST_ADDRESS)) ? 8'd0 : write_address + 8'd1;
      end
    end
  end

  // Collect reconstructed pixels
  // The newest two values are also the left neighbours of the predictor.
  clock_gate u_chain_gate (
    .clk(clk),
    .enable(s2_valid),
    .test_enable(scan_mode),
    .gated_clk(chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    reconstructed_last <= s2_reconstructed;
    assembly[4] <= reconstructed_last;
    for (int i = 0; i < 4; i++) begin
      assembly[i] <= assembly[i + 1];
    end
  end

  assign reconstructed_previous = assembly[4];

  // Form the word to write
  // The short last word of a row holds columns 2046 and 2047 in slots 0 and 1.
  always_comb begin
    write_data = {4'd0, reconstructed_last, assembly[4], assembly[3], assembly[2], assembly[1], assembly[0]};
    if (s3_last) begin
      write_data[9:0] = assembly[4];
      write_data[19:10] = reconstructed_last;
    end
  end

  // Drive the line-buffer SRAMs
  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    assign bank_read[bank] = read_request & read_bank[bank];
    assign bank_write[bank] = write_request & write_bank[bank];
    assign bank_enable[bank] = bank_read[bank] | bank_write[bank];
    assign bank_address[bank] = bank_write[bank] ? write_address : read_address;

    // Check that the read ahead and the write behind never meet in one SRAM
    a_one_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(bank_read[bank] && bank_write[bank]));
  end

  // Unpack b, c and d from the row above
  // The three SRAMs' held read data form the window, so the row above needs no
  // registers of its own. Column 6j+i sits in slot i of word j, held by bank j mod 3.
  // c reaches back into word j-1 for slots 0 and 1, d ahead into word j+1 for
  // slots 4 and 5.
  always_comb begin
    above_raw = 10'd0;
    above_left_raw = 10'd0;
    above_right_raw = 10'd0;
    for (int bank = 0; bank < 3; bank++) begin
      for (int slot = 0; slot < 6; slot++) begin
        above_raw = above_raw | ({10{s0_bank[bank] & s0_slot[slot]}} & bank_data[bank][10 * slot +: 10]);
        if (slot >= 2) begin
          above_left_raw = above_left_raw | ({10{s0_bank[bank] & s0_slot[slot]}} & bank_data[bank][10 * (slot - 2) +: 10]);
        end else begin
          above_left_raw = above_left_raw | ({10{s0_bank[bank] & s0_slot[slot]}} & bank_data[(bank + 2) % 3][10 * (slot + 4) +: 10]);
        end
        if (slot <= 3) begin
          above_right_raw = above_right_raw | ({10{s0_bank[bank] & s0_slot[slot]}} & bank_data[bank][10 * (slot + 2) +: 10]);
        end else begin
          above_right_raw = above_right_raw | ({10{s0_bank[bank] & s0_slot[slot]}} & bank_data[(bank + 1) % 3][10 * (slot - 4) +: 10]);
        end
      end
    end
  end

  // Substitute at the quarter's edges
  assign s0_above = above_raw;
  assign s0_above_left = (s0_column < 11'd2) ? above_raw : above_left_raw;
  assign s0_above_right = (s0_column > 11'd2045) ? above_raw : above_right_raw;

endmodule
