// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int SCAN_CHAINS = 100
);

  localparam real SHIFT_PERIOD = 10.0;
  localparam real TEST_PERIOD  = 2.5;

  logic                   clk       = 1'b0;
  logic                   test_clk  = 1'b0;
  logic                   test_mode = 1'b0;
  logic                   scan_en   = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in   = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Expectations and results of each chain
  int    length       [SCAN_CHAINS];
  bit    inverted     [SCAN_CHAINS];
  int    phase        [SCAN_CHAINS];
  bit    listed       [SCAN_CHAINS];
  string origin       [SCAN_CHAINS];
  int    checked      [SCAN_CHAINS];
  int    mismatches   [SCAN_CHAINS];
  int    phase_errors [SCAN_CHAINS];
  string first_miss   [SCAN_CHAINS];

  logic [SCAN_CHAINS-1:0] sent [$];
  int longest;
  int pattern_length;
  int setup_errors;

`ifdef SCAN_TOP
  logic test_phase;

  entiat_apc dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .beam_valid   (1'b0),
    .beam_ready   (),
    .beam_data    ('0),
    .beam_id      ('0),
    .beam_last    (1'b0),
    .result_valid (),
    .result_ready (1'b0),
    .result_data  (),
    .result_id    (),
    .result_last  (),
    .result_exp   (),
    .elem_in      ('0),
    .elem_out     (),
    .reg_clk      (1'b0),
    .reg_rst_n    (1'b1),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     ('0),
    .reg_wdata    ('0),
    .reg_ack      (),
    .reg_rdata    (),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .test_phase   (test_phase)
  );
`else
  apc_lane dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .beam_valid   (1'b0),
    .beam_ready   (),
    .beam_data    ('0),
    .beam_last    (1'b0),
    .beam_commit  (1'b0),
    .result_valid (),
    .result_ready (1'b0),
    .result_data  (),
    .result_last  (),
    .result_exp   (),
    .cfg_valid    (1'b0),
    .cfg_addr     ('0),
    .cfg_data     ('0),
    .stat_busy    (),
    .stat_error   (),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // Read the expected length and polarity of each chain
  task automatic read_chains();
    string path;
    string line;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    int chain_phase;
    int traced;
    string chain_origin;

    if (!$value$plusargs("chains=%s", path)) begin
      $error("scan_shift: no +chains=FILE given");
      setup_errors++;
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("scan_shift: cannot open %s", path);
      setup_errors++;
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %d %d %d %s", chain, chain_length, chain_inverted, chain_phase, traced,
                  chain_origin) != 6 || chain < 0 || chain >= SCAN_CHAINS) begin
        $error("scan_shift: cannot parse '%s' in %s", line, path);
        setup_errors++;
        continue;
      end
      length[chain]   = chain_length;
      inverted[chain] = chain_inverted[0];
      phase[chain]    = chain_phase;
      origin[chain]   = chain_origin;
      listed[chain]   = chain_length > 0;
      if (chain_length > longest) begin
        longest = chain_length;
      end
    end
    $fclose(file);
    $display("scan_shift: %0d chains expected, the longest holds %0d flops", SCAN_CHAINS, longest);
  endtask

  // Choose the next bit of a chain
  // The first part alternates in pairs, offset by chain, and the rest is random.
  function automatic logic pattern_bit(int shift, int chain);
    if (shift >= pattern_length) begin
      return 1'b0;
    end
    if (shift < longest) begin
      return 1'(((shift + chain) >> 1) & 1);
    end
    return 1'($urandom_range(1, 0));
  endfunction

  // Compare what a chain returns with what was sent a chain length earlier
  task automatic check_outputs(int shift, logic [SCAN_CHAINS-1:0] observed);
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int sent_at;
      logic expected;

      if (!listed[chain]) begin
        continue;
      end
      sent_at = shift - length[chain];
      if (sent_at < 0 || sent_at >= pattern_length) begin
        continue;
      end
      expected = sent[sent_at][chain] ^ inverted[chain];
      checked[chain]++;
      if (observed[chain] !== expected) begin
        if (mismatches[chain] == 0) begin
          first_miss[chain] = $sformatf("bit %0d sent as %b came back as %b, %b expected", sent_at,
                                        sent[sent_at][chain], observed[chain], expected);
        end
        mismatches[chain]++;
      end
    end
  endtask

  // Drive the next bits and remember them
  task automatic drive_inputs(int shift);
    logic [SCAN_CHAINS-1:0] bits;

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      bits[chain] = pattern_bit(shift, chain);
    end
    scan_in = bits;
    sent.push_back(bits);
  endtask

`ifdef SCAN_TOP
  bit test_clk_running = 1'b0;

  // Run the test clock once shift mode is set up
  initial begin
    wait (test_clk_running);
    forever begin
      #(TEST_PERIOD / 2) test_clk = ~test_clk;
    end
  end

  // Shift one frame of four phases
  // Each chain must change only on its own phase's edge within the frame.
  task automatic shift_frame(ref logic [SCAN_CHAINS-1:0] previous);
    logic [SCAN_CHAINS-1:0] slot [4];

    for (int step = 0; step < 4; step++) begin
      @(negedge test_clk);
      slot[step] = scan_out;
      if (test_phase !== (step == 3)) begin
        $error("scan_shift: test_phase is %b after phase %0d", test_phase, step);
        setup_errors++;
      end
    end
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      logic last_value;

      last_value = previous[chain];
      for (int step = 0; step < 4; step++) begin
        if (step != phase[chain] && slot[step][chain] !== last_value) begin
          phase_errors[chain]++;
        end
        last_value = slot[step][chain];
      end
    end
    previous = slot[3];
  endtask
`endif

  // Report each chain and the verdict
  task automatic report();
    int passed;
    int failed;

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      string verdict;

      if (!listed[chain]) begin
        verdict = "FAIL (no chain found for this port)";
      end else if (checked[chain] != pattern_length) begin
        verdict = $sformatf("FAIL (%0d of %0d bits checked)", checked[chain], pattern_length);
      end else if (mismatches[chain] > 0) begin
        verdict = $sformatf("FAIL (%0d bits wrong, first: %s)", mismatches[chain], first_miss[chain]);
      end else if (phase_errors[chain] > 0) begin
        verdict = $sformatf("FAIL (changed outside phase %0d in %0d frames)", phase[chain], phase_errors[chain]);
      end else begin
        verdict = "PASS";
      end
      if (verdict == "PASS") begin
        passed++;
      end else begin
        failed++;
      end
      $display("scan_shift: chain %0d (%s, %0d flops, %s, phase %0d): %s", chain, origin[chain], length[chain],
               inverted[chain] ? "inverting" : "not inverting", phase[chain], verdict);
    end
    if (failed == 0 && setup_errors == 0) begin
      $display("SCAN SHIFT PASS: %0d of %0d chains, %0d bits each", passed, SCAN_CHAINS, pattern_length);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains fail, %0d setup errors", failed, SCAN_CHAINS, setup_errors);
    end
  endtask

  initial begin
    logic [SCAN_CHAINS-1:0] observed;
    logic [SCAN_CHAINS-1:0] previous;
    int shifts;

    read_chains();
    if (setup_errors > 0 || longest == 0) begin
      $error("SCAN SHIFT FAIL: no usable chain expectations");
      $finish;
    end
    pattern_length = 2 * longest;
    shifts = pattern_length + longest + 1;

`ifdef SCAN_TOP
    // Enter shift with test_clk stopped, where the counter must be at 0 since power-up
    #(TEST_PERIOD);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #(TEST_PERIOD);
    if (test_phase !== 1'b1) begin
      $error("SCAN SHIFT FAIL: test_phase is %b before the first test_clk pulse in shift", test_phase);
      $finish;
    end
    test_clk_running = 1'b1;
    repeat (16) begin
      @(negedge test_clk);
      if (test_phase === 1'b1) begin
        break;
      end
    end
    if (test_phase !== 1'b1) begin
      $error("SCAN SHIFT FAIL: test_phase is %b after 16 test_clk cycles in shift", test_phase);
      $finish;
    end
    previous = scan_out;
`else
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #(SHIFT_PERIOD);
`endif
    $display("scan_shift: shift mode entered, %0d shifts of a %0d-bit pattern", shifts, pattern_length);

    for (int shift = 0; shift < shifts; shift++) begin
`ifdef SCAN_TOP
      if (shift > 0) begin
        shift_frame(previous);
      end
      observed = previous;
`else
      observed = scan_out;
`endif
      check_outputs(shift, observed);
      drive_inputs(shift);
`ifndef SCAN_TOP
      #(SHIFT_PERIOD / 2) clk = 1'b1;
      #(SHIFT_PERIOD / 2) clk = 1'b0;
`endif
      if (shift % 100 == 99) begin
        $display("scan_shift: %0d of %0d shifts", shift + 1, shifts);
      end
    end

    report();
    $finish;
  end

endmodule
