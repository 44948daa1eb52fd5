// Register block

module spine_regs (
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        enable,
  output logic        burst_per_packet,
  output logic [1:0]  virtual_channel,
  output logic [13:0] budget,
  output logic [13:0] lower,
  output logic [7:0]  hold_off,
  output logic [2:0]  minimum_step,
  output logic [7:0]  delimiter,
  output logic        commit,
  input  logic        commit_pending,

  input  logic [6:0]  status_events,
  input  logic [2:0]  frames_sent,
  input  logic [2:0]  frames_dropped_core,
  input  logic [2:0]  frames_dropped_ppi
);

  localparam logic [7:0]  ADDRESS_ID = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0]  ADDRESS_BUDGET = 8'h02;
  localparam logic [7:0]  ADDRESS_LOWER = 8'h03;
  localparam logic [7:0]  ADDRESS_RATE = 8'h04;
  localparam logic [7:0]  ADDRESS_DELIMITER = 8'h05;
  localparam logic [7:0]  ADDRESS_COMMIT = 8'h06;
  localparam logic [7:0]  ADDRESS_STATUS = 8'h07;
  localparam logic [7:0]  ADDRESS_FRAMES = 8'h08;
  localparam logic [7:0]  ADDRESS_DROPPED = 8'h09;
  localparam logic [31:0] IDENTIFIER = 32'h4353_5801;
  localparam logic [7:0]  MIN_HOLD_OFF = 8'd16;

  logic        access;
  logic        write;
  logic [6:0]  status;
  logic [15:0] frames;
  logic [15:0] dropped;
  logic [31:0] read_value;

  // Answer a request in the cycle after it is first seen
  assign access = reg_req && !reg_ack;
  assign write = access && reg_write;

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= access;
    end
  end

  // Write the shadow set and the enable
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      enable <= 1'b0;
      burst_per_packet <= 1'b0;
      virtual_channel <= '0;
      budget <= 14'd1216;
      lower <= 14'd912;
      hold_off <= 8'd64;
      minimum_step <= '0;
      delimiter <= 8'd16;
    end else if (write) begin
      case (reg_addr)
        ADDRESS_CONTROL: begin
          enable <= reg_wdata[0];
          burst_per_packet <= reg_wdata[1];
          virtual_channel <= reg_wdata[3:2];
        end
        ADDRESS_BUDGET: begin
          budget <= reg_wdata[13:0];
        end
        ADDRESS_LOWER: begin
          lower <= reg_wdata[13:0];
        end
        ADDRESS_RATE: begin
          hold_off <= reg_wdata[7:0] < MIN_HOLD_OFF ? MIN_HOLD_OFF : reg_wdata[7:0];
          minimum_step <= reg_wdata[10:8];
        end
        ADDRESS_DELIMITER: begin
          delimiter <= reg_wdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Commit unless one is pending
  assign commit = write && reg_addr == ADDRESS_COMMIT && reg_wdata[0] && !commit_pending;

  // Collect status, a new event winning over a clear
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      status <= '0;
    end else if (write && reg_addr == ADDRESS_STATUS) begin
      status <= (status & ~reg_wdata[6:0]) | status_events;
    end else begin
      status <= status | status_events;
    end
  end

  // Count frames sent and frames dropped
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      frames <= '0;
      dropped <= '0;
    end else begin
      frames <= frames + 16'(frames_sent);
      dropped <= dropped + 16'(frames_dropped_core) + 16'(frames_dropped_ppi);
    end
  end

  // Return read data with the acknowledge
  always_comb begin
    case (reg_addr)
      ADDRESS_ID: read_value = IDENTIFIER;
      ADDRESS_CONTROL: read_value = {28'd0, virtual_channel, burst_per_packet, enable};
      ADDRESS_BUDGET: read_value = {18'd0, budget};
      ADDRESS_LOWER: read_value = {18'd0, lower};
      ADDRESS_RATE: read_value = {21'd0, minimum_step, hold_off};
      ADDRESS_DELIMITER: read_value = {24'd0, delimiter};
      ADDRESS_COMMIT: read_value = {31'd0, commit_pending};
      ADDRESS_STATUS: read_value = {25'd0, status};
      ADDRESS_FRAMES: read_value = {16'd0, frames};
      ADDRESS_DROPPED: read_value = {16'd0, dropped};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk_reg) begin
    if (access && !reg_write) begin
      reg_rdata <= read_value;
    end
  end

endmodule
