// Two reset domains with one synchronized reset crossing

module pair (clk_a, rst_a_n, clk_b, rst_b_n, scan_mode, scan_en, scan_in, load, data_in, data_out);
  input clk_a;
  input rst_a_n;
  input clk_b;
  input rst_b_n;
  input scan_mode;
  input scan_en;
  input scan_in;
  input load;
  input [1:0] data_in;
  output data_out;
  wire one;
  wire scan_mode_n;
  wire a_stage1_n;
  wire a_stage2_n;
  wire a_bypass_test;
  wire a_bypass_func;
  wire a_rst_n;
  wire a_rst;
  wire b_pin;
  wire b_stage1_n;
  wire b_stage2_n;
  wire b_bypass_test;
  wire b_bypass_func;
  wire b_rst_n;
  wire b_rst_n_buffered;
  wire toggle_n;
  wire toggle_next;
  wire gate_enable;
  wire gated_a;
  wire sample_next;
  wire sample_n;
  wire a_meta_n;
  wire a_running_b_n;
  wire count_next;

  TIEHIx1_ASAP7_75t_R tie (.H(one));
  INVx1_ASAP7_75t_R mode_invert (.A(scan_mode), .Y(scan_mode_n));

  // Reset synchronizer of domain a, bypassed in test mode
  DFFASRHQNx1_ASAP7_75t_R \u_reset_a.u_stage1  (.CLK(clk_a), .D(one), .RESETN(rst_a_n), .SETN(one), .QN(a_stage1_n));
  DFFASRHQNx1_ASAP7_75t_R \u_reset_a.u_stage2  (.CLK(clk_a), .D(a_stage1_n), .RESETN(one), .SETN(rst_a_n), .QN(a_stage2_n));
  AND2x2_ASAP7_75t_R a_bypass_test_and (.A(scan_mode), .B(rst_a_n), .Y(a_bypass_test));
  AND2x2_ASAP7_75t_R a_bypass_func_and (.A(scan_mode_n), .B(a_stage2_n), .Y(a_bypass_func));
  OR2x2_ASAP7_75t_R a_bypass (.A(a_bypass_test), .B(a_bypass_func), .Y(a_rst_n));
  INVx1_ASAP7_75t_R a_reset_invert (.A(a_rst_n), .Y(a_rst));

  // Reset synchronizer of domain b, its pin through a buffer
  BUFx2_ASAP7_75t_R b_pin_buffer (.A(rst_b_n), .Y(b_pin));
  DFFASRHQNx1_ASAP7_75t_R \u_reset_b.u_stage1  (.CLK(clk_b), .D(one), .RESETN(b_pin), .SETN(one), .QN(b_stage1_n));
  DFFASRHQNx1_ASAP7_75t_R \u_reset_b.u_stage2  (.CLK(clk_b), .D(b_stage1_n), .RESETN(one), .SETN(b_pin), .QN(b_stage2_n));
  AND2x2_ASAP7_75t_R b_bypass_test_and (.A(scan_mode), .B(b_pin), .Y(b_bypass_test));
  AND2x2_ASAP7_75t_R b_bypass_func_and (.A(scan_mode_n), .B(b_stage2_n), .Y(b_bypass_func));
  OR2x2_ASAP7_75t_R b_bypass (.A(b_bypass_test), .B(b_bypass_func), .Y(b_rst_n));
  BUFx2_ASAP7_75t_R b_reset_buffer (.A(b_rst_n), .Y(b_rst_n_buffered));

  // Toggle flop of domain a, cleared by its reset
  AND2x2_ASAP7_75t_R toggle_clear (.A(a_rst_n), .B(toggle_n), .Y(toggle_next));
  SDFHx1_ASAP7_75t_R \toggle_reg  (.CLK(clk_a), .D(toggle_next), .SE(scan_en), .SI(scan_in), .QN(toggle_n));

  // Gated flop of domain a, its clock gate opened by the reset
  OR2x2_ASAP7_75t_R gate_open (.A(load), .B(a_rst), .Y(gate_enable));
  ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk_a), .ENA(gate_enable), .SE(scan_mode), .GCLK(gated_a));
  AND2x2_ASAP7_75t_R sample_clear (.A(a_rst_n), .B(data_in[0]), .Y(sample_next));
  DFFHQNx1_ASAP7_75t_R \sample_reg  (.CLK(gated_a), .D(sample_next), .QN(sample_n));

  // Domain a's reset seen in domain b
  DFFHQNx1_ASAP7_75t_R \u_reset_a_b.meta_reg  (.CLK(clk_b), .D(a_rst_n), .QN(a_meta_n));
  DFFHQNx1_ASAP7_75t_R \u_reset_a_b.running_reg  (.CLK(clk_b), .D(a_meta_n), .QN(a_running_b_n));

  // Output flop of domain b, cleared by its reset
  AND2x2_ASAP7_75t_R count_clear (.A(b_rst_n_buffered), .B(data_in[1]), .Y(count_next));
  DFFHQNx1_ASAP7_75t_R \count_reg  (.CLK(clk_b), .D(count_next), .QN(data_out));
endmodule
