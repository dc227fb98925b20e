// Power unit testbench

`timescale 1ns / 1ps

module tb_power;

  import apc_numerics_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        pass_start = 1'b0;
  logic [1:0]  pass_kind = '0;
  logic [31:0] floor = '0;
  logic        power_wr_sel = 1'b0;
  logic        power_rd_sel = 1'b0;
  logic        x_valid = 1'b0;
  logic [9:0]  x_cell = '0;
  logic [CF_BITS-1:0] x_value = '0;
  logic        power_rd = 1'b0;
  logic [7:0]  power_row = '0;
  logic [79:0] power_cells;

  logic        sram_ce [2];
  logic        sram_we [2];
  logic [7:0]  sram_addr [2];
  logic [63:0] sram_wdata [2];
  logic [63:0] sram_rdata [2];

  int          passed = 0;
  int          failed = 0;
  int          file;
  int          cycle = 0;

  always #0.5 clk = ~clk;

  apc_power dut (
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
    .power0_ce    (sram_ce[0]),
    .power0_we    (sram_we[0]),
    .power0_addr  (sram_addr[0]),
    .power0_wdata (sram_wdata[0]),
    .power0_rdata (sram_rdata[0]),
    .power1_ce    (sram_ce[1]),
    .power1_we    (sram_we[1]),
    .power1_addr  (sram_addr[1]),
    .power1_wdata (sram_wdata[1]),
    .power1_rdata (sram_rdata[1])
  );

  for (genvar index = 0; index < 2; index++) begin : g_sram
    apc_sram_256x64 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (1'b0),
      .ce        (sram_ce[index]),
      .we        (sram_we[index]),
      .addr      (sram_addr[index]),
      .wdata     (sram_wdata[index]),
      .rdata     (sram_rdata[index])
    );
  end

  initial begin
    string       path;
    logic [7:0]  control;
    logic [31:0] floor_word;
    logic [9:0]  cell_index;
    logic [CF_BITS-1:0] value;
    logic [7:0]  row;
    logic        check;
    logic [79:0] expected;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("power: no +vectors given");
      $display("0 passed, 1 failed");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("power: cannot open %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end

    // Hold reset for a few cycles
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;

    // Apply one line a cycle and check power_cells
    while ($fscanf(file, "%h %h %h %h %h %h %h\n", control, floor_word, cell_index, value, row, check, expected) == 7) begin
      if (check) begin
        if (power_cells === expected) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("power: cycle %0d row read gave %020h, expected %020h", cycle, power_cells, expected);
          end
        end
      end
      pass_start   = control[7];
      pass_kind    = control[6:5];
      power_wr_sel = control[4];
      power_rd_sel = control[3];
      x_valid      = control[2];
      power_rd     = control[1];
      floor        = floor_word;
      x_cell       = cell_index;
      x_value      = value;
      power_row    = row;
      @(posedge clk);
      #0.1;
      cycle++;
      if (cycle % 20000 == 0) begin
        $display("power: %0d cycles, %0d reads checked", cycle, passed + failed);
      end
    end
    $fclose(file);

    if (passed == 0) begin
      $display("power: no reads were checked");
      failed++;
    end
    $display("power: %0d cycles", cycle);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
