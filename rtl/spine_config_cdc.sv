// Configuration commit crossing

module spine_config_cdc #(
  parameter int WIDTH = 50
) (
  input  logic             clk_reg,
  input  logic             reg_rst_n,
  input  logic             commit,
  input  logic [WIDTH-1:0] shadow,
  output logic             commit_pending,

  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             frame_accept,
  output logic [WIDTH-1:0] active,
  output logic             active_valid
);

  logic [WIDTH-1:0] holding;
  logic             wanted;
  logic             committing;
  logic             request;
  logic             acknowledge_seen;
  logic             valid_seen;
  logic             idle;
  logic             load;

  logic             request_seen;
  logic             acknowledge;
  logic             take;

  // Follow the handshake
  assign idle = !request && !acknowledge_seen;
  assign load = idle && wanted;

  // Commit the defaults after a register reset
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      wanted <= 1'b1;
    end else begin
      wanted <= commit || (wanted && !load);
    end
  end

  // Copy the shadow set
  // The holding register changes only while the handshake is idle, so the
  // core never samples it in motion, and a reset leaves it alone.
  always_ff @(posedge clk_reg) begin
    if (load) begin
      holding <= shadow;
    end
  end

  // Request a commit, or resend the set to a core that lost it in its reset
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else if (idle && (wanted || !valid_seen)) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // Mark a commit in flight
  // A resend is not marked, so a commit written during one is still taken.
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      committing <= 1'b0;
    end else if (load) begin
      committing <= 1'b1;
    end else if (acknowledge_seen) begin
      committing <= 1'b0;
    end
  end

  assign commit_pending = wanted || committing;

  // Cross the handshake
  sync_bit u_request_sync (
    .clk(clk_core),
    .rst_n(1'b1),
    .d(request),
    .q(request_seen)
  );

  sync_bit u_acknowledge_sync (
    .clk(clk_reg),
    .rst_n(1'b1),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  sync_bit u_valid_sync (
    .clk(clk_reg),
    .rst_n(1'b1),
    .d(active_valid),
    .q(valid_seen)
  );

  // Take the set at a frame start, or at once when the core holds none
  assign take = request_seen && !acknowledge && (!active_valid || frame_accept);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
      active_valid <= 1'b0;
    end else if (take) begin
      acknowledge <= 1'b1;
      active_valid <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take) begin
      active <= holding;
    end
  end

endmodule
