// Result merge

module apc_result_merge (
  input  logic         clk_middle,
  input  logic         clk_east,
  input  logic         rst_n,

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

  logic [BEAT_BITS-1:0] lane_beat [8];
  logic [1:0]           west_full;
  logic [BEAT_BITS-1:0] west_data [2];
  logic                 west_source [2];
  logic [1:0]           west_taken;
  logic [1:0]           east_full;
  logic [BEAT_BITS+1:0] east_data [2];
  logic [1:0]           east_source [2];
  logic [1:0]           east_taken;
  logic                 out_full;
  logic [BEAT_BITS+1:0] out_data;
  logic                 out_source;

  for (genvar lane = 0; lane < 8; lane++) begin : g_beat
    assign lane_beat[lane] = {lane_exp[lane], lane_last[lane], lane_data[lane]};
  end

  for (genvar row = 0; row < 2; row++) begin : g_row
    logic [1:0]           west_grant;
    logic [BEAT_BITS-1:0] west_sources [2];
    logic [3:0]           east_valid;
    logic [3:0]           east_grant;
    logic [BEAT_BITS-1:0] east_sources [4];
    logic [BEAT_BITS-1:0] east_beat;

    // Collect the lanes of columns 0 and 1 where the row crosses to column 2
    assign west_sources[0] = lane_beat[4 * row];
    assign west_sources[1] = lane_beat[4 * row + 1];

    apc_top_merge_slot #(
      .SOURCES (2),
      .WIDTH   (BEAT_BITS)
    ) u_west (
      .clk          (clk_middle),
      .rst_n        (rst_n),
      .source_valid (lane_valid[4 * row +: 2]),
      .source_grant (west_grant),
      .source_data  (west_sources),
      .slot_full    (west_full[row]),
      .slot_data    (west_data[row]),
      .slot_source  (west_source[row]),
      .slot_taken   (west_taken[row])
    );

    assign lane_ready[4 * row +: 2] = west_grant;

    // Serve the row's four columns in turn in the east strip. The crossing
    // stage stands for column 0 or 1, whichever lane its beat came from, so
    // that each lane gets an equal share.
    assign east_valid[0] = west_full[row] & ~west_source[row];
    assign east_valid[1] = west_full[row] & west_source[row];
    assign east_valid[2] = lane_valid[4 * row + 2];
    assign east_valid[3] = lane_valid[4 * row + 3];

    assign east_sources[0] = west_data[row];
    assign east_sources[1] = west_data[row];
    assign east_sources[2] = lane_beat[4 * row + 2];
    assign east_sources[3] = lane_beat[4 * row + 3];

    apc_top_merge_slot #(
      .SOURCES (4),
      .WIDTH   (BEAT_BITS)
    ) u_east (
      .clk          (clk_east),
      .rst_n        (rst_n),
      .source_valid (east_valid),
      .source_grant (east_grant),
      .source_data  (east_sources),
      .slot_full    (east_full[row]),
      .slot_data    (east_beat),
      .slot_source  (east_source[row]),
      .slot_taken   (east_taken[row])
    );

    assign west_taken[row]              = east_grant[0] | east_grant[1];
    assign lane_ready[4 * row + 2 +: 2] = east_grant[3:2];
    assign east_data[row]               = {east_source[row], east_beat};
  end

  // Join the rows onto the result link
  apc_top_merge_slot #(
    .SOURCES (2),
    .WIDTH   (BEAT_BITS + 2),
    .CLEARED (9)
  ) u_out (
    .clk          (clk_east),
    .rst_n        (rst_n),
    .source_valid (east_full),
    .source_grant (east_taken),
    .source_data  (east_data),
    .slot_full    (out_full),
    .slot_data    (out_data),
    .slot_source  (out_source),
    .slot_taken   (result_ready)
  );

  // Gate the valid register with the synchronized reset, which falls at once
  assign result_valid = out_full & rst_n;
  assign result_id    = {out_source, out_data[BEAT_BITS+1:BEAT_BITS]};
  assign result_exp   = out_data[262:257];
  assign result_last  = out_data[256];
  assign result_data  = out_data[255:0];

endmodule
