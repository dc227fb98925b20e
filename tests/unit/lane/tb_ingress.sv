// Ingress unit testbench

module tb_ingress;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         beam_valid = 1'b0;
  logic         beam_ready;
  logic [255:0] beam_data = '0;
  logic         beam_last = 1'b0;
  logic         beam_commit = 1'b0;

  logic         cfg_valid = 1'b0;
  logic [3:0]   cfg_addr = '0;
  logic [31:0]  cfg_data = '0;

  logic [1:0]   bank_wr;
  logic [7:0]   bank_wr_row;
  logic [127:0] bank_wr_data;
  logic [1:0]   bank_full;
  logic [1:0]   bank_used;
  logic [1:0]   bank_take = '0;
  logic [1:0]   bank_free = '0;
  logic         pulse_bank = 1'b0;
  logic [10:0]  pulse_cells;
  logic [255:0] pulse_wave;
  logic [31:0]  pulse_noise;
  logic [31:0]  pulse_floor;

  logic [1:0]   read_bank = '0;
  logic [7:0]   read_row = '0;
  logic [63:0]  sram_rdata [4];

  int           passed = 0;
  int           failed = 0;
  int           errors = 0;

  always #0.5 clk = ~clk;

  apc_ingress dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .beam_valid   (beam_valid),
    .beam_ready   (beam_ready),
    .beam_data    (beam_data),
    .beam_last    (beam_last),
    .beam_commit  (beam_commit),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .bank_wr      (bank_wr),
    .bank_wr_row  (bank_wr_row),
    .bank_wr_data (bank_wr_data),
    .bank_full    (bank_full),
    .bank_used    (bank_used),
    .bank_take    (bank_take),
    .bank_free    (bank_free),
    .pulse_bank   (pulse_bank),
    .pulse_cells  (pulse_cells),
    .pulse_wave   (pulse_wave),
    .pulse_noise  (pulse_noise),
    .pulse_floor  (pulse_floor)
  );

  // Sample banks as the lane connects them
  for (genvar sram = 0; sram < 4; sram++) begin : g_sram
    localparam int BANK = sram / 2;
    localparam int HALF = sram % 2;

    logic write;
    logic read;

    assign write = bank_wr[BANK];
    assign read  = read_bank[BANK];

    apc_sram_256x64 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (1'b0),
      .ce        (write | read),
      .we        (write),
      .addr      (write ? bank_wr_row : read_row),
      .wdata     (bank_wr_data[64 * HALF +: 64]),
      .rdata     (sram_rdata[sram])
    );
  end

  function automatic logic [31:0] sample_word(int pulse, int index);
    return {4'(pulse), 12'(index), 16'(index * 40503 + pulse * 977)};
  endfunction

  function automatic logic [255:0] beat_word(int pulse, int beat);
    logic [255:0] word;
    for (int k = 0; k < 8; k++) begin
      word[32 * k +: 32] = sample_word(pulse, 8 * beat + k);
    end
    return word;
  endfunction

  function automatic logic [319:0] config_set(int seed);
    logic [319:0] words;
    for (int k = 0; k < 10; k++) begin
      words[32 * k +: 32] = 32'(seed * 32'h0101_0101) ^ 32'(k * 32'h1357_9BDF);
    end
    return words;
  endfunction

  localparam logic [319:0] RESET_SET = {32'h0000_0001, 32'h0000_0001, 256'd0};

  task automatic fail(string message);
    $display("  error: %s (at %0t)", message, $time);
    errors++;
  endtask

  task automatic finish_test(string name, int errors_before);
    if (errors == errors_before) begin
      $display("ingress: %s ok", name);
      passed++;
    end else begin
      $display("ingress: %s FAILED", name);
      failed++;
    end
  endtask

  // Write monitor: every accepted beat must be written as row 2b in the next
  // cycle and row 2b+1 in the one after, to the bank that the model expects.
  int           model_bank = 0;
  int           model_beat = 0;
  logic         stage_valid [3];
  int           stage_bank [3];
  int           stage_beat [3];
  logic [255:0] stage_data [3];
  int           ready_run = 0;
  int           accepted = 0;
  logic         check_writes = 1'b1;

  always @(posedge clk) begin
    logic take;
    logic [1:0] expect_wr;
    logic [7:0] expect_row;
    logic [127:0] expect_data;

    take = beam_valid & beam_ready;

    // Check the writes of the previous two beats
    expect_wr = 2'b00;
    expect_row = 'x;
    expect_data = 'x;
    if (stage_valid[1]) begin
      expect_wr[stage_bank[1]] = 1'b1;
      expect_row = 8'(2 * stage_beat[1]);
      expect_data = stage_data[1][127:0];
    end
    if (stage_valid[2]) begin
      expect_wr[stage_bank[2]] = 1'b1;
      expect_row = 8'(2 * stage_beat[2] + 1);
      expect_data = stage_data[2][255:128];
    end
    if (check_writes && rst_n) begin
      if (bank_wr !== expect_wr) begin
        fail($sformatf("bank_wr %b, expected %b", bank_wr, expect_wr));
      end else if (expect_wr != 2'b00 && (bank_wr_row !== expect_row || bank_wr_data !== expect_data)) begin
        fail($sformatf("row %0d written, expected row %0d with its data", bank_wr_row, expect_row));
      end
    end

    // Check that beam_ready is never high in two cycles running
    ready_run = beam_ready ? ready_run + 1 : 0;
    if (ready_run > 1) begin
      fail("beam_ready high in two cycles running");
    end

    stage_valid[2] = stage_valid[1];
    stage_bank[2] = stage_bank[1];
    stage_beat[2] = stage_beat[1];
    stage_data[2] = stage_data[1];
    stage_valid[1] = 1'b0;

    if (!rst_n) begin
      stage_valid[2] = 1'b0;
      model_bank = 0;
      model_beat = 0;
    end else if (take) begin
      accepted++;
      stage_valid[1] = 1'b1;
      stage_bank[1] = model_bank;
      stage_beat[1] = model_beat;
      stage_data[1] = beam_data;
      if (beam_last || model_beat == 127) begin
        model_bank = 1 - model_bank;
        model_beat = 0;
      end else begin
        model_beat++;
      end
    end
  end

  task automatic reset_dut();
    @(negedge clk);
    rst_n = 1'b0;
    beam_valid = 1'b0;
    cfg_valid = 1'b0;
    bank_take = '0;
    bank_free = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Offer one beat and wait for its transfer
  task automatic send_beat(logic [255:0] data, logic last, logic commit);
    beam_valid = 1'b1;
    beam_data = data;
    beam_last = last;
    beam_commit = commit;
    do begin
      @(posedge clk);
    end while (!beam_ready);
    @(negedge clk);
    beam_valid = 1'b0;
    beam_data = 'x;
    beam_last = 1'bx;
    beam_commit = 1'bx;
  endtask

  // Offer a pulse, optionally with idle cycles between beats
  task automatic send_pulse(int pulse, int beats, logic last, logic commit, int gap = 0);
    for (int beat = 0; beat < beats; beat++) begin
      send_beat(beat_word(pulse, beat), last && (beat == beats - 1), commit && (beat == 0));
      repeat (gap) @(negedge clk);
    end
  endtask

  task automatic write_config(logic [3:0] address, logic [31:0] word);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_addr = address;
    cfg_data = word;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_addr = 'x;
    cfg_data = 'x;
  endtask

  task automatic write_config_set(logic [319:0] words);
    for (int k = 0; k < 10; k++) begin
      write_config(4'(k), words[32 * k +: 32]);
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic take_bank(logic bank);
    @(negedge clk);
    bank_take[bank] = 1'b1;
    @(negedge clk);
    bank_take[bank] = 1'b0;
  endtask

  task automatic free_bank(logic bank);
    @(negedge clk);
    bank_free[bank] = 1'b1;
    @(negedge clk);
    bank_free[bank] = 1'b0;
  endtask

  task automatic check_states(logic [1:0] full, logic [1:0] used, string where);
    if (bank_full !== full || bank_used !== used) begin
      fail($sformatf("%s: full %b used %b, expected %b %b", where, bank_full, bank_used, full, used));
    end
  endtask

  // Read a full bank back through its SRAMs and compare with the pulse
  task automatic check_bank(int bank, int pulse, int beats);
    logic [127:0] row_data;
    logic [127:0] expected;
    for (int row = 0; row < 2 * beats; row++) begin
      @(negedge clk);
      read_bank[bank] = 1'b1;
      read_row = 8'(row);
      @(negedge clk);
      read_bank[bank] = 1'b0;
      @(negedge clk);
      row_data = {sram_rdata[2 * bank + 1], sram_rdata[2 * bank]};
      expected = beat_word(pulse, row / 2)[128 * (row % 2) +: 128];
      if (row_data !== expected) begin
        fail($sformatf("bank %0d row %0d reads %h, expected %h", bank, row, row_data, expected));
        break;
      end
    end
  endtask

  task automatic check_set(int bank, logic [319:0] expected, int cells, string where);
    @(negedge clk);
    pulse_bank = 1'(bank);
    #0.1;
    if ({pulse_floor, pulse_noise, pulse_wave} !== expected) begin
      fail($sformatf("%s: bank %0d holds the wrong configuration set", where, bank));
    end
    if (cells >= 0 && pulse_cells !== 11'(cells)) begin
      fail($sformatf("%s: bank %0d N = %0d, expected %0d", where, bank, pulse_cells, cells));
    end
  endtask

  task automatic test_two_cycle_writes();
    int start_errors = errors;
    reset_dut();
    send_pulse(1, 5, 1'b1, 1'b0);
    wait_cycles(4);
    check_states(2'b01, 2'b01, "after pulse 1");
    check_bank(0, 1, 5);
    send_pulse(2, 3, 1'b1, 1'b0, 3);
    wait_cycles(4);
    check_states(2'b11, 2'b11, "after pulse 2");
    check_bank(1, 2, 3);
    check_set(0, RESET_SET, 40, "pulse 1");
    check_set(1, RESET_SET, 24, "pulse 2");
    finish_test("two-cycle writes", start_errors);
  endtask

  task automatic test_bank_states();
    int start_errors = errors;
    int accepted_before;
    reset_dut();
    check_states(2'b00, 2'b00, "after reset");
    accepted_before = accepted;
    fork
      send_pulse(1, 4, 1'b1, 1'b0);
      begin
        wait (accepted > accepted_before);
        wait_cycles(2);
        check_states(2'b00, 2'b01, "while filling");
      end
    join
    wait_cycles(3);
    check_states(2'b01, 2'b01, "bank A full");
    take_bank(1'b0);
    check_states(2'b00, 2'b01, "bank A busy");
    send_pulse(2, 2, 1'b1, 1'b0);
    wait_cycles(3);
    check_states(2'b10, 2'b11, "bank B full");
    free_bank(1'b0);
    check_states(2'b10, 2'b10, "bank A freed");
    take_bank(1'b1);
    send_pulse(3, 1, 1'b1, 1'b0);
    wait_cycles(3);
    check_states(2'b01, 2'b11, "bank A full again");
    check_bank(0, 3, 1);
    free_bank(1'b1);
    take_bank(1'b0);
    free_bank(1'b0);
    check_states(2'b00, 2'b00, "both free");
    finish_test("bank states", start_errors);
  endtask

  task automatic test_full_pulse();
    int start_errors = errors;
    reset_dut();
    send_pulse(1, 128, 1'b0, 1'b0);
    wait_cycles(3);
    check_states(2'b01, 2'b01, "after 128 beats");
    check_set(0, RESET_SET, 1024, "128 beats");
    check_bank(0, 1, 128);
    send_pulse(2, 2, 1'b1, 1'b0);
    wait_cycles(3);
    check_states(2'b11, 2'b11, "beat 129 starts a new pulse");
    check_set(1, RESET_SET, 16, "next pulse");
    check_bank(1, 2, 2);
    finish_test("128-beat end", start_errors);
  endtask

  task automatic test_commit_load();
    int start_errors = errors;
    logic [319:0] first = config_set(3);
    logic [319:0] second = config_set(7);
    reset_dut();

    send_pulse(1, 1, 1'b1, 1'b0);
    wait_cycles(3);
    check_set(0, RESET_SET, 8, "no commit after reset");
    take_bank(1'b0);

    write_config_set(first);
    write_config(4'd10, 32'hDEAD_BEEF);
    write_config(4'd15, 32'hDEAD_BEEF);
    send_pulse(2, 2, 1'b1, 1'b1);
    wait_cycles(3);
    check_set(1, first, 16, "commit");
    check_set(0, RESET_SET, 8, "busy bank kept its set");
    free_bank(1'b0);
    take_bank(1'b1);

    write_config_set(second);
    send_pulse(3, 1, 1'b1, 1'b0);
    wait_cycles(3);
    check_set(0, first, 8, "previous pulse's set");
    free_bank(1'b1);
    take_bank(1'b0);

    send_pulse(4, 1, 1'b1, 1'b1);
    wait_cycles(3);
    check_set(1, second, 8, "second commit");
    check_set(0, first, 8, "busy bank after a new commit");

    // Only the first beat's commit counts
    free_bank(1'b0);
    take_bank(1'b1);
    send_beat(beat_word(5, 0), 1'b0, 1'b0);
    write_config(4'd0, 32'h1234_5678);
    send_beat(beat_word(5, 1), 1'b1, 1'b1);
    wait_cycles(3);
    check_set(0, second, 16, "commit on a later beat");
    finish_test("commit load", start_errors);
  endtask

  task automatic test_backpressure();
    int start_errors = errors;
    int ready_cycles = 0;
    int accepted_before;
    reset_dut();
    accepted_before = accepted;
    send_pulse(1, 2, 1'b1, 1'b0);
    send_pulse(2, 2, 1'b1, 1'b0);

    // Offer the next beat right behind the last one and hold it there
    beam_valid = 1'b1;
    beam_data = beat_word(3, 0);
    beam_last = 1'b1;
    beam_commit = 1'b0;
    repeat (40) begin
      @(posedge clk);
      if (beam_ready) begin
        ready_cycles++;
      end
    end
    if (ready_cycles != 0) begin
      fail("beam_ready rose while both banks were taken");
    end
    check_states(2'b11, 2'b11, "both banks full");
    if (accepted - accepted_before != 4) begin
      fail($sformatf("%0d beats accepted, expected 4", accepted - accepted_before));
    end

    // Free bank A and see the held beat go there
    @(negedge clk);
    bank_take = 2'b11;
    @(negedge clk);
    bank_take = 2'b00;
    bank_free = 2'b01;
    @(negedge clk);
    bank_free = 2'b00;
    do begin
      @(posedge clk);
    end while (!beam_ready);
    @(negedge clk);
    beam_valid = 1'b0;
    wait_cycles(3);
    check_states(2'b01, 2'b11, "held beat written");
    check_bank(0, 3, 1);

    // Toggle beam_valid against a slow ready
    free_bank(1'b1);
    send_pulse(4, 6, 1'b1, 1'b0, 1);
    wait_cycles(3);
    check_bank(1, 4, 6);
    finish_test("backpressure", start_errors);
  endtask

  task automatic test_read_hold();
    int start_errors = errors;
    logic [127:0] expected;
    reset_dut();
    send_pulse(1, 4, 1'b1, 1'b0);
    send_pulse(2, 1, 1'b1, 1'b0);
    wait_cycles(3);
    take_bank(1'b0);
    free_bank(1'b0);

    // Read a row of the freed bank, then refill the bank over it
    @(negedge clk);
    read_bank[0] = 1'b1;
    read_row = 8'd5;
    @(negedge clk);
    read_bank[0] = 1'b0;
    expected = beat_word(1, 2)[255:128];
    send_pulse(3, 2, 1'b1, 1'b0);
    wait_cycles(3);
    check_states(2'b11, 2'b11, "bank A refilled");
    if ({sram_rdata[1], sram_rdata[0]} !== expected) begin
      fail("read register did not hold its row through later writes");
    end
    finish_test("read data held", start_errors);
  endtask

  task automatic test_reset();
    int start_errors = errors;
    logic [319:0] words = config_set(5);
    reset_dut();
    write_config_set(words);
    send_pulse(1, 2, 1'b1, 1'b1);

    // Fall of rst_n in a cycle where beam_ready is high
    do begin
      @(posedge clk);
      #0.2;
    end while (beam_ready);
    beam_valid = 1'b1;
    beam_data = beat_word(2, 0);
    beam_last = 1'b1;
    beam_commit = 1'b0;
    @(posedge clk);
    #0.2;
    if (beam_ready !== 1'b1) begin
      fail("beam_ready did not rise");
    end
    rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    if (beam_ready !== 1'b0) begin
      fail("beam_ready still high after the first edge in reset");
    end
    repeat (3) @(negedge clk);
    if (beam_ready !== 1'b0) begin
      fail("beam_ready high during reset");
    end
    check_states(2'b00, 2'b00, "during reset");

    // Offer a beat from the first cycle after the reset ends
    rst_n = 1'b1;
    do begin
      @(posedge clk);
    end while (!beam_ready);
    @(negedge clk);
    beam_valid = 1'b0;
    wait_cycles(3);
    check_states(2'b01, 2'b01, "first pulse after reset");
    check_bank(0, 2, 1);

    // Committed words returned to their reset values
    take_bank(1'b0);
    send_pulse(3, 1, 1'b1, 1'b1);
    wait_cycles(3);
    check_set(1, RESET_SET, 8, "commit after reset");
    finish_test("reset in mid-traffic", start_errors);
  endtask

  // Stop a test that hangs
  initial begin
    #200000;
    $display("ingress: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

  initial begin
    stage_valid[1] = 1'b0;
    stage_valid[2] = 1'b0;
    test_two_cycle_writes();
    test_bank_states();
    test_full_pulse();
    test_commit_load();
    test_backpressure();
    test_read_hold();
    test_reset();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
