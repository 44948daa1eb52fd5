// Encoder slice

module csitx_slice #(
  parameter int CONTEXTS = 128
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        pix_valid,
  input  logic        pix_frame_start,
  input  logic        pix_line_start,
  input  logic        pix_frame_end,
  input  logic [9:0]  pix_data,
  output logic [13:0] rc_sum,
  output logic        rc_valid,
  output logic [11:0] rc_tag,
  input  logic [2:0]  rc_step,
  input  logic        rc_step_valid,
  input  logic [11:0] rc_apply,
  input  logic        seg_pop,
  output logic [63:0] seg_data,
  output logic        seg_data_valid,
  output logic        seg_report_valid,
  output logic [8:0]  seg_length,
  output logic [11:0] seg_first,
  output logic [11:0] seg_line,
  output logic        seg_frame_end,
  output logic [1:0]  seg_frame,
  output logic [2:0]  seg_step,
  input  logic        seg_report_pop,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int CONTEXT_BITS = $clog2(CONTEXTS);

  logic        rst_n;
  logic        s0_valid;
  logic        s0_frame_start;
  logic        s0_frame_end;
  logic [9:0]  s0_pixel;
  logic [10:0] s0_column;
  logic [5:0]  s0_slot;
  logic [2:0]  s0_bank;
  logic        s0_row_odd;
  logic        s0_row_early;
  logic        s0_word_end;
  logic [9:0]  s0_above;
  logic [9:0]  s0_above_left;
  logic [9:0]  s0_above_right;
  logic [11:0] line_number;
  logic [1:0]  frame_count;
  logic        s1_valid;
  logic        s1_frame_start;
  logic        s1_frame_end;
  logic [9:0]  s1_pixel;
  logic [10:0] s1_column;
  logic        s1_row_odd;
  logic        s1_word_end;
  logic [9:0]  s1_prediction;
  logic [CONTEXT_BITS-1:0] s1_context;
  logic [9:0]  reconstructed_last;
  logic [9:0]  reconstructed_previous;
  logic        s2_valid;
  logic        s2_coded;
  logic        s2_frame_start;
  logic        s2_frame_end;
  logic [10:0] s2_column;
  logic        s2_last;
  logic        s2_word_end;
  logic [CONTEXT_BITS-1:0] s2_context;
  logic [2:0]  s2_step;
  logic [9:0]  s2_reconstructed;
  logic [10:0] s2_residual;
  logic        s3_valid;
  logic        s3_coded;
  logic        s3_frame_start;
  logic        s3_last;
  logic        s3_word_end;
  logic [10:0] s3_residual;
  logic [10:0] s3_k_reached;
  logic        s4_valid;
  logic        s4_frame_start;
  logic        s4_last;
  logic [11:0] s4_code;
  logic [5:0]  s4_length;
  logic        s7_write;
  logic [63:0] s7_word;
  logic        s7_segment_end;
  logic [8:0]  s7_segment_length;
  logic        nearly_full;
  logic [2:0]  bank_enable;
  logic [2:0]  bank_write;
  logic [2:0][7:0] bank_address;
  logic [63:0] bank_write_data;
  logic [63:0] bank_read_data [3];
  logic [2:0][59:0] bank_data;
  logic        fifo_enable;
  logic        fifo_write;
  logic [7:0]  fifo_address;

  // Register the reset once
  // The spine releases rst_core_n synchronously, and the input valid flags
  // take the pin directly.
  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  // Scan chains are stitched after placement
  assign scan_out = 2'b00;

  // S0 input and position
  slice_input u_input (
    .clk(clk_core),
    .rst_pin_n(rst_core_n),
    .rst_n(rst_n),
    .pix_valid(pix_valid),
    .pix_frame_start(pix_frame_start),
    .pix_line_start(pix_line_start),
    .pix_frame_end(pix_frame_end),
    .pix_data(pix_data),
    .s0_valid(s0_valid),
    .s0_frame_start(s0_frame_start),
    .s0_frame_end(s0_frame_end),
    .s0_pixel(s0_pixel),
    .s0_column(s0_column),
    .s0_slot(s0_slot),
    .s0_bank(s0_bank),
    .s0_row_odd(s0_row_odd),
    .s0_row_early(s0_row_early),
    .s0_word_end(s0_word_end),
    .line_number(line_number),
    .frame_count(frame_count)
  );

  // Line buffer, S0 reads and S3 writes
  slice_linebuf u_linebuf (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .s0_valid(s0_valid),
    .s0_frame_start(s0_frame_start),
    .s0_column(s0_column),
    .s0_slot(s0_slot),
    .s0_bank(s0_bank),
    .s0_above(s0_above),
    .s0_above_left(s0_above_left),
    .s0_above_right(s0_above_right),
    .s2_valid(s2_valid),
    .s2_reconstructed(s2_reconstructed),
    .s3_valid(s3_valid),
    .s3_frame_start(s3_frame_start),
    .s3_word_end(s3_word_end),
    .s3_last(s3_last),
    .reconstructed_last(reconstructed_last),
    .reconstructed_previous(reconstructed_previous),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .write_data(bank_write_data),
    .bank_data(bank_data)
  );

  // Line-buffer SRAMs
  sram_256x64 u_linebuf0 (
    .clk(clk_core),
    .ce(bank_enable[0]),
    .we(bank_write[0]),
    .addr(bank_address[0]),
    .wdata(bank_write_data),
    .rdata(bank_read_data[0])
  );

  sram_256x64 u_linebuf1 (
    .clk(clk_core),
    .ce(bank_enable[1]),
    .we(bank_write[1]),
    .addr(bank_address[1]),
    .wdata(bank_write_data),
    .rdata(bank_read_data[1])
  );

  sram_256x64 u_linebuf2 (
    .clk(clk_core),
    .ce(bank_enable[2]),
    .we(bank_write[2]),
    .addr(bank_address[2]),
    .wdata(bank_write_data),
    .rdata(bank_read_data[2])
  );

  // Bits 63 to 60 of a line-buffer word are always zero
  for (genvar bank = 0; bank < 3; bank++) begin : g_bank_data
    assign bank_data[bank] = bank_read_data[bank][59:0];
  end

  // S1 prediction and context index
  slice_predict #(
    .CONTEXTS(CONTEXTS)
  ) u_predict (
    .clk(clk_core),
    .rst_n(rst_n),
    .s0_valid(s0_valid),
    .s0_frame_start(s0_frame_start),
    .s0_frame_end(s0_frame_end),
    .s0_pixel(s0_pixel),
    .s0_column(s0_column),
    .s0_row_odd(s0_row_odd),
    .s0_row_early(s0_row_early),
    .s0_word_end(s0_word_end),
    .s0_above(s0_above),
    .s0_above_left(s0_above_left),
    .s0_above_right(s0_above_right),
    .s2_valid(s2_valid),
    .reconstructed_last(reconstructed_last),
    .reconstructed_previous(reconstructed_previous),
    .s1_valid(s1_valid),
    .s1_frame_start(s1_frame_start),
    .s1_frame_end(s1_frame_end),
    .s1_pixel(s1_pixel),
    .s1_column(s1_column),
    .s1_row_odd(s1_row_odd),
    .s1_word_end(s1_word_end),
    .s1_prediction(s1_prediction),
    .s1_context(s1_context)
  );

  // S2 quantization, reconstruction and step
  slice_quant #(
    .CONTEXTS(CONTEXTS)
  ) u_quant (
    .clk(clk_core),
    .rst_pin_n(rst_core_n),
    .rst_n(rst_n),
    .rc_step(rc_step),
    .rc_step_valid(rc_step_valid),
    .rc_apply(rc_apply),
    .s0_valid(s0_valid),
    .s0_frame_start(s0_frame_start),
    .s1_valid(s1_valid),
    .s1_frame_start(s1_frame_start),
    .s1_frame_end(s1_frame_end),
    .s1_pixel(s1_pixel),
    .s1_column(s1_column),
    .s1_row_odd(s1_row_odd),
    .s1_word_end(s1_word_end),
    .s1_prediction(s1_prediction),
    .s1_context(s1_context),
    .s2_coded(s2_coded),
    .s2_valid(s2_valid),
    .s2_frame_start(s2_frame_start),
    .s2_frame_end(s2_frame_end),
    .s2_column(s2_column),
    .s2_last(s2_last),
    .s2_word_end(s2_word_end),
    .s2_context(s2_context),
    .s2_step(s2_step),
    .s2_reconstructed(s2_reconstructed),
    .s2_residual(s2_residual)
  );

  // S3 context store and k
  slice_context #(
    .CONTEXTS(CONTEXTS)
  ) u_context (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .s2_valid(s2_valid),
    .s2_coded(s2_coded),
    .s2_frame_start(s2_frame_start),
    .s2_last(s2_last),
    .s2_word_end(s2_word_end),
    .s2_context(s2_context),
    .s2_residual(s2_residual),
    .s3_valid(s3_valid),
    .s3_coded(s3_coded),
    .s3_frame_start(s3_frame_start),
    .s3_last(s3_last),
    .s3_word_end(s3_word_end),
    .s3_residual(s3_residual),
    .s3_k_reached(s3_k_reached)
  );

  // S4 code word and length
  slice_coder u_coder (
    .clk(clk_core),
    .rst_n(rst_n),
    .s3_valid(s3_valid),
    .s3_coded(s3_coded),
    .s3_frame_start(s3_frame_start),
    .s3_last(s3_last),
    .s3_residual(s3_residual),
    .s3_k_reached(s3_k_reached),
    .s4_valid(s4_valid),
    .s4_frame_start(s4_frame_start),
    .s4_last(s4_last),
    .s4_code(s4_code),
    .s4_length(s4_length)
  );

  // S4 running sum to the rate controller
  slice_ratesum u_ratesum (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .s4_valid(s4_valid),
    .s4_frame_start(s4_frame_start),
    .s4_length(s4_length),
    .rc_sum(rc_sum),
    .rc_valid(rc_valid),
    .rc_tag(rc_tag)
  );

  // S5 and S6 bit packer
  slice_packer u_packer (
    .clk(clk_core),
    .rst_n(rst_n),
    .s4_valid(s4_valid),
    .s4_last(s4_last),
    .s4_code(s4_code),
    .s4_length(s4_length),
    .s7_write(s7_write),
    .s7_word(s7_word),
    .s7_segment_end(s7_segment_end),
    .s7_segment_length(s7_segment_length)
  );

  // S7 coded-line FIFO
  slice_fifo u_fifo_control (
    .clk(clk_core),
    .rst_pin_n(rst_core_n),
    .rst_n(rst_n),
    .s7_write(s7_write),
    .seg_pop(seg_pop),
    .seg_data_valid(seg_data_valid),
    .nearly_full(nearly_full),
    .fifo_enable(fifo_enable),
    .fifo_write(fifo_write),
    .fifo_address(fifo_address)
  );

  // Coded-line FIFO SRAM
  // Its held read data is the output register for seg_data.
  sram_256x64 u_fifo (
    .clk(clk_core),
    .ce(fifo_enable),
    .we(fifo_write),
    .addr(fifo_address),
    .wdata(s7_word),
    .rdata(seg_data)
  );

  // Line reports
  slice_report u_report (
    .clk(clk_core),
    .rst_pin_n(rst_core_n),
    .rst_n(rst_n),
    .s2_valid(s2_valid),
    .s2_column(s2_column),
    .s2_last(s2_last),
    .s2_frame_end(s2_frame_end),
    .s2_step(s2_step),
    .line_number(line_number),
    .frame_count(frame_count),
    .nearly_full(nearly_full),
    .s7_segment_end(s7_segment_end),
    .s7_segment_length(s7_segment_length),
    .seg_report_pop(seg_report_pop),
    .s2_coded(s2_coded),
    .seg_report_valid(seg_report_valid),
    .seg_length(seg_length),
    .seg_first(seg_first),
    .seg_line(seg_line),
    .seg_frame_end(seg_frame_end),
    .seg_frame(seg_frame),
    .seg_step(seg_step)
  );

endmodule
