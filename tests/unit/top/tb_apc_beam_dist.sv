// Beam distributor and commit mark test

module tb_apc_beam_dist;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS_PER_ROUND = 1500;

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic         commit;
  } beat_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         core_rst_n;

  logic         beam_valid = 1'b0;
  logic         beam_ready;
  logic [255:0] beam_data = '0;
  logic [2:0]   beam_id = '0;
  logic         beam_last = 1'b0;

  logic         commit_hold = 1'b0;
  logic         commit_mark = 1'b0;
  logic         commit_busy;
  logic [7:0]   commit_pending;

  logic [7:0]   lane_rst_n;
  logic [7:0]   lane_valid;
  logic [7:0]   lane_ready = '0;
  logic [255:0] lane_data [8];
  logic [7:0]   lane_last;
  logic [7:0]   lane_commit;

  // Reference state at the pins
  logic [7:0]   pending_model = '0;
  logic [7:0]   in_flight_model = '0;
  int           retire_at [8];
  int           count_model [8];
  beat_t        expected [8][$];

  int           errors = 0;
  int           accepted = 0;
  int           delivered = 0;
  int           marked = 0;
  int           hold_cycles = 0;
  int           lane_stall [8];
  int           cycles = 0;
  int           first_beats = 0;
  logic         traffic = 1'b0;

  apc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (core_rst_n)
  );

  // Reset each column's slices a cycle after the column to its west, as the
  // row's column stages do for the lanes
  logic [3:0] column_rst_n = '0;

  always @(posedge clk) begin
    column_rst_n <= {column_rst_n[2:0], core_rst_n};
  end

  assign lane_rst_n = {2{column_rst_n}};

  apc_beam_dist u_dut (
    .clk_group      ({4{clk}}),
    .rst_n          (core_rst_n),
    .lane_rst_n     (lane_rst_n),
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

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("  FAIL at %0t: %s", $time, what);
    end
  endtask

  // Compare the pins, the lanes and the marks with the reference every edge
  always @(posedge clk) begin
    logic [7:0] retire;
    cycles++;
    for (int lane = 0; lane < 8; lane++) begin
      retire[lane] = (retire_at[lane] == cycles);
    end

    if (!core_rst_n) begin
      pending_model   = '0;
      in_flight_model = '0;
      for (int lane = 0; lane < 8; lane++) begin
        count_model[lane] = 0;
        retire_at[lane] = 0;
        expected[lane].delete();
      end
    end else begin
      if (commit_pending !== (pending_model | in_flight_model)) begin
        fail($sformatf("commit_pending %02x, expected %02x", commit_pending, pending_model | in_flight_model));
      end
      if (commit_busy !== |in_flight_model) begin
        fail("commit_busy differs from the marks in flight");
      end
      if (hold_cycles >= 2 && beam_ready) begin
        fail("beam_ready high two cycles into a hold");
      end

      // Lanes take beats
      for (int lane = 0; lane < 8; lane++) begin
        if (lane_valid[lane] && lane_ready[lane]) begin
          beat_t got;
          beat_t want;
          got = '{lane_data[lane], lane_last[lane], lane_commit[lane]};
          delivered++;
          if (expected[lane].size() == 0) begin
            fail($sformatf("lane %0d got a beat that was never sent", lane));
          end else begin
            want = expected[lane].pop_front();
            if (got !== want) begin
              fail($sformatf("lane %0d beat differs: commit %b last %b, expected commit %b last %b",
                             lane, got.commit, got.last, want.commit, want.last));
            end
          end
          // The report of a marked beat reaches the pins one cycle for each
          // column it crosses, the lane's own included
          if (got.commit) begin
            retire_at[lane] = cycles + lane % 4 + 1;
          end
        end
      end
      in_flight_model = in_flight_model & ~retire;

      // The pins take a beat
      if (beam_valid && beam_ready) begin
        int    beam;
        beat_t sent;
        beam = int'(beam_id);
        sent.data   = beam_data;
        sent.last   = beam_last;
        sent.commit = (count_model[beam] == 0) && pending_model[beam];
        expected[beam].push_back(sent);
        accepted++;
        if (count_model[beam] == 0) begin
          first_beats++;
        end
        if (sent.commit) begin
          marked++;
          pending_model[beam]   = 1'b0;
          in_flight_model[beam] = 1'b1;
        end
        count_model[beam] = (beam_last || count_model[beam] == 127) ? 0 : count_model[beam] + 1;
      end

      if (commit_mark) begin
        pending_model = 8'hff;
      end
    end

    hold_cycles = commit_hold ? hold_cycles + 1 : 0;
  end

  // Lanes take a beat at most every second cycle, with long stalls now and then
  always @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_stall[lane] > 0) begin
        lane_stall[lane]--;
        lane_ready[lane] <= 1'b0;
      end else if ($urandom_range(0, 499) == 0) begin
        lane_stall[lane] = $urandom_range(20, 200);
        lane_ready[lane] <= 1'b0;
      end else begin
        lane_ready[lane] <= ~lane_ready[lane] & ($urandom_range(0, 3) != 0);
      end
    end
  end

  // Send pulses of mixed beams, holding each beat until it is taken
  int pulse_left [8];
  int pulse_beat [8];

  task automatic next_beat();
    int beam;
    beam = $urandom_range(0, 7);
    if (pulse_left[beam] == 0) begin
      case ($urandom_range(0, 15))
        0, 1: pulse_left[beam] = 1;
        2: pulse_left[beam] = 128;
        3: pulse_left[beam] = 130;
        default: pulse_left[beam] = $urandom_range(2, 6);
      endcase
      pulse_beat[beam] = 0;
    end
    beam_id   = 3'(beam);
    beam_last = (pulse_left[beam] == 1) && (pulse_beat[beam] != 127 || $urandom_range(0, 1) == 1);
    for (int part = 0; part < 8; part++) begin
      beam_data[32 * part +: 32] = $urandom();
    end
    pulse_left[beam]--;
    pulse_beat[beam]++;
  endtask

  // Offer a new beat after each transfer, with random gaps
  initial begin
    logic taken;
    forever begin
      @(posedge clk);
      taken = beam_valid && beam_ready;
      #0.1;
      if (!core_rst_n) begin
        beam_valid = 1'b0;
      end else if (taken || !beam_valid) begin
        beam_valid = 1'b0;
        if (traffic && $urandom_range(0, 3) != 0) begin
          next_beat();
          beam_valid = 1'b1;
        end
      end
    end
  end

  // Commit as the registers do: wait, hold, check, send, mark
  task automatic commit();
    forever begin
      @(negedge clk);
      while (commit_busy) begin
        @(negedge clk);
      end
      commit_hold = 1'b1;
      @(negedge clk);
      @(negedge clk);
      if (!commit_busy) begin
        break;
      end
      commit_hold = 1'b0;
    end
    repeat (11) @(negedge clk);
    commit_mark = 1'b1;
    commit_hold = 1'b0;
    @(negedge clk);
    commit_mark = 1'b0;
  endtask

  task automatic reset_mid_traffic();
    @(negedge clk);
    while (!beam_ready) begin
      @(negedge clk);
    end
    #0.2;
    rst_n = 1'b0;
    #0.01;
    if (beam_ready !== 1'b0) begin
      fail("beam_ready not low at once when the reset falls");
    end
    #4.99;
    rst_n = 1'b1;
    for (int beam = 0; beam < 8; beam++) begin
      pulse_left[beam] = 0;
    end
    wait (core_rst_n);
  endtask

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      count_model[lane] = 0;
      lane_stall[lane] = 0;
      retire_at[lane] = 0;
      pulse_left[lane] = 0;
    end
    #20;
    rst_n = 1'b1;
    wait (core_rst_n);
    @(posedge clk);
    traffic = 1'b1;

    $display("tb_apc_beam_dist: mixed traffic without commits");
    wait (accepted >= BEATS_PER_ROUND);

    $display("tb_apc_beam_dist: commits in mid-traffic");
    for (int round = 0; round < 30; round++) begin
      commit();
      repeat ($urandom_range(20, 600)) @(negedge clk);
    end
    wait (accepted >= 4 * BEATS_PER_ROUND);

    $display("tb_apc_beam_dist: reset in mid-traffic");
    commit();
    repeat (30) @(negedge clk);
    reset_mid_traffic();
    if (commit_pending !== 8'd0) begin
      fail("marks not cleared by the reset");
    end
    commit();
    wait (accepted >= 6 * BEATS_PER_ROUND);

    // Let every lane drain
    traffic = 1'b0;
    repeat (2000) @(negedge clk);
    for (int lane = 0; lane < 8; lane++) begin
      if (expected[lane].size() != 0) begin
        fail($sformatf("lane %0d still waits for %0d beats", lane, expected[lane].size()));
      end
    end
    $display("tb_apc_beam_dist: %0d beats taken at the pins in %0d cycles, %0d delivered, %0d first beats, %0d marked",
             accepted, cycles, delivered, first_beats, marked);
    if (marked < 40) begin
      fail("too few marked beats to judge the marks");
    end

    if (errors != 0) begin
      $fatal(1, "FAIL tb_apc_beam_dist: %0d errors", errors);
    end
    $display("PASS tb_apc_beam_dist");
    $finish;
  end

endmodule
