// Cell from a Liberty file that is not given

module unknown (clk, select, data_in, data_out);
  input clk;
  input select;
  input [1:0] data_in;
  output data_out;
  wire select_n;
  wire data_next;

  INVx1_ASAP7_75t_R select_invert (.A(select), .Y(select_n));
  AO22x2_ASAP7_75t_R data_select (.A1(select), .A2(data_in[1]), .B1(select_n), .B2(data_in[0]), .Y(data_next));
  DFFHQNx1_ASAP7_75t_R \data_reg  (.CLK(clk), .D(data_next), .QN(data_out));
endmodule
