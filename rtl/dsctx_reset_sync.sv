// Reset synchronizer

module dsctx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic first_qn;
  logic tie_hi;

  assign tie_hi = 1'b1;

  // assert asynchronously, release on the second edge
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (tie_hi),
    .RESETN (rst_n),
    .SETN   (tie_hi),
    .QN     (first_qn)
  );

  // second stage is set in reset, so its QN is the released level
  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (tie_hi),
    .SETN   (rst_n),
    .QN     (rst_sync_n)
  );

endmodule
