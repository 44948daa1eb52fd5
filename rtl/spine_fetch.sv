// Segment word fetch from one slice

module spine_fetch (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        start,
  input  logic [8:0]  words,
  input  logic        take,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        report_valid,
  output logic [8:0]  report_length,
  output logic [11:0] report_first,
  output logic [11:0] report_line,
  output logic        report_frame_end,
  output logic [1:0]  report_frame,
  output logic [2:0]  report_step,
  input  logic        report_pop,

  output logic        seg_pop,
  input  logic [63:0] seg_data,
  input  logic        seg_data_valid,
  input  logic        seg_report_valid,
  input  logic [8:0]  seg_length,
  input  logic [11:0] seg_first,
  input  logic [11:0] seg_line,
  input  logic        seg_frame_end,
  input  logic [1:0]  seg_frame,
  input  logic [2:0]  seg_step,
  output logic        seg_report_pop
);

  localparam int BUFFER = 4;

  logic [8:0]  to_request;
  logic [2:0]  issued;
  logic        issue;
  logic        pop_request;

  logic        arrived_valid;
  logic [63:0] arrived_data;
  logic [2:0]  written;
  logic [2:0]  taken;
  logic [63:0] buffer [BUFFER];

  // Request words while a buffer entry is free for each
  // Requests in flight and buffered words together never exceed four. The
  // counts run modulo eight, so their difference needs no adder in the take path.
  assign issue = to_request != '0 && issued - taken != 3'(BUFFER);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      to_request <= '0;
    end else if (start) begin
      to_request <= words;
    end else if (issue) begin
      to_request <= to_request - 9'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      issued <= '0;
    end else if (issue) begin
      issued <= issued + 3'd1;
    end
  end

  // Pipeline the request to the slice
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pop_request <= 1'b0;
      seg_pop <= 1'b0;
    end else begin
      pop_request <= issue;
      seg_pop <= pop_request;
    end
  end

  // Register returned words near the slice
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      arrived_valid <= 1'b0;
    end else begin
      arrived_valid <= seg_data_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    arrived_data <= seg_data;
  end

  // Buffer returned words
  for (genvar entry = 0; entry < BUFFER; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk(clk_core),
      .enable(arrived_valid && written[1:0] == 2'(entry)),
      .test_enable(scan_mode),
      .gated_clk(entry_clk)
    );

    logic [63:0] value;

    always_ff @(posedge entry_clk) begin
      value <= arrived_data;
    end

    assign buffer[entry] = value;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      written <= '0;
    end else if (arrived_valid) begin
      written <= written + 3'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      taken <= '0;
    end else if (take) begin
      taken <= taken + 3'd1;
    end
  end

  assign head_valid = written != taken;
  assign head_data = buffer[taken[1:0]];

  // Register the line report near the slice
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      seg_report_pop <= 1'b0;
    end else begin
      report_valid <= seg_report_valid;
      seg_report_pop <= report_pop;
    end
  end

  always_ff @(posedge clk_core) begin
    report_length <= seg_length;
    report_first <= seg_first;
    report_line <= seg_line;
    report_frame_end <= seg_frame_end;
    report_frame <= seg_frame;
    report_step <= seg_step;
  end

endmodule
