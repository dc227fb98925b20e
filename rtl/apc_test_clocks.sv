// Test clock phases and group clocks

module apc_test_clocks (
  input  logic       clk,
  input  logic       reg_clk,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] clk_group,
  output logic       port_clk,
  output logic       test_phase
);

  logic [1:0] count;
  logic [1:0] count_n;
  logic [1:0] count_next;
  logic       phase_flag;
  logic       phase_flag_n;
  logic [3:0] gate_enable;
  logic [3:0] shift_clk;

  // Count test_clk cycles, cleared while test_mode is low
  // test_clk may be stopped in functional mode, so the clear must be asynchronous. Synthesis may not
  // use the kit's flip-flop with reset and set pins, so it is instantiated; it holds the count inverted.
  assign count_next = count + 2'd1;

  for (genvar index = 0; index < 2; index++) begin : g_count
    DFFASRHQNx1_ASAP7_75t_R u_count (
      .CLK    (test_clk),
      .D      (count_next[index]),
      .RESETN (test_mode),
      .SETN   (1'b1),
      .QN     (count_n[index])
    );
  end

  assign count = ~count_n;

  // Flag the cycle that ends with the rising edge of phase 0, set while test_mode is low
  DFFASRHQNx1_ASAP7_75t_R u_phase_flag (
    .CLK    (test_clk),
    .D      (count == 2'd3),
    .RESETN (1'b1),
    .SETN   (test_mode),
    .QN     (phase_flag_n)
  );

  assign phase_flag = ~phase_flag_n;

  // Show the flag high in functional mode from power-up
  assign test_phase = phase_flag | ~test_mode;

  // Open one gate a cycle in shift, and every gate together in capture
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      if (scan_en) begin
        gate_enable[phase] = (count == 2'(phase));
      end else begin
        gate_enable[phase] = (count == 2'd0);
      end
    end
  end

  // Keep the gates' own test enables low, because scan_en must never open
  // every phase on one edge.
  apc_clock_gate u_gate0 (
    .clk         (test_clk),
    .enable      (gate_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (shift_clk[0])
  );

  apc_clock_gate u_gate1 (
    .clk         (test_clk),
    .enable      (gate_enable[1]),
    .test_enable (1'b0),
    .gated_clk   (shift_clk[1])
  );

  apc_clock_gate u_gate2 (
    .clk         (test_clk),
    .enable      (gate_enable[2]),
    .test_enable (1'b0),
    .gated_clk   (shift_clk[2])
  );

  apc_clock_gate u_gate3 (
    .clk         (test_clk),
    .enable      (gate_enable[3]),
    .test_enable (1'b0),
    .gated_clk   (shift_clk[3])
  );

  // Select each group's clock
  apc_clock_mux u_mux0 (
    .clk0    (clk),
    .clk1    (shift_clk[0]),
    .select  (test_mode),
    .clk_out (clk_group[0])
  );

  apc_clock_mux u_mux1 (
    .clk0    (clk),
    .clk1    (shift_clk[1]),
    .select  (test_mode),
    .clk_out (clk_group[1])
  );

  apc_clock_mux u_mux2 (
    .clk0    (clk),
    .clk1    (shift_clk[2]),
    .select  (test_mode),
    .clk_out (clk_group[2])
  );

  apc_clock_mux u_mux3 (
    .clk0    (clk),
    .clk1    (shift_clk[3]),
    .select  (test_mode),
    .clk_out (clk_group[3])
  );

  // Move the register port to phase 1 in the test modes
  apc_clock_mux u_mux_reg (
    .clk0    (reg_clk),
    .clk1    (shift_clk[1]),
    .select  (test_mode),
    .clk_out (port_clk)
  );

endmodule
