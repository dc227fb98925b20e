// Result merge

module apc_result_merge (
  input  logic [3:0]   clk_group,
  input  logic         rst_n,
  // The output slot over column 3 has a reset of its own, so bits 3 and 7
  // have no load here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   lane_rst_n,
  // verilator lint_on UNUSEDSIGNAL

  input  logic [7:0]   lane_valid,
  output logic [7:0]   lane_ready,
  input  logic [255:0] lane_data [8],
  input  logic [7:0]   lane_last,
  input  logic [5:0]   lane_exp [8],

  output logic         result_valid,
  input  logic         result_ready,
  output logic [255:0] result_data,
  output logic [2:0]   result_id,
  output logic         result_last,
  output logic [5:0]   result_exp
);

  localparam int BEAT_BITS = 263;

  logic                 link_sync_n;
  logic [2:0]           link_hold;
  logic                 link_rst_n;
  logic                 link_gate_n;
  logic [BEAT_BITS-1:0] lane_beat [8];
  logic [3:0]           out_valid;
  logic [3:0]           out_grant;
  logic [BEAT_BITS-1:0] out_sources [4];
  logic [2:0]           out_lanes [4];
  logic                 out_full;
  logic [BEAT_BITS-1:0] out_data;
  logic [2:0]           out_lane;
  logic                 link_valid;
  logic                 link_taken;

  for (genvar lane = 0; lane < 8; lane++) begin : g_beat
    assign lane_beat[lane] = {lane_exp[lane], lane_last[lane], lane_data[lane]};
  end

  // Merge each row from west to east over columns 0 to 2. The slot of column
  // k takes the beat of the slot to its west or its own lane.
  for (genvar row = 0; row < 2; row++) begin : g_row
    logic                 slot_full [4];
    logic [BEAT_BITS-1:0] slot_data [4];
    logic [1:0]           slot_lane [4];
    logic                 slot_taken [4];
    logic [BEAT_BITS-1:0] row_copy;

    assign slot_full[0] = 1'b0;
    assign slot_data[0] = '0;
    assign slot_lane[0] = 2'd0;

    for (genvar column = 0; column < 3; column++) begin : g_column
      logic [1:0]           source_grant;
      logic [BEAT_BITS-1:0] source_data [2];
      logic [1:0]           source_lane [2];

      assign source_data[0] = slot_data[column];
      assign source_data[1] = lane_beat[4 * row + column];
      assign source_lane[0] = slot_lane[column];
      assign source_lane[1] = 2'(column);

      apc_top_merge_slot #(
        .SOURCES   (2),
        .WIDTH     (BEAT_BITS),
        .LANE_BITS (2)
      ) u_slot (
        .clk          (clk_group[column]),
        .rst_n        (lane_rst_n[4 * row + column]),
        .source_valid ({lane_valid[4 * row + column], slot_full[column]}),
        .source_grant (source_grant),
        .source_data  (source_data),
        .source_lane  (source_lane),
        .slot_full    (slot_full[column + 1]),
        .slot_data    (slot_data[column + 1]),
        .slot_lane    (slot_lane[column + 1]),
        .slot_taken   (slot_taken[column + 1])
      );

      assign slot_taken[column]           = source_grant[0];
      assign lane_ready[4 * row + column] = source_grant[1];
    end

    // Copy the row's beat toward column 3 a cycle after its slot loads it,
    // without a load enable. The output slot grants the row from the slot's
    // own full bit and loads the copy at the next edge, by which time the
    // copy holds the beat that was granted.
    always_ff @(posedge clk_group[3]) begin
      row_copy <= slot_data[3];
    end

    // Offer the row and the lane of column 3 to the output slot
    assign out_valid[2 * row]       = slot_full[3];
    assign out_sources[2 * row]     = row_copy;
    assign out_lanes[2 * row]       = {1'(row), slot_lane[3]};
    assign slot_taken[3]            = out_grant[2 * row];
    assign out_valid[2 * row + 1]   = lane_valid[4 * row + 3];
    assign out_sources[2 * row + 1] = lane_beat[4 * row + 3];
    assign out_lanes[2 * row + 1]   = {1'(row), 2'd3};
    assign lane_ready[4 * row + 3]  = out_grant[2 * row + 1];
  end

  // Re-time the core reset beside the pins, as the beam distributor does
  apc_reset_sync u_link_reset (
    .clk        (clk_group[3]),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (link_sync_n)
  );

  // Hold the output slot and the link registers in reset three cycles longer.
  // The row slots of column 2 and the lanes of column 3 see the core reset up
  // to four cycles after it asserts, so a short reset would otherwise let
  // their old beats into a slot already released.
  always_ff @(posedge clk_group[3]) begin
    link_hold <= {link_hold[1:0], link_sync_n};
  end

  // Register the link reset beside its loads, which spread along the east
  // edge, so that the synchronizer's output has a cycle of its own to reach
  // it. The loads enter and leave reset a cycle later, while u_link_gate
  // holds result_valid low from the moment rst_n falls.
  always_ff @(posedge clk_group[3]) begin
    link_rst_n <= link_sync_n & (&link_hold);
  end

  // Gate result_valid from a synchronizer stage of its own, so that the gate
  // can sit at the pin while the one above drives the resets
  apc_reset_sync u_link_gate (
    .clk        (clk_group[3]),
    .rst_n      (link_sync_n),
    .test_mode  (1'b0),
    .rst_n_sync (link_gate_n)
  );

  // Join both rows and the lanes of column 3
  apc_top_merge_slot #(
    .SOURCES   (4),
    .WIDTH     (BEAT_BITS),
    .LANE_BITS (3)
  ) u_out (
    .clk          (clk_group[3]),
    .rst_n        (link_rst_n),
    .source_valid (out_valid),
    .source_grant (out_grant),
    .source_data  (out_sources),
    .source_lane  (out_lanes),
    .slot_full    (out_full),
    .slot_data    (out_data),
    .slot_lane    (out_lane),
    .slot_taken   (link_taken)
  );

  // Copy the output slot's beat to the link registers at the east pins a
  // cycle later, without a load enable. The slot holds the beat until a
  // register here notes the transfer, and the copy is not offered again in
  // the cycle that follows.
  always_ff @(posedge clk_group[3]) begin
    if (!link_rst_n) begin
      link_valid  <= 1'b0;
      link_taken  <= 1'b0;
      result_id   <= 3'd0;
      result_last <= 1'b0;
      result_exp  <= 6'd0;
    end else begin
      link_valid  <= out_full & ~link_taken & ~(link_valid & result_ready);
      link_taken  <= link_valid & result_ready;
      result_id   <= out_lane;
      result_last <= out_data[256];
      result_exp  <= out_data[262:257];
    end
  end

  always_ff @(posedge clk_group[3]) begin
    result_data <= out_data[255:0];
  end

  // Gate the valid register with the re-timed reset, which falls at once
  assign result_valid = link_valid & link_gate_n;

endmodule
