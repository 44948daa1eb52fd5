// Inverter connected on a pin it does not have

module wrong_pin (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire data_n;

  INVx1_ASAP7_75t_R data_invert (.A(data_in), .Z(data_n));
  DFFHQNx1_ASAP7_75t_R \data_reg  (.CLK(clk), .D(data_n), .QN(data_out));
endmodule
