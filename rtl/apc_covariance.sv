// Lane covariance builder

module apc_covariance
  import apc_numerics_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pass_start,
  input  logic [1:0]   pass_kind,
  input  logic [10:0]  pass_cells,
  input  logic [255:0] wave,
  // NOISE bits 31:24 are reserved, hence the waiver.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  noise,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         power_rd,
  output logic [7:0]   power_row,
  input  logic [79:0]  power_cells,

  output logic         col_init,
  output logic [CF_BITS-1:0]   col_noise,
  output logic                 col_valid,
  input  logic                 col_ready,
  output logic [8*CF_BITS-1:0] col_entry,
  output logic [19:0]  col_rho,
  output logic [11:0]  col_cell
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] INIT   = 3'd1;
  localparam logic [2:0] FETCH  = 3'd2;
  localparam logic [2:0] WAIT   = 3'd3;
  localparam logic [2:0] WINDOW = 3'd4;
  localparam logic [2:0] ISSUE  = 3'd5;
  localparam logic [2:0] DRAIN  = 3'd6;
  localparam logic [2:0] OFFER  = 3'd7;

  localparam logic signed [9:0]  EXP_NONE = -10'sd512;
  localparam logic signed [9:0]  SIGMA_SHIFT = 10'(41 - CF_MAG);
  localparam logic [3:0]         SIGMA_TERM = 4'd8;

  // sigma^2 takes the power slot as 512, so its waveform term carries the rest of SIGMA_SHIFT
  localparam int                 SIGMA_PAD = 41 - CF_MAG - 9;

  // control
  logic [2:0]         state;
  logic signed [11:0] fetch_cell;
  logic [1:0]         wait_count;
  logic [2:0]         entry;
  logic [3:0]         term;
  logic               part;

  logic               adaptive_start;
  logic signed [11:0] cells;
  logic               fetch_inside;
  logic               last_cell;
  logic [19:0]        fetched;
  logic               window_shift;

  // power window and noise
  logic [9:0]         rho_mant [8];
  logic signed [9:0]  rho_exp [8];
  logic [CF_MAG-1:0]  sigma_mant;
  logic signed [7:0]  sigma_exp;
  logic signed [9:0]  sigma_term_exp;

  // waveform scale
  logic [14:0]        magnitude_bits;
  logic [14:0]        wave_bits;
  logic [3:0]         lead_zeros;
  logic [3:0]         wave_shift;
  logic signed [7:0]  noise_exp;

  // issue
  logic [2:0]         tap;
  logic               sigma_slot;
  logic               first_term;
  logic               last_term;
  logic               last_part;
  logic               entry_end;
  logic [2:0]         index_a;
  logic [2:0]         index_b;
  logic [31:0]        sample_a;
  logic [31:0]        sample_b;
  logic [31:0]        scaled_a;
  logic [31:0]        scaled_b;
  logic signed [9:0]  term_exp;
  logic signed [10:0] distance;
  logic [5:0]         shift_amount;

  // entry exponent
  logic [7:0]         sample_nonzero;
  logic [2:0]         tree_entry;
  logic [7:0]         entry_taps;
  logic signed [9:0]  candidate [8];
  logic signed [9:0]  pair_max [4];
  logic signed [9:0]  quad_max [2];
  logic signed [9:0]  tree_max;
  logic signed [9:0]  tree_exp;
  logic signed [9:0]  entry_exp;

  // product pipeline
  logic               op_valid;
  logic signed [15:0] op_left;
  logic signed [15:0] op_right;
  logic signed [15:0] op_b_re;
  logic signed [15:0] op_b_im;
  logic [9:0]         op_mant;
  logic [5:0]         op_shift;
  logic               op_sigma;
  logic               op_part;
  logic               op_first;
  logic               op_last;
  logic signed [15:0] left;
  logic signed [15:0] right;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [31:0] product_left;
  logic signed [31:0] product_right;
  logic signed [32:0] wave_term;

  logic               s1_valid;
  logic signed [32:0] s1_wave;
  logic [9:0]         s1_mant;
  logic [5:0]         s1_shift;
  logic               s1_part;
  logic               s1_first;
  logic               s1_last;
  logic signed [32:0] wave_operand;
  logic [9:0]         mant_operand;
  logic signed [41:0] product;

  logic               s2_valid;
  logic signed [41:0] s2_product;
  logic [5:0]         s2_shift;
  logic               s2_part;
  logic               s2_first;
  logic               s2_last;
  logic signed [45:0] product_wide;

  logic               s3_valid;
  logic signed [45:0] s3_aligned;
  logic               s3_part;
  logic               s3_first;
  logic               s3_last;

  // accumulate and normalize
  logic signed [45:0] acc_re;
  logic signed [45:0] acc_im;
  logic               norm_go;
  logic [2:0]         norm_slot;
  logic signed [10:0] finish_exp [2];
  logic [CF_BITS-1:0] normal_entry;
  logic               column_done;
  logic [CF_BITS-1:0] column [7];
  logic [CF_MANT-1:0] last_re;
  logic [7:0]         last_exp;

  // decode the pass
  assign adaptive_start = pass_start && (pass_kind == 2'd1 || pass_kind == 2'd2);
  assign cells = signed'({1'b0, pass_cells});
  assign fetch_inside = fetch_cell < cells;
  assign last_cell = fetch_cell == cells + 12'sd6;

  // read the power of cell l+7
  // The row goes to the SRAM without a register, so it comes straight from fetch_cell.
  assign power_rd = state == FETCH && fetch_inside;
  assign power_row = fetch_cell[9:2];
  assign fetched = power_cells[20 * fetch_cell[1:0] +: 20];
  assign window_shift = (state == FETCH && !fetch_inside) || (state == WAIT && wait_count == 2'd0);

  // convert the noise word
  // NOISE is held through the pulse, so sigma^2 is not registered.
  apc_covariance_noise u_noise (
    .noise      (noise[23:0]),
    .sigma_mant (sigma_mant),
    .sigma_exp  (sigma_exp)
  );

  // find the largest sample part's magnitude bits
  always_comb begin
    magnitude_bits = '0;
    for (int half = 0; half < 16; half++) begin
      magnitude_bits |= wave[16 * half +: 15] ^ {15{wave[16 * half + 15]}};
    end
  end

  always_comb begin
    lead_zeros = 4'd15;
    for (int position = 0; position < 15; position++) begin
      if (wave_bits[position]) begin
        lead_zeros = 4'(14 - position);
      end
    end
  end

  // scale the waveform products by 2^(2 wave_shift)
  // Power terms keep their exponents, so sigma^2 moves up by the same amount and the entry comes down at the end.
  // The waveform and NOISE arrive late through the configuration banks but are held through the pulse, so each
  // step takes a register of its own. sigma_term_exp settles three cycles after them, before the first term issues.
  always_ff @(posedge clk) begin
    wave_bits <= magnitude_bits;
    wave_shift <= lead_zeros;
    noise_exp <= sigma_exp;
    sigma_term_exp <= 10'(noise_exp) - SIGMA_SHIFT + 10'({wave_shift, 1'b0});
  end

  // sequence the pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      fetch_cell <= '0;
      wait_count <= '0;
      entry <= '0;
      term <= '0;
      part <= 1'b0;
    end else if (pass_start) begin
      state <= adaptive_start ? INIT : IDLE;
      fetch_cell <= '0;
      entry <= '0;
      term <= '0;
      part <= 1'b0;
    end else begin
      case (state)
        INIT: begin
          state <= FETCH;
        end
        FETCH: begin
          if (fetch_inside) begin
            state <= WAIT;
            wait_count <= 2'd2;
          end else begin
            state <= WINDOW;
          end
        end
        WAIT: begin
          if (wait_count == 2'd0) begin
            state <= WINDOW;
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end
        WINDOW: begin
          state <= ISSUE;
        end
        ISSUE: begin
          if (last_part) begin
            part <= 1'b0;
            if (last_term) begin
              term <= '0;
              entry <= entry + 3'd1;
            end else begin
              term <= term + 4'd1;
            end
          end else begin
            part <= 1'b1;
          end
          if (entry_end && entry == 3'd7) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (column_done) begin
            state <= OFFER;
          end
        end
        OFFER: begin
          if (col_ready) begin
            if (last_cell) begin
              state <= IDLE;
            end else begin
              fetch_cell <= fetch_cell + 12'sd1;
              state <= FETCH;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // hold the power window
  always_ff @(posedge clk) begin
    if (adaptive_start) begin
      for (int k = 0; k < 8; k++) begin
        rho_mant[k] <= '0;
        rho_exp[k] <= EXP_NONE;
      end
    end else if (window_shift) begin
      for (int k = 0; k < 7; k++) begin
        rho_mant[k] <= rho_mant[k + 1];
        rho_exp[k] <= rho_exp[k + 1];
      end
      rho_mant[7] <= fetch_inside ? fetched[9:0] : 10'd0;
      rho_exp[7] <= fetch_inside ? signed'(fetched[19:10]) : EXP_NONE;
    end
  end

  // find the entry's largest nonzero term
  // The waveform is held through the pulse, and the flags are first used three cycles after pass_start.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      sample_nonzero[k] <= wave[32 * k +: 32] != 32'd0;
    end
  end

  assign tree_entry = state == ISSUE ? entry + 3'd1 : 3'd0;
  assign entry_taps = 8'hFF >> (3'd7 - tree_entry);

  for (genvar k = 0; k < 8; k++) begin : g_candidate
    logic live;
    assign live = entry_taps[k] && rho_mant[k] != 10'd0 && sample_nonzero[tree_entry - 3'(k)] && sample_nonzero[7 - k];
    assign candidate[k] = live ? rho_exp[k] : EXP_NONE;
  end

  function automatic logic signed [9:0] larger(input logic signed [9:0] first, input logic signed [9:0] second);
    return first > second ? first : second;
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_pair
    assign pair_max[k] = larger(candidate[2 * k], candidate[2 * k + 1]);
  end
  assign quad_max[0] = larger(pair_max[0], pair_max[1]);
  assign quad_max[1] = larger(pair_max[2], pair_max[3]);
  assign tree_max = larger(quad_max[0], quad_max[1]);
  assign tree_exp = tree_entry == 3'd7 ? larger(tree_max, sigma_term_exp) : tree_max;

  always_ff @(posedge clk) begin
    if (state == WINDOW || (state == ISSUE && entry_end)) begin
      entry_exp <= tree_exp;
    end
  end

  // keep the exponent of the entry that leaves the issue stage
  // Its sum is normalized five cycles later, and entry i+2 leaves ten or more cycles later, so two registers are enough.
  always_ff @(posedge clk) begin
    if (state == ISSUE && entry_end) begin
      finish_exp[entry[0]] <= 11'(entry_exp) - 11'({wave_shift, 1'b0});
    end
  end

  // select the term
  assign tap = term[2:0];
  assign sigma_slot = entry == 3'd7 && term == SIGMA_TERM;
  assign first_term = term == 4'd0 && !part;
  assign last_term = entry == 3'd7 ? term == SIGMA_TERM : tap == entry;
  assign last_part = entry == 3'd7 || part;
  assign entry_end = last_part && last_term;

  assign index_a = entry - tap;
  assign index_b = 3'd7 - tap;
  assign sample_a = wave[32 * index_a +: 32];
  assign sample_b = wave[32 * index_b +: 32];

  // shift both parts of each sample up to full scale
  assign scaled_a = {16'(sample_a[31:16] << wave_shift), 16'(sample_a[15:0] << wave_shift)};
  assign scaled_b = {16'(sample_b[31:16] << wave_shift), 16'(sample_b[15:0] << wave_shift)};

  // find the shift to the entry's exponent
  assign term_exp = sigma_slot ? sigma_term_exp : rho_exp[tap];
  assign distance = 11'(entry_exp) - 11'(term_exp);
  assign shift_amount = distance < 11'sd0 ? 6'd0 : (distance > 11'sd63 ? 6'd63 : distance[5:0]);

  // register the operands, real part then imaginary part
  always_ff @(posedge clk) begin
    op_left <= signed'(part ? scaled_a[31:16] : scaled_a[15:0]);
    op_right <= signed'(part ? scaled_a[15:0] : scaled_a[31:16]);
    op_b_re <= signed'(scaled_b[15:0]);
    op_b_im <= signed'(scaled_b[31:16]);
    op_mant <= sigma_slot ? 10'd512 : rho_mant[tap];
    op_shift <= shift_amount;
    op_sigma <= sigma_slot;
    op_part <= part;
    op_first <= first_term;
    op_last <= entry_end;
  end

  // form the waveform product
  // Operands are forced to zero in shift, so that scan data does not ripple through the multipliers.
  assign left = scan_en ? 16'sd0 : op_left;
  assign right = scan_en ? 16'sd0 : op_right;
  assign b_re = scan_en ? 16'sd0 : op_b_re;
  assign b_im = scan_en ? 16'sd0 : op_b_im;
  assign product_left = left * b_re;
  assign product_right = right * b_im;
  assign wave_term = op_part ? 33'(product_left) - 33'(product_right) : 33'(product_left) + 33'(product_right);

  always_ff @(posedge clk) begin
    s1_wave <= op_sigma ? signed'({1'b0, sigma_mant, {SIGMA_PAD{1'b0}}}) : wave_term;
    s1_mant <= op_mant;
    s1_shift <= op_shift;
    s1_part <= op_part;
    s1_first <= op_first;
    s1_last <= op_last;
  end

  // scale by the power
  assign wave_operand = scan_en ? 33'sd0 : s1_wave;
  assign mant_operand = scan_en ? 10'd0 : s1_mant;
  assign product = signed'({1'b0, mant_operand}) * wave_operand;

  always_ff @(posedge clk) begin
    s2_product <= product;
    s2_shift <= s1_shift;
    s2_part <= s1_part;
    s2_first <= s1_first;
    s2_last <= s1_last;
  end

  // align
  assign product_wide = 46'(s2_product);

  always_ff @(posedge clk) begin
    s3_aligned <= product_wide >>> s2_shift;
    s3_part <= s2_part;
    s3_first <= s2_first;
    s3_last <= s2_last;
  end

  // accumulate
  always_ff @(posedge clk) begin
    if (s3_valid && !s3_part) begin
      acc_re <= (s3_first ? 46'sd0 : acc_re) + s3_aligned;
    end
    if (s3_valid && s3_part) begin
      acc_im <= acc_im + s3_aligned;
    end else if (s3_valid && s3_first) begin
      acc_im <= 46'sd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      op_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      norm_go <= 1'b0;
      norm_slot <= '0;
    end else begin
      op_valid <= state == ISSUE;
      s1_valid <= op_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      norm_go <= s3_valid && s3_last;
      if (norm_go) begin
        norm_slot <= norm_slot + 3'd1;
      end
    end
  end

  // normalize into the column
  apc_covariance_normalize u_normalize (
    .sum_re  (acc_re),
    .sum_im  (acc_im),
    .sum_exp (finish_exp[norm_slot[0]]),
    .entry   (normal_entry)
  );

  assign column_done = norm_go && norm_slot == 3'd7;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 7; slot++) begin
      if (norm_go && norm_slot == 3'(slot)) begin
        column[slot] <= normal_entry;
      end
    end
    if (column_done) begin
      last_re <= normal_entry[CF_MANT-1:0];
      last_exp <= normal_entry[CF_BITS-1 -: 8];
    end
  end

  // drive the column
  for (genvar slot = 0; slot < 7; slot++) begin : g_column
    assign col_entry[CF_BITS * slot +: CF_BITS] = column[slot];
  end
  assign col_entry[8*CF_BITS-1 -: CF_BITS] = {last_exp, CF_MANT'(0), last_re};

  assign col_init = state == INIT;
  assign col_noise = {sigma_exp, CF_MANT'(0), 1'b0, sigma_mant};
  assign col_valid = state == OFFER;
  assign col_rho = {rho_exp[0], rho_mant[0]};
  assign col_cell = fetch_cell - 12'sd7;

endmodule
