// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1_n;
  logic stage2_n;

  // The kit's only flop with an asynchronous clear has an inverted output. The
  // first stage is cleared and the second one set, so each stage's QN feeds
  // the next without an inverter and both assert at once.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .QN(stage1_n),
    .D(1'b1),
    .RESETN(rst_n_async),
    .SETN(1'b1),
    .CLK(clk)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .QN(stage2_n),
    .D(stage1_n),
    .RESETN(1'b1),
    .SETN(rst_n_async),
    .CLK(clk)
  );

  // Bypass in test mode
  assign rst_n = scan_mode ? rst_n_async : stage2_n;

endmodule
