// Result merge test

module tb_apc_result_merge;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS_PER_LANE = 300;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         core_rst_n;

  logic [7:0]   lane_valid = '0;
  logic [7:0]   lane_ready;
  logic [255:0] lane_data [8];
  logic [7:0]   lane_last = '0;
  logic [5:0]   lane_exp [8];

  logic         result_valid;
  logic         result_ready = 1'b0;
  logic [255:0] result_data;
  logic [2:0]   result_id;
  logic         result_last;
  logic [5:0]   result_exp;

  int           errors = 0;
  int           sent [8];
  int           received [8];
  int           received_total = 0;
  int           cycles = 0;
  logic         saturate = 1'b0;
  logic         quiet = 1'b0;
  logic         stall_output = 1'b0;
  int           window_start [8];
  int           stall_hold = 0;

  apc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (core_rst_n)
  );

  // Reset each column's slots a cycle after the column to its west, as the
  // row's column stages do for the lanes
  logic [3:0] column_rst_n = '0;

  always @(posedge clk) begin
    column_rst_n <= {column_rst_n[2:0], core_rst_n};
  end

  apc_result_merge u_dut (
    .clk_group    ({4{clk}}),
    .rst_n        (core_rst_n),
    .lane_rst_n   ({2{column_rst_n}}),
    .lane_valid   (lane_valid),
    .lane_ready   (lane_ready),
    .lane_data    (lane_data),
    .lane_last    (lane_last),
    .lane_exp     (lane_exp),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_id    (result_id),
    .result_last  (result_last),
    .result_exp   (result_exp)
  );

  always #0.5 clk = ~clk;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("  FAIL at %0t: %s", $time, what);
    end
  endtask

  // A beat carries its lane and sequence number, so order and loss show
  function automatic logic [255:0] beat_data(input int lane, input int sequence_number);
    logic [255:0] data;
    for (int part = 0; part < 8; part++) begin
      data[32 * part +: 32] = 32'(lane * 32'h0100_0000 + sequence_number * 8 + part) ^ 32'h5a5a_0000;
    end
    return data;
  endfunction

  // Lanes offer beats and hold each one until it is taken. A lane drops its
  // beat when its own reset, one column a cycle behind the core's, arrives.
  always @(posedge clk) begin
    logic [7:0] taken;
    logic [7:0] lane_reset;
    taken = lane_valid & lane_ready;
    lane_reset = ~{2{column_rst_n}};
    cycles++;
    #0.1;
    for (int lane = 0; lane < 8; lane++) begin
      if (!core_rst_n || lane_reset[lane]) begin
        lane_valid[lane] = 1'b0;
      end else if (taken[lane] || !lane_valid[lane]) begin
        if (taken[lane]) begin
          sent[lane]++;
        end
        lane_valid[lane] = 1'b0;
        if (sent[lane] < BEATS_PER_LANE && !quiet && (saturate || $urandom_range(0, 2) == 0)) begin
          lane_valid[lane] = 1'b1;
          lane_data[lane]  = beat_data(lane, sent[lane]);
          lane_last[lane]  = (sent[lane] % 5) == 4;
          lane_exp[lane]   = 6'(sent[lane] + lane);
        end
      end
    end
  end

  // The receiver checks every beat and its sideband
  always @(posedge clk) begin
    if (result_valid && result_ready) begin
      int lane;
      int number;
      lane   = int'(result_id);
      number = received[lane];
      if (result_data !== beat_data(lane, number)) begin
        fail($sformatf("lane %0d beat %0d has wrong data or comes out of order", lane, number));
      end
      if (result_last !== ((number % 5) == 4) || result_exp !== 6'(number + lane)) begin
        fail($sformatf("lane %0d beat %0d has a wrong sideband", lane, number));
      end
      received[lane]++;
      received_total++;
    end
  end

  // The receiver stalls now and then, and the beat must stay unchanged
  logic [255:0] held_data;
  logic [2:0]   held_id;
  logic         held = 1'b0;

  always @(posedge clk) begin
    if (held && result_valid && (result_data !== held_data || result_id !== held_id)) begin
      fail("result beat changed while result_ready was low");
    end
    held      = result_valid & ~result_ready;
    held_data = result_data;
    held_id   = result_id;
    #0.1;
    if (stall_hold > 0) begin
      stall_hold--;
      result_ready = 1'b0;
    end else if (stall_output && $urandom_range(0, 99) == 0) begin
      stall_hold   = $urandom_range(5, 80);
      result_ready = 1'b0;
    end else begin
      result_ready = stall_output ? ($urandom_range(0, 3) != 0) : 1'b1;
    end
  end

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      sent[lane]     = 0;
      received[lane] = 0;
      lane_data[lane] = '0;
      lane_exp[lane]  = '0;
    end
    #20;
    rst_n = 1'b1;
    wait (core_rst_n);

    $display("tb_apc_result_merge: random traffic with receiver stalls");
    stall_output = 1'b1;
    wait (received_total >= 8 * 100);

    $display("tb_apc_result_merge: every lane waiting, receiver always ready");
    stall_output = 1'b0;
    saturate     = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      window_start[lane] = received[lane];
    end
    wait (received_total >= 8 * 100 + 800);
    begin
      int lowest;
      int highest;
      lowest  = 1000;
      highest = 0;
      for (int lane = 0; lane < 8; lane++) begin
        int share;
        share = received[lane] - window_start[lane];
        lowest  = (share < lowest) ? share : lowest;
        highest = (share > highest) ? share : highest;
      end
      $display("  beats a lane over 800 saturated beats: %0d to %0d", lowest, highest);
      if (lowest < 85 || highest > 115) begin
        fail("lanes do not get an even share");
      end
    end

    $display("tb_apc_result_merge: reset with beats in the merge");
    stall_output = 1'b1;
    saturate     = 1'b0;
    repeat (20) @(negedge clk);
    result_ready = 1'b0;
    stall_hold   = 30;
    repeat (10) @(negedge clk);
    if (!result_valid) begin
      fail("no beat waiting before the reset");
    end
    rst_n = 1'b0;
    #0.01;
    if (result_valid !== 1'b0) begin
      fail("result_valid not low at once when the reset falls");
    end
    #4.99;
    rst_n = 1'b1;
    wait (core_rst_n);
    @(negedge clk);
    if (result_valid !== 1'b0) begin
      fail("result_valid high after the reset");
    end

    // The shortest core reset clears the slots of column 3 after the output
    // slot's own synchronizer has let go, so the output slot must wait for them.
    $display("tb_apc_result_merge: shortest reset with every slot full");
    saturate   = 1'b1;
    stall_hold = 60;
    repeat (40) @(negedge clk);
    quiet = 1'b1;
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    #0.2;
    rst_n = 1'b1;
    wait (core_rst_n);
    stall_hold = 0;
    repeat (60) begin
      @(negedge clk);
      if (result_valid) begin
        fail("a beat from before the reset reached the link");
      end
    end
    $display("tb_apc_result_merge: %0d beats received in %0d cycles", received_total, cycles);

    if (errors != 0) begin
      $fatal(1, "FAIL tb_apc_result_merge: %0d errors", errors);
    end
    $display("PASS tb_apc_result_merge");
    $finish;
  end

endmodule
