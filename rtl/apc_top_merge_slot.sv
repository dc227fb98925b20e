// Result merge slot

module apc_top_merge_slot #(
  parameter int SOURCES = 2,
  parameter int WIDTH   = 263,
  parameter int CLEARED = 0,
  localparam int INDEX_BITS = (SOURCES > 2) ? 2 : 1
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [SOURCES-1:0]    source_valid,
  output logic [SOURCES-1:0]    source_grant,
  input  logic [WIDTH-1:0]      source_data [SOURCES],

  output logic                  slot_full,
  output logic [WIDTH-1:0]      slot_data,
  output logic [INDEX_BITS-1:0] slot_source,
  input  logic                  slot_taken
);

  logic [SOURCES-1:0]       grant_next;
  logic [INDEX_BITS-1:0]    grant_index;
  logic [INDEX_BITS-1:0]    last_served;
  logic                     granted;
  logic                     transfer;
  logic [WIDTH-1:0]         selected;
  logic [WIDTH-CLEARED-1:0] plain_bits;

  // Pick the next waiting source after the one served last. The index wraps
  // by overflow, so SOURCES must be 2 or 4.
  always_comb begin
    logic                  found;
    logic [INDEX_BITS-1:0] candidate;
    found       = 1'b0;
    grant_next  = '0;
    grant_index = last_served;
    for (int offset = 1; offset <= SOURCES; offset++) begin
      candidate = last_served + INDEX_BITS'(offset);
      if (!found && source_valid[candidate]) begin
        found                 = 1'b1;
        grant_next[candidate] = 1'b1;
        grant_index           = candidate;
      end
    end
  end

  // Grant from a register, load on the next edge, and hold until taken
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
      last_served  <= grant_index;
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
      slot_source <= '0;
    end else if (granted) begin
      slot_source <= last_served;
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      plain_bits <= selected[WIDTH-CLEARED-1:0];
    end
  end

  // Clear the top CLEARED bits at reset, so that a sideband never shows an
  // unknown value
  if (CLEARED > 0) begin : g_cleared
    logic [CLEARED-1:0] cleared_bits;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cleared_bits <= '0;
      end else if (granted) begin
        cleared_bits <= selected[WIDTH-1 -: CLEARED];
      end
    end

    assign slot_data = {cleared_bits, plain_bits};
  end else begin : g_plain
    assign slot_data = plain_bits;
  end

endmodule
