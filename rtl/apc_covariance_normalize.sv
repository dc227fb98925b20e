// Sum to cfloat

module apc_covariance_normalize
  import apc_numerics_pkg::*;
(
  input  logic signed [45:0] sum_re,
  input  logic signed [45:0] sum_im,
  input  logic signed [10:0] sum_exp,
  output logic [CF_BITS-1:0] entry
);

  localparam logic signed [10:0] EXP_MAX = 11'sd127;
  localparam logic signed [10:0] EXP_MIN = -11'sd128;
  localparam logic [CF_MANT-1:0] MANT_MAX = {1'b0, {CF_MAG{1'b1}}};
  localparam logic [CF_MANT-1:0] MANT_MIN = {1'b1, {CF_MAG{1'b0}}};
  localparam int                 DROPPED = 46 - CF_MANT;

  logic [44:0]        magnitude;
  logic [44:0]        search [7];
  logic signed [45:0] moved_re [7];
  logic signed [45:0] moved_im [7];
  logic [5:0]         zeros;
  logic signed [10:0] exponent;
  logic [CF_MANT-1:0] mant_re;
  logic [CF_MANT-1:0] mant_im;
  logic               empty;
  logic               above;
  logic               below;
  logic [CF_MANT-1:0] out_re;
  logic [CF_MANT-1:0] out_im;
  logic [7:0]         out_exp;

  // magnitude bits of either part
  assign magnitude = (sum_re[44:0] ^ {45{sum_re[45]}}) | (sum_im[44:0] ^ {45{sum_im[45]}});

  // shift the leading magnitude bit to bit 44 in six steps
  assign search[0] = magnitude;
  assign moved_re[0] = sum_re;
  assign moved_im[0] = sum_im;
  for (genvar step = 0; step < 6; step++) begin : g_step
    localparam int Width = 32 >> step;
    assign zeros[5 - step] = search[step][44 -: Width] == '0;
    assign search[step + 1] = zeros[5 - step] ? search[step] << Width : search[step];
    assign moved_re[step + 1] = zeros[5 - step] ? moved_re[step] <<< Width : moved_re[step];
    assign moved_im[step + 1] = zeros[5 - step] ? moved_im[step] <<< Width : moved_im[step];
  end

  // keep CF_MAG magnitude bits
  assign mant_re = moved_re[6][45:DROPPED];
  assign mant_im = moved_im[6][45:DROPPED];
  assign exponent = sum_exp + 11'(DROPPED) - signed'(11'(zeros));

  // saturate or flush outside the exponent range
  assign empty = !search[6][44];
  assign above = exponent > EXP_MAX;
  assign below = exponent < EXP_MIN;

  always_comb begin
    out_re = mant_re;
    out_im = mant_im;
    out_exp = exponent[7:0];
    if (empty || below) begin
      out_re = '0;
      out_im = '0;
      out_exp = 8'h80;
    end else if (above) begin
      out_re = mant_re == '0 ? '0 : (mant_re[CF_MANT-1] ? MANT_MIN : MANT_MAX);
      out_im = mant_im == '0 ? '0 : (mant_im[CF_MANT-1] ? MANT_MIN : MANT_MAX);
      out_exp = 8'h7F;
    end
  end

  assign entry = {out_exp, out_im, out_re};

endmodule
