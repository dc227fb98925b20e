// Lane assertion cases

module tb_lane_assertions;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [95:0]  scan_out;
  logic [255:0] result_data;
  logic [5:0]   result_exp;
  logic         beam_ready;
  logic         result_valid;
  logic         result_last;
  logic         stat_busy;
  logic         stat_error;
  string        bad;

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
    .scan_out     (scan_out)
  );

  always #0.5 clk = ~clk;

  // Make the named conflict, or none
  task automatic conflict(input logic on);
    case (bad)
      "bank": begin
        if (on) begin
          force dut.bank_wr[0] = 1'b1;
          force dut.bank_rd[0] = 1'b1;
        end else begin
          release dut.bank_wr[0];
          release dut.bank_rd[0];
        end
      end
      "power": begin
        if (on) begin
          force dut.u_power.write1 = 1'b1;
          force dut.u_power.read1 = 1'b1;
        end else begin
          release dut.u_power.write1;
          release dut.u_power.read1;
        end
      end
      "pack": begin
        if (on) begin
          force dut.u_sequencer.pack_in_valid = 1'b1;
          force dut.u_sequencer.pack_in_ready = 1'b0;
        end else begin
          release dut.u_sequencer.pack_in_valid;
          release dut.u_sequencer.pack_in_ready;
        end
      end
      default: ;
    endcase
  endtask

  initial begin
    if (!$value$plusargs("bad=%s", bad)) begin
      bad = "none";
    end

    // Hold the conflict before any reset, where no check may fire
    $display("lane assertions: conflict %s before reset", bad);
    conflict(1'b1);
    repeat (8) @(posedge clk);
    conflict(1'b0);

    // Reset, then make the conflict for one cycle
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    $display("lane assertions: conflict %s after reset", bad);
    @(negedge clk);
    conflict(1'b1);
    @(negedge clk);
    conflict(1'b0);
    repeat (4) @(posedge clk);
    $display("lane assertions: run ended");
    $finish;
  end

endmodule
