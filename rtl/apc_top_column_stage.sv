// Row column stage

module apc_top_column_stage #(
  parameter int COLUMN = 0
) (
  input  logic        clk,

  // reset and configuration writes toward the row's far end
  input  logic        rst_n_in,
  input  logic        cfg_valid_in,
  input  logic [3:0]  cfg_addr_in,
  input  logic [31:0] cfg_data_in,
  output logic        rst_n_out,
  output logic        cfg_valid,
  output logic [3:0]  cfg_addr,
  output logic [31:0] cfg_data,

  // lane status toward the registers
  input  logic        lane_busy,
  input  logic        lane_error,
  input  logic [3:0]  busy_in,
  input  logic [3:0]  error_in,
  output logic [3:0]  busy_out,
  output logic [3:0]  error_out
);

  // Pass the reset and the writes on to this column's lane and the next stage
  always_ff @(posedge clk) begin
    rst_n_out <= rst_n_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_in) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= cfg_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr <= cfg_addr_in;
    cfg_data <= cfg_data_in;
  end

  // Put this column's lane status in its place and pass the far columns' on
  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      if (column == COLUMN) begin
        busy_out[column]  <= lane_busy;
        error_out[column] <= lane_error;
      end else begin
        busy_out[column]  <= busy_in[column];
        error_out[column] <= error_in[column];
      end
    end
  end

endmodule
