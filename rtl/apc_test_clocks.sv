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
  logic       phase_flag;
  logic [3:0] gate_enable;
  logic [3:0] shift_clk;

  // Count test_clk cycles, held at 0 in functional mode
  always_ff @(posedge test_clk) begin
    if (test_mode) begin
      count <= count + 2'd1;
    end else begin
      count <= 2'd0;
    end
  end

  // Flag the cycle that ends with the rising edge of phase 0
  always_ff @(posedge test_clk) begin
    phase_flag <= ~test_mode | (count == 2'd3);
  end

  // Show the flag only in test mode
  // The flag has no reset and test_clk may be stopped in functional mode, so it can stay unknown there.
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
