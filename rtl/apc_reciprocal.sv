// Pivot reciprocal

module apc_reciprocal #(
    parameter int TAG_BITS = 4
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                test_enable,

    input  logic                pivot_valid,
    input  logic [19:0]         pivot_mantissa,
    input  logic [7:0]          pivot_exp,
    input  logic [TAG_BITS-1:0] pivot_tag,

    output logic                recip_valid,
    output logic [47:0]         recip_value,
    output logic                recip_zero,
    output logic [TAG_BITS-1:0] recip_tag
);

    // floor(2^37 / m) in ten radix-4 steps, from the remainder 2^17.
    // Two units take the pivots in turn and step in place. The schedules keep at most two pivots within
    // any ten cycles, so a pivot always finds a unit that is free or gives its result in that cycle.
    localparam int STEPS = 10;
    localparam int UNITS = 2;

    // 3m is formed once at the input, to keep an adder off every step
    function automatic logic [22:0] step_remainder(input logic [20:0] previous, input logic [18:0] m,
                                                   input logic [20:0] m3);
        logic [22:0] widened;
        logic [22:0] one;
        logic [22:0] two;
        logic [22:0] three;
        widened = {previous, 2'b00};
        one = 23'(m);
        two = 23'(m) << 1;
        three = 23'(m3);
        if (widened >= three) begin
            step_remainder = {2'd3, 21'(widened - three)};
        end else if (widened >= two) begin
            step_remainder = {2'd2, 21'(widened - two)};
        end else if (widened >= one) begin
            step_remainder = {2'd1, 21'(widened - one)};
        end else begin
            step_remainder = {2'd0, widened[20:0]};
        end
    endfunction

    logic                busy [UNITS];
    logic [3:0]          count [UNITS];
    logic                finishing [UNITS];
    logic                free [UNITS];
    logic                take [UNITS];
    logic [20:0]         remainder [UNITS];
    logic [17:0]         quotient [UNITS];
    logic [18:0]         divisor [UNITS];
    logic [20:0]         triple [UNITS];
    logic signed [8:0]   exponent [UNITS];
    logic                zero [UNITS];
    logic [TAG_BITS-1:0] tag [UNITS];
    logic [22:0]         next [UNITS];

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
        logic [20:0]         unit_remainder;
        logic [17:0]         unit_quotient;
        logic [18:0]         unit_divisor;
        logic [20:0]         unit_triple;
        logic signed [8:0]   unit_exponent;
        logic                unit_zero;
        logic [TAG_BITS-1:0] unit_tag;

        assign step = busy[unit] && !finishing[unit];
        assign next[unit] = step_remainder(remainder[unit], divisor[unit], triple[unit]);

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
                unit_remainder <= 21'h20000;
                unit_quotient <= '0;
                unit_divisor <= pivot_mantissa[18:0];
                unit_triple <= 21'(pivot_mantissa[18:0]) + (21'(pivot_mantissa[18:0]) << 1);
                unit_exponent <= 9'(signed'(pivot_exp));
                unit_zero <= pivot_mantissa[19] | (pivot_mantissa == '0);
                unit_tag <= pivot_tag;
            end else begin
                unit_count <= unit_count + 4'd1;
                unit_remainder <= next[unit][20:0];
                unit_quotient <= {unit_quotient[15:0], next[unit][22:21]};
            end
        end

        assign count[unit] = unit_count;
        assign remainder[unit] = unit_remainder;
        assign quotient[unit] = unit_quotient;
        assign divisor[unit] = unit_divisor;
        assign triple[unit] = unit_triple;
        assign exponent[unit] = unit_exponent;
        assign zero[unit] = unit_zero;
        assign tag[unit] = unit_tag;
    end

    // Last step and normalization of the finishing unit
    // the remainder of the last step is not needed
    logic                result_unit;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [22:0]         last_step;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [19:0]         result_quotient;
    logic signed [10:0]  result_exp;
    logic [19:0]         result_mantissa;

    assign result_unit = finishing[1];
    assign last_step = next[result_unit];
    assign result_quotient = {quotient[result_unit], last_step[22:21]};

    always_comb begin
        if (result_quotient[19]) begin
            result_mantissa = {1'b0, result_quotient[19:1]};
            result_exp = -11'sd36 - 11'(exponent[result_unit]);
        end else begin
            result_mantissa = result_quotient;
            result_exp = -11'sd37 - 11'(exponent[result_unit]);
        end

        if (zero[result_unit]) begin
            recip_value = {8'h7f, 20'h00000, 20'h7ffff};
        end else if (result_exp < -11'sd128) begin
            recip_value = {8'h80, 20'h00000, 20'h00000};
        end else begin
            recip_value = {result_exp[7:0], 20'h00000, result_mantissa};
        end
    end

    assign recip_valid = finishing[0] | finishing[1];
    assign recip_zero = zero[result_unit];
    assign recip_tag = tag[result_unit];

endmodule
