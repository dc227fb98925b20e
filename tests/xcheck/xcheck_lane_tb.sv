// Lane reset from unknown state

`timescale 1ns/1ps

module xcheck_lane_tb;

  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 600;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         beam_ready;
  logic         result_valid;
  logic [255:0] result_data;
  logic         result_last;
  logic [5:0]   result_exp;
  logic         stat_busy;
  logic         stat_error;

  int unknown_cycles;
  int checked_cycles;
  int unknown_count [string];
  int reset_errors;

  always #0.5 clk = ~clk;

  apc_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .beam_valid   (1'b0),
    .beam_ready   (beam_ready),
    .beam_data    ('0),
    .beam_last    (1'b0),
    .beam_commit  (1'b0),
    .result_valid (result_valid),
    .result_ready (1'b1),
    .result_data  (result_data),
    .result_last  (result_last),
    .result_exp   (result_exp),
    .cfg_valid    (1'b0),
    .cfg_addr     ('0),
    .cfg_data     ('0),
    .stat_busy    (stat_busy),
    .stat_error   (stat_error),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     ()
  );

`ifdef XCHECK_BAD
  // Keep the sequencer out of reset, as if its reset were missing
  initial begin
    force dut.u_sequencer.rst_n = 1'b1;
  end
`endif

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
    note(unknown, "result_last/exp", result_valid === 1'b1 && $isunknown({result_last, result_exp}));
    note(unknown, "stat_busy", $isunknown(stat_busy));
    note(unknown, "stat_error", $isunknown(stat_error));
    note(unknown, "scan_out", $isunknown(dut.scan_out));
    checked_cycles++;
    if (unknown != "") begin
      if (unknown_cycles < 5) begin
        $display("xcheck_lane: %s (%0.1f ns): unknown%s", when, $realtime, unknown);
      end
      unknown_cycles++;
    end
  endtask

  initial begin
    rst_n = 1'bx;

    // Assert the reset between clock edges, then hold it for a few edges
    #0.2 rst_n = 1'b0;
    $display("xcheck_lane: rst_n asserted at %0.1f ns, every register unknown", $realtime);
    @(posedge clk);
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      if (beam_ready !== 1'b0 || result_valid !== 1'b0) begin
        $display("xcheck_lane: in reset (%0.1f ns): beam_ready %b, result_valid %b", $realtime, beam_ready,
                 result_valid);
        reset_errors++;
      end
    end
    rst_n = 1'b1;
    $display("xcheck_lane: rst_n released at %0.1f ns", $realtime);

    // Check every cycle with the inputs idle
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs($sformatf("cycle %0d after reset", cycle + 1));
      if (cycle % 200 == 199) begin
        $display("xcheck_lane: %0d of %0d cycles checked", cycle + 1, CHECK_CYCLES);
      end
    end

    foreach (unknown_count[name]) begin
      $display("xcheck_lane: %s unknown in %0d of %0d cycles", name, unknown_count[name], checked_cycles);
    end
    if (unknown_cycles == 0 && reset_errors == 0) begin
      $display("XCHECK PASS: apc_lane, no control output unknown in %0d cycles after reset", checked_cycles);
    end else begin
      $error("XCHECK FAIL: apc_lane, a control output was unknown in %0d of %0d cycles after reset, %0d errors in reset",
             unknown_cycles, checked_cycles, reset_errors);
    end
    $finish;
  end

endmodule
