// Test clock phase test

module tb_apc_test_clocks;

  timeunit 1ns;
  timeprecision 1ps;

  logic       clk = 1'b0;
  logic       reg_clk = 1'b0;
  logic       test_clk = 1'b0;
  logic       test_clk_run = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b0;
  logic [3:0] clk_group;
  logic       port_clk;
  logic       test_phase;

  int         errors = 0;
  int         test_edges = 0;
  int         rises [5];
  real        last_rise [5];
  int         phase_flags = 0;
  int         phase_misses = 0;

  apc_test_clocks u_dut (
    .clk        (clk),
    .reg_clk    (reg_clk),
    .test_clk   (test_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .clk_group  (clk_group),
    .port_clk   (port_clk),
    .test_phase (test_phase)
  );

  always #0.5 clk = ~clk;
  always #10 reg_clk = ~reg_clk;
  always #1.25 test_clk = test_clk_run ? ~test_clk : 1'b0;

  // Record every rising edge of the group clocks and the port clock
  for (genvar group = 0; group < 4; group++) begin : g_watch
    always @(posedge clk_group[group]) begin
      rises[group]++;
      last_rise[group] = $realtime;
    end
  end

  always @(posedge port_clk) begin
    rises[4]++;
    last_rise[4] = $realtime;
  end

  // Check test_phase just before each test_clk edge against phase 0's rise
  // The kit's flip-flop models update in the edge's own time step, so a delayed copy is read at the edge.
  logic phase_before;

  assign #0.1 phase_before = test_phase;

  always @(posedge test_clk) begin
    logic flag;
    flag = phase_before;
    test_edges++;
    #0.01;
    if (test_mode) begin
      if (flag) begin
        phase_flags++;
      end
      if (flag != same_time(last_rise[0], $realtime - 0.01)) begin
        phase_misses++;
      end
    end
  end

  function automatic logic same_time(input real first, input real second);
    return (first - second < 0.001) && (second - first < 0.001);
  endfunction

  task automatic clear_counts();
    for (int clock = 0; clock < 5; clock++) begin
      rises[clock] = 0;
      last_rise[clock] = -1.0;
    end
    test_edges = 0;
    phase_flags = 0;
    phase_misses = 0;
  endtask

  task automatic check(input string what, input logic ok);
    if (!ok) begin
      errors++;
      $display("  FAIL: %s", what);
    end
  endtask

  // Stop test_clk low, change the mode, and start test_clk again in the test modes
  task automatic set_mode(input logic mode, input logic shift);
    if (test_clk_run) begin
      @(negedge test_clk);
      test_clk_run = 1'b0;
    end
    #5;
    test_mode = mode;
    scan_en = shift;
    #5;
    test_clk_run = mode;
  endtask

  // Run test_clk for a number of pulses from a stop, then stop it low
  task automatic run_pulses(input int pulses);
    test_clk_run = 1'b1;
    repeat (pulses) @(posedge test_clk);
    @(negedge test_clk);
    test_clk_run = 1'b0;
  endtask

  // Enter a test mode with test_clk stopped and check the groups that the first pulse clocks
  task automatic check_first_pulse(input logic shift, input string what);
    logic [3:0] expected;
    logic [3:0] seen;
    logic       flag;
    #5;
    test_mode = 1'b1;
    #5;
    scan_en = shift;
    #5;
    clear_counts();
    flag = test_phase;
    test_clk_run = 1'b1;
    @(posedge test_clk);
    #0.01;
    for (int group = 0; group < 4; group++) begin
      seen[group] = (rises[group] == 1);
    end
    expected = shift ? 4'b0001 : 4'b1111;
    check($sformatf("%s: first test_clk pulse clocks groups %b, expected %b", what, seen, expected), seen == expected);
    check($sformatf("%s: test_phase is high before the first pulse", what), flag == 1'b1);
    @(negedge test_clk);
    test_clk_run = 1'b0;
  endtask

  initial begin
    real start;
    real rise_time [4];

    // Drop test_mode just after time 0, since a simulator applies the asynchronous clear only on an edge
    #1;
    test_mode = 1'b0;

    $display("tb_apc_test_clocks: functional mode");
    clear_counts();
    #100;
    check("group clocks follow clk in func", rises[0] == 100 && rises[1] == 100 && rises[2] == 100 && rises[3] == 100);
    check("port clock follows reg_clk in func", rises[4] == 5);
    check("test_phase is high in func", test_phase == 1'b1);

    $display("tb_apc_test_clocks: shift mode");
    set_mode(1'b1, 1'b1);
    clear_counts();
    start = $realtime;
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(posedge test_clk);
      #0.01;
      for (int group = 0; group < 4; group++) begin
        if (same_time(last_rise[group], $realtime - 0.01)) begin
          rise_time[group] = last_rise[group];
        end
      end
    end
    check("each phase rises once in four test_clk cycles", rises[0] == 10 && rises[1] == 10 && rises[2] == 10 && rises[3] == 10);
    check("port clock is phase 1 in shift", rises[4] == 10 && same_time(last_rise[4], last_rise[1]));
    for (int group = 1; group < 4; group++) begin
      real step;
      step = rise_time[group] - rise_time[group - 1];
      check($sformatf("phase %0d rises 2.5 ns after phase %0d", group, group - 1), step > 2.49 && step < 2.51);
    end
    check("test_phase flags exactly the cycles before phase 0", phase_misses == 0 && phase_flags == 10);
    $display("  phase rises at %0.2f %0.2f %0.2f %0.2f ns after start", rise_time[0] - start, rise_time[1] - start, rise_time[2] - start, rise_time[3] - start);

    $display("tb_apc_test_clocks: capture mode");
    set_mode(1'b1, 1'b0);
    clear_counts();
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(posedge test_clk);
      #0.01;
      if (rises[0] != rises[1] || rises[0] != rises[2] || rises[0] != rises[3]) begin
        errors++;
        $display("  FAIL: phases not aligned at %0.2f ns", $realtime);
      end
    end
    check("all phases rise together once in four cycles", rises[0] == 10 && same_time(last_rise[0], last_rise[3]) && same_time(last_rise[1], last_rise[2]));
    check("test_phase flags the capture edges", phase_misses == 0 && phase_flags == 10);

    $display("tb_apc_test_clocks: back to functional mode");
    set_mode(1'b0, 1'b0);
    clear_counts();
    #100;
    check("group clocks follow clk again", rises[0] == 100 && rises[3] == 100);

    // Leave shift with the counter at 2, run functional mode with test_clk stopped, and enter again
    $display("tb_apc_test_clocks: shift entered again after leaving it with the counter at 2");
    scan_en = 1'b1;
    #5;
    test_mode = 1'b1;
    #5;
    run_pulses(6);
    #5;
    scan_en = 1'b0;
    #5;
    test_mode = 1'b0;
    #100;
    check_first_pulse(1'b1, "shift after func");

    $display("tb_apc_test_clocks: capture entered again after leaving shift with the counter at 2");
    #5;
    test_mode = 1'b1;
    #5;
    scan_en = 1'b1;
    #5;
    run_pulses(2);
    #5;
    scan_en = 1'b0;
    #5;
    test_mode = 1'b0;
    #100;
    check_first_pulse(1'b0, "capture after func");
    #5;
    test_mode = 1'b0;
    #5;

    if (errors != 0) begin
      $fatal(1, "FAIL tb_apc_test_clocks: %0d errors", errors);
    end
    $display("PASS tb_apc_test_clocks");
    $finish;
  end

endmodule
