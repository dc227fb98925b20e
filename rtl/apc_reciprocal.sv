// Pivot reciprocal

module apc_reciprocal #(
    parameter int TAG_BITS = 4
) (
    input  logic                clk,
    input  logic                rst_n,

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
    // Steps 1 to 9 are registered, and step 10 feeds the store directly.
    localparam int STEPS = 10;

    logic [20:0]         remainder [STEPS];
    logic [19:0]         quotient  [STEPS];
    logic [18:0]         divisor   [STEPS];
    logic [20:0]         triple    [STEPS];
    logic signed [8:0]   exponent  [STEPS];
    logic                zero      [STEPS];
    logic                valid     [STEPS];
    logic [TAG_BITS-1:0] tag       [STEPS];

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

    // Input register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid[0] <= 1'b0;
        end else begin
            valid[0] <= pivot_valid;
        end
    end

    always_ff @(posedge clk) begin
        remainder[0] <= 21'h20000;
        quotient[0] <= '0;
        divisor[0] <= pivot_mantissa[18:0];
        triple[0] <= 21'(pivot_mantissa[18:0]) + (21'(pivot_mantissa[18:0]) << 1);
        exponent[0] <= 9'(signed'(pivot_exp));
        zero[0] <= pivot_mantissa[19] | (pivot_mantissa == '0);
        tag[0] <= pivot_tag;
    end

    // Steps 1 to 9
    for (genvar stage = 1; stage < STEPS; stage++) begin : g_step
        logic [22:0] next;
        assign next = step_remainder(remainder[stage-1], divisor[stage-1], triple[stage-1]);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                valid[stage] <= 1'b0;
            end else begin
                valid[stage] <= valid[stage-1];
            end
        end

        always_ff @(posedge clk) begin
            remainder[stage] <= next[20:0];
            quotient[stage] <= {quotient[stage-1][17:0], next[22:21]};
            divisor[stage] <= divisor[stage-1];
            triple[stage] <= triple[stage-1];
            exponent[stage] <= exponent[stage-1];
            zero[stage] <= zero[stage-1];
            tag[stage] <= tag[stage-1];
        end
    end

    // Step 10 and normalization
    // the remainder of the last step is not needed
    /* verilator lint_off UNUSEDSIGNAL */
    logic [22:0]        last_step;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [19:0]        result_quotient;
    logic signed [10:0] result_exp;
    logic [19:0]        result_mantissa;

    assign last_step = step_remainder(remainder[STEPS-1], divisor[STEPS-1], triple[STEPS-1]);
    assign result_quotient = {quotient[STEPS-1][17:0], last_step[22:21]};

    always_comb begin
        if (result_quotient[19]) begin
            result_mantissa = {1'b0, result_quotient[19:1]};
            result_exp = -11'sd36 - 11'(exponent[STEPS-1]);
        end else begin
            result_mantissa = result_quotient;
            result_exp = -11'sd37 - 11'(exponent[STEPS-1]);
        end

        if (zero[STEPS-1]) begin
            recip_value = {8'h7f, 20'h00000, 20'h7ffff};
        end else if (result_exp < -11'sd128) begin
            recip_value = {8'h80, 20'h00000, 20'h00000};
        end else begin
            recip_value = {result_exp[7:0], 20'h00000, result_mantissa};
        end
    end

    assign recip_valid = valid[STEPS-1];
    assign recip_zero = zero[STEPS-1];
    assign recip_tag = tag[STEPS-1];

endmodule
