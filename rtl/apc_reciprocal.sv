// Pivot reciprocal

module apc_reciprocal
    import apc_numerics_pkg::*;
#(
    parameter int TAG_BITS = 4
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                test_enable,

    input  logic                pivot_valid,
    input  logic [CF_MANT-1:0]  pivot_mantissa,
    input  logic [7:0]          pivot_exp,
    input  logic [TAG_BITS-1:0] pivot_tag,

    output logic                recip_valid,
    output logic [CF_BITS-1:0]  recip_value,
    output logic                recip_zero,
    output logic [TAG_BITS-1:0] recip_tag
);

    // floor(2^(2 CF_MAG - 1) / m) in ten radix-8 steps (2^53 / m from the remainder 2^23 at 28 bits).
    // Radix 8 gives up to 30 quotient bits in the ten steps that the schedule allows for a reciprocal.
    // Two units take the pivots in turn and step in place. The schedules keep at most two pivots within
    // any ten cycles, so a pivot always finds a unit that is free or gives its result in that cycle.
    localparam int STEPS = 10;
    localparam int UNITS = 2;
    localparam int DIGIT_BITS = 3;
    localparam int NUMERATOR_BITS = 2 * CF_MAG - 1;
    localparam int START_BITS = NUMERATOR_BITS - DIGIT_BITS * STEPS;
    localparam int REMAINDER_BITS = CF_MAG;
    localparam int WIDE_BITS = REMAINDER_BITS + DIGIT_BITS;
    localparam int HELD_BITS = CF_MANT - DIGIT_BITS;

    // 3m, 5m and 7m are formed once at the input, to keep adders off every step
    typedef logic [7:1][WIDE_BITS-1:0] multiple_t;

    function automatic logic [WIDE_BITS+DIGIT_BITS-1:0] step_remainder(input logic [REMAINDER_BITS-1:0] previous,
                                                                       input multiple_t multiple);
        logic [WIDE_BITS-1:0] widened;
        widened = {previous, {DIGIT_BITS{1'b0}}};
        step_remainder = {DIGIT_BITS'(0), widened};
        for (int digit = 1; digit < 8; digit++) begin
            if (widened >= multiple[digit]) begin
                step_remainder = {DIGIT_BITS'(digit), WIDE_BITS'(widened - multiple[digit])};
            end
        end
    endfunction

    logic                busy [UNITS];
    logic [3:0]          count [UNITS];
    logic                finishing [UNITS];
    logic                free [UNITS];
    logic                take [UNITS];
    logic [REMAINDER_BITS-1:0] remainder [UNITS];
    logic [HELD_BITS-1:0] quotient [UNITS];
    multiple_t           multiple [UNITS];
    logic signed [8:0]   exponent [UNITS];
    logic                zero [UNITS];
    logic [TAG_BITS-1:0] tag [UNITS];
    logic [WIDE_BITS+DIGIT_BITS-1:0] next [UNITS];

    // Pick the first unit that is free or finishing
    always_comb begin
        for (int unit = 0; unit < UNITS; unit++) begin
            finishing[unit] = busy[unit] && count[unit] == 4'(STEPS - 1);
            free[unit] = !busy[unit] || finishing[unit];
        end
        take[0] = pivot_valid && free[0];
        take[1] = pivot_valid && !free[0] && free[1];
    end

    for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
        logic                step;
        logic                unit_clk;
        logic [3:0]          unit_count;
        logic [REMAINDER_BITS-1:0] unit_remainder;
        logic [HELD_BITS-1:0] unit_quotient;
        logic [CF_MAG-1:0]   unit_divisor;
        logic [WIDE_BITS-1:0] unit_triple;
        logic [WIDE_BITS-1:0] unit_five;
        logic [WIDE_BITS-1:0] unit_seven;
        logic signed [8:0]   unit_exponent;
        logic                unit_zero;
        logic [TAG_BITS-1:0] unit_tag;
        logic [CF_MAG-1:0]   divisor_in;

        assign step = busy[unit] && !finishing[unit];
        assign next[unit] = step_remainder(remainder[unit], multiple[unit]);
        assign divisor_in = pivot_mantissa[CF_MAG-1:0];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                busy[unit] <= 1'b0;
            end else if (take[unit]) begin
                busy[unit] <= 1'b1;
            end else if (finishing[unit]) begin
                busy[unit] <= 1'b0;
            end
        end

        apc_clock_gate u_gate (
            .clk         (clk),
            .enable      (take[unit] | step),
            .test_enable (test_enable),
            .gated_clk   (unit_clk)
        );

        always_ff @(posedge unit_clk) begin
            if (take[unit]) begin
                unit_count <= '0;
                unit_remainder <= REMAINDER_BITS'(1) << START_BITS;
                unit_quotient <= '0;
                unit_divisor <= divisor_in;
                unit_triple <= WIDE_BITS'(divisor_in) + (WIDE_BITS'(divisor_in) << 1);
                unit_five <= WIDE_BITS'(divisor_in) + (WIDE_BITS'(divisor_in) << 2);
                unit_seven <= (WIDE_BITS'(divisor_in) << 3) - WIDE_BITS'(divisor_in);
                unit_exponent <= 9'(signed'(pivot_exp));
                unit_zero <= pivot_mantissa[CF_MANT-1] | (pivot_mantissa == '0);
                unit_tag <= pivot_tag;
            end else begin
                unit_count <= unit_count + 4'd1;
                unit_remainder <= REMAINDER_BITS'(next[unit]);
                unit_quotient <= {unit_quotient[HELD_BITS-DIGIT_BITS-1:0], next[unit][WIDE_BITS +: DIGIT_BITS]};
            end
        end

        assign count[unit] = unit_count;
        assign remainder[unit] = unit_remainder;
        assign quotient[unit] = unit_quotient;
        assign multiple[unit][1] = WIDE_BITS'(unit_divisor);
        assign multiple[unit][2] = WIDE_BITS'(unit_divisor) << 1;
        assign multiple[unit][3] = unit_triple;
        assign multiple[unit][4] = WIDE_BITS'(unit_divisor) << 2;
        assign multiple[unit][5] = unit_five;
        assign multiple[unit][6] = unit_triple << 1;
        assign multiple[unit][7] = unit_seven;
        assign exponent[unit] = unit_exponent;
        assign zero[unit] = unit_zero;
        assign tag[unit] = unit_tag;
    end

    // Last step and normalization of the finishing unit
    // the remainder of the last step is not needed
    logic                result_unit;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WIDE_BITS+DIGIT_BITS-1:0] last_step;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [CF_MANT-1:0]  result_quotient;
    logic signed [10:0]  result_exp;
    logic [CF_MANT-1:0]  result_mantissa;

    assign result_unit = finishing[1];
    assign last_step = next[result_unit];
    assign result_quotient = {quotient[result_unit], last_step[WIDE_BITS +: DIGIT_BITS]};

    always_comb begin
        if (result_quotient[CF_MANT-1]) begin
            result_mantissa = {1'b0, result_quotient[CF_MANT-1:1]};
            result_exp = -11'(NUMERATOR_BITS - 1) - 11'(exponent[result_unit]);
        end else begin
            result_mantissa = result_quotient;
            result_exp = -11'(NUMERATOR_BITS) - 11'(exponent[result_unit]);
        end

        if (zero[result_unit]) begin
            recip_value = {8'h7f, CF_MANT'(0), 1'b0, {CF_MAG{1'b1}}};
        end else if (result_exp < -11'sd128) begin
            recip_value = {8'h80, CF_MANT'(0), CF_MANT'(0)};
        end else begin
            recip_value = {result_exp[7:0], CF_MANT'(0), result_mantissa};
        end
    end

    assign recip_valid = finishing[0] | finishing[1];
    assign recip_zero = zero[result_unit];
    assign recip_tag = tag[result_unit];

endmodule
