// Solver matrix store

module apc_matrix_store
    import apc_numerics_pkg::*;
    import apc_solver_schedule_pkg::*;
#(
    parameter int SOLVER_MACS = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // columns from the builder
    input  logic        col_init,
    input  logic [CF_BITS-1:0] col_noise,
    input  logic        col_valid,
    input  logic [8*CF_BITS-1:0] col_entry,
    input  logic [19:0] col_rho,
    // bit 10 is never set for a cell of a pulse, which has at most 1,024 cells
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] col_cell,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        col_ready,

    // hand-off to a cell copy
    output logic        matrix_ready,
    output logic [9:0]  matrix_cell,
    input  logic        handoff,
    input  logic        handoff_copy,
    input  logic [255:0] handoff_samples,
    input  logic [31:0] wave_first,

    // operand reads, two registered levels for each MAC
    input  logic [6:0]  read_a [2],
    input  logic [6:0]  read_b [2],
    input  logic [6:0]  read_c [2],
    input  logic [255:0] wave,
    input  logic        matched_select [2],
    input  logic [OPERAND_BITS-1:0] matched_a [2],
    input  logic [OPERAND_BITS-1:0] matched_b [2],
    output logic [OPERAND_BITS-1:0] operand_a [2],
    output logic [OPERAND_BITS-1:0] operand_b [2],
    output logic [OPERAND_BITS-1:0] operand_c [2],

    // pivot read for the reciprocal
    input  logic [6:0]  pivot_register,
    output logic [CF_MANT-1:0] pivot_mantissa,
    output logic [7:0]  pivot_exp,

    // results from MAC 0, MAC 1 and the reciprocal
    input  logic        write_valid [3],
    input  logic [6:0]  write_register [3],
    input  logic [CF_BITS-1:0] write_value [3],

    // per copy values for the accumulator exponents
    output logic [63:0] copy_diag_exp [2],
    output logic [9:0]  copy_noise_exp [2],
    output logic [7:0]  copy_offset [2]
);

    localparam int ENTRIES = 36;
    localparam int LOAD_CODES = SAMPLE_LOAD + 8;
    localparam int EXP_TOP = CF_BITS - 1;
    localparam int MANT_BITS = 2 * CF_MANT;
    localparam logic [CF_BITS-1:0] ZERO_ENTRY = {8'h80, MANT_BITS'(0)};

    function automatic int entry_index(input int column, input int row);
        return column * (column + 1) / 2 + row;
    endfunction

    function automatic bit diagonal(input int entry);
        bit found;
        found = 1'b0;
        for (int index = 0; index < 8; index++) begin
            if (entry == entry_index(index, index)) begin
                found = 1'b1;
            end
        end
        return found;
    endfunction

    // A 16-bit sample as an exact normalized cfloat
    function automatic logic [CF_BITS-1:0] sample_cfloat(input logic [31:0] word);
        logic signed [15:0] real_part;
        logic signed [15:0] imag_part;
        logic [14:0] folded;
        int length;
        int shift;
        real_part = word[15:0];
        imag_part = word[31:16];
        folded = (real_part[14:0] ^ {15{real_part[15]}}) | (imag_part[14:0] ^ {15{imag_part[15]}});
        length = 0;
        for (int bit_index = 0; bit_index < 15; bit_index++) begin
            if (folded[bit_index]) begin
                length = bit_index + 1;
            end
        end
        shift = CF_MAG - length;
        if (real_part == '0 && imag_part == '0) begin
            sample_cfloat = ZERO_ENTRY;
        end else begin
            sample_cfloat = {8'(-shift), CF_MANT'(CF_MANT'(imag_part) <<< shift), CF_MANT'(CF_MANT'(real_part) <<< shift)};
        end
    endfunction

    // Builder copy: upper triangle, entry (row, column) at entry_index(column, row)
    logic [CF_BITS-1:0] builder [ENTRIES];
    logic [19:0] builder_rho;
    logic [9:0]  builder_cell;
    logic [7:0]  builder_noise_exp;
    logic        builder_full;
    logic [2:0]  settle;
    logic        column_take;

    assign column_take = col_valid & col_ready;
    assign col_ready = ~builder_full;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            builder_full <= 1'b0;
            settle <= '0;
        end else if (col_init) begin
            builder_full <= 1'b0;
            settle <= '0;
        end else if (column_take) begin
            builder_full <= ~col_cell[11];
            settle <= '0;
        end else if (handoff) begin
            builder_full <= 1'b0;
        end else if (settle != 3'd4) begin
            settle <= settle + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (col_init) begin
            for (int column = 0; column < 8; column++) begin
                for (int row = 0; row <= column; row++) begin
                    builder[entry_index(column, row)] <= (row == column) ? col_noise : ZERO_ENTRY;
                end
            end
            builder_noise_exp <= col_noise[EXP_TOP -: 8];
        end else if (column_take) begin
            for (int column = 0; column < 7; column++) begin
                for (int row = 0; row <= column; row++) begin
                    builder[entry_index(column, row)] <= builder[entry_index(column + 1, row + 1)];
                end
            end
            for (int row = 0; row < 8; row++) begin
                builder[entry_index(7, row)] <= col_entry[CF_BITS*row +: CF_BITS];
            end
            builder_rho <= col_rho;
            builder_cell <= col_cell[9:0];
        end
    end

    // Diagonal entries are real, so their imaginary parts are never read
    // The builder always delivers them with Q = 0, and these bits then need no flops.
    logic [CF_BITS-1:0] builder_value [ENTRIES];

    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            builder_value[entry] = diagonal(entry) ? {builder[entry][EXP_TOP -: 8], CF_MANT'(0), builder[entry][CF_MANT-1:0]}
                                                   : builder[entry];
        end
    end

    // Largest exponent of the builder's copy, in three registered steps
    logic signed [7:0] max_first [9];
    logic signed [7:0] max_second [3];
    logic signed [7:0] builder_max;

    function automatic logic signed [7:0] larger(input logic signed [7:0] left, input logic signed [7:0] right);
        return (left > right) ? left : right;
    endfunction

    always_ff @(posedge clk) begin
        for (int group = 0; group < 9; group++) begin
            max_first[group] <= larger(larger(builder[4*group][EXP_TOP -: 8], builder[4*group+1][EXP_TOP -: 8]),
                                       larger(builder[4*group+2][EXP_TOP -: 8], builder[4*group+3][EXP_TOP -: 8]));
        end
        for (int group = 0; group < 3; group++) begin
            max_second[group] <= larger(larger(max_first[3*group], max_first[3*group+1]), max_first[3*group+2]);
        end
        builder_max <= larger(larger(max_second[0], max_second[1]), max_second[2]);
    end

    assign matrix_ready = builder_full & (settle == 3'd4);
    assign matrix_cell = builder_cell;

    // Normalize the builder's entries ahead of the hand-off
    // Only the exponent changes, or the entry becomes zero. Both are registered here, because
    // builder_max is final one cycle before matrix_ready and the hand-off comes a cycle later still.
    logic [7:0] normal_exp [ENTRIES];
    logic       normal_keep [ENTRIES];

    function automatic logic [8:0] normal_exponent(input logic [CF_BITS-1:0] entry, input logic signed [7:0] offset);
        logic signed [8:0] exponent;
        exponent = 9'(signed'(entry[EXP_TOP -: 8])) - 9'(offset);
        if (entry[MANT_BITS-1:0] == '0 || exponent < -9'sd128) begin
            normal_exponent = {1'b0, 8'h80};
        end else begin
            normal_exponent = {1'b1, exponent[7:0]};
        end
    endfunction

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            {normal_keep[entry], normal_exp[entry]} <= normal_exponent(builder_value[entry], builder_max);
        end
    end

    function automatic logic [CF_BITS-1:0] normal_entry(input logic [MANT_BITS-1:0] mantissas, input logic [7:0] exponent,
                                                        input logic keep);
        return {exponent, keep ? mantissas : MANT_BITS'(0)};
    endfunction

    // Take the waveform sample converted and the cell's samples raw, a cycle ahead of the hand-off
    // s_0 stays fixed through the pulse, so the MACs read it here as z_0 of every cell.
    logic [CF_BITS-1:0] converted_wave;
    logic [31:0] held_sample [8];

    always_ff @(posedge clk) begin
        converted_wave <= sample_cfloat(wave_first);
        for (int tap = 0; tap < 8; tap++) begin
            held_sample[tap] <= handoff_samples[32*tap +: 32];
        end
    end

    // Hand-off values by load code
    logic [CF_BITS-1:0] load_value [LOAD_CODES];

    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            load_value[entry] = normal_entry(builder_value[entry][MANT_BITS-1:0], normal_exp[entry], normal_keep[entry]);
        end
        for (int tap = 0; tap < 8; tap++) begin
            load_value[SAMPLE_LOAD + tap] = sample_cfloat(held_sample[tap]);
        end
    end

    // Register file of both cells in flight
    // Each register is wired to the loads and write ports that the allocation gives it, and the schedule
    // never lets two of them meet in one cycle. A register clocks only when one of them writes it.
    localparam logic [2:0][REGISTERS-1:0] WRITES = (SOLVER_MACS == 1) ? WRITES_MACS1 : WRITES_MACS2;
    localparam logic [REGISTERS-1:0] PIVOTS = (SOLVER_MACS == 1) ? PIVOTS_MACS1 : PIVOTS_MACS2;
    localparam logic [REGISTERS-1:0] REAL = (SOLVER_MACS == 1) ? REAL_MACS1 : REAL_MACS2;
    localparam logic [1:0][REGISTERS-1:0][7:0] LOADS = (SOLVER_MACS == 1) ? LOADS_MACS1 : LOADS_MACS2;

    logic [CF_BITS-1:0] register_value [REGISTERS];

    for (genvar index = 0; index < REGISTERS; index++) begin : g_register
        localparam logic [7:0] LOAD0 = LOADS[0][index];
        localparam logic [7:0] LOAD1 = LOADS[1][index];
        localparam bit USED = (LOAD0 != NO_LOAD) || (LOAD1 != NO_LOAD) || (WRITES[0][index] | WRITES[1][index] | WRITES[2][index]);
        localparam bit SHARED_LOAD = (LOAD0 == LOAD1);
        localparam int SOURCE_COUNT = int'(LOAD0 != NO_LOAD) + int'(LOAD1 != NO_LOAD && !SHARED_LOAD)
                                      + int'(WRITES[0][index]) + int'(WRITES[1][index]) + int'(WRITES[2][index]);

        if (USED) begin : g_used
            logic        take [5];
            logic [CF_BITS-1:0] offer [5];
            logic        enable;
            logic [CF_BITS-1:0] incoming;
            logic        register_clk;

            // loads for copy 0 and copy 1, then MAC 0, MAC 1 and the reciprocal
            assign take[0] = handoff && !handoff_copy && (LOAD0 != NO_LOAD);
            assign take[1] = handoff && handoff_copy && (LOAD1 != NO_LOAD);
            assign offer[0] = load_value[(LOAD0 == NO_LOAD) ? 0 : int'(LOAD0)];
            assign offer[1] = load_value[(LOAD1 == NO_LOAD) ? 0 : int'(LOAD1)];

            for (genvar port = 0; port < 3; port++) begin : g_port
                assign take[port + 2] = WRITES[port][index] && write_valid[port] && (write_register[port] == 7'(index));
                assign offer[port + 2] = write_value[port];
            end

            // a register with one source takes it without a multiplexer
            always_comb begin
                enable = 1'b0;
                incoming = '0;
                for (int source = 0; source < 5; source++) begin
                    enable = enable | take[source];
                end
                if (SOURCE_COUNT == 1) begin
                    if (LOAD0 != NO_LOAD) begin
                        incoming = offer[0];
                    end else if (LOAD1 != NO_LOAD) begin
                        incoming = offer[1];
                    end else begin
                        for (int port = 0; port < 3; port++) begin
                            if (WRITES[port][index]) begin
                                incoming = offer[port + 2];
                            end
                        end
                    end
                end else if (SHARED_LOAD && LOAD0 != NO_LOAD) begin
                    incoming = {CF_BITS{take[0] | take[1]}} & offer[0];
                    for (int port = 0; port < 3; port++) begin
                        incoming = incoming | ({CF_BITS{take[port + 2]}} & offer[port + 2]);
                    end
                end else begin
                    for (int source = 0; source < 5; source++) begin
                        incoming = incoming | ({CF_BITS{take[source]}} & offer[source]);
                    end
                end
            end

            apc_clock_gate u_gate (
                .clk         (clk),
                .enable      (enable),
                .test_enable (test_enable),
                .gated_clk   (register_clk)
            );

            // real registers keep the exponent and the real part
            if (REAL[index]) begin : g_real
                logic [7:0]  exponent;
                logic [CF_MANT-1:0] mantissa;

                always_ff @(posedge register_clk) begin
                    exponent <= incoming[EXP_TOP -: 8];
                    mantissa <= incoming[CF_MANT-1:0];
                end

                assign register_value[index] = {exponent, CF_MANT'(0), mantissa};
            end else begin : g_complex
                logic [CF_BITS-1:0] value;

                always_ff @(posedge register_clk) begin
                    value <= incoming;
                end

                assign register_value[index] = value;
            end
        end else begin : g_unused
            assign register_value[index] = '0;
        end
    end

    // Per copy values, taken at the hand-off
    logic [19:0] copy_rho [2];

    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
        logic load;
        logic copy_clk;

        assign load = handoff & (handoff_copy == 1'(copy));

        apc_clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (test_enable),
            .gated_clk   (copy_clk)
        );

        logic [19:0] rho;
        logic [7:0]  offset;
        logic [9:0]  noise_exp;
        logic [63:0] diag_exp;

        always_ff @(posedge copy_clk) begin
            rho <= builder_rho;
            offset <= builder_max;
            noise_exp <= 10'(signed'(builder_noise_exp)) + 10'(CF_MAG - 1) - 10'(builder_max);
            for (int diag = 0; diag < 8; diag++) begin
                diag_exp[8*diag +: 8] <= normal_exp[entry_index(diag, diag)];
            end
        end

        assign copy_rho[copy] = rho;
        assign copy_offset[copy] = offset;
        assign copy_noise_exp[copy] = noise_exp;
        assign copy_diag_exp[copy] = diag_exp;
    end

    // Waveform addends s_1 to s_7
    // A raw 16-bit sample would need a left shift past the aligner's addend limit, so each sample sits at the
    // top of its mantissa, with the exponent that keeps its value.
    localparam int WAVE_PAD = CF_MANT - 16;
    localparam logic [9:0] WAVE_EXP = -10'(WAVE_PAD);

    // Operand selection
    // Level 1 picks the source, from the sources that the program reads on that MAC and port, or takes the
    // matched-filter operands in their place. Level 2 only registers it for the multipliers.
    localparam logic [1:0][2:0][SOURCES-1:0] READS = (SOLVER_MACS == 1) ? READS_MACS1 : READS_MACS2;

    function automatic logic [OPERAND_BITS-1:0] widen(input logic [CF_BITS-1:0] entry);
        return {{2{entry[EXP_TOP]}}, entry};
    endfunction

    function automatic logic [OPERAND_BITS-1:0] select_source(input logic [6:0] code, input logic [SOURCES-1:0] allowed,
                                                            input logic [CF_BITS-1:0] registers [REGISTERS],
                                                            input logic [19:0] rho [2], input logic [255:0] wave_words,
                                                            input logic [CF_BITS-1:0] first_wave);
        logic [OPERAND_BITS-1:0] chosen;
        chosen = '0;
        for (int index = 0; index < REGISTERS; index++) begin
            if (allowed[index] && code == 7'(index)) begin
                chosen = chosen | widen(registers[index]);
            end
        end
        for (int tap = 0; tap < 8; tap++) begin
            if (allowed[WAVE_SOURCE + tap] && code == 7'(WAVE_SOURCE + tap)) begin
                chosen = chosen | {WAVE_EXP, wave_words[32*tap+16 +: 16], WAVE_PAD'(0), wave_words[32*tap +: 16], WAVE_PAD'(0)};
            end
        end
        if (allowed[CONVERTED_SOURCE] && code == 7'(CONVERTED_SOURCE)) begin
            chosen = chosen | widen(first_wave);
        end
        for (int copy = 0; copy < 2; copy++) begin
            if (allowed[RHO_SOURCE + copy] && code == 7'(RHO_SOURCE + copy)) begin
                chosen = chosen | {rho[copy][19:10], CF_MANT'(0), (CF_MANT - 10)'(0), rho[copy][9:0]};
            end
        end
        return chosen;
    endfunction

    for (genvar mac = 0; mac < 2; mac++) begin : g_read
        logic [OPERAND_BITS-1:0] level_a;
        logic [OPERAND_BITS-1:0] level_b;
        logic [OPERAND_BITS-1:0] level_c;

        always_ff @(posedge clk) begin
            if (matched_select[mac]) begin
                level_a <= matched_a[mac];
                level_b <= matched_b[mac];
            end else begin
                level_a <= select_source(read_a[mac], READS[mac][0], register_value, copy_rho, wave, converted_wave);
                level_b <= select_source(read_b[mac], READS[mac][1], register_value, copy_rho, wave, converted_wave);
            end
            level_c <= select_source(read_c[mac], READS[mac][2], register_value, copy_rho, wave, converted_wave);
            operand_a[mac] <= level_a;
            operand_b[mac] <= level_b;
            operand_c[mac] <= level_c;
        end
    end

    // Pivot read
    always_comb begin
        pivot_mantissa = '0;
        pivot_exp = '0;
        for (int index = 0; index < REGISTERS; index++) begin
            if (PIVOTS[index] && pivot_register == 7'(index)) begin
                pivot_mantissa = pivot_mantissa | register_value[index][CF_MANT-1:0];
                pivot_exp = pivot_exp | register_value[index][EXP_TOP -: 8];
            end
        end
    end

endmodule
