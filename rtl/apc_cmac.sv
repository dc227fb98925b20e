// Complex multiply-accumulator

module apc_cmac
    import apc_numerics_pkg::*;
#(
    parameter int TAG_BITS = 20
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic                test_enable,

    input  logic                issue_valid,
    input  logic [OPERAND_BITS-1:0] operand_a,
    input  logic [OPERAND_BITS-1:0] operand_b,
    input  logic [OPERAND_BITS-1:0] operand_c,
    input  logic                has_addend,
    input  logic                conj_a,
    input  logic                conj_c,
    input  logic                negate,
    input  logic                first,
    input  logic                last,
    input  logic                single,
    input  logic                real_part,
    input  logic                acc_select,
    input  logic signed [11:0]  acc_exp,
    input  logic signed [11:0]  exp_adjust,
    input  logic [TAG_BITS-1:0] tag_in,

    output logic                result_valid,
    output logic [CF_BITS-1:0]  result_value,
    output logic [TAG_BITS-1:0] tag_out
);

    localparam int INPUT_BITS = ACC_BITS - 4;
    localparam int PRODUCT_BITS = 2 * CF_MANT;
    localparam int PRODUCT_SHIFT_MAX = INPUT_BITS - PRODUCT_BITS;
    localparam int ADDEND_SHIFT_MAX = INPUT_BITS - CF_MANT;
    localparam int LOW_BITS = CF_MANT / 2;
    localparam int HIGH_BITS = CF_MANT - LOW_BITS;
    localparam int PARTIAL_BITS = CF_MANT + HIGH_BITS;
    localparam int LENGTH_BITS = $clog2(ACC_BITS);

    // Operand fields
    logic signed [CF_MANT-1:0] a_real;
    logic signed [CF_MANT-1:0] a_imag;
    logic signed [CF_MANT-1:0] b_real;
    logic signed [CF_MANT-1:0] b_imag;
    logic signed [9:0]  a_exp;
    logic signed [9:0]  b_exp;
    logic signed [CF_MANT-1:0] c_real;
    logic signed [CF_MANT-1:0] c_imag;
    logic signed [9:0]  c_exp;

    // Operands are forced to zero in shift, so scan data does not ripple through the multipliers.
    assign a_real = scan_en ? '0 : operand_a[CF_MANT-1:0];
    assign a_imag = scan_en ? '0 : operand_a[2*CF_MANT-1:CF_MANT];
    assign b_real = scan_en ? '0 : operand_b[CF_MANT-1:0];
    assign b_imag = scan_en ? '0 : operand_b[2*CF_MANT-1:CF_MANT];
    assign a_exp = operand_a[OPERAND_BITS-1 -: 10];
    assign b_exp = operand_b[OPERAND_BITS-1 -: 10];
    assign c_real = operand_c[CF_MANT-1:0];
    assign c_imag = operand_c[2*CF_MANT-1:CF_MANT];
    assign c_exp = operand_c[OPERAND_BITS-1 -: 10];

    // Stage 1: partial products and shift amounts
    // Each multiplier operand is split into a signed high half and an unsigned low half, so that stage 1
    // holds eight CF_MANT x CF_MANT/2 products (28 x 14) and stage 2 adds them. This keeps the multiplier within one cycle.
    logic signed [HIGH_BITS-1:0] b_real_high;
    logic signed [LOW_BITS:0]    b_real_low;
    logic signed [HIGH_BITS-1:0] b_imag_high;
    logic signed [LOW_BITS:0]    b_imag_low;

    assign b_real_high = b_real[CF_MANT-1:LOW_BITS];
    assign b_real_low = {1'b0, b_real[LOW_BITS-1:0]};
    assign b_imag_high = b_imag[CF_MANT-1:LOW_BITS];
    assign b_imag_low = {1'b0, b_imag[LOW_BITS-1:0]};

    logic signed [PARTIAL_BITS-1:0] p1_rr_high;
    logic signed [PARTIAL_BITS-1:0] p1_rr_low;
    logic signed [PARTIAL_BITS-1:0] p1_ii_high;
    logic signed [PARTIAL_BITS-1:0] p1_ii_low;
    logic signed [PARTIAL_BITS-1:0] p1_ri_high;
    logic signed [PARTIAL_BITS-1:0] p1_ri_low;
    logic signed [PARTIAL_BITS-1:0] p1_ir_high;
    logic signed [PARTIAL_BITS-1:0] p1_ir_low;
    logic signed [12:0] p1_product_shift;
    logic signed [12:0] p1_addend_shift;
    logic signed [CF_MANT:0] p1_c_real;
    logic signed [CF_MANT:0] p1_c_imag;
    logic signed [11:0] p1_result_exp;
    logic               p1_valid;
    logic               p1_conj;
    logic               p1_negate;
    logic               p1_use_addend;
    logic               p1_first;
    logic               p1_last;
    logic               p1_single;
    logic               p1_real;
    logic               p1_select;
    logic [TAG_BITS-1:0] p1_tag;

    logic signed [10:0] product_exp;
    assign product_exp = 11'(a_exp) + 11'(b_exp);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            p1_valid <= 1'b0;
        end else begin
            p1_valid <= issue_valid;
        end
    end

    always_ff @(posedge clk) begin
        p1_rr_high <= PARTIAL_BITS'(a_real * b_real_high);
        p1_rr_low <= PARTIAL_BITS'(a_real * b_real_low);
        p1_ii_high <= PARTIAL_BITS'(a_imag * b_imag_high);
        p1_ii_low <= PARTIAL_BITS'(a_imag * b_imag_low);
        p1_ri_high <= PARTIAL_BITS'(a_real * b_imag_high);
        p1_ri_low <= PARTIAL_BITS'(a_real * b_imag_low);
        p1_ir_high <= PARTIAL_BITS'(a_imag * b_real_high);
        p1_ir_low <= PARTIAL_BITS'(a_imag * b_real_low);
        p1_conj <= conj_a;
        p1_negate <= negate;
        p1_use_addend <= has_addend & first & ~single;
        p1_first <= first;
        p1_last <= last;
        p1_single <= single;
        p1_real <= real_part;
        p1_select <= acc_select;
        p1_tag <= tag_in;

        // a single product is taken exactly at its own exponent
        if (single) begin
            p1_product_shift <= '0;
            p1_result_exp <= 12'(product_exp) + exp_adjust;
        end else begin
            p1_product_shift <= 13'(product_exp) - 13'(acc_exp);
            p1_result_exp <= acc_exp + exp_adjust;
        end
        p1_addend_shift <= 13'(c_exp) - 13'(acc_exp);

        // conjugate the addend before alignment, so truncation sees the negated value
        p1_c_real <= (CF_MANT + 1)'(c_real);
        p1_c_imag <= conj_c ? -(CF_MANT + 1)'(c_imag) : (CF_MANT + 1)'(c_imag);
    end

    // Stage 2: add the halves and combine the four products
    function automatic logic signed [PRODUCT_BITS:0] joined(input logic signed [PARTIAL_BITS-1:0] high,
                                                           input logic signed [PARTIAL_BITS-1:0] low);
        return ((PRODUCT_BITS + 1)'(high) <<< LOW_BITS) + (PRODUCT_BITS + 1)'(low);
    endfunction

    logic signed [PRODUCT_BITS:0] m1_sum_real;
    logic signed [PRODUCT_BITS:0] m1_sum_imag;
    logic signed [12:0] m1_product_shift;
    logic signed [12:0] m1_addend_shift;
    logic signed [CF_MANT:0] m1_c_real;
    logic signed [CF_MANT:0] m1_c_imag;
    logic signed [11:0] m1_result_exp;
    logic               m1_valid;
    logic               m1_negate;
    logic               m1_use_addend;
    logic               m1_first;
    logic               m1_last;
    logic               m1_single;
    logic               m1_real;
    logic               m1_select;
    logic [TAG_BITS-1:0] m1_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m1_valid <= 1'b0;
        end else begin
            m1_valid <= p1_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (p1_conj) begin
            m1_sum_real <= joined(p1_rr_high, p1_rr_low) + joined(p1_ii_high, p1_ii_low);
            m1_sum_imag <= joined(p1_ri_high, p1_ri_low) - joined(p1_ir_high, p1_ir_low);
        end else begin
            m1_sum_real <= joined(p1_rr_high, p1_rr_low) - joined(p1_ii_high, p1_ii_low);
            m1_sum_imag <= joined(p1_ri_high, p1_ri_low) + joined(p1_ir_high, p1_ir_low);
        end
        m1_product_shift <= p1_product_shift;
        m1_addend_shift <= p1_addend_shift;
        m1_c_real <= p1_c_real;
        m1_c_imag <= p1_c_imag;
        m1_result_exp <= p1_result_exp;
        m1_negate <= p1_negate;
        m1_use_addend <= p1_use_addend;
        m1_first <= p1_first;
        m1_last <= p1_last;
        m1_single <= p1_single;
        m1_real <= p1_real;
        m1_select <= p1_select;
        m1_tag <= p1_tag;
    end

    // Stage 3: negate and align
    logic signed [PRODUCT_BITS:0] product_real;
    logic signed [PRODUCT_BITS:0] product_imag;

    assign product_real = m1_negate ? -m1_sum_real : m1_sum_real;
    assign product_imag = m1_negate ? -m1_sum_imag : m1_sum_imag;

    function automatic logic signed [INPUT_BITS:0] align_product(input logic signed [PRODUCT_BITS:0] value,
                                                                 input logic signed [12:0] shift);
        logic signed [INPUT_BITS+PRODUCT_SHIFT_MAX:0] placed;
        logic [6:0] right;
        if (shift > 13'(PRODUCT_SHIFT_MAX)) begin
            if (value == '0) begin
                align_product = '0;
            end else if (value[PRODUCT_BITS]) begin
                align_product = {1'b1, {INPUT_BITS{1'b0}}};
            end else begin
                align_product = {1'b0, {INPUT_BITS{1'b1}}};
            end
        end else begin
            // place the value at the largest left shift, then shift right
            placed = (INPUT_BITS + PRODUCT_SHIFT_MAX + 1)'(value) <<< PRODUCT_SHIFT_MAX;
            if (shift < -13'sd60) begin
                right = 7'(PRODUCT_SHIFT_MAX + 60);
            end else begin
                right = 7'(13'(PRODUCT_SHIFT_MAX) - shift);
            end
            align_product = (INPUT_BITS + 1)'(placed >>> right);
        end
    endfunction

    function automatic logic signed [INPUT_BITS:0] align_addend(input logic signed [CF_MANT:0] value,
                                                                input logic signed [12:0] shift);
        logic signed [INPUT_BITS+ADDEND_SHIFT_MAX:0] placed;
        logic [6:0] right;
        if (shift > 13'(ADDEND_SHIFT_MAX)) begin
            if (value == '0) begin
                align_addend = '0;
            end else if (value[CF_MANT]) begin
                align_addend = {1'b1, {INPUT_BITS{1'b0}}};
            end else begin
                align_addend = {1'b0, {INPUT_BITS{1'b1}}};
            end
        end else begin
            placed = (INPUT_BITS + ADDEND_SHIFT_MAX + 1)'(value) <<< ADDEND_SHIFT_MAX;
            if (shift < -13'sd60) begin
                right = 7'(ADDEND_SHIFT_MAX + 60);
            end else begin
                right = 7'(13'(ADDEND_SHIFT_MAX) - shift);
            end
            align_addend = (INPUT_BITS + 1)'(placed >>> right);
        end
    endfunction

    logic signed [INPUT_BITS:0] m2_product_real;
    logic signed [INPUT_BITS:0] m2_product_imag;
    logic signed [INPUT_BITS:0] m2_addend_real;
    logic signed [INPUT_BITS:0] m2_addend_imag;
    logic signed [11:0]         m2_result_exp;
    logic                       m2_valid;
    logic                       m2_use_addend;
    logic                       m2_first;
    logic                       m2_last;
    logic                       m2_single;
    logic                       m2_real;
    logic                       m2_select;
    logic [TAG_BITS-1:0]        m2_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m2_valid <= 1'b0;
        end else begin
            m2_valid <= m1_valid;
        end
    end

    always_ff @(posedge clk) begin
        m2_product_real <= align_product(product_real, m1_product_shift);
        m2_product_imag <= align_product(product_imag, m1_product_shift);
        m2_addend_real <= align_addend(m1_c_real, m1_addend_shift);
        m2_addend_imag <= align_addend(m1_c_imag, m1_addend_shift);
        m2_result_exp <= m1_result_exp;
        m2_use_addend <= m1_use_addend;
        m2_first <= m1_first;
        m2_last <= m1_last;
        m2_single <= m1_single;
        m2_real <= m1_real;
        m2_select <= m1_select;
        m2_tag <= m1_tag;
    end

    // Stage 4: accumulate, one accumulator for each cell copy
    logic signed [ACC_BITS-1:0] acc_real [2];
    logic signed [ACC_BITS-1:0] acc_imag [2];
    logic signed [ACC_BITS-1:0] base_real;
    logic signed [ACC_BITS-1:0] base_imag;
    logic signed [ACC_BITS-1:0] next_real;
    logic signed [ACC_BITS-1:0] next_imag;

    always_comb begin
        if (m2_single) begin
            base_real = '0;
            base_imag = '0;
        end else if (m2_first) begin
            base_real = m2_use_addend ? ACC_BITS'(m2_addend_real) : '0;
            base_imag = m2_use_addend ? ACC_BITS'(m2_addend_imag) : '0;
        end else begin
            base_real = acc_real[m2_select];
            base_imag = acc_imag[m2_select];
        end
        next_real = base_real + ACC_BITS'(m2_product_real);
        next_imag = base_imag + ACC_BITS'(m2_product_imag);
    end

    logic signed [ACC_BITS-1:0] a3_real;
    logic signed [ACC_BITS-1:0] a3_imag;
    logic signed [11:0]         a3_exp;
    logic                       a3_valid;
    logic [TAG_BITS-1:0]        a3_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            a3_valid <= 1'b0;
        end else begin
            a3_valid <= m2_valid & (m2_last | m2_single);
        end
    end

    // Clock each accumulator only when its copy accumulates
    for (genvar copy = 0; copy < 2; copy++) begin : g_accumulator
        logic                       accumulate;
        logic                       acc_clk;
        logic signed [ACC_BITS-1:0] held_real;
        logic signed [ACC_BITS-1:0] held_imag;

        assign accumulate = m2_valid & ~m2_single & (m2_select == 1'(copy));

        apc_clock_gate u_gate (
            .clk         (clk),
            .enable      (accumulate),
            .test_enable (test_enable),
            .gated_clk   (acc_clk)
        );

        always_ff @(posedge acc_clk) begin
            held_real <= next_real;
            held_imag <= next_imag;
        end

        assign acc_real[copy] = held_real;
        assign acc_imag[copy] = held_imag;
    end

    always_ff @(posedge clk) begin
        a3_real <= next_real;
        a3_imag <= m2_real ? '0 : next_imag;
        a3_exp <= m2_result_exp;
        a3_tag <= m2_tag;
    end

    // Stage 5: magnitude bits
    function automatic logic [LENGTH_BITS-1:0] magnitude_bits(input logic signed [ACC_BITS-1:0] value);
        logic [ACC_BITS-2:0] folded;
        folded = value[ACC_BITS-2:0] ^ {(ACC_BITS-1){value[ACC_BITS-1]}};
        magnitude_bits = '0;
        for (int bit_index = 0; bit_index < ACC_BITS - 1; bit_index++) begin
            if (folded[bit_index]) begin
                magnitude_bits = LENGTH_BITS'(bit_index + 1);
            end
        end
    endfunction

    logic signed [ACC_BITS-1:0] n1_real;
    logic signed [ACC_BITS-1:0] n1_imag;
    logic signed [11:0]         n1_exp;
    logic [LENGTH_BITS-1:0]     n1_length;
    logic                       n1_valid;
    logic [TAG_BITS-1:0]        n1_tag;
    logic [LENGTH_BITS-1:0]     length_real;
    logic [LENGTH_BITS-1:0]     length_imag;

    assign length_real = magnitude_bits(a3_real);
    assign length_imag = magnitude_bits(a3_imag);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            n1_valid <= 1'b0;
        end else begin
            n1_valid <= a3_valid;
        end
    end

    always_ff @(posedge clk) begin
        n1_real <= a3_real;
        n1_imag <= a3_imag;
        n1_exp <= a3_exp;
        n1_length <= (length_real > length_imag) ? length_real : length_imag;
        n1_tag <= a3_tag;
    end

    // Stage 6: normalize to a cfloat
    // One right shift of the value placed CF_MAG bits up serves both directions. Each part then fits
    // CF_MANT bits, so its low CF_MANT bits alone tell zero and sign.
    logic signed [CF_MANT-1:0]  part_real;
    logic signed [CF_MANT-1:0]  part_imag;
    logic signed [11:0]         normal_exp;
    logic signed [CF_MANT-1:0]  out_real;
    logic signed [CF_MANT-1:0]  out_imag;
    logic [7:0]                 out_exp;

    localparam logic signed [CF_MANT-1:0] MANT_MAX = {1'b0, {CF_MAG{1'b1}}};
    localparam logic signed [CF_MANT-1:0] MANT_MIN = {1'b1, {CF_MAG{1'b0}}};

    always_comb begin
        part_real = CF_MANT'(((ACC_BITS + CF_MAG)'(n1_real) <<< CF_MAG) >>> n1_length);
        part_imag = CF_MANT'(((ACC_BITS + CF_MAG)'(n1_imag) <<< CF_MAG) >>> n1_length);
        normal_exp = n1_exp + 12'(n1_length) - 12'(CF_MAG);

        if (n1_length == '0 || normal_exp < -12'sd128) begin
            out_real = '0;
            out_imag = '0;
            out_exp = 8'h80;
        end else if (normal_exp > 12'sd127) begin
            out_real = (part_real == '0) ? '0 : (part_real[CF_MANT-1] ? MANT_MIN : MANT_MAX);
            out_imag = (part_imag == '0) ? '0 : (part_imag[CF_MANT-1] ? MANT_MIN : MANT_MAX);
            out_exp = 8'h7f;
        end else begin
            out_real = part_real;
            out_imag = part_imag;
            out_exp = normal_exp[7:0];
        end
    end

    assign result_valid = n1_valid;
    assign result_value = {out_exp, out_imag, out_real};
    assign tag_out = n1_tag;

endmodule
