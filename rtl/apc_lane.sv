// Pulse-compression lane

module apc_lane
  import apc_numerics_pkg::*;
#(
  parameter int SOLVER_MACS = 2,
  parameter int SCAN_CHAINS = 100
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   beam_valid,
  output logic                   beam_ready,
  input  logic [255:0]           beam_data,
  input  logic                   beam_last,
  input  logic                   beam_commit,

  output logic                   result_valid,
  input  logic                   result_ready,
  output logic [255:0]           result_data,
  output logic                   result_last,
  output logic [5:0]             result_exp,

  input  logic                   cfg_valid,
  input  logic [3:0]             cfg_addr,
  input  logic [31:0]            cfg_data,

  output logic                   stat_busy,
  output logic                   stat_error,

  input  logic                   test_mode,
  input  logic                   scan_en,
  // Chains are stitched after placement, so the RTL leaves scan_in unused
  // and ties scan_out low.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Bank handover
  logic [1:0]   bank_wr;
  logic [7:0]   bank_wr_row;
  logic [127:0] bank_wr_data;
  logic [1:0]   bank_full;
  logic [1:0]   bank_used;
  logic [1:0]   bank_take;
  logic [1:0]   bank_free;
  logic [1:0]   bank_rd;
  logic [127:0] bank_rdata [2];
  logic         pulse_bank;

  // Pass control
  logic         pass_start;
  logic [1:0]   pass_kind;
  logic [10:0]  pass_cells;
  logic [255:0] wave;
  logic [31:0]  noise;
  logic [31:0]  floor;
  logic         pass_done;
  logic         power_wr_sel;
  logic         power_rd_sel;

  // Sample reads
  logic         sample_rd;
  logic [7:0]   sample_row;
  logic [127:0] sample_data;

  // Power reads
  logic         power_rd;
  logic [7:0]   power_row;
  logic [79:0]  power_cells;

  // Columns
  logic         col_init;
  logic [CF_BITS-1:0]  col_noise;
  logic         col_valid;
  logic [8*CF_BITS-1:0] col_entry;
  logic [19:0]  col_rho;
  logic [11:0]  col_cell;
  logic         col_ready;

  // Results
  logic         x_valid;
  logic [9:0]   x_cell;
  logic [CF_BITS-1:0]  x_value;
  logic         x_hold;
  logic         zero_pivot;

  // Power SRAM ports
  logic         power_ce [2];
  logic         power_we [2];
  logic [7:0]   power_addr [2];
  logic [63:0]  power_wdata [2];
  logic [63:0]  power_rdata [2];

  assign scan_out = '0;

  apc_ingress u_ingress (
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
    .pulse_cells  (pass_cells),
    .pulse_wave   (wave),
    .pulse_noise  (noise),
    .pulse_floor  (floor)
  );

  apc_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (rst_n),
    .bank_full    (bank_full),
    .bank_used    (bank_used),
    .bank_take    (bank_take),
    .bank_free    (bank_free),
    .pulse_bank   (pulse_bank),
    .pulse_cells  (pass_cells),
    .pass_start   (pass_start),
    .pass_kind    (pass_kind),
    .pass_done    (pass_done),
    .power_wr_sel (power_wr_sel),
    .power_rd_sel (power_rd_sel),
    .sample_rd    (sample_rd),
    .bank_rd      (bank_rd),
    .bank_rdata   (bank_rdata),
    .sample_data  (sample_data),
    .x_valid      (x_valid),
    .x_cell       (x_cell),
    .x_value      (x_value),
    .x_hold       (x_hold),
    .zero_pivot   (zero_pivot),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_last  (result_last),
    .result_exp   (result_exp),
    .stat_busy    (stat_busy),
    .stat_error   (stat_error)
  );

  apc_solver #(
    .SOLVER_MACS (SOLVER_MACS)
  ) u_solver (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .pass_start  (pass_start),
    .pass_kind   (pass_kind),
    .pass_cells  (pass_cells),
    .wave        (wave),
    .pass_done   (pass_done),
    .sample_rd   (sample_rd),
    .sample_row  (sample_row),
    .sample_data (sample_data),
    .col_init    (col_init),
    .col_noise   (col_noise),
    .col_valid   (col_valid),
    .col_entry   (col_entry),
    .col_rho     (col_rho),
    .col_cell    (col_cell),
    .col_ready   (col_ready),
    .x_valid     (x_valid),
    .x_cell      (x_cell),
    .x_value     (x_value),
    .x_hold      (x_hold),
    .zero_pivot  (zero_pivot)
  );

  apc_covariance u_covariance (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .pass_start  (pass_start),
    .pass_kind   (pass_kind),
    .pass_cells  (pass_cells),
    .wave        (wave),
    .noise       (noise),
    .power_rd    (power_rd),
    .power_row   (power_row),
    .power_cells (power_cells),
    .col_init    (col_init),
    .col_noise   (col_noise),
    .col_valid   (col_valid),
    .col_ready   (col_ready),
    .col_entry   (col_entry),
    .col_rho     (col_rho),
    .col_cell    (col_cell)
  );

  apc_power u_power (
    .clk          (clk),
    .rst_n        (rst_n),
    .pass_start   (pass_start),
    .pass_kind    (pass_kind),
    .floor        (floor),
    .power_wr_sel (power_wr_sel),
    .power_rd_sel (power_rd_sel),
    .x_valid      (x_valid),
    .x_cell       (x_cell),
    .x_value      (x_value),
    .power_rd     (power_rd),
    .power_row    (power_row),
    .power_cells  (power_cells),
    .power0_ce    (power_ce[0]),
    .power0_we    (power_we[0]),
    .power0_addr  (power_addr[0]),
    .power0_wdata (power_wdata[0]),
    .power0_rdata (power_rdata[0]),
    .power1_ce    (power_ce[1]),
    .power1_we    (power_we[1]),
    .power1_addr  (power_addr[1]),
    .power1_wdata (power_wdata[1]),
    .power1_rdata (power_rdata[1])
  );

  // Share each bank's port between ingress writes and solver reads. A bank
  // is written only while it fills and read only while it is processed.
  logic       bank_ce [2];
  logic [7:0] bank_addr [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_port
    assign bank_ce[bank]   = bank_wr[bank] | bank_rd[bank];
    assign bank_addr[bank] = bank_wr[bank] ? bank_wr_row : sample_row;
  end

`ifndef SYNTHESIS
  // Check the bank ports once the lane has been reset
  // At the top the lane's rst_n comes from a register without reset, so it can start high.
  bit bank_checks;

  initial bank_checks = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_checks <= 1'b1;
    end else if (bank_checks) begin
      assert (!(bank_wr[0] && bank_rd[0]) && !(bank_wr[1] && bank_rd[1]))
        else $error("sample bank written and read in one cycle");
    end
  end
`endif

  // Sample bank A
  apc_sram_256x64 u_sram0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ce        (bank_ce[0]),
    .we        (bank_wr[0]),
    .addr      (bank_addr[0]),
    .wdata     (bank_wr_data[63:0]),
    .rdata     (bank_rdata[0][63:0])
  );

  apc_sram_256x64 u_sram1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ce        (bank_ce[0]),
    .we        (bank_wr[0]),
    .addr      (bank_addr[0]),
    .wdata     (bank_wr_data[127:64]),
    .rdata     (bank_rdata[0][127:64])
  );

  // Sample bank B
  apc_sram_256x64 u_sram2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ce        (bank_ce[1]),
    .we        (bank_wr[1]),
    .addr      (bank_addr[1]),
    .wdata     (bank_wr_data[63:0]),
    .rdata     (bank_rdata[1][63:0])
  );

  apc_sram_256x64 u_sram3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ce        (bank_ce[1]),
    .we        (bank_wr[1]),
    .addr      (bank_addr[1]),
    .wdata     (bank_wr_data[127:64]),
    .rdata     (bank_rdata[1][127:64])
  );

  // Power SRAMs
  apc_sram_256x64 u_sram_p0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ce        (power_ce[0]),
    .we        (power_we[0]),
    .addr      (power_addr[0]),
    .wdata     (power_wdata[0]),
    .rdata     (power_rdata[0])
  );

  apc_sram_256x64 u_sram_p1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ce        (power_ce[1]),
    .we        (power_we[1]),
    .addr      (power_addr[1]),
    .wdata     (power_wdata[1]),
    .rdata     (power_rdata[1])
  );

endmodule
