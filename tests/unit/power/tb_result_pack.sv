// Result packer testbench

`timescale 1ns / 1ps

module tb_result_pack;

  import apc_numerics_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [CF_BITS-1:0]  in_value = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [5:0]   out_exp;
  logic [255:0] out_data;

  logic [CF_BITS-1:0]  results [$];
  logic [5:0]   expected_exp [$];
  logic [255:0] expected_data [$];

  int           passed = 0;
  int           failed = 0;
  int           cycle = 0;
  int           sent = 0;
  int           gap_share;
  int           ready_share;
  logic         take;
  logic         held_valid = 1'b0;
  logic [5:0]   held_exp;
  logic [255:0] held_data;

  always #0.5 clk = ~clk;

  apc_result_pack dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_value  (in_value),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_exp   (out_exp),
    .out_data  (out_data)
  );

  // Read the results and the beats they give
  task automatic load(string folder);
    int          file;
    logic [CF_BITS-1:0] value;
    logic [7:0]  beat_exp;
    logic [255:0] beat_data;
    file = $fopen({folder, "/pack_in.vec"}, "r");
    if (file == 0) begin
      $display("result_pack: cannot open %s/pack_in.vec", folder);
      return;
    end
    while ($fscanf(file, "%h\n", value) == 1) begin
      results.push_back(value);
    end
    $fclose(file);
    file = $fopen({folder, "/pack_out.vec"}, "r");
    if (file == 0) begin
      $display("result_pack: cannot open %s/pack_out.vec", folder);
      return;
    end
    while ($fscanf(file, "%h %h\n", beat_exp, beat_data) == 2) begin
      expected_exp.push_back(beat_exp[5:0]);
      expected_data.push_back(beat_data);
    end
    $fclose(file);
  endtask

  initial begin
    string folder;
    int    beats;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("result_pack: no +vectors given");
      $display("0 passed, 1 failed");
      $finish;
    end
    load(folder);
    beats = expected_exp.size();
    if (beats == 0 || results.size() != 8 * beats) begin
      $display("result_pack: %0d results and %0d beats read", results.size(), beats);
      $display("0 passed, 1 failed");
      $finish;
    end

    // Hold reset for a few cycles
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;

    // Offer results and take beats, with random gaps and stalls
    while (passed + failed < beats && cycle < 200 * beats) begin
      if (cycle % 4000 == 0) begin
        gap_share   = $urandom_range(0, 80);
        ready_share = $urandom_range(10, 100);
      end

      // A held beat must not change
      if (held_valid) begin
        if (!out_valid || out_exp !== held_exp || out_data !== held_data) begin
          failed++;
          $display("result_pack: cycle %0d a stalled beat changed", cycle);
        end
      end

      in_valid  = results.size() > 0 && $urandom_range(0, 99) >= gap_share;
      in_value  = in_valid ? results[0] : '0;
      out_ready = $urandom_range(0, 99) < ready_share;
      take      = in_valid && in_ready;

      if (out_valid && out_ready) begin
        if (out_exp === expected_exp[0] && out_data === expected_data[0]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("result_pack: beat %0d is %02h %064h, expected %02h %064h",
                     passed + failed - 1, out_exp, out_data, expected_exp[0], expected_data[0]);
          end
        end
        void'(expected_exp.pop_front());
        void'(expected_data.pop_front());
      end

      held_valid = out_valid && !out_ready;
      held_exp   = out_exp;
      held_data  = out_data;

      @(posedge clk);
      #0.1;
      cycle++;
      if (take) begin
        void'(results.pop_front());
        sent++;
      end
      if (cycle % 20000 == 0) begin
        $display("result_pack: %0d cycles, %0d beats checked", cycle, passed + failed);
      end
    end

    if (passed + failed < beats) begin
      $display("result_pack: only %0d of %0d beats arrived", passed + failed, beats);
      failed++;
    end
    $display("result_pack: %0d cycles, %0d results sent", cycle, sent);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
