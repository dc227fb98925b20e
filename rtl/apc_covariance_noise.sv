// Noise power to cfloat

module apc_covariance_noise (
  input  logic [23:0]       noise,
  output logic [18:0]       sigma_mant,
  output logic signed [7:0] sigma_exp
);

  localparam logic signed [9:0] FLOOR_EXP = -10'sd18;

  logic [15:0]       mantissa;
  logic signed [9:0] exponent;
  logic [4:0]        length;
  logic [18:0]       shifted;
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

  // move the leading one to bit 18
  assign shifted = 19'(mantissa) << (5'd19 - length);
  assign normal_exp = exponent + signed'(10'(length)) - 10'sd19;

  // floor at 1.0
  assign floored = (length == 5'd0) || (normal_exp < FLOOR_EXP);
  assign sigma_mant = floored ? 19'h40000 : shifted;
  assign sigma_exp = floored ? 8'(FLOOR_EXP) : normal_exp[7:0];

endmodule
