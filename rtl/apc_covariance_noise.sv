// Noise power to cfloat

module apc_covariance_noise
  import apc_numerics_pkg::*;
(
  input  logic [23:0]       noise,
  output logic [CF_MAG-1:0] sigma_mant,
  output logic signed [7:0] sigma_exp
);

  localparam logic signed [9:0] FLOOR_EXP = -10'(CF_MAG - 1);

  logic [15:0]       mantissa;
  logic signed [9:0] exponent;
  logic [4:0]        length;
  logic [CF_MAG-1:0] shifted;
  logic signed [9:0] normal_exp;
  logic              floored;

  assign mantissa = noise[15:0];
  assign exponent = 10'(signed'(noise[23:16]));

  // count magnitude bits
  always_comb begin
    length = 5'd0;
    for (int position = 0; position < 16; position++) begin
      if (mantissa[position]) begin
        length = 5'(position + 1);
      end
    end
  end

  // move the leading one to the top magnitude bit
  assign shifted = CF_MAG'(mantissa) << (5'(CF_MAG) - length);
  assign normal_exp = exponent + signed'(10'(length)) - 10'(CF_MAG);

  // floor at 1.0
  assign floored = (length == 5'd0) || (normal_exp < FLOOR_EXP);
  assign sigma_mant = floored ? {1'b1, {(CF_MAG - 1){1'b0}}} : shifted;
  assign sigma_exp = floored ? 8'(FLOOR_EXP) : normal_exp[7:0];

endmodule
