// Lane SRAM wrapper

module apc_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        ram_ce;
  logic [63:0] ram_rdata;
  logic        read_pending;

  // Keep the SRAM idle in the test modes. Scan data on ce and we would
  // otherwise corrupt its contents and raise the shift power.
  assign ram_ce = ce & ~test_mode;

  fakeram_256x64 u_ram (
    .rd_out  (ram_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  // Track reads issued last cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= ram_ce & ~we;
    end
  end

  // Register read data beside the SRAM
  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= ram_rdata;
    end
  end

endmodule
