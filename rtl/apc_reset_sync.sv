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
  // The bypass is built from kit cells, which synthesis keeps, so that holding test_mode at 0 cuts the
  // reset port off in the functional mode's timing and crossing checks. Synthesis merged the written
  // multiplexer into gates through which the checks still saw the port.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_bypass_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (rst_n),
    .A2 (test_mode),
    .B1 (second_qn),
    .B2 (test_mode_n),
    .Y  (rst_n_sync)
  );

endmodule
