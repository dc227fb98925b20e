// Row control stage

module apc_top_control_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid_in,
  input  logic [3:0]  cfg_addr_in,
  input  logic [31:0] cfg_data_in,
  output logic        cfg_valid,
  output logic [3:0]  cfg_addr,
  output logic [31:0] cfg_data,

  input  logic [3:0]  lane_busy,
  input  logic [3:0]  lane_error,
  output logic [3:0]  lane_busy_out,
  output logic [3:0]  lane_error_out
);

  // Repeat the configuration writes for the row's lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= cfg_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr <= cfg_addr_in;
    cfg_data <= cfg_data_in;
  end

  // Return the row's status to the registers
  always_ff @(posedge clk) begin
    lane_busy_out  <= lane_busy;
    lane_error_out <= lane_error;
  end

endmodule
