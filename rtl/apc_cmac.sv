// Complex multiply-accumulator

module apc_cmac #(
    parameter int TAG_BITS = 20
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    input  logic                issue_valid,
    input  logic [49:0]         operand_a,
    input  logic [49:0]         operand_b,
    input  logic [49:0]         operand_c,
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
    output logic [47:0]         result_value,
    output logic [TAG_BITS-1:0] tag_out
);

    localparam int ACC_BITS = 58;
    localparam int INPUT_BITS = 54;
    localparam int PRODUCT_SHIFT_MAX = 14;
    localparam int ADDEND_SHIFT_MAX = 34;

    // Operand fields
    logic signed [19:0] a_real;
    logic signed [19:0] a_imag;
    logic signed [19:0] b_real;
    logic signed [19:0] b_imag;
    logic signed [9:0]  a_exp;
    logic signed [9:0]  b_exp;
    logic signed [19:0] c_real;
    logic signed [19:0] c_imag;
    logic signed [9:0]  c_exp;

    // Operands are forced to zero in shift, so scan data does not ripple through the multipliers.
    assign a_real = scan_en ? '0 : operand_a[19:0];
    assign a_imag = scan_en ? '0 : operand_a[39:20];
    assign b_real = scan_en ? '0 : operand_b[19:0];
    assign b_imag = scan_en ? '0 : operand_b[39:20];
    assign a_exp = operand_a[49:40];
    assign b_exp = operand_b[49:40];
    assign c_real = operand_c[19:0];
    assign c_imag = operand_c[39:20];
    assign c_exp = operand_c[49:40];

    // Stage 1: partial products and shift amounts
    logic signed [39:0] m1_rr;
    logic signed [39:0] m1_ii;
    logic signed [39:0] m1_ri;
    logic signed [39:0] m1_ir;
    logic signed [12:0] m1_product_shift;
    logic signed [12:0] m1_addend_shift;
    logic signed [20:0] m1_c_real;
    logic signed [20:0] m1_c_imag;
    logic signed [11:0] m1_result_exp;
    logic               m1_valid;
    logic               m1_conj;
    logic               m1_negate;
    logic               m1_use_addend;
    logic               m1_first;
    logic               m1_last;
    logic               m1_single;
    logic               m1_real;
    logic               m1_select;
    logic [TAG_BITS-1:0] m1_tag;

    logic signed [10:0] product_exp;
    assign product_exp = 11'(a_exp) + 11'(b_exp);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m1_valid <= 1'b0;
        end else begin
            m1_valid <= issue_valid;
        end
    end

    always_ff @(posedge clk) begin
        m1_rr <= a_real * b_real;
        m1_ii <= a_imag * b_imag;
        m1_ri <= a_real * b_imag;
        m1_ir <= a_imag * b_real;
        m1_conj <= conj_a;
        m1_negate <= negate;
        m1_use_addend <= has_addend & first & ~single;
        m1_first <= first;
        m1_last <= last;
        m1_single <= single;
        m1_real <= real_part;
        m1_select <= acc_select;
        m1_tag <= tag_in;

        // a single product is taken exactly at its own exponent
        if (single) begin
            m1_product_shift <= '0;
            m1_result_exp <= 12'(product_exp) + exp_adjust;
        end else begin
            m1_product_shift <= 13'(product_exp) - 13'(acc_exp);
            m1_result_exp <= acc_exp + exp_adjust;
        end
        m1_addend_shift <= 13'(c_exp) - 13'(acc_exp);

        // conjugate the addend before alignment, so truncation sees the negated value
        m1_c_real <= 21'(c_real);
        m1_c_imag <= conj_c ? -21'(c_imag) : 21'(c_imag);
    end

    // Stage 2: combine and align
    logic signed [40:0] product_real;
    logic signed [40:0] product_imag;
    logic signed [40:0] sum_real;
    logic signed [40:0] sum_imag;

    always_comb begin
        if (m1_conj) begin
            sum_real = 41'(m1_rr) + 41'(m1_ii);
            sum_imag = 41'(m1_ri) - 41'(m1_ir);
        end else begin
            sum_real = 41'(m1_rr) - 41'(m1_ii);
            sum_imag = 41'(m1_ri) + 41'(m1_ir);
        end
        product_real = m1_negate ? -sum_real : sum_real;
        product_imag = m1_negate ? -sum_imag : sum_imag;
    end

    function automatic logic signed [INPUT_BITS:0] align_product(input logic signed [40:0] value,
                                                                 input logic signed [12:0] shift);
        logic signed [INPUT_BITS+PRODUCT_SHIFT_MAX:0] placed;
        logic [6:0] right;
        if (shift > 13'(PRODUCT_SHIFT_MAX)) begin
            if (value == '0) begin
                align_product = '0;
            end else if (value[40]) begin
                align_product = {1'b1, {INPUT_BITS{1'b0}}};
            end else begin
                align_product = {1'b0, {INPUT_BITS{1'b1}}};
            end
        end else begin
            // place the value at the largest left shift, then shift right
            placed = (INPUT_BITS + PRODUCT_SHIFT_MAX + 1)'(value) <<< PRODUCT_SHIFT_MAX;
            if (shift < -13'sd60) begin
                right = 7'd74;
            end else begin
                right = 7'(13'(PRODUCT_SHIFT_MAX) - shift);
            end
            align_product = (INPUT_BITS + 1)'(placed >>> right);
        end
    endfunction

    function automatic logic signed [INPUT_BITS:0] align_addend(input logic signed [20:0] value,
                                                                input logic signed [12:0] shift);
        logic signed [INPUT_BITS+ADDEND_SHIFT_MAX:0] placed;
        logic [6:0] right;
        if (shift > 13'(ADDEND_SHIFT_MAX)) begin
            if (value == '0) begin
                align_addend = '0;
            end else if (value[20]) begin
                align_addend = {1'b1, {INPUT_BITS{1'b0}}};
            end else begin
                align_addend = {1'b0, {INPUT_BITS{1'b1}}};
            end
        end else begin
            placed = (INPUT_BITS + ADDEND_SHIFT_MAX + 1)'(value) <<< ADDEND_SHIFT_MAX;
            if (shift < -13'sd60) begin
                right = 7'd94;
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

    // Stage 3: accumulate, one accumulator for each cell copy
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

    always_ff @(posedge clk) begin
        if (m2_valid && !m2_single) begin
            acc_real[m2_select] <= next_real;
            acc_imag[m2_select] <= next_imag;
        end
        a3_real <= next_real;
        a3_imag <= m2_real ? '0 : next_imag;
        a3_exp <= m2_result_exp;
        a3_tag <= m2_tag;
    end

    // Stage 4: magnitude bits
    function automatic logic [5:0] magnitude_bits(input logic signed [ACC_BITS-1:0] value);
        logic [ACC_BITS-2:0] folded;
        folded = value[ACC_BITS-2:0] ^ {(ACC_BITS-1){value[ACC_BITS-1]}};
        magnitude_bits = '0;
        for (int bit_index = 0; bit_index < ACC_BITS - 1; bit_index++) begin
            if (folded[bit_index]) begin
                magnitude_bits = 6'(bit_index + 1);
            end
        end
    endfunction

    logic signed [ACC_BITS-1:0] n1_real;
    logic signed [ACC_BITS-1:0] n1_imag;
    logic signed [11:0]         n1_exp;
    logic [5:0]                 n1_length;
    logic                       n1_valid;
    logic [TAG_BITS-1:0]        n1_tag;
    logic [5:0]                 length_real;
    logic [5:0]                 length_imag;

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

    // Stage 5: normalize to a cfloat
    // One right shift of the value placed 19 bits up serves both directions. Each part then fits
    // 20 bits, so its low 20 bits alone tell zero and sign.
    logic signed [19:0]         part_real;
    logic signed [19:0]         part_imag;
    logic signed [11:0]         normal_exp;
    logic signed [19:0]         out_real;
    logic signed [19:0]         out_imag;
    logic [7:0]                 out_exp;

    always_comb begin
        part_real = 20'(((ACC_BITS + 19)'(n1_real) <<< 19) >>> n1_length);
        part_imag = 20'(((ACC_BITS + 19)'(n1_imag) <<< 19) >>> n1_length);
        normal_exp = n1_exp + 12'(n1_length) - 12'sd19;

        if (n1_length == '0 || normal_exp < -12'sd128) begin
            out_real = '0;
            out_imag = '0;
            out_exp = 8'h80;
        end else if (normal_exp > 12'sd127) begin
            out_real = (part_real == '0) ? '0 : (part_real[19] ? 20'h80000 : 20'h7ffff);
            out_imag = (part_imag == '0) ? '0 : (part_imag[19] ? 20'h80000 : 20'h7ffff);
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
