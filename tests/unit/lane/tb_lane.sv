// Lane smoke testbench

module tb_lane #(
  parameter int SOLVER_MACS = 2
);

  localparam int PULSES = 4;
  localparam int SCAN_CHAINS = 100;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;

  logic                   beam_valid = 1'b0;
  logic                   beam_ready;
  logic [255:0]           beam_data = '0;
  logic                   beam_last = 1'b0;
  logic                   beam_commit = 1'b0;

  logic                   result_valid;
  logic                   result_ready = 1'b0;
  logic [255:0]           result_data;
  logic                   result_last;
  logic [5:0]             result_exp;

  logic                   cfg_valid = 1'b0;
  logic [3:0]             cfg_addr = '0;
  logic [31:0]            cfg_data = '0;

  logic                   stat_busy;
  logic                   stat_error;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #0.5 clk = ~clk;

  apc_lane #(
    .SOLVER_MACS (SOLVER_MACS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .beam_valid   (beam_valid),
    .beam_ready   (beam_ready),
    .beam_data    (beam_data),
    .beam_last    (beam_last),
    .beam_commit  (beam_commit),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_last  (result_last),
    .result_exp   (result_exp),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .stat_busy    (stat_busy),
    .stat_error   (stat_error),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // Case vectors
  string        case_root;
  string        case_name [PULSES];
  int           case_beats [PULSES];
  logic         case_error [PULSES];
  logic [31:0]  case_config [PULSES][10];
  logic [255:0] case_pulse [PULSES][128];
  logic [263:0] case_result [PULSES][128];

  task automatic load_case(logic [1:0] slot, string name);
    logic [7:0]   beats_word [1];
    logic [3:0]   error_word [1];
    logic [31:0]  config_words [10];
    logic [255:0] pulse_words [128];
    logic [263:0] result_words [128];
    string        folder = {case_root, "/", name};
    $readmemh({folder, "/beats.hex"}, beats_word);
    $readmemh({folder, "/error.hex"}, error_word);
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/pulse.hex"}, pulse_words, 0, int'(beats_word[0]) - 1);
    $readmemh({folder, "/result.hex"}, result_words, 0, int'(beats_word[0]) - 1);
    case_name[slot] = name;
    case_beats[slot] = int'(beats_word[0]);
    case_error[slot] = error_word[0][0];
    for (int k = 0; k < 10; k++) begin
      case_config[slot][k] = config_words[k];
    end
    for (int beat = 0; beat < case_beats[slot]; beat++) begin
      case_pulse[slot][beat] = pulse_words[beat];
      case_result[slot][beat] = result_words[beat];
    end
    $display("lane: case %s, %0d beats, pivot %0d", name, case_beats[slot], case_error[slot]);
  endtask

  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic fail(string message);
    $display("  error: %s (at %0t)", message, $time);
    errors++;
  endtask

  task automatic finish_test(string name, int start_errors);
    if (errors == start_errors) begin
      $display("lane: %s ok", name);
      passed++;
    end else begin
      $display("lane: %s FAILED", name);
      failed++;
    end
  endtask

  // Expected pulse order on the result link
  int   expect_slot [$];
  int   rx_beat = 0;
  int   rx_pulses = 0;
  int   data_mismatches = 0;
  int   last_errors = 0;
  int   in_flight = 0;
  int   quiet_cycles = 0;
  int   busy_errors = 0;
  int   hold_errors = 0;
  int   pivots_seen [PULSES];
  int   processed = 0;
  logic active_before = 1'b0;
  logic stalled_valid = 1'b0;
  logic [262:0] stalled_beat;

  // Result monitor
  always @(posedge clk) begin
    logic [262:0] beat;
    logic [1:0]   slot;
    logic         last_expected;
    beat = {result_last, result_exp, result_data};

    // A beat offered and not taken stays on the link
    if (rst_n && stalled_valid && (!result_valid || beat !== stalled_beat)) begin
      hold_errors++;
    end
    stalled_valid = rst_n & result_valid & ~result_ready;
    stalled_beat = beat;

    if (rst_n && result_valid && result_ready) begin
      if (expect_slot.size() == 0) begin
        fail("result beat with no pulse outstanding");
      end else begin
        slot = 2'(expect_slot[0]);
        last_expected = (rx_beat == case_beats[slot] - 1);
        if (result_last !== last_expected) begin
          last_errors++;
          $display("  error: %s beat %0d result_last %b", case_name[slot], rx_beat, result_last);
        end
        if ({2'b00, result_exp, result_data} !== case_result[slot][rx_beat]) begin
          data_mismatches++;
          if (data_mismatches <= 4) begin
            $display("  note: %s beat %0d differs from the case: %h %h, expected %h", case_name[slot], rx_beat, result_exp, result_data, case_result[slot][rx_beat]);
          end
        end
        if (last_expected) begin
          void'(expect_slot.pop_front());
          rx_beat = 0;
          rx_pulses++;
          in_flight--;
        end else begin
          rx_beat++;
        end
      end
    end
  end

  // Status monitor: stat_busy follows the pulses in the lane within a few cycles
  always @(posedge clk) begin
    logic active_now;
    if (!rst_n) begin
      quiet_cycles = 0;
    end else begin
      quiet_cycles++;
      if (quiet_cycles > 4 && stat_busy !== (in_flight != 0)) begin
        busy_errors++;
        if (busy_errors <= 4) begin
          $display("  error: stat_busy %b with %0d pulses in the lane (at %0t)", stat_busy, in_flight, $time);
        end
      end
    end

    // Credit each zero pivot to the pulse in processing
    active_now = dut.u_sequencer.active_q;
    if (active_before && !active_now) begin
      processed++;
    end
    active_before = active_now;
    if (stat_error === 1'b1 && processed < PULSES) begin
      pivots_seen[processed]++;
    end
  end

  task automatic note_change();
    quiet_cycles = 0;
  endtask

  task automatic write_config(logic [3:0] address, logic [31:0] word);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_addr = address;
    cfg_data = word;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  // Offer a pulse, configuration first, with beam_commit on its first beat
  task automatic send_case(int slot);
    for (int k = 0; k < 10; k++) begin
      write_config(4'(k), case_config[slot][k]);
    end
    for (int beat = 0; beat < case_beats[slot]; beat++) begin
      @(negedge clk);
      beam_valid = 1'b1;
      beam_data = case_pulse[slot][beat];
      beam_last = (beat == case_beats[slot] - 1);
      beam_commit = (beat == 0);
      do begin
        @(posedge clk);
      end while (!beam_ready);
      if (beat == 0) begin
        expect_slot.push_back(slot);
        in_flight++;
        note_change();
      end
    end
    @(negedge clk);
    beam_valid = 1'b0;
  endtask

  // Drive result_ready in a fixed pseudo-random pattern
  int   ready_mode = 0;
  int   ready_seed = 7;

  always @(negedge clk) begin
    case (ready_mode)
      0: result_ready = 1'b1;
      1: result_ready = ((ready_seed >> 16) & 3) != 0;
      default: result_ready = 1'b0;
    endcase
    ready_seed = ready_seed * 1103515245 + 12345;
  end

  always @(posedge clk) begin
    if (rst_n && result_valid && result_ready && result_last) begin
      note_change();
    end
  end

  task automatic wait_results(int pulses, int limit);
    int cycles = 0;
    while (rx_pulses < pulses && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (rx_pulses < pulses) begin
      fail($sformatf("%0d of %0d pulses returned after %0d cycles", rx_pulses, pulses, cycles));
    end
  endtask

  task automatic test_pulses();
    int start_errors = errors;
    ready_mode = 1;
    fork
      for (int slot = 0; slot < PULSES; slot++) begin
        send_case(slot);
      end
    join
    wait_results(PULSES, 400000);
    repeat (8) @(negedge clk);
    if (last_errors != 0) begin
      fail($sformatf("%0d beats with result_last misplaced", last_errors));
    end
    if (hold_errors != 0) begin
      fail($sformatf("%0d cycles where a stalled beat changed", hold_errors));
    end
    if (busy_errors != 0) begin
      fail($sformatf("%0d cycles of wrong stat_busy", busy_errors));
    end
    for (int slot = 0; slot < PULSES; slot++) begin
      if ((pivots_seen[slot] != 0) != case_error[slot]) begin
        fail($sformatf("%s: %0d stat_error pulses, case expects pivot %0d", case_name[slot], pivots_seen[slot], case_error[slot]));
      end
    end
    finish_test("ping-pong pulses with result_last", start_errors);
  endtask

  task automatic test_stall();
    int start_errors = errors;
    int returned = rx_pulses;
    ready_mode = 2;
    send_case(2);
    repeat (30000) @(negedge clk);
    if (rx_pulses != returned) begin
      fail("results left while result_ready was low");
    end
    if (dut.x_hold !== 1'b1) begin
      fail("x_hold low with both beat registers taken");
    end
    ready_mode = 1;
    wait_results(returned + 1, 100000);
    if (last_errors != 0 || hold_errors != 0) begin
      fail("result link broke after the stall");
    end
    finish_test("result stall holds the solver", start_errors);
  endtask

  task automatic test_reset();
    int start_errors = errors;
    int returned;
    ready_mode = 2;
    send_case(1);
    while (!result_valid) begin
      @(negedge clk);
    end

    // Drop rst_n between edges with a beat on the link; the lane's reset is
    // synchronous, so its outputs fall at the next edge
    #0.2;
    rst_n = 1'b0;
    @(posedge clk);
    #0.01;
    if (result_valid !== 1'b0 || beam_ready !== 1'b0) begin
      fail("result_valid or beam_ready still high after the first edge in reset");
    end
    expect_slot.delete();
    rx_beat = 0;
    in_flight = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    returned = rx_pulses;
    ready_mode = 0;

    // Offer the next pulse from the first cycle after the reset
    send_case(0);
    wait_results(returned + 1, 100000);
    if (last_errors != 0) begin
      fail("result_last misplaced after the reset");
    end
    finish_test("reset in mid-traffic", start_errors);
  endtask

  initial begin
    #20000000;
    $display("lane: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

  initial begin
    int start_errors;
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    $display("lane: SOLVER_MACS = %0d", SOLVER_MACS);
    load_case(2'd0, "short_a");
    load_case(2'd1, "len1");
    load_case(2'd2, "short_b");
    load_case(2'd3, "zero");
    for (int slot = 0; slot < PULSES; slot++) begin
      pivots_seen[slot] = 0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    test_pulses();
    test_stall();
    test_reset();

    start_errors = errors;
    if (scan_out !== '0) begin
      fail("scan_out not tied low");
    end
    if (data_mismatches != 0) begin
      fail($sformatf("%0d result beats differ from the case vectors", data_mismatches));
    end
    finish_test("results match the case vectors", start_errors);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
