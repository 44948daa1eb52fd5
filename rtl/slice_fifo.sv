// Slice coded-line FIFO

module slice_fifo (
  input  logic        clk,
  input  logic        rst_pin_n,
  input  logic        rst_n,
  input  logic        s7_write,
  input  logic        seg_pop,
  output logic        seg_data_valid,
  output logic        nearly_full,
  output logic        fifo_enable,
  output logic        fifo_write,
  output logic [7:0]  fifo_address
);

  localparam int FREE_MINIMUM = 6;

  logic       pop_request;
  logic [2:0] requests;
  logic       read;
  logic       read_done;
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] level;

  // Pop request input register
  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      pop_request <= 1'b0;
    end else begin
      pop_request <= seg_pop;
    end
  end

  // Read in cycles without a write
  assign read = (requests != 3'd0) & ~s7_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requests <= 3'd0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      level <= 9'd0;
      read_done <= 1'b0;
      seg_data_valid <= 1'b0;
    end else begin
      requests <= requests + {2'd0, pop_request} - {2'd0, read};
      level <= level + {8'd0, s7_write} - {8'd0, read};
      read_done <= read;
      seg_data_valid <= read_done;
      if (s7_write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  a_requests_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) requests <= 3'd4);
  a_read_written: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !read || (level != 9'd0));
  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !s7_write || (level != 9'd256));

  // Flag fewer than six free words
  assign nearly_full = (level > 9'(256 - FREE_MINIMUM));

  // Drive the FIFO SRAM
  assign fifo_enable = s7_write | read;
  assign fifo_write = s7_write;
  assign fifo_address = s7_write ? write_pointer : read_pointer;

endmodule
