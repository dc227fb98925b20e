// Result beat packer

module apc_result_pack
  import apc_numerics_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [CF_BITS-1:0] in_value,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [5:0]   out_exp,
  output logic [255:0] out_data
);

  localparam logic signed [7:0] EXP_ZERO   = -8'sd128;
  localparam logic signed [7:0] HEADROOM   = 8'(CF_MAG - 15);
  localparam logic signed [7:0] COMMON_MIN = -8'sd32;
  localparam logic signed [7:0] COMMON_MAX = 8'sd31;

  // collection
  logic [CF_BITS-1:0] slot [8];
  logic [3:0]         fill_count;
  logic signed [7:0]  fill_max;

  // conversion
  logic               convert_start;
  logic               select_valid;
  logic [2:0]         select_index;
  logic               select_last;
  logic signed [7:0]  select_common;
  logic [CF_BITS-1:0] select_value;
  logic               scale_valid;
  logic [2:0]         scale_index;
  logic               scale_last;
  logic signed [7:0]  scale_common;
  logic [CF_BITS-1:0] scale_value;

  logic signed [7:0]  in_exp;
  logic signed [7:0]  common;
  logic [31:0]        scaled;

  // Take results until eight are held
  assign in_ready = fill_count != 4'd8;
  assign in_exp   = in_value[CF_BITS-1 -: 8];

  // Convert when the output register is free
  assign convert_start = (fill_count == 4'd8) && !select_valid && !scale_valid && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      slot[fill_count[2:0]] <= in_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= 4'd0;
      fill_max   <= EXP_ZERO;
    end else if (convert_start) begin
      fill_count <= 4'd0;
      fill_max   <= EXP_ZERO;
    end else if (in_valid && in_ready) begin
      fill_count <= fill_count + 4'd1;
      if (in_exp > fill_max) begin
        fill_max <= in_exp;
      end
    end
  end

  // Limit the common exponent to -32 to 31
  always_comb begin
    if (fill_max < COMMON_MIN - HEADROOM) begin
      common = COMMON_MIN;
    end else if (fill_max > COMMON_MAX - HEADROOM) begin
      common = COMMON_MAX;
    end else begin
      common = fill_max + HEADROOM;
    end
  end

  // Stage 1: select one result a cycle
  // A result of the next beat writes slot k no earlier than the cycle that selects slot k, so collection
  // can go on during the conversion.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_index <= 3'd0;
    end else if (convert_start) begin
      select_valid <= 1'b1;
      select_index <= 3'd0;
    end else if (select_valid) begin
      select_valid <= select_index != 3'd7;
      select_index <= select_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (convert_start) begin
      select_common <= common;
    end
  end

  assign select_value = slot[select_index];
  assign select_last  = select_index == 3'd7;

  // Stage 2: register the selected result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      scale_index  <= select_index;
      scale_last   <= select_last;
      scale_common <= select_common;
      scale_value  <= select_value;
    end
  end

  // Scale both mantissas to 16 bits, saturating
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      logic signed [CF_MANT-1:0] value;
      logic signed [8:0]  shift;
      logic [4:0]         length;
      logic               overflow;
      logic [15:0]        shifted;

      value = scale_value[CF_MANT * part +: CF_MANT];
      shift = 9'(scale_common) - 9'(signed'(scale_value[CF_BITS-1 -: 8]));

      // Count magnitude bits
      length = 5'd0;
      for (int bit_index = 0; bit_index < CF_MAG; bit_index++) begin
        if (value[bit_index] != value[CF_MANT-1]) begin
          length = 5'(bit_index + 1);
        end
      end

      overflow = (value != '0) && (10'(signed'({5'd0, length})) > 10'sd15 + 10'(shift));

      if (shift >= 9'(CF_MAG)) begin
        shifted = 16'(value >>> CF_MAG);
      end else if (shift >= 9'sd0) begin
        shifted = 16'(value >>> shift);
      end else if (shift >= -9'sd15) begin
        shifted = 16'(value <<< (-shift));
      end else begin
        shifted = 16'(value);
      end

      if (overflow) begin
        scaled[16 * part +: 16] = value[CF_MANT-1] ? 16'h8000 : 16'h7FFF;
      end else begin
        scaled[16 * part +: 16] = shifted;
      end
    end
  end

  // Stage 3: fill the beat, and offer it after the eighth result
  // Write each sample through a constant select. A variable part-select becomes a 256-bit shift of the
  // 32-bit sample in the synthesized netlist, and the simulator keeps only the lowest sample of that shift.
  always_ff @(posedge clk) begin
    for (int sample = 0; sample < 8; sample++) begin
      if (scale_valid && scale_index == 3'(sample)) begin
        out_data[32 * sample +: 32] <= scaled;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scale_valid && scale_last) begin
      out_exp <= 6'(scale_common + 8'sd32);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (scale_valid && scale_last) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

endmodule
