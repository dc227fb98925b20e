// Lane power estimator

module apc_power
  import apc_numerics_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pass_start,
  input  logic [1:0]  pass_kind,
  input  logic [31:0] floor,
  input  logic        power_wr_sel,
  input  logic        power_rd_sel,

  input  logic        x_valid,
  input  logic [9:0]  x_cell,
  // The power needs only the upper 12 bits of each mantissa.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CF_BITS-1:0] x_value,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        power_rd,
  input  logic [7:0]  power_row,
  output logic [79:0] power_cells,

  output logic        power0_ce,
  output logic        power0_we,
  output logic [7:0]  power0_addr,
  output logic [63:0] power0_wdata,
  input  logic [63:0] power0_rdata,

  output logic        power1_ce,
  output logic        power1_we,
  output logic [7:0]  power1_addr,
  output logic [63:0] power1_wdata,
  input  logic [63:0] power1_rdata
);

  localparam logic signed [9:0] PF_EXP_ZERO = -10'sd512;
  localparam logic signed [9:0] ROW_EXP_MIN = -10'sd128;
  localparam logic signed [9:0] ROW_EXP_MAX = 10'sd127;

  // pass state
  logic               pass_writes;
  logic               pass_sel;

  // stage 1: result
  logic               s1_valid;
  logic [9:0]         s1_cell;
  logic               s1_sel;
  logic signed [11:0] s1_real;
  logic signed [11:0] s1_imag;
  logic signed [7:0]  s1_exp;

  // stage 2: squares
  logic               s2_valid;
  logic [9:0]         s2_cell;
  logic               s2_sel;
  logic [22:0]        s2_real_sq;
  logic [22:0]        s2_imag_sq;
  logic signed [9:0]  s2_exp;

  // stage 3: power as pfloat
  logic               s3_valid;
  logic [9:0]         s3_cell;
  logic               s3_sel;
  logic [9:0]         s3_mant;
  logic signed [9:0]  s3_exp;

  // floor as pfloat
  logic [9:0]         floor_mant;
  logic signed [9:0]  floor_exp;

  // stage 4: four floored powers of a row and their largest exponent
  logic               s4_valid;
  logic [7:0]         s4_row;
  logic               s4_sel;
  logic [9:0]         s4_mant [4];
  logic signed [9:0]  s4_exp [4];
  logic signed [9:0]  s4_max;
  logic signed [9:0]  s4_row_exp;

  // stage 5: fields before the floor code
  logic               s5_valid;
  logic [7:0]         s5_row;
  logic               s5_sel;
  logic [7:0]         s5_row_exp;
  logic [3:0]         s5_shift [4];
  logic [9:0]         s5_code [4];
  logic [3:0]         s5_low;
  logic [9:0]         s5_floor_code;

  // write register
  logic               wr_valid;
  logic [7:0]         wr_row;
  logic               wr_sel;
  logic [63:0]        wr_word;

  // read side
  logic               rd_valid_d1;
  logic               rd_valid_d2;
  logic               rd_sel_d1;
  logic               rd_sel_d2;
  logic [63:0]        rd_word;

  // combinational
  logic [4:0]         floor_zeros;
  logic [9:0]         floor_top;
  logic [23:0]        sum;
  logic [9:0]         sum_top;
  logic signed [9:0]  sum_exp;
  logic               above_floor;
  logic [9:0]         floored_mant;
  logic signed [9:0]  floored_exp;
  logic signed [9:0]  row_max;
  logic signed [10:0] floor_distance;
  logic [9:0]         floor_code;
  logic signed [10:0] cell_distance [4];
  logic [3:0]         cell_shift [4];
  logic [9:0]         cell_code [4];
  logic [3:0]         cell_low;
  logic [63:0]        row_word;
  logic [79:0]        decoded;
  logic               write0;
  logic               write1;
  logic               read0;
  logic               read1;

  // Take the pass kind and write SRAM at pass start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_writes <= 1'b0;
      pass_sel    <= 1'b0;
    end else if (pass_start) begin
      pass_writes <= pass_kind != 2'd2;
      pass_sel    <= power_wr_sel;
    end
  end

  // Normalize the floor word
  always_comb begin
    floor_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (floor[bit_index]) begin
        floor_zeros = 5'(15 - bit_index);
      end
    end
    floor_top = 10'(16'(floor[15:0] << floor_zeros) >> 6);
  end

  always_ff @(posedge clk) begin
    if (floor[15:0] == 16'd0) begin
      floor_mant <= 10'd0;
      floor_exp  <= PF_EXP_ZERO;
    end else begin
      floor_mant <= floor_top;
      floor_exp  <= 10'(signed'(floor[23:16])) + 10'sd6 - 10'(signed'({1'b0, floor_zeros}));
    end
  end

  // Stage 1: register the result, keeping 12 bits of each mantissa
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= x_valid & pass_writes;
    end
  end

  always_ff @(posedge clk) begin
    if (x_valid) begin
      s1_cell <= x_cell;
      s1_sel  <= pass_sel;
      s1_real <= x_value[CF_MANT-1 -: POWER_KEEP_BITS];
      s1_imag <= x_value[2*CF_MANT-1 -: POWER_KEEP_BITS];
      s1_exp  <= x_value[CF_BITS-1 -: 8];
    end
  end

  // Stage 2: square both parts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_cell    <= s1_cell;
      s2_sel     <= s1_sel;
      s2_real_sq <= 23'(24'(s1_real * s1_real));
      s2_imag_sq <= 23'(24'(s1_imag * s1_imag));
      s2_exp     <= 10'(s1_exp) * 10'sd2 + 10'(2 * POWER_TRUNC);
    end
  end

  // Add and normalize the squares
  always_comb begin
    logic [4:0] zeros;
    sum  = {1'b0, s2_real_sq} + {1'b0, s2_imag_sq};
    zeros = 5'd0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (sum[bit_index]) begin
        zeros = 5'(23 - bit_index);
      end
    end
    sum_top = 10'(24'(sum << zeros) >> 14);
    sum_exp = s2_exp + 10'sd14 - 10'(signed'({1'b0, zeros}));
  end

  // Stage 3: register the power as a pfloat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_cell <= s2_cell;
      s3_sel  <= s2_sel;
      if (sum == 24'd0) begin
        s3_mant <= 10'd0;
        s3_exp  <= PF_EXP_ZERO;
      end else begin
        s3_mant <= sum_top;
        s3_exp  <= sum_exp;
      end
    end
  end

  // Floor the power and follow the row's largest exponent
  always_comb begin
    above_floor  = (s3_exp > floor_exp) || ((s3_exp == floor_exp) && (s3_mant >= floor_mant));
    floored_mant = above_floor ? s3_mant : floor_mant;
    floored_exp  = above_floor ? s3_exp : floor_exp;
    if (s3_cell[1:0] == 2'd0 || floored_exp > s4_max) begin
      row_max = floored_exp;
    end else begin
      row_max = s4_max;
    end
  end

  // Stage 4: collect the row and limit its exponent to a signed byte
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid && (s3_cell[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_row                 <= s3_cell[9:2];
      s4_sel                 <= s3_sel;
      s4_mant[s3_cell[1:0]]  <= floored_mant;
      s4_exp[s3_cell[1:0]]   <= floored_exp;
      s4_max                 <= row_max;
      if (row_max < ROW_EXP_MIN) begin
        s4_row_exp <= ROW_EXP_MIN;
      end else if (row_max > ROW_EXP_MAX) begin
        s4_row_exp <= ROW_EXP_MAX;
      end else begin
        s4_row_exp <= row_max;
      end
    end
  end

  // Find the floor code, ceil(F * 2^(15 - R)) limited to 1023
  always_comb begin
    logic [19:0] scaled;
    floor_distance = 11'(floor_exp) - 11'(s4_row_exp) + 11'sd15;
    scaled = {floor_mant, 10'd0};
    floor_code = 10'd0;
    if (floor_mant == 10'd0) begin
      floor_code = 10'd0;
    end else if (floor_distance > 11'sd0) begin
      floor_code = 10'd1023;
    end else if (floor_distance < -11'sd9) begin
      floor_code = 10'd1;
    end else begin
      scaled = scaled >> (-floor_distance);
      floor_code = scaled[19:10] + {9'd0, (scaled[9:0] != 10'd0)};
    end
  end

  // Find each cell's shift and truncated mantissa
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      cell_distance[slot] = 11'(s4_row_exp) - 11'(s4_exp[slot]);
      cell_low[slot] = 1'b0;
      if (cell_distance[slot] < 11'sd0) begin
        cell_shift[slot] = 4'd0;
        cell_code[slot]  = 10'd1023;
      end else if (cell_distance[slot] <= 11'sd15) begin
        cell_shift[slot] = 4'(cell_distance[slot]);
        cell_code[slot]  = s4_mant[slot];
      end else begin
        cell_shift[slot] = 4'd15;
        cell_low[slot]   = 1'b1;
        if (cell_distance[slot] >= 11'sd25) begin
          cell_code[slot] = 10'd0;
        end else begin
          cell_code[slot] = s4_mant[slot] >> (cell_distance[slot] - 11'sd15);
        end
      end
    end
  end

  // Stage 5: register the fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_row        <= s4_row;
      s5_sel        <= s4_sel;
      s5_row_exp    <= s4_row_exp[7:0];
      s5_shift      <= cell_shift;
      s5_code       <= cell_code;
      s5_low        <= cell_low;
      s5_floor_code <= floor_code;
    end
  end

  // Raise small cells to the floor code and assemble the row
  always_comb begin
    row_word = '0;
    row_word[63:56] = s5_row_exp;
    for (int slot = 0; slot < 4; slot++) begin
      row_word[14 * slot + 10 +: 4] = s5_shift[slot];
      if (s5_low[slot] && (s5_code[slot] < s5_floor_code)) begin
        row_word[14 * slot +: 10] = s5_floor_code;
      end else begin
        row_word[14 * slot +: 10] = s5_code[slot];
      end
    end
  end

  // Stage 6: register the SRAM write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      wr_row  <= s5_row;
      wr_sel  <= s5_sel;
      wr_word <= row_word;
    end
  end

  // Drive the SRAM ports
  // Reads go to the SRAM without a register, which the three-cycle read latency leaves no room for.
  assign write0 = wr_valid & ~wr_sel;
  assign write1 = wr_valid & wr_sel;
  assign read0  = power_rd & ~power_rd_sel;
  assign read1  = power_rd & power_rd_sel;

  assign power0_ce    = write0 | read0;
  assign power0_we    = write0;
  assign power0_addr  = write0 ? wr_row : power_row;
  assign power0_wdata = wr_word;

  assign power1_ce    = write1 | read1;
  assign power1_we    = write1;
  assign power1_addr  = write1 ? wr_row : power_row;
  assign power1_wdata = wr_word;

`ifndef SYNTHESIS
  // Check once the lane has been reset that a read never meets a write
  // A pass reads one SRAM and writes the other. At the top the lane's rst_n can start high.
  bit port_checks;

  initial port_checks = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_checks <= 1'b1;
    end else if (port_checks) begin
      assert (!(write0 && read0) && !(write1 && read1))
        else $error("power SRAM written and read in one cycle");
    end
  end
`endif

  // Follow reads to the read registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_d1 <= 1'b0;
      rd_valid_d2 <= 1'b0;
    end else begin
      rd_valid_d1 <= power_rd;
      rd_valid_d2 <= rd_valid_d1;
    end
  end

  always_ff @(posedge clk) begin
    rd_sel_d1 <= power_rd_sel;
    rd_sel_d2 <= rd_sel_d1;
  end

  // Decode the row to four pfloats
  assign rd_word = rd_sel_d2 ? power1_rdata : power0_rdata;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [9:0] code;
      logic [3:0] shift;
      logic [3:0] zeros;
      code  = rd_word[14 * slot +: 10];
      shift = rd_word[14 * slot + 10 +: 4];
      zeros = 4'd0;
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        if (code[bit_index]) begin
          zeros = 4'(9 - bit_index);
        end
      end
      if (code == 10'd0) begin
        decoded[20 * slot +: 20] = {PF_EXP_ZERO, 10'd0};
      end else begin
        decoded[20 * slot + 10 +: 10] = 10'(signed'(rd_word[63:56])) - 10'({6'd0, shift}) - 10'({6'd0, zeros});
        decoded[20 * slot +: 10]      = code << zeros;
      end
    end
  end

  // Register the decoded cells
  always_ff @(posedge clk) begin
    if (rd_valid_d2) begin
      power_cells <= decoded;
    end
  end

endmodule
