// Top reset from unknown state

`timescale 1ns/1ps

module xcheck_top_tb;

  localparam int RESET_REG_EDGES = 3;
  localparam int CHECK_CYCLES    = 1000;

  logic         clk      = 1'b0;
  logic         reg_clk  = 1'b0;
  logic         rst_n;
  logic         reg_rst_n;
  logic         beam_ready;
  logic         result_valid;
  logic [255:0] result_data;
  logic [2:0]   result_id;
  logic         result_last;
  logic [5:0]   result_exp;
  logic [511:0] elem_out;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_phase;

  int unknown_cycles;
  int checked_cycles;
  int unknown_count [string];
  int reset_errors;
  bit in_reset;

  // Run the core and register clocks unrelated to each other
  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #10 reg_clk = ~reg_clk;
  end

  // Leave test_clk stopped, because it is used only while test_mode is high
  // and the tester need not run it in functional mode.
  logic         test_clk = 1'b0;

  entiat_apc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .beam_valid   (1'b0),
    .beam_ready   (beam_ready),
    .beam_data    ('0),
    .beam_id      ('0),
    .beam_last    (1'b0),
    .result_valid (result_valid),
    .result_ready (1'b1),
    .result_data  (result_data),
    .result_id    (result_id),
    .result_last  (result_last),
    .result_exp   (result_exp),
    .elem_in      ('0),
    .elem_out     (elem_out),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     ('0),
    .reg_wdata    ('0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_clk     (test_clk),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (),
    .test_phase   (test_phase)
  );

`ifdef XCHECK_BAD
  // Keep the registers' core side out of reset, as if its reset were missing
  initial begin
    force dut.u_regs.core_rst_n = 1'b1;
  end
`endif

  // Hold the gated link and port outputs low while rst_n is asserted
  always @(beam_ready or result_valid or reg_ack or in_reset) begin
    if (in_reset && (beam_ready !== 1'b0 || result_valid !== 1'b0 || reg_ack !== 1'b0)) begin
      if (reset_errors < 5) begin
        $display("xcheck_top: in reset (%0.1f ns): beam_ready %b, result_valid %b, reg_ack %b", $realtime,
                 beam_ready, result_valid, reg_ack);
      end
      reset_errors++;
    end
  end

  // Count an unknown output and add it to the cycle's list
  function automatic void note(ref string unknown, input string name, input bit is_unknown);
    if (is_unknown) begin
      unknown = {unknown, " ", name};
      unknown_count[name]++;
    end
  endfunction

  // Report an unknown control output
  task automatic check_outputs(string when);
    string unknown;

    unknown = "";
    note(unknown, "beam_ready", $isunknown(beam_ready));
    note(unknown, "result_valid", $isunknown(result_valid));
    note(unknown, "result_id/last/exp", result_valid === 1'b1 && $isunknown({result_id, result_last, result_exp}));
    note(unknown, "reg_ack", $isunknown(reg_ack));
    note(unknown, "reg_rdata", reg_ack === 1'b1 && $isunknown(reg_rdata));
    note(unknown, "scan_out", $isunknown(dut.scan_out));
    note(unknown, "test_phase", $isunknown(test_phase));
    note(unknown, "elem_out", $isunknown(elem_out));
    checked_cycles++;
    if (unknown != "") begin
      if (unknown_cycles < 5) begin
        $display("xcheck_top: %s (%0.1f ns): unknown%s", when, $realtime, unknown);
      end
      unknown_cycles++;
    end
  endtask

  initial begin
    rst_n     = 1'bx;
    reg_rst_n = 1'bx;

    // Assert both resets between clock edges
    #0.2;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #0.01 in_reset = 1'b1;
    $display("xcheck_top: rst_n and reg_rst_n asserted at %0.1f ns, every register unknown", $realtime);

    // Hold them over a few register-port edges, then release both
    repeat (RESET_REG_EDGES) @(posedge reg_clk);
    @(negedge reg_clk);
    in_reset  = 1'b0;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    $display("xcheck_top: resets released at %0.1f ns", $realtime);

    // Wait for the second core edge, when the core leaves reset
    repeat (2) @(posedge clk);

    // Check every core cycle with the inputs idle
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs($sformatf("cycle %0d after reset", cycle + 1));
      if (cycle % 250 == 249) begin
        $display("xcheck_top: %0d of %0d cycles checked", cycle + 1, CHECK_CYCLES);
      end
    end

    foreach (unknown_count[name]) begin
      $display("xcheck_top: %s unknown in %0d of %0d cycles", name, unknown_count[name], checked_cycles);
    end
    if (unknown_cycles == 0 && reset_errors == 0) begin
      $display("XCHECK PASS: entiat_apc, no control output unknown in %0d cycles after reset", checked_cycles);
    end else begin
      $error("XCHECK FAIL: entiat_apc, a control output was unknown in %0d of %0d cycles after reset, %0d errors in reset",
             unknown_cycles, checked_cycles, reset_errors);
    end
    $finish;
  end

endmodule
