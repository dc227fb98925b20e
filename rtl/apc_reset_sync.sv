// Reset synchronizer

module apc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first_qn;
  logic second_qn;

  // Clear the first stage and set the second, so that the second stage's
  // inverted output is the synchronized active-low reset without an inverter.
  // The second stage samples a 1 while its set is released, so only the first
  // stage can go metastable.
  DFFASRHQNx1_ASAP7_75t_R u_stage0 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (second_qn)
  );

  // Pass the reset port in test mode so that scan controls the reset
  assign rst_n_sync = test_mode ? rst_n : second_qn;

endmodule
