// Configuration commit test across the registers and the beam distributor

module tb_apc_commit;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROUNDS = 24;
  localparam int PULSES = 4000;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         core_rst_n;

  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         regs_cfg_valid;
  logic [3:0]   regs_cfg_addr;
  logic [31:0]  regs_cfg_data;
  logic         cfg_valid;
  logic [3:0]   cfg_addr;
  logic [31:0]  cfg_data;
  logic         commit_hold;
  logic         commit_mark;
  logic         commit_busy;
  logic [7:0]   commit_pending;
  logic [3:0]   status_busy;
  logic [3:0]   status_error;

  logic         beam_valid = 1'b0;
  logic         beam_ready;
  logic [255:0] beam_data = '0;
  logic [2:0]   beam_id = '0;
  logic         beam_last = 1'b0;
  logic [3:0]   column_rst_n = '0;
  logic [7:0]   lane_valid;
  logic [7:0]   lane_ready = '0;
  logic [255:0] lane_data [8];
  logic [7:0]   lane_last;
  logic [7:0]   lane_commit;

  int           errors = 0;
  int           cycle = 0;
  int           perform_cycle [ROUNDS];
  int           ack_cycle [ROUNDS];
  int           first_cycle [PULSES];
  int           pulse_beam [PULSES];
  int           pulse_set [PULSES];
  int           pulses_sent = 0;
  int           pulses_loaded = 0;
  int           lane_stall [8];
  int           beats_accepted [8];
  int           beats_delivered [8];
  int           rounds_done = 0;
  logic [7:0]   lane_hold = '0;
  logic [7:0]   beam_paused = '0;
  logic         commit_returned = 1'b0;

  apc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (core_rst_n)
  );

  apc_regs u_regs (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .port_clk       (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (1'b0),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .cfg_valid      (regs_cfg_valid),
    .cfg_addr       (regs_cfg_addr),
    .cfg_data       (regs_cfg_data),
    .commit_hold    (commit_hold),
    .commit_mark    (commit_mark),
    .commit_busy    (commit_busy),
    .commit_pending (commit_pending),
    .lane_busy      ({2{status_busy}}),
    .lane_error     ({2{status_error}})
  );

  apc_top_control_stage u_control (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_valid_in   (regs_cfg_valid),
    .cfg_addr_in    (regs_cfg_addr),
    .cfg_data_in    (regs_cfg_data),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .lane_busy      (4'd0),
    .lane_error     (4'd0),
    .lane_busy_out  (status_busy),
    .lane_error_out (status_error)
  );

  // Reset each column a cycle after the column to its west, as the row's
  // column stages do
  always @(posedge clk) begin
    column_rst_n <= {column_rst_n[2:0], core_rst_n};
  end

  apc_beam_dist u_dist (
    .clk_group      ({4{clk}}),
    .rst_n          (core_rst_n),
    .lane_rst_n     ({2{column_rst_n}}),
    .beam_valid     (beam_valid),
    .beam_ready     (beam_ready),
    .beam_data      (beam_data),
    .beam_id        (beam_id),
    .beam_last      (beam_last),
    .commit_hold    (commit_hold),
    .commit_mark    (commit_mark),
    .commit_busy    (commit_busy),
    .commit_pending (commit_pending),
    .lane_valid     (lane_valid),
    .lane_ready     (lane_ready),
    .lane_data      (lane_data),
    .lane_last      (lane_last),
    .lane_commit    (lane_commit)
  );

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #10 reg_clk = ~reg_clk;
  end

  always @(posedge clk) begin
    cycle++;
  end

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("  FAIL at %0t: %s", $time, what);
    end
  endtask

  function automatic logic [31:0] set_word(input int round, input int index);
    if (round < 0) begin
      return (index >= 8) ? 32'd1 : 32'd0;
    end
    return 32'ha000_0000 + 32'(round) * 32'h100 + 32'(index);
  endfunction

  // Name the round whose set this is, or -2 for a torn set
  function automatic int round_of(input logic [31:0] words [10]);
    for (int round = -1; round < ROUNDS; round++) begin
      logic same;
      same = 1'b1;
      for (int index = 0; index < 10; index++) begin
        same = same & (words[index] == set_word(round, index));
      end
      if (same) begin
        return round;
      end
    end
    return -2;
  endfunction

  // Lanes as the ingress takes them: pin registers, committed words, and the
  // pulse's set loaded from the beat after its first one is registered
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic        beat_q = 1'b0;
    logic [31:0] beat_pulse;
    logic [31:0] beat_index;
    logic        beat_commit;
    logic        cfg_q = 1'b0;
    logic [3:0]  cfg_addr_q;
    logic [31:0] cfg_data_q;
    logic [31:0] committed [10];
    logic [31:0] last_set [10];

    initial begin
      for (int index = 0; index < 10; index++) begin
        committed[index] = set_word(-1, index);
        last_set[index]  = set_word(-1, index);
      end
    end

    always @(posedge clk) begin
      beat_q      <= lane_valid[lane] & lane_ready[lane];
      if (lane_valid[lane] && lane_ready[lane]) begin
        beats_delivered[lane]++;
      end
      beat_pulse  <= lane_data[lane][31:0];
      beat_index  <= lane_data[lane][63:32];
      beat_commit <= lane_commit[lane];
      cfg_q       <= cfg_valid;
      cfg_addr_q  <= cfg_addr;
      cfg_data_q  <= cfg_data;
      if (cfg_q && cfg_addr_q < 10) begin
        committed[cfg_addr_q] <= cfg_data_q;
      end
      if (beat_q && beat_index == 0) begin
        logic [31:0] words [10];
        for (int index = 0; index < 10; index++) begin
          words[index] = beat_commit ? committed[index] : last_set[index];
          last_set[index] <= words[index];
        end
        pulse_set[beat_pulse] = round_of(words);
        pulses_loaded++;
        if (pulse_beam[beat_pulse] != lane) begin
          fail($sformatf("pulse %0d of beam %0d reached lane %0d", beat_pulse, pulse_beam[beat_pulse], lane));
        end
      end
    end
  end

  // Lanes take a beat at most every second cycle, with stalls now and then
  always @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_hold[lane]) begin
        lane_ready[lane] <= 1'b0;
      end else if (lane_stall[lane] > 0) begin
        lane_stall[lane]--;
        lane_ready[lane] <= 1'b0;
      end else if ($urandom_range(0, 299) == 0) begin
        lane_stall[lane] = $urandom_range(20, 600);
        lane_ready[lane] <= 1'b0;
      end else begin
        lane_ready[lane] <= ~lane_ready[lane];
      end
    end
  end

  // Send short pulses of mixed beams and note when each first beat is taken
  int beam_pulse [8];
  int beam_left [8];
  int beam_beat [8];

  initial begin
    logic taken;
    for (int beam = 0; beam < 8; beam++) begin
      beam_left[beam] = 0;
      beats_accepted[beam] = 0;
      beats_delivered[beam] = 0;
    end
    wait (core_rst_n);
    forever begin
      @(posedge clk);
      taken = beam_valid && beam_ready;
      if (taken) begin
        beats_accepted[beam_id]++;
      end
      if (taken && beam_data[63:32] == 0) begin
        first_cycle[beam_data[31:0]] = cycle;
      end
      #0.1;
      if (taken || !beam_valid) begin
        beam_valid = 1'b0;
        if (pulses_sent < PULSES - 8 && $urandom_range(0, 2) == 0) begin
          int beam;
          beam = $urandom_range(0, 7);
          if (beam_left[beam] == 0 && beam_paused[beam]) begin
            beam = (beam + 1) % 8;
          end
          if (beam_left[beam] == 0) begin
            beam_pulse[beam] = pulses_sent;
            pulse_beam[pulses_sent] = beam;
            pulses_sent++;
            beam_left[beam] = $urandom_range(1, 6);
            beam_beat[beam] = 0;
          end
          beam_id         = 3'(beam);
          beam_last       = (beam_left[beam] == 1);
          beam_data       = {192'd0, 32'(beam_beat[beam]), 32'(beam_pulse[beam])};
          beam_valid      = 1'b1;
          beam_left[beam]--;
          beam_beat[beam]++;
        end
      end
    end
  end

  // Register port requester
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    int waited;
    @(posedge reg_clk);
    #1;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack) begin
        break;
      end
      waited++;
      if (waited > 100000) begin
        fail($sformatf("no acknowledge for %03x", addr));
        break;
      end
    end
    @(posedge reg_clk);
    #1;
    reg_req = 1'b0;
    forever begin
      @(negedge reg_clk);
      if (!reg_ack) begin
        break;
      end
    end
  endtask

  // Note when each commit reaches the core and when it is acknowledged
  int round_now = -1;

  always @(posedge clk) begin
    if (u_regs.perform && u_regs.commit_write && round_now >= 0) begin
      perform_cycle[round_now] = cycle;
    end
  end

  initial begin
    #100;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    wait (core_rst_n && u_regs.port_rst_n && u_regs.port_core_rst_n);
    $display("tb_apc_commit: %0d commits while pulses of all beams flow", ROUNDS);
    for (int round = 0; round < ROUNDS; round++) begin
      for (int index = 0; index < 10; index++) begin
        access(1'b1, 12'h010 + 12'(index), set_word(round, index));
      end
      repeat ($urandom_range(0, 40)) @(posedge reg_clk);
      round_now = round;
      if (round == 0) begin
        // Keep beam 5 between pulses over the commit, let its last beats reach
        // the lane, then stall the lane, so that the first marked pulse of
        // beam 5 stays in flight
        beam_paused[5] = 1'b1;
        wait (beam_left[5] == 0);
        access(1'b1, 12'h008, 32'd0);
        wait (!(beam_valid && beam_id == 3'd5) && beats_delivered[5] == beats_accepted[5]);
        lane_hold[5] = 1'b1;
        beam_paused[5] = 1'b0;
      end else if (round == 1) begin
        wait (u_dist.in_flight[5]);
        $display("tb_apc_commit: a second commit while a marked pulse waits for its lane");
        fork
          begin
            access(1'b1, 12'h008, 32'd0);
            commit_returned = 1'b1;
          end
          begin
            repeat (3000) @(posedge clk);
            if (commit_returned || u_regs.core_ack) begin
              fail("second commit did not wait for the marked pulse in flight");
            end
            lane_hold[5] = 1'b0;
          end
        join
      end else begin
        access(1'b1, 12'h008, 32'd0);
      end
      ack_cycle[round] = cycle;
      rounds_done++;
    end
    $display("tb_apc_commit: waiting for the pulses to drain");
    wait (pulses_sent >= PULSES - 8);
    repeat (20000) @(posedge clk);

    // Judge every pulse against the commits around its first beat
    for (int pulse = 0; pulse < pulses_sent; pulse++) begin
      int set;
      set = pulse_set[pulse];
      if (set == -2) begin
        fail($sformatf("pulse %0d took a torn set", pulse));
      end
      for (int round = 0; round < ROUNDS; round++) begin
        if (first_cycle[pulse] > ack_cycle[round] && set < round) begin
          fail($sformatf("pulse %0d taken after commit %0d's acknowledge uses set %0d", pulse, round, set));
        end
        if (first_cycle[pulse] < perform_cycle[round] && set >= round) begin
          fail($sformatf("pulse %0d taken before commit %0d reached the core uses set %0d", pulse, round, set));
        end
      end
    end
    if (pulses_loaded != pulses_sent) begin
      fail($sformatf("%0d pulses sent, %0d loaded a set", pulses_sent, pulses_loaded));
    end
    $display("tb_apc_commit: %0d pulses judged against %0d commits", pulses_sent, rounds_done);

    if (errors != 0) begin
      $fatal(1, "FAIL tb_apc_commit: %0d errors", errors);
    end
    $display("PASS tb_apc_commit");
    $finish;
  end

endmodule
