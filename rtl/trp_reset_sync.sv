// Reset synchronizer

module trp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic stage1_qn;

  // The kit's set/reset flop has no scan twin, so these two stay off the scan chains.
  // Stage 1 is preset (QN = 1) in reset and loads a constant 1, so QN falls after the first edge.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  // Stage 2 is cleared (QN = 0) at once in reset and rises one edge after stage 1 falls.
  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (rst_sync_n)
  );

endmodule
