// Beam bus slice

module apc_top_beam_slice #(
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  // beat from the slice or pin register to the west
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,
  input  logic         in_commit,
  input  logic [1:0]   in_column,

  // the held beat, for this column's lane or the next slice
  output logic         lane_valid,
  input  logic         lane_ready,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,
  output logic         out_commit,
  output logic [1:0]   out_column,

  // marked beats taken by this lane and the lanes further east
  input  logic [3:0]   retire_in,
  output logic [3:0]   retire_out
);

  logic for_lane;
  logic lane_taken;
  logic passed;

  // Load only while empty, so that the ready seen to the west comes from registers
  assign in_ready   = ~lane_valid & ~out_valid;
  assign for_lane   = (COLUMN == 3) || (in_column == 2'(COLUMN));
  assign lane_taken = lane_valid & lane_ready;
  assign passed     = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else if (in_ready) begin
      lane_valid <= in_valid & for_lane;
      out_valid  <= in_valid & ~for_lane;
    end else begin
      lane_valid <= lane_valid & ~lane_taken;
      out_valid  <= out_valid & ~passed;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      out_data   <= in_data;
      out_last   <= in_last;
      out_commit <= in_commit;
      out_column <= in_column;
    end
  end

  // Pass retired marks west one column a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_out <= 4'd0;
    end else begin
      retire_out <= retire_in | (4'(lane_taken & out_commit) << COLUMN);
    end
  end

endmodule
