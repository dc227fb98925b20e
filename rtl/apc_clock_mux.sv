// Clock multiplexer wrapper

module apc_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no multiplexer that synthesis keeps on a clock, so the mux is
  // one AND-OR cell with an inverter on its select. With a static select each
  // clock passes through one AND input and the shared OR, and the output
  // cannot glitch.
  INVx1_ASAP7_75t_R u_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_R u_ao (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
