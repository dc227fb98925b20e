// Beam distributor

module apc_beam_dist (
  input  logic [3:0]   clk_group,
  input  logic         rst_n,
  input  logic [7:0]   lane_rst_n,

  input  logic         beam_valid,
  output logic         beam_ready,
  input  logic [255:0] beam_data,
  input  logic [2:0]   beam_id,
  input  logic         beam_last,

  input  logic         commit_hold,
  input  logic         commit_mark,
  output logic         commit_busy,
  output logic [7:0]   commit_pending,

  output logic [7:0]   lane_valid,
  input  logic [7:0]   lane_ready,
  output logic [255:0] lane_data [8],
  output logic [7:0]   lane_last,
  output logic [7:0]   lane_commit
);

  // Pin register
  logic         link_rst_n;
  logic         ready_q;
  logic         load_q;
  logic         ready_was;
  logic         offered;
  logic         pin_new;
  logic         pin_full;
  logic         pin_held;
  logic         pin_go;
  logic [255:0] pin_data;
  logic [2:0]   pin_id;
  logic         pin_last;
  logic         mark_held;
  logic         pin_mark;
  logic [1:0]   pin_taken;

  // Pulse tracking and commit marks
  logic         track_new;
  logic [2:0]   track_id;
  logic         track_last;
  logic         track_mark;
  logic [6:0]   beat_count [8];
  logic [7:0]   track_beam;
  logic [7:0]   first_next;
  logic [7:0]   mark_ready;
  logic [7:0]   pending;
  logic [7:0]   pending_next;
  logic [7:0]   in_flight;
  logic [7:0]   take_mark;
  logic [7:0]   lane_took_mark;

  // Re-time the core reset beside the pins. The bypass stays off, so that
  // beam_ready has a register of its own within reach of the pin.
  apc_reset_sync u_link_reset (
    .clk        (clk_group[0]),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (link_rst_n)
  );

  // Offer ready only while the pin register is free and never in the cycle
  // after a ready one, so that the next ready does not wait for beam_valid.
  // The pins drive registers only: whether a beat was taken is worked out a
  // cycle later from the ready and valid seen at that edge.
  always_ff @(posedge clk_group[0]) begin
    if (!link_rst_n) begin
      ready_q   <= 1'b0;
      load_q    <= 1'b0;
      ready_was <= 1'b0;
      pin_full  <= 1'b0;
    end else begin
      ready_q   <= ~commit_hold & ~ready_q & ~pin_new & (~pin_full | pin_go);
      load_q    <= ~ready_q & ~pin_new & (~pin_full | pin_go);
      ready_was <= ready_q;
      pin_full  <= (pin_full & ~pin_go) | pin_new;
    end
  end

  always_ff @(posedge clk_group[0]) begin
    offered <= beam_valid;
  end

  assign beam_ready = ready_q & link_rst_n;
  assign pin_new    = offered & ready_was;
  assign pin_held   = pin_full | pin_new;
  assign pin_go     = |pin_taken;

  // Capture the beat. load_q is ready without the commit hold, so it is high
  // at every edge at which ready is, and never while the register holds a
  // beat. It has a register of its own because it fans out to every bit.
  always_ff @(posedge clk_group[0]) begin
    if (load_q) begin
      pin_data    <= beam_data;
      pin_id      <= beam_id;
      pin_last    <= beam_last;
    end
  end

  // Note whether the beat takes the commit. mark_ready does not change
  // between the edge that takes a beat and the next one.
  always_ff @(posedge clk_group[0]) begin
    mark_held <= pin_mark;
  end

  assign pin_mark = pin_new ? mark_ready[pin_id] : mark_held;

  // Count each beam's beats two cycles after the pins take them, from
  // registers of their own. The next beat is taken two cycles later still.
  // A pulse ends at beam_last or at its 128th beat, where the count wraps to 0.
  always_ff @(posedge clk_group[0]) begin
    if (!link_rst_n) begin
      track_new <= 1'b0;
    end else begin
      track_new <= pin_new;
    end
  end

  always_ff @(posedge clk_group[0]) begin
    track_id   <= pin_id;
    track_last <= pin_last;
    track_mark <= pin_mark;
  end

  always_comb begin
    track_beam   = track_new ? (8'd1 << track_id) : 8'd0;
    take_mark    = track_beam & {8{track_mark}};
    pending_next = commit_mark ? 8'hff : (pending & ~take_mark);
    for (int beam = 0; beam < 8; beam++) begin
      if (track_beam[beam]) begin
        first_next[beam] = track_last | (beat_count[beam] == 7'd127);
      end else begin
        first_next[beam] = (beat_count[beam] == 7'd0);
      end
    end
  end

  always_ff @(posedge clk_group[0]) begin
    if (!link_rst_n) begin
      for (int beam = 0; beam < 8; beam++) begin
        beat_count[beam] <= 7'd0;
      end
    end else begin
      for (int beam = 0; beam < 8; beam++) begin
        if (track_beam[beam]) begin
          beat_count[beam] <= first_next[beam] ? 7'd0 : beat_count[beam] + 7'd1;
        end
      end
    end
  end

  // Mark every beam at a commit. A beam's mark moves to in flight with the
  // first beat of its next pulse and is retired when the lane's report of
  // that beat reaches the pins. mark_ready holds which beam's next beat is
  // marked.
  always_ff @(posedge clk_group[0]) begin
    if (!link_rst_n) begin
      pending    <= 8'd0;
      in_flight  <= 8'd0;
      mark_ready <= 8'd0;
    end else begin
      pending    <= pending_next;
      in_flight  <= take_mark | (in_flight & ~lane_took_mark);
      mark_ready <= first_next & pending_next;
    end
  end

  // Count a marked beat as busy from the edge that takes it at the pins
  assign commit_busy    = (|in_flight) | (pin_new & pin_mark) | (track_new & track_mark);
  assign commit_pending = pending | in_flight;

  // Carry each row's beats east one column a cycle, lanes 0 to 3 north and 4 to 7 south
  for (genvar row = 0; row < 2; row++) begin : g_row
    logic         entry_lane_valid;
    logic         entry_out_valid;
    logic [255:0] entry_data;
    logic         entry_last;
    logic         entry_commit;
    logic [1:0]   entry_column;
    logic         entry_hit;
    logic         entry_taken;
    logic         lane_taken;
    logic         stage_valid [1:4];
    logic         stage_ready [1:4];
    logic [255:0] stage_data [1:4];
    logic         stage_last [1:4];
    logic         stage_commit [1:4];
    logic [1:0]   stage_column [1:4];
    logic [3:0]   retire [5];

    // Show the pin register's beat to column 0 a cycle later. The pin
    // register's bits spread along the west edge with the pins, so this stage
    // has no load enable to fan out over them. The pin register holds the
    // beat until the row's note that column 0 took it reaches the pins.
    assign entry_hit   = pin_held & (pin_id[2] == 1'(row));
    assign lane_taken  = entry_lane_valid & lane_ready[4 * row];
    assign entry_taken = lane_taken | (entry_out_valid & stage_ready[1]);

    always_ff @(posedge clk_group[0]) begin
      if (!lane_rst_n[4 * row]) begin
        entry_lane_valid <= 1'b0;
        entry_out_valid  <= 1'b0;
        pin_taken[row]   <= 1'b0;
      end else begin
        entry_lane_valid <= entry_hit & ~entry_taken & ~pin_taken[row] & (pin_id[1:0] == 2'd0);
        entry_out_valid  <= entry_hit & ~entry_taken & ~pin_taken[row] & (pin_id[1:0] != 2'd0);
        pin_taken[row]   <= entry_taken;
      end
    end

    always_ff @(posedge clk_group[0]) begin
      entry_data   <= pin_data;
      entry_last   <= pin_last;
      entry_commit <= pin_mark;
      entry_column <= pin_id[1:0];
    end

    // Report marked beats toward the pins, column 0's lane included
    always_ff @(posedge clk_group[0]) begin
      if (!lane_rst_n[4 * row]) begin
        retire[0] <= 4'd0;
      end else begin
        retire[0] <= retire[1] | {3'd0, lane_taken & entry_commit};
      end
    end

    assign lane_valid[4 * row]  = entry_lane_valid;
    assign lane_data[4 * row]   = entry_data;
    assign lane_last[4 * row]   = entry_last;
    assign lane_commit[4 * row] = entry_commit;

    assign stage_valid[1]  = entry_out_valid;
    assign stage_data[1]   = entry_data;
    assign stage_last[1]   = entry_last;
    assign stage_commit[1] = entry_commit;
    assign stage_column[1] = entry_column;
    assign stage_ready[4]  = 1'b0;
    assign retire[4]       = 4'd0;

    for (genvar column = 1; column < 4; column++) begin : g_column
      apc_top_beam_slice #(
        .COLUMN (column)
      ) u_slice (
        .clk        (clk_group[column]),
        .rst_n      (lane_rst_n[4 * row + column]),
        .in_valid   (stage_valid[column]),
        .in_ready   (stage_ready[column]),
        .in_data    (stage_data[column]),
        .in_last    (stage_last[column]),
        .in_commit  (stage_commit[column]),
        .in_column  (stage_column[column]),
        .lane_valid (lane_valid[4 * row + column]),
        .lane_ready (lane_ready[4 * row + column]),
        .out_valid  (stage_valid[column + 1]),
        .out_ready  (stage_ready[column + 1]),
        .out_data   (stage_data[column + 1]),
        .out_last   (stage_last[column + 1]),
        .out_commit (stage_commit[column + 1]),
        .out_column (stage_column[column + 1]),
        .retire_in  (retire[column + 1]),
        .retire_out (retire[column])
      );

      assign lane_data[4 * row + column]   = stage_data[column + 1];
      assign lane_last[4 * row + column]   = stage_last[column + 1];
      assign lane_commit[4 * row + column] = stage_commit[column + 1];
    end

    assign lane_took_mark[4 * row +: 4] = retire[0];
  end

endmodule
