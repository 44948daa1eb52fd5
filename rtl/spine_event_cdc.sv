// Status event crossing

module spine_event_cdc #(
  parameter int FLAGS = 1,
  parameter int COUNTS = 1,
  parameter int COUNT_WIDTH = 3
) (
  input  logic                                clk_source,
  input  logic                                source_rst_n,
  input  logic [FLAGS-1:0]                    flags_in,
  input  logic [COUNTS-1:0][COUNT_WIDTH-1:0]  counts_in,

  input  logic                                clk_target,
  input  logic                                target_rst_n,
  output logic [FLAGS-1:0]                    flags_out,
  output logic [COUNTS-1:0][COUNT_WIDTH-1:0]  counts_out
);

  localparam logic [COUNT_WIDTH:0] COUNT_MAX = (COUNT_WIDTH + 1)'((1 << COUNT_WIDTH) - 1);

  logic [FLAGS-1:0]                   pending_flags;
  logic [COUNTS-1:0][COUNT_WIDTH-1:0] pending_counts;
  logic [FLAGS-1:0]                   held_flags;
  logic [COUNTS-1:0][COUNT_WIDTH-1:0] held_counts;
  logic                               request;
  logic                               acknowledge_seen;
  logic                               launch;

  logic                               request_seen;
  logic                               acknowledge;
  logic                               take;

  // Launch the gathered events when the last transfer is acknowledged
  assign launch = request == acknowledge_seen && (|pending_flags || |pending_counts);

  always_ff @(posedge clk_source) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= !request;
    end
  end

  // Hold the launched events until the next launch
  // A source reset clears them, so the transfer that the reset toggles carries nothing.
  always_ff @(posedge clk_source) begin
    if (!source_rst_n) begin
      held_flags <= '0;
      held_counts <= '0;
    end else if (launch) begin
      held_flags <= pending_flags;
      held_counts <= pending_counts;
    end
  end

  // Gather events, counts saturating
  always_ff @(posedge clk_source) begin
    if (!source_rst_n) begin
      pending_flags <= '0;
    end else if (launch) begin
      pending_flags <= flags_in;
    end else begin
      pending_flags <= pending_flags | flags_in;
    end
  end

  for (genvar index = 0; index < COUNTS; index++) begin : g_count
    logic [COUNT_WIDTH:0] sum;

    assign sum = (launch ? '0 : {1'b0, pending_counts[index]}) + {1'b0, counts_in[index]};

    always_ff @(posedge clk_source) begin
      if (!source_rst_n) begin
        pending_counts[index] <= '0;
      end else begin
        pending_counts[index] <= sum > COUNT_MAX ? COUNT_MAX[COUNT_WIDTH-1:0] : sum[COUNT_WIDTH-1:0];
      end
    end
  end

  // Cross the handshake
  // The synchronizers have no reset, so a reset of either side alone makes no edge.
  sync_bit u_request_sync (
    .clk(clk_target),
    .rst_n(1'b1),
    .d(request),
    .q(request_seen)
  );

  sync_bit u_acknowledge_sync (
    .clk(clk_source),
    .rst_n(1'b1),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // Take a transfer once
  // The acknowledge follows the request even in reset, so a transfer that
  // arrives during a target reset is dropped and none is ever taken twice.
  assign take = request_seen != acknowledge;

  always_ff @(posedge clk_target) begin
    acknowledge <= request_seen;
  end

  always_ff @(posedge clk_target) begin
    if (!target_rst_n) begin
      flags_out <= '0;
      counts_out <= '0;
    end else if (take) begin
      flags_out <= held_flags;
      counts_out <= held_counts;
    end else begin
      flags_out <= '0;
      counts_out <= '0;
    end
  end

endmodule
