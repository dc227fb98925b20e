// Lane number formats

// Each unit takes only the constants it needs, hence the waiver.
/* verilator lint_off UNUSEDPARAM */
package apc_numerics_pkg;

    // cfloat: 8-bit exponent over two's complement I and Q mantissas
    localparam int CF_MANT = 28;
    localparam int CF_MAG = CF_MANT - 1;
    localparam int CF_EXP_BITS = 8;
    localparam int CF_BITS = 2 * CF_MANT + CF_EXP_BITS;

    // solver operand: the cfloat with its exponent widened to 10 bits
    localparam int OPERAND_BITS = CF_BITS + 2;

    // solver accumulator, grown one bit for one bit with the mantissa
    localparam int ACC_BITS = CF_MANT + 38;

    // power unit: the upper 12 bits of each mantissa are squared
    localparam int POWER_KEEP_BITS = 12;
    localparam int POWER_TRUNC = CF_MANT - POWER_KEEP_BITS;

endpackage
/* verilator lint_on UNUSEDPARAM */
