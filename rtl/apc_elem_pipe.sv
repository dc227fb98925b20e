// Element bus pipeline

module apc_elem_pipe (
  input  logic [3:0]   clk_group,
  input  logic [511:0] elem_in,
  output logic [511:0] elem_out
);

  logic [255:0] stage1_north;
  logic [255:0] stage1_south;
  logic [255:0] stage2_north;
  logic [255:0] stage2_south;
  logic [255:0] stage3_north;
  logic [255:0] stage3_south;
  logic [255:0] stage4_north;
  logic [255:0] stage4_south;

  // West edge
  always_ff @(posedge clk_group[0]) begin
    stage1_north <= elem_in[255:0];
    stage1_south <= elem_in[511:256];
  end

  // One third of the width
  always_ff @(posedge clk_group[1]) begin
    stage2_north <= stage1_north;
    stage2_south <= stage1_south;
  end

  // Two thirds of the width
  always_ff @(posedge clk_group[2]) begin
    stage3_north <= stage2_north;
    stage3_south <= stage2_south;
  end

  // East edge
  always_ff @(posedge clk_group[3]) begin
    stage4_north <= stage3_north;
    stage4_south <= stage3_south;
  end

  assign elem_out = {stage4_south, stage4_north};

endmodule
