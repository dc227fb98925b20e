// Beam distributor

module apc_beam_dist (
  input  logic         clk_west,
  input  logic         clk_middle,
  input  logic         rst_n,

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
  output logic [255:0] segment_data [4],
  output logic [3:0]   segment_last,
  output logic [3:0]   segment_commit
);

  // Pin register
  logic         ready_q;
  logic         accept;
  logic         pin_full;
  logic         pin_go;
  logic         pin_full_next;
  logic [255:0] pin_data;
  logic [2:0]   pin_id;
  logic         pin_last;
  logic         pin_mark;

  // Pulse tracking and commit marks
  logic [6:0]   beat_count [8];
  logic [7:0]   first_beat;
  logic [7:0]   pending;
  logic [7:0]   in_flight;
  logic [7:0]   in_flight_next;
  logic [7:0]   take_mark;
  logic [7:0]   lane_took_mark;

  // Row stages in the west strip, one valid bit for each lane of the row
  logic [3:0]   row_valid [2];
  logic [255:0] row_data [2];
  logic [1:0]   row_last;
  logic [1:0]   row_commit;
  logic [1:0]   row_empty;
  logic [1:0]   row_load;

  // Crossing stages between columns 1 and 2, for the lanes of columns 2 and 3
  logic [1:0]   cross_valid [2];
  logic [255:0] cross_data [2];
  logic [1:0]   cross_last;
  logic [1:0]   cross_commit;
  logic [1:0]   cross_empty;
  logic [1:0]   cross_load;
  logic [1:0]   cross_took_mark [2];

  // Take a beat whenever the pin register is free and no commit holds the link
  assign accept = beam_valid & ready_q;
  assign pin_go = pin_full & row_empty[pin_id[2]];

  assign pin_full_next = (pin_full & ~pin_go) | accept;

  always_ff @(posedge clk_west) begin
    if (!rst_n) begin
      ready_q  <= 1'b1;
      pin_full <= 1'b0;
    end else begin
      ready_q  <= ~commit_hold & ~pin_full_next;
      pin_full <= pin_full_next;
    end
  end

  // Gate the ready register with the synchronized reset, which falls at once
  assign beam_ready = ready_q & rst_n;

  always_ff @(posedge clk_west) begin
    if (ready_q) begin
      pin_data <= beam_data;
      pin_id   <= beam_id;
      pin_last <= beam_last;
      pin_mark <= first_beat[beam_id] & pending[beam_id];
    end
  end

  // Count each beam's beats as they leave the pin register. A pulse ends at
  // beam_last or at its 128th beat, where the count wraps to 0.
  always_ff @(posedge clk_west) begin
    if (!rst_n) begin
      for (int beam = 0; beam < 8; beam++) begin
        beat_count[beam] <= 7'd0;
      end
    end else if (pin_go) begin
      beat_count[pin_id] <= pin_last ? 7'd0 : beat_count[pin_id] + 7'd1;
    end
  end

  always_comb begin
    for (int beam = 0; beam < 8; beam++) begin
      first_beat[beam] = (beat_count[beam] == 7'd0);
      take_mark[beam]  = accept & (beam_id == 3'(beam)) & first_beat[beam] & pending[beam];
    end
  end

  // Mark every beam at a commit. A beam's mark moves to in flight with the
  // first beat of its next pulse and is retired when the lane takes that beat.
  assign in_flight_next = take_mark | (in_flight & ~lane_took_mark);

  always_ff @(posedge clk_west) begin
    if (!rst_n) begin
      pending     <= 8'd0;
      in_flight   <= 8'd0;
      commit_busy <= 1'b0;
    end else begin
      pending     <= commit_mark ? 8'hff : (pending & ~take_mark);
      in_flight   <= in_flight_next;
      commit_busy <= |in_flight_next;
    end
  end

  assign commit_pending = pending | in_flight;

  // Steer beats to the rows, lanes 0 to 3 north and 4 to 7 south
  for (genvar row = 0; row < 2; row++) begin : g_row
    logic [3:0] row_taken;

    assign row_empty[row] = ~|row_valid[row];
    assign row_load[row]  = pin_go & (pin_id[2] == 1'(row));

    // Hand a beat on to the crossing stage, or to a lane of columns 0 and 1
    assign cross_empty[row] = ~|cross_valid[row];
    assign cross_load[row]  = cross_empty[row] & |row_valid[row][3:2];

    assign row_taken[0] = row_valid[row][0] & lane_ready[4 * row];
    assign row_taken[1] = row_valid[row][1] & lane_ready[4 * row + 1];
    assign row_taken[2] = row_valid[row][2] & cross_empty[row];
    assign row_taken[3] = row_valid[row][3] & cross_empty[row];

    always_ff @(posedge clk_west) begin
      if (!rst_n) begin
        row_valid[row] <= 4'd0;
      end else if (row_load[row]) begin
        row_valid[row] <= 4'd1 << pin_id[1:0];
      end else begin
        row_valid[row] <= row_valid[row] & ~row_taken;
      end
    end

    always_ff @(posedge clk_west) begin
      if (row_empty[row]) begin
        row_data[row]   <= pin_data;
        row_last[row]   <= pin_last;
        row_commit[row] <= pin_mark;
      end
    end

    assign lane_took_mark[4 * row]     = row_taken[0] & row_commit[row];
    assign lane_took_mark[4 * row + 1] = row_taken[1] & row_commit[row];

    // Crossing stage
    always_ff @(posedge clk_middle) begin
      if (!rst_n) begin
        cross_valid[row] <= 2'd0;
      end else if (cross_load[row]) begin
        cross_valid[row] <= row_valid[row][3:2];
      end else begin
        cross_valid[row] <= cross_valid[row] & ~lane_ready[4 * row + 2 +: 2];
      end
    end

    always_ff @(posedge clk_middle) begin
      if (cross_empty[row]) begin
        cross_data[row]   <= row_data[row];
        cross_last[row]   <= row_last[row];
        cross_commit[row] <= row_commit[row];
      end
    end

    // Report a marked beat taken by a far lane one cycle later, to keep the
    // path back to the west strip short.
    always_ff @(posedge clk_middle) begin
      if (!rst_n) begin
        cross_took_mark[row] <= 2'd0;
      end else begin
        cross_took_mark[row] <= cross_valid[row] & lane_ready[4 * row + 2 +: 2] & {2{cross_commit[row]}};
      end
    end

    assign lane_took_mark[4 * row + 2 +: 2] = cross_took_mark[row];

    // Drive the row's two bus segments
    assign lane_valid[4 * row +: 2]     = row_valid[row][1:0];
    assign lane_valid[4 * row + 2 +: 2] = cross_valid[row];

    assign segment_data[2 * row]       = row_data[row];
    assign segment_last[2 * row]       = row_last[row];
    assign segment_commit[2 * row]     = row_commit[row];
    assign segment_data[2 * row + 1]   = cross_data[row];
    assign segment_last[2 * row + 1]   = cross_last[row];
    assign segment_commit[2 * row + 1] = cross_commit[row];
  end

endmodule
