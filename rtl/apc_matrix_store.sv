// Solver matrix store

module apc_matrix_store
    import apc_solver_schedule_pkg::*;
#(
    parameter int SOLVER_MACS = 2
) (
    input  logic        clk,
    input  logic        rst_n,

    // columns from the builder
    input  logic        col_init,
    input  logic [47:0] col_noise,
    input  logic        col_valid,
    input  logic [383:0] col_entry,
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
    input  logic        read_copy [2],
    input  logic [6:0]  read_a [2],
    input  logic [6:0]  read_b [2],
    input  logic [6:0]  read_c [2],
    input  logic [255:0] wave,
    input  logic        matched_select [2],
    input  logic [49:0] matched_a [2],
    input  logic [49:0] matched_b [2],
    output logic [49:0] operand_a [2],
    output logic [49:0] operand_b [2],
    output logic [49:0] operand_c [2],

    // pivot read for the reciprocal
    input  logic        pivot_copy,
    input  logic [2:0]  pivot_index,
    output logic [19:0] pivot_mantissa,
    output logic [7:0]  pivot_exp,

    // results
    input  logic        write_valid [3],
    input  logic        write_copy [3],
    input  logic [6:0]  write_slot [3],
    input  logic [47:0] write_value [3],

    // per copy values for the accumulator exponents
    output logic [63:0] copy_diag_exp [2],
    output logic [9:0]  copy_noise_exp [2],
    output logic [7:0]  copy_offset [2],
    output logic [9:0]  copy_cell [2]
);

    localparam int ENTRIES = 36;
    localparam int DIAG_BASE = 28;
    localparam int V_BASE = 36;
    localparam int R_BASE = 43;
    localparam int Z_BASE = 51;
    localparam int U_BASE = 59;

    function automatic int entry_index(input int column, input int row);
        return column * (column + 1) / 2 + row;
    endfunction

    function automatic int m_slot(input int row, input int column);
        return row * (row - 1) / 2 + column;
    endfunction

    // A 16-bit sample as an exact normalized cfloat
    function automatic logic [47:0] sample_cfloat(input logic [31:0] word);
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
        shift = 19 - length;
        if (real_part == '0 && imag_part == '0) begin
            sample_cfloat = {8'h80, 40'h0};
        end else begin
            sample_cfloat = {8'(-shift), 20'(20'(imag_part) <<< shift), 20'(20'(real_part) <<< shift)};
        end
    endfunction

    // Builder copy: upper triangle, entry (row, column) at entry_index(column, row)
    logic [47:0] builder [ENTRIES];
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
                    builder[entry_index(column, row)] <= (row == column) ? col_noise : {8'h80, 40'h0};
                end
            end
            builder_noise_exp <= col_noise[47:40];
        end else if (column_take) begin
            for (int column = 0; column < 7; column++) begin
                for (int row = 0; row <= column; row++) begin
                    builder[entry_index(column, row)] <= builder[entry_index(column + 1, row + 1)];
                end
            end
            for (int row = 0; row < 8; row++) begin
                builder[entry_index(7, row)] <= col_entry[48*row +: 48];
            end
            builder_rho <= col_rho;
            builder_cell <= col_cell[9:0];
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
            max_first[group] <= larger(larger(builder[4*group][47:40], builder[4*group+1][47:40]),
                                       larger(builder[4*group+2][47:40], builder[4*group+3][47:40]));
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

    function automatic logic [8:0] normal_exponent(input logic [47:0] entry, input logic signed [7:0] offset);
        logic signed [8:0] exponent;
        exponent = 9'(signed'(entry[47:40])) - 9'(offset);
        if (entry[39:0] == '0 || exponent < -9'sd128) begin
            normal_exponent = {1'b0, 8'h80};
        end else begin
            normal_exponent = {1'b1, exponent[7:0]};
        end
    endfunction

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            {normal_keep[entry], normal_exp[entry]} <= normal_exponent(builder[entry], builder_max);
        end
    end

    function automatic logic [47:0] normal_entry(input logic [39:0] mantissas, input logic [7:0] exponent,
                                                 input logic keep);
        return {exponent, keep ? mantissas : 40'h0};
    endfunction

    // Take the waveform sample converted and the cell's samples raw, a cycle ahead of the hand-off
    logic [47:0] converted_wave;
    logic [31:0] held_sample [8];

    always_ff @(posedge clk) begin
        converted_wave <= sample_cfloat(wave_first);
        for (int tap = 0; tap < 8; tap++) begin
            held_sample[tap] <= handoff_samples[32*tap +: 32];
        end
    end

    // Hand-off values of each slot
    logic [47:0] load_value [SLOTS];
    logic        loaded [SLOTS];

    for (genvar index = 0; index < SLOTS; index++) begin : g_load
        if (index < DIAG_BASE) begin : g_entry
            localparam int ROW = (index < 1) ? 1 : (index < 3) ? 2 : (index < 6) ? 3 : (index < 10) ? 4 :
                                 (index < 15) ? 5 : (index < 21) ? 6 : 7;
            localparam int ENTRY = entry_index(ROW, index - ROW * (ROW - 1) / 2);
            assign load_value[index] = normal_entry(builder[ENTRY][39:0], normal_exp[ENTRY], normal_keep[ENTRY]);
            assign loaded[index] = 1'b1;
        end else if (index < V_BASE) begin : g_diag
            localparam int ENTRY = entry_index(index - DIAG_BASE, index - DIAG_BASE);
            assign load_value[index] = normal_entry(builder[ENTRY][39:0], normal_exp[ENTRY], normal_keep[ENTRY]);
            assign loaded[index] = 1'b1;
        end else if (index == V_BASE) begin : g_first_unscaled
            localparam int ENTRY = entry_index(1, 0);
            assign load_value[index] = normal_entry(builder[ENTRY][39:0], normal_exp[ENTRY], normal_keep[ENTRY]);
            assign loaded[index] = 1'b1;
        end else if (index == Z_BASE) begin : g_first_wave
            assign load_value[index] = converted_wave;
            assign loaded[index] = 1'b1;
        end else if (index >= U_BASE) begin : g_sample
            assign load_value[index] = sample_cfloat(held_sample[index - U_BASE]);
            assign loaded[index] = 1'b1;
        end else begin : g_work
            assign load_value[index] = '0;
            assign loaded[index] = 1'b0;
        end
    end

    // Decode the write ports once for both copies
    localparam logic [1:0][SLOTS-1:0] WRITES = (SOLVER_MACS == 1) ? WRITES_MACS1 : WRITES_MACS2;

    logic [SLOTS-1:0] write_hit [2][3];

    always_comb begin
        for (int copy = 0; copy < 2; copy++) begin
            for (int port = 0; port < 3; port++) begin
                for (int index = 0; index < SLOTS; index++) begin
                    write_hit[copy][port][index] = write_valid[port] && write_copy[port] == 1'(copy)
                                                   && write_slot[port] == 7'(index);
                end
            end
        end
    end

    // Cell copies
    // A MAC port is wired only to the slots that its program writes, and the reciprocal only to R.
    // The schedule never lets two writes meet on one slot, so the ports are merged by OR.
    logic [47:0] slot [2][SLOTS];
    logic [19:0] copy_rho [2];

    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
        logic load;
        assign load = handoff & (handoff_copy == 1'(copy));

        for (genvar index = 0; index < SLOTS; index++) begin : g_slot
            if (index >= R_BASE && index < Z_BASE) begin : g_reciprocal
                logic [7:0]  exponent;
                logic [19:0] mantissa;

                always_ff @(posedge clk) begin
                    if (write_hit[copy][2][index]) begin
                        exponent <= write_value[2][47:40];
                        mantissa <= write_value[2][19:0];
                    end
                end

                assign slot[copy][index] = {exponent, 20'h0, mantissa};
            end else begin : g_value
                localparam bit REAL_SLOT = index >= DIAG_BASE && index < V_BASE;
                localparam logic [47:0] KEPT = REAL_SLOT ? {8'hff, 20'h0, 20'hfffff} : '1;

                logic        written;
                logic [47:0] merged;
                logic [47:0] value;

                always_comb begin
                    written = 1'b0;
                    merged = '0;
                    for (int mac = 0; mac < 2; mac++) begin
                        if (WRITES[mac][index] && write_hit[copy][mac][index]) begin
                            written = 1'b1;
                            merged = merged | (write_value[mac] & KEPT);
                        end
                    end
                end

                always_ff @(posedge clk) begin
                    if (load && loaded[index]) begin
                        value <= load_value[index];
                    end else if (written) begin
                        value <= merged;
                    end
                end

                assign slot[copy][index] = value;
            end
        end

        always_ff @(posedge clk) begin
            if (load) begin
                copy_rho[copy] <= builder_rho;
                copy_offset[copy] <= builder_max;
                copy_noise_exp[copy] <= 10'(signed'(builder_noise_exp)) + 10'sd18 - 10'(builder_max);
                copy_cell[copy] <= builder_cell;
                for (int diag = 0; diag < 8; diag++) begin
                    copy_diag_exp[copy][8*diag +: 8] <= normal_exp[entry_index(diag, diag)];
                end
            end
        end
    end

    // Operand selection
    // Level 1 picks the copy and the source together, from the sources that the program reads on that
    // MAC and port. Level 2 takes the matched-filter operands in their place.
    localparam logic [1:0][2:0][SOURCES-1:0] READS = (SOLVER_MACS == 1) ? READS_MACS1 : READS_MACS2;

    function automatic logic [49:0] widen(input logic [47:0] entry);
        return {{2{entry[47]}}, entry};
    endfunction

    function automatic logic [49:0] select_source(input logic [6:0] code, input logic copy,
                                                  input logic [SOURCES-1:0] allowed,
                                                  input logic [47:0] slots [2][SLOTS], input logic [19:0] rho [2],
                                                  input logic [255:0] wave_words);
        logic [49:0] chosen;
        chosen = '0;
        for (int side = 0; side < 2; side++) begin
            for (int index = 0; index < SLOTS; index++) begin
                if (allowed[index] && code == 7'(index) && copy == 1'(side)) begin
                    chosen = chosen | widen(slots[side][index]);
                end
            end
            if (allowed[RHO_SOURCE] && code == 7'(RHO_SOURCE) && copy == 1'(side)) begin
                chosen = chosen | {rho[side][19:10], 20'h0, 10'h0, rho[side][9:0]};
            end
        end
        for (int tap = 0; tap < 8; tap++) begin
            if (allowed[WAVE_SOURCE + tap] && code == 7'(WAVE_SOURCE + tap)) begin
                chosen = chosen | {10'h0, {{4{wave_words[32*tap+31]}}, wave_words[32*tap+16 +: 16]},
                                          {{4{wave_words[32*tap+15]}}, wave_words[32*tap +: 16]}};
            end
        end
        return chosen;
    endfunction

    for (genvar mac = 0; mac < 2; mac++) begin : g_read
        logic [49:0] level_a;
        logic [49:0] level_b;
        logic [49:0] level_c;

        always_ff @(posedge clk) begin
            level_a <= select_source(read_a[mac], read_copy[mac], READS[mac][0], slot, copy_rho, wave);
            level_b <= select_source(read_b[mac], read_copy[mac], READS[mac][1], slot, copy_rho, wave);
            level_c <= select_source(read_c[mac], read_copy[mac], READS[mac][2], slot, copy_rho, wave);
            operand_a[mac] <= matched_select[mac] ? matched_a[mac] : level_a;
            operand_b[mac] <= matched_select[mac] ? matched_b[mac] : level_b;
            operand_c[mac] <= level_c;
        end
    end

    // Pivot read
    always_comb begin
        pivot_mantissa = slot[pivot_copy][DIAG_BASE + 32'(pivot_index)][19:0];
        pivot_exp = slot[pivot_copy][DIAG_BASE + 32'(pivot_index)][47:40];
    end

endmodule
