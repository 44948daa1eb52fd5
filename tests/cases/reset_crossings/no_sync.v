// Reset taken through plain flops only

module plain (clk, rst_n, scan_mode, scan_en, data_in, data_out);
  input clk;
  input rst_n;
  input scan_mode;
  input scan_en;
  input data_in;
  output data_out;
  wire stage1_n;
  wire stage1;
  wire stage2_n;
  wire stage2;
  wire data_next;

  DFFHQNx1_ASAP7_75t_R \u_reset.stage1_reg  (.CLK(clk), .D(rst_n), .QN(stage1_n));
  INVx1_ASAP7_75t_R stage1_invert (.A(stage1_n), .Y(stage1));
  DFFHQNx1_ASAP7_75t_R \u_reset.stage2_reg  (.CLK(clk), .D(stage1), .QN(stage2_n));
  INVx1_ASAP7_75t_R stage2_invert (.A(stage2_n), .Y(stage2));
  AND2x2_ASAP7_75t_R data_clear (.A(stage2), .B(data_in), .Y(data_next));
  DFFHQNx1_ASAP7_75t_R \data_reg  (.CLK(clk), .D(data_next), .QN(data_out));
endmodule
