// Entiat-APC top level

module entiat_apc #(
  localparam int LANE_SCAN_CHAINS = 100,
  localparam int TOP_SCAN_CHAINS  = 46,
  localparam int SCAN_CHAINS      = 8 * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   beam_valid,
  output logic                   beam_ready,
  input  logic [255:0]           beam_data,
  input  logic [2:0]             beam_id,
  input  logic                   beam_last,

  output logic                   result_valid,
  input  logic                   result_ready,
  output logic [255:0]           result_data,
  output logic [2:0]             result_id,
  output logic                   result_last,
  output logic [5:0]             result_exp,

  input  logic [511:0]           elem_in,
  output logic [511:0]           elem_out,

  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   test_clk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  // The top's own chains are stitched after placement, so their inputs have
  // no load here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out,
  output logic                   test_phase
);

  localparam int LANE_SCAN_BITS = 8 * LANE_SCAN_CHAINS;

  // Clocks and reset
  logic [3:0]   clk_group;
  logic         port_clk;
  logic         core_rst_n;
  logic [7:0]   lane_rst_n;
  logic         column_rst_n [2][5];
  logic         column_cfg_valid [2][5];
  logic [3:0]   column_cfg_addr [2][5];
  logic [31:0]  column_cfg_data [2][5];
  logic [3:0]   column_busy [2][5];
  logic [3:0]   column_error [2][5];

  // Beam bus
  logic [7:0]   beam_lane_valid;
  logic [7:0]   beam_lane_ready;
  logic [255:0] beam_lane_data [8];
  logic [7:0]   beam_lane_last;
  logic [7:0]   beam_lane_commit;

  // Result bus
  logic [7:0]   result_lane_valid;
  logic [7:0]   result_lane_ready;
  logic [255:0] result_lane_data [8];
  logic [7:0]   result_lane_last;
  logic [5:0]   result_lane_exp [8];

  // Configuration and status
  logic         cfg_valid;
  logic [3:0]   cfg_addr;
  logic [31:0]  cfg_data;
  logic [1:0]   row_cfg_valid;
  logic [3:0]   row_cfg_addr [2];
  logic [31:0]  row_cfg_data [2];
  logic [7:0]   lane_busy;
  logic [7:0]   lane_error;
  logic [7:0]   status_busy;
  logic [7:0]   status_error;
  logic         commit_hold;
  logic         commit_mark;
  logic         commit_busy;
  logic [7:0]   commit_pending;

  apc_test_clocks u_test_clocks (
    .clk        (clk),
    .reg_clk    (reg_clk),
    .test_clk   (test_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .clk_group  (clk_group),
    .port_clk   (port_clk),
    .test_phase (test_phase)
  );

  apc_reset_sync u_core_reset (
    .clk        (clk_group[1]),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  apc_beam_dist u_beam_dist (
    .clk_group      (clk_group),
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
    .lane_valid     (beam_lane_valid),
    .lane_ready     (beam_lane_ready),
    .lane_data      (beam_lane_data),
    .lane_last      (beam_lane_last),
    .lane_commit    (beam_lane_commit)
  );

  apc_result_merge u_result_merge (
    .clk_group    (clk_group),
    .rst_n        (core_rst_n),
    .lane_rst_n   (lane_rst_n),
    .lane_valid   (result_lane_valid),
    .lane_ready   (result_lane_ready),
    .lane_data    (result_lane_data),
    .lane_last    (result_lane_last),
    .lane_exp     (result_lane_exp),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_id    (result_id),
    .result_last  (result_last),
    .result_exp   (result_exp)
  );

  apc_elem_pipe u_elem_pipe (
    .clk_group (clk_group),
    .elem_in   (elem_in),
    .elem_out  (elem_out)
  );

  apc_regs u_regs (
    .clk            (clk_group[1]),
    .core_rst_n     (core_rst_n),
    .port_clk       (port_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .commit_hold    (commit_hold),
    .commit_mark    (commit_mark),
    .commit_busy    (commit_busy),
    .commit_pending (commit_pending),
    .lane_busy      (status_busy),
    .lane_error     (status_error)
  );

  // Repeat configuration and status in each row's strip
  apc_top_control_stage u_control_north (
    .clk            (clk_group[1]),
    .rst_n          (core_rst_n),
    .cfg_valid_in   (cfg_valid),
    .cfg_addr_in    (cfg_addr),
    .cfg_data_in    (cfg_data),
    .cfg_valid      (row_cfg_valid[0]),
    .cfg_addr       (row_cfg_addr[0]),
    .cfg_data       (row_cfg_data[0]),
    .lane_busy      (column_busy[0][0]),
    .lane_error     (column_error[0][0]),
    .lane_busy_out  (status_busy[3:0]),
    .lane_error_out (status_error[3:0])
  );

  apc_top_control_stage u_control_south (
    .clk            (clk_group[1]),
    .rst_n          (core_rst_n),
    .cfg_valid_in   (cfg_valid),
    .cfg_addr_in    (cfg_addr),
    .cfg_data_in    (cfg_data),
    .cfg_valid      (row_cfg_valid[1]),
    .cfg_addr       (row_cfg_addr[1]),
    .cfg_data       (row_cfg_data[1]),
    .lane_busy      (column_busy[1][0]),
    .lane_error     (column_error[1][0]),
    .lane_busy_out  (status_busy[7:4]),
    .lane_error_out (status_error[7:4])
  );

  // Carry reset, configuration writes and status along each row, one column
  // a cycle. A row is about 950 um long, too far for one cycle from the strip's
  // control stage to the far lanes. Entry 0 of each chain is its input, and
  // the lane of column k takes entry k+1.
  for (genvar row = 0; row < 2; row++) begin : g_row
    assign column_rst_n[row][0]     = core_rst_n;
    assign column_cfg_valid[row][0] = row_cfg_valid[row];
    assign column_cfg_addr[row][0]  = row_cfg_addr[row];
    assign column_cfg_data[row][0]  = row_cfg_data[row];
    assign column_busy[row][4]      = 4'd0;
    assign column_error[row][4]     = 4'd0;

    for (genvar column = 0; column < 4; column++) begin : g_column
      apc_top_column_stage #(
        .COLUMN (column)
      ) u_stage (
        .clk          (clk_group[column]),
        .rst_n_in     (column_rst_n[row][column]),
        .cfg_valid_in (column_cfg_valid[row][column]),
        .cfg_addr_in  (column_cfg_addr[row][column]),
        .cfg_data_in  (column_cfg_data[row][column]),
        .rst_n_out    (column_rst_n[row][column + 1]),
        .cfg_valid    (column_cfg_valid[row][column + 1]),
        .cfg_addr     (column_cfg_addr[row][column + 1]),
        .cfg_data     (column_cfg_data[row][column + 1]),
        .lane_busy    (lane_busy[4 * row + column]),
        .lane_error   (lane_error[4 * row + column]),
        .busy_in      (column_busy[row][column + 1]),
        .error_in     (column_error[row][column + 1]),
        .busy_out     (column_busy[row][column]),
        .error_out    (column_error[row][column])
      );

      assign lane_rst_n[4 * row + column] = column_rst_n[row][column + 1];
    end
  end

  // Lanes, north row 0 to 3 and south row 4 to 7, column k clocked by group k
  apc_lane u_lane0 (
    .clk          (clk_group[0]),
    .rst_n        (lane_rst_n[0]),
    .beam_valid   (beam_lane_valid[0]),
    .beam_ready   (beam_lane_ready[0]),
    .beam_data    (beam_lane_data[0]),
    .beam_last    (beam_lane_last[0]),
    .beam_commit  (beam_lane_commit[0]),
    .result_valid (result_lane_valid[0]),
    .result_ready (result_lane_ready[0]),
    .result_data  (result_lane_data[0]),
    .result_last  (result_lane_last[0]),
    .result_exp   (result_lane_exp[0]),
    .cfg_valid    (column_cfg_valid[0][1]),
    .cfg_addr     (column_cfg_addr[0][1]),
    .cfg_data     (column_cfg_data[0][1]),
    .stat_busy    (lane_busy[0]),
    .stat_error   (lane_error[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out     (scan_out[0 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  apc_lane u_lane1 (
    .clk          (clk_group[1]),
    .rst_n        (lane_rst_n[1]),
    .beam_valid   (beam_lane_valid[1]),
    .beam_ready   (beam_lane_ready[1]),
    .beam_data    (beam_lane_data[1]),
    .beam_last    (beam_lane_last[1]),
    .beam_commit  (beam_lane_commit[1]),
    .result_valid (result_lane_valid[1]),
    .result_ready (result_lane_ready[1]),
    .result_data  (result_lane_data[1]),
    .result_last  (result_lane_last[1]),
    .result_exp   (result_lane_exp[1]),
    .cfg_valid    (column_cfg_valid[0][2]),
    .cfg_addr     (column_cfg_addr[0][2]),
    .cfg_data     (column_cfg_data[0][2]),
    .stat_busy    (lane_busy[1]),
    .stat_error   (lane_error[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out     (scan_out[1 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  apc_lane u_lane2 (
    .clk          (clk_group[2]),
    .rst_n        (lane_rst_n[2]),
    .beam_valid   (beam_lane_valid[2]),
    .beam_ready   (beam_lane_ready[2]),
    .beam_data    (beam_lane_data[2]),
    .beam_last    (beam_lane_last[2]),
    .beam_commit  (beam_lane_commit[2]),
    .result_valid (result_lane_valid[2]),
    .result_ready (result_lane_ready[2]),
    .result_data  (result_lane_data[2]),
    .result_last  (result_lane_last[2]),
    .result_exp   (result_lane_exp[2]),
    .cfg_valid    (column_cfg_valid[0][3]),
    .cfg_addr     (column_cfg_addr[0][3]),
    .cfg_data     (column_cfg_data[0][3]),
    .stat_busy    (lane_busy[2]),
    .stat_error   (lane_error[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out     (scan_out[2 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  apc_lane u_lane3 (
    .clk          (clk_group[3]),
    .rst_n        (lane_rst_n[3]),
    .beam_valid   (beam_lane_valid[3]),
    .beam_ready   (beam_lane_ready[3]),
    .beam_data    (beam_lane_data[3]),
    .beam_last    (beam_lane_last[3]),
    .beam_commit  (beam_lane_commit[3]),
    .result_valid (result_lane_valid[3]),
    .result_ready (result_lane_ready[3]),
    .result_data  (result_lane_data[3]),
    .result_last  (result_lane_last[3]),
    .result_exp   (result_lane_exp[3]),
    .cfg_valid    (column_cfg_valid[0][4]),
    .cfg_addr     (column_cfg_addr[0][4]),
    .cfg_data     (column_cfg_data[0][4]),
    .stat_busy    (lane_busy[3]),
    .stat_error   (lane_error[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out     (scan_out[3 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  apc_lane u_lane4 (
    .clk          (clk_group[0]),
    .rst_n        (lane_rst_n[4]),
    .beam_valid   (beam_lane_valid[4]),
    .beam_ready   (beam_lane_ready[4]),
    .beam_data    (beam_lane_data[4]),
    .beam_last    (beam_lane_last[4]),
    .beam_commit  (beam_lane_commit[4]),
    .result_valid (result_lane_valid[4]),
    .result_ready (result_lane_ready[4]),
    .result_data  (result_lane_data[4]),
    .result_last  (result_lane_last[4]),
    .result_exp   (result_lane_exp[4]),
    .cfg_valid    (column_cfg_valid[1][1]),
    .cfg_addr     (column_cfg_addr[1][1]),
    .cfg_data     (column_cfg_data[1][1]),
    .stat_busy    (lane_busy[4]),
    .stat_error   (lane_error[4]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out     (scan_out[4 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  apc_lane u_lane5 (
    .clk          (clk_group[1]),
    .rst_n        (lane_rst_n[5]),
    .beam_valid   (beam_lane_valid[5]),
    .beam_ready   (beam_lane_ready[5]),
    .beam_data    (beam_lane_data[5]),
    .beam_last    (beam_lane_last[5]),
    .beam_commit  (beam_lane_commit[5]),
    .result_valid (result_lane_valid[5]),
    .result_ready (result_lane_ready[5]),
    .result_data  (result_lane_data[5]),
    .result_last  (result_lane_last[5]),
    .result_exp   (result_lane_exp[5]),
    .cfg_valid    (column_cfg_valid[1][2]),
    .cfg_addr     (column_cfg_addr[1][2]),
    .cfg_data     (column_cfg_data[1][2]),
    .stat_busy    (lane_busy[5]),
    .stat_error   (lane_error[5]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out     (scan_out[5 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  apc_lane u_lane6 (
    .clk          (clk_group[2]),
    .rst_n        (lane_rst_n[6]),
    .beam_valid   (beam_lane_valid[6]),
    .beam_ready   (beam_lane_ready[6]),
    .beam_data    (beam_lane_data[6]),
    .beam_last    (beam_lane_last[6]),
    .beam_commit  (beam_lane_commit[6]),
    .result_valid (result_lane_valid[6]),
    .result_ready (result_lane_ready[6]),
    .result_data  (result_lane_data[6]),
    .result_last  (result_lane_last[6]),
    .result_exp   (result_lane_exp[6]),
    .cfg_valid    (column_cfg_valid[1][3]),
    .cfg_addr     (column_cfg_addr[1][3]),
    .cfg_data     (column_cfg_data[1][3]),
    .stat_busy    (lane_busy[6]),
    .stat_error   (lane_error[6]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out     (scan_out[6 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  apc_lane u_lane7 (
    .clk          (clk_group[3]),
    .rst_n        (lane_rst_n[7]),
    .beam_valid   (beam_lane_valid[7]),
    .beam_ready   (beam_lane_ready[7]),
    .beam_data    (beam_lane_data[7]),
    .beam_last    (beam_lane_last[7]),
    .beam_commit  (beam_lane_commit[7]),
    .result_valid (result_lane_valid[7]),
    .result_ready (result_lane_ready[7]),
    .result_data  (result_lane_data[7]),
    .result_last  (result_lane_last[7]),
    .result_exp   (result_lane_exp[7]),
    .cfg_valid    (column_cfg_valid[1][4]),
    .cfg_addr     (column_cfg_addr[1][4]),
    .cfg_data     (column_cfg_data[1][4]),
    .stat_busy    (lane_busy[7]),
    .stat_error   (lane_error[7]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out     (scan_out[7 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // Tie off the top's own chains until scan insertion stitches them
  assign scan_out[SCAN_CHAINS-1:LANE_SCAN_BITS] = '0;

endmodule
