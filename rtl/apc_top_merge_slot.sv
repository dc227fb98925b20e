// Result merge slot

module apc_top_merge_slot #(
  parameter int SOURCES   = 2,
  parameter int WIDTH     = 263,
  parameter int LANE_BITS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // sources in order of their lane numbers, lowest first
  input  logic [SOURCES-1:0]   source_valid,
  output logic [SOURCES-1:0]   source_grant,
  input  logic [WIDTH-1:0]     source_data [SOURCES],
  input  logic [LANE_BITS-1:0] source_lane [SOURCES],

  output logic                 slot_full,
  output logic [WIDTH-1:0]     slot_data,
  output logic [LANE_BITS-1:0] slot_lane,
  input  logic                 slot_taken
);

  logic [SOURCES-1:0]   grant_next;
  logic [LANE_BITS-1:0] lane_next;
  logic [LANE_BITS-1:0] last_served;
  logic                 granted;
  logic                 transfer;
  logic [WIDTH-1:0]     selected;

  // Serve the lanes in turn after the one served last. Sources come in lane
  // order, so the next is the first waiting source past that lane, and
  // failing that the first waiting source.
  always_comb begin
    logic found;
    found      = 1'b0;
    grant_next = '0;
    lane_next  = last_served;
    for (int source = 0; source < SOURCES; source++) begin
      if (!found && source_valid[source] && (source_lane[source] > last_served)) begin
        found              = 1'b1;
        grant_next[source] = 1'b1;
        lane_next          = source_lane[source];
      end
    end
    for (int source = 0; source < SOURCES; source++) begin
      if (!found && source_valid[source]) begin
        found              = 1'b1;
        grant_next[source] = 1'b1;
        lane_next          = source_lane[source];
      end
    end
  end

  // Grant from a register while empty, load on the next edge, and hold until
  // taken. The taker's grant only clears the full bit, so that it reaches
  // no other logic here.
  assign granted  = |source_grant;
  assign transfer = |(source_grant & source_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_grant <= '0;
      slot_full    <= 1'b0;
      last_served  <= '0;
    end else if (granted) begin
      source_grant <= '0;
      slot_full    <= transfer;
    end else if (slot_full) begin
      slot_full <= ~slot_taken;
    end else begin
      source_grant <= grant_next;
      last_served  <= lane_next;
    end
  end

  always_comb begin
    selected = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (source_grant[source]) begin
        selected = selected | source_data[source];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_lane <= '0;
    end else if (granted) begin
      slot_lane <= last_served;
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      slot_data <= selected;
    end
  end

endmodule
