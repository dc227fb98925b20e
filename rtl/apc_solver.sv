// Lane solver

module apc_solver
    import apc_numerics_pkg::*;
    import apc_solver_schedule_pkg::*;
#(
    parameter int SOLVER_MACS = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,

    // pass control
    input  logic         pass_start,
    input  logic [1:0]   pass_kind,
    input  logic [10:0]  pass_cells,
    input  logic [255:0] wave,
    output logic         pass_done,

    // sample reads
    output logic         sample_rd,
    output logic [7:0]   sample_row,
    input  logic [127:0] sample_data,

    // columns from the builder
    input  logic         col_init,
    input  logic [CF_BITS-1:0] col_noise,
    input  logic         col_valid,
    input  logic [8*CF_BITS-1:0] col_entry,
    input  logic [19:0]  col_rho,
    input  logic [11:0]  col_cell,
    output logic         col_ready,

    // results
    output logic         x_valid,
    output logic [9:0]   x_cell,
    output logic [CF_BITS-1:0] x_value,
    input  logic         x_hold,
    output logic         zero_pivot
);

    localparam int PERIOD = (SOLVER_MACS == 1) ? PERIOD_MACS1 : PERIOD_MACS2;
    localparam int SINGLE_TAP = MATCHED_FRAME - 1;
    localparam int TAG_BITS = 10;

    // Accumulator exponents: a sum's bound less the fraction bits, where |s|^2 and |y|^2 stay below 2^34
    localparam int FRACTION_BITS = ACC_BITS - 8;
    localparam int VECTOR_BITS = 34;

    // Rule codes of the program
    localparam logic [2:0] RULE_FACTOR = 3'd1;
    localparam logic [2:0] RULE_SUBST = 3'd2;
    localparam logic [2:0] RULE_OUTPUT = 3'd3;
    localparam logic [2:0] RULE_RESULT = 3'd4;

    typedef struct packed {
        logic       valid;
        logic       older;
        logic [6:0] a;
        logic [6:0] b;
        logic [6:0] c;
        logic       has_addend;
        logic       conj_a;
        logic       conj_c;
        logic       negate;
        logic       first;
        logic       last;
        logic       single;
        logic       real_part;
        logic [2:0] rule;
        logic [2:0] rule_i;
        logic [2:0] rule_j;
        logic [6:0] dest;
        logic       result;
    } issue_t;

    typedef struct packed {
        logic       valid;
        logic       older;
        logic [6:0] pivot;
        logic [6:0] dest;
    } recip_t;

    // Pass state
    logic        active;
    logic        adaptive;
    logic [10:0] cells;
    logic [10:0] delivered;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            adaptive <= 1'b0;
            cells <= '0;
            delivered <= '0;
            pass_done <= 1'b0;
        end else begin
            pass_done <= 1'b0;
            if (pass_start) begin
                active <= 1'b1;
                adaptive <= (pass_kind != 2'd0);
                cells <= pass_cells;
                delivered <= '0;
            end else if (active && x_valid) begin
                delivered <= delivered + 11'd1;
                if (delivered + 11'd1 == cells) begin
                    active <= 1'b0;
                    pass_done <= 1'b1;
                end
            end
        end
    end

    // Sample window: rows base to base+3
    logic [127:0] window_row [4];
    logic [8:0]   window_base;
    logic [2:0]   rows_loaded;
    logic         window_ready;
    logic [2:0]   fetch_count;
    logic         window_shift;
    logic         fetch_pending [2];
    logic [1:0]   fetch_target [2];
    logic         fetch_zero [2];
    logic         fetch_now;
    logic [8:0]   fetch_row;

    assign window_ready = (rows_loaded == 3'd4);

    always_comb begin
        fetch_now = 1'b0;
        fetch_row = '0;
        if (active && fetch_count != 3'd4) begin
            fetch_now = 1'b1;
            fetch_row = 9'(fetch_count);
        end else if (window_shift) begin
            fetch_now = 1'b1;
            fetch_row = window_base + 9'd4;
        end
    end

    assign sample_rd = fetch_now & (fetch_row < 9'(cells[10:2]));
    assign sample_row = fetch_row[7:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_count <= 3'd4;
            rows_loaded <= '0;
            window_base <= '0;
            fetch_pending[0] <= 1'b0;
            fetch_pending[1] <= 1'b0;
        end else begin
            fetch_pending[0] <= fetch_now;
            fetch_pending[1] <= fetch_pending[0];
            if (pass_start) begin
                fetch_count <= '0;
                rows_loaded <= '0;
                window_base <= '0;
            end else begin
                if (fetch_now && fetch_count != 3'd4) begin
                    fetch_count <= fetch_count + 3'd1;
                end
                if (fetch_pending[1] && rows_loaded != 3'd4) begin
                    rows_loaded <= rows_loaded + 3'd1;
                end
                if (window_shift) begin
                    window_base <= window_base + 9'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        fetch_target[0] <= window_shift ? 2'd3 : fetch_count[1:0];
        fetch_target[1] <= fetch_target[0];
        fetch_zero[0] <= ~sample_rd;
        fetch_zero[1] <= fetch_zero[0];
        if (window_shift) begin
            window_row[0] <= window_row[1];
            window_row[1] <= window_row[2];
            window_row[2] <= window_row[3];
        end
        if (fetch_pending[1]) begin
            window_row[fetch_target[1]] <= fetch_zero[1] ? '0 : sample_data;
        end
    end

    function automatic logic [31:0] window_sample(input logic [127:0] rows [4], input logic [3:0] index);
        return rows[index[3:2]][32*index[1:0] +: 32];
    endfunction

    // Matrix store
    logic        matrix_ready;
    logic [9:0]  matrix_cell;
    logic        handoff;
    logic        toggle;
    logic [255:0] handoff_samples;
    logic        gate_test;
    logic [6:0]  read_a [2];
    logic [6:0]  read_b [2];
    logic [6:0]  read_c [2];
    logic [OPERAND_BITS-1:0] store_a [2];
    logic [OPERAND_BITS-1:0] store_b [2];
    logic [OPERAND_BITS-1:0] store_c [2];
    logic        pivot_copy;
    logic [6:0]  pivot_register;
    logic [CF_MANT-1:0] pivot_mantissa;
    logic [7:0]  pivot_exp;
    logic        write_valid [3];
    logic [6:0]  write_register [3];
    logic [CF_BITS-1:0] write_value [3];
    logic [63:0] copy_diag_exp [2];
    logic [9:0]  copy_noise_exp [2];
    logic [7:0]  copy_offset [2];
    logic        matched_select [2];
    logic [OPERAND_BITS-1:0] matched_a [2];
    logic [OPERAND_BITS-1:0] matched_b [2];

    // Open every clock gate in both test modes, so that scan reaches every flop
    // test_mode is high in shift and in capture, so scan_en is left off the gates. Synthesis built the
    // multipliers that scan_en also gates about 80 ps slower when it drove the clock gates too.
    assign gate_test = test_mode;

    apc_matrix_store #(
        .SOLVER_MACS (SOLVER_MACS)
    ) u_store (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (gate_test),
        .col_init        (col_init),
        .col_noise       (col_noise),
        .col_valid       (col_valid),
        .col_entry       (col_entry),
        .col_rho         (col_rho),
        .col_cell        (col_cell),
        .col_ready       (col_ready),
        .matrix_ready    (matrix_ready),
        .matrix_cell     (matrix_cell),
        .handoff         (handoff),
        .handoff_copy    (toggle),
        .handoff_samples (handoff_samples),
        .wave_first      (wave[31:0]),
        .read_a          (read_a),
        .read_b          (read_b),
        .read_c          (read_c),
        .wave            (wave),
        .matched_select  (matched_select),
        .matched_a       (matched_a),
        .matched_b       (matched_b),
        .operand_a       (store_a),
        .operand_b       (store_b),
        .operand_c       (store_c),
        .pivot_register  (pivot_register),
        .pivot_mantissa  (pivot_mantissa),
        .pivot_exp       (pivot_exp),
        .write_valid     (write_valid),
        .write_register  (write_register),
        .write_value     (write_value),
        .copy_diag_exp   (copy_diag_exp),
        .copy_noise_exp  (copy_noise_exp),
        .copy_offset     (copy_offset)
    );

    // Adaptive sequencing: a cell is handed off at phase 0 of each period
    logic [7:0]  phase;
    logic [7:0]  phase_next;
    logic [7:0]  phase_advance;
    logic [1:0]  live;
    logic [10:0] next_cell;
    logic        at_start;
    logic        idle;
    logic [2:0]  window_offset;
    logic        cell_ready;

    // Register the matrix and window conditions of the hand-off
    // The hand-off enable reaches the load multiplexers and clock gates of the register file, so only x_hold
    // and the phase stay combinational.
    // A condition that comes true is seen a cycle later, when the store also holds the cell's samples.
    // None goes false without a hand-off, col_init or pass_start, and these clear the register.
    always_ff @(posedge clk) begin
        if (!rst_n || pass_start || col_init) begin
            cell_ready <= 1'b0;
        end else begin
            cell_ready <= matrix_ready & window_ready & (next_cell < cells) & (matrix_cell == next_cell[9:0]) & ~handoff;
        end
    end

    assign at_start = active & adaptive & (phase == '0);
    assign handoff = at_start & cell_ready & ~x_hold;
    assign idle = at_start & ~handoff & ~live[~toggle];
    assign window_offset = 3'(next_cell[9:0] - {window_base[7:0], 2'b00});

    // Select the cell's samples from five window positions
    // The window moves on at the hand-off of cell 4r, so cell l > 0 lies one to four samples into it and
    // cell 0 at its start. Other offsets only occur away from a hand-off and give zero.
    always_comb begin
        for (int tap = 0; tap < 8; tap++) begin
            handoff_samples[32*tap +: 32] = '0;
            for (int offset = 0; offset < 5; offset++) begin
                if (window_offset == 3'(offset)) begin
                    handoff_samples[32*tap +: 32] = window_sample(window_row, 4'(offset + tap));
                end
            end
        end
    end

    always_comb begin
        if (!(active && adaptive) || idle) begin
            phase_next = '0;
        end else begin
            phase_next = phase_advance;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= '0;
            phase_advance <= 8'd1;
            toggle <= 1'b0;
            live <= '0;
            next_cell <= '0;
        end else if (pass_start) begin
            phase <= '0;
            phase_advance <= 8'd1;
            toggle <= 1'b0;
            live <= '0;
            next_cell <= '0;
        end else begin
            phase <= phase_next;
            phase_advance <= (phase_next == 8'(PERIOD - 1)) ? '0 : phase_next + 8'd1;
            if (at_start) begin
                live[toggle] <= handoff;
            end
            if (active && adaptive && phase == 8'(PERIOD - 1)) begin
                toggle <= ~toggle;
            end
            if (handoff) begin
                next_cell <= next_cell + 11'd1;
            end
        end
    end

    // Program for the next cycle. The table is read at the following phase, kept in its own register,
    // and at phase 0, so that the hand-off decision only selects between two words.
    // Register codes depend on the toggle, which changes only on the way to phase 0.
    logic [PROGRAM_BITS-1:0] advance_word [2];
    logic [PROGRAM_BITS-1:0] first_word [2];
    logic [RECIP_BITS-1:0] advance_recip;
    logic [RECIP_BITS-1:0] first_recip;
    logic        toggle_next;
    issue_t      record [2];
    recip_t      recip_record;

    assign toggle_next = !pass_start && (toggle ^ (active && adaptive && phase == 8'(PERIOD - 1)));

    apc_solver_program #(
        .SOLVER_MACS (SOLVER_MACS)
    ) u_program (
        .phase  (phase_advance),
        .toggle (toggle),
        .issue0 (advance_word[0]),
        .issue1 (advance_word[1]),
        .recip  (advance_recip)
    );

    apc_solver_program #(
        .SOLVER_MACS (SOLVER_MACS)
    ) u_program_first (
        .phase  (8'd0),
        .toggle (toggle_next),
        .issue0 (first_word[0]),
        .issue1 (first_word[1]),
        .recip  (first_recip)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            record[0] <= '0;
            record[1] <= '0;
            recip_record <= '0;
        end else if (phase_next == '0) begin
            record[0] <= first_word[0];
            record[1] <= first_word[1];
            recip_record <= first_recip;
        end else begin
            record[0] <= advance_word[0];
            record[1] <= advance_word[1];
            recip_record <= advance_recip;
        end
    end

    // Matched filter: frames of nine cycles on each MAC. Taps 0 to 7 issue one cell's sum,
    // and tap 8 scales the sum of the cell from the frame before by R_s.
    // MAC 0's first frame forms |s|^2, and no cell starts before it has issued.
    logic        matched;
    logic [10:0] matched_next;
    logic        power_issued;
    logic [3:0]  frame_tap [2];
    logic        frame_end [2];
    logic        burst_start [2];
    logic        burst_active [2];
    logic        burst_power [2];
    logic [9:0]  burst_cell [2];
    logic [2:0]  burst_tap [2];
    logic        frame_cell [2];
    logic        waiting [2];
    logic        single_issue [2];

    assign matched = active & ~adaptive;

    // Decide at the end of a frame whether the next one takes a cell. MAC 1's frame is offset,
    // so at most one MAC takes a cell in a cycle.
    always_comb begin
        for (int mac = 0; mac < 2; mac++) begin
            frame_end[mac] = (mac < SOLVER_MACS) && matched && (frame_tap[mac] == 4'(SINGLE_TAP));
            burst_start[mac] = frame_end[mac] && power_issued && window_ready && !x_hold && (matched_next < cells);
            single_issue[mac] = frame_end[mac] && waiting[mac];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || pass_start) begin
            matched_next <= '0;
            power_issued <= 1'b0;
            frame_tap[0] <= '0;
            frame_tap[1] <= 4'(MATCHED_FRAME - MATCHED_OFFSET);
            burst_active[0] <= rst_n && (pass_kind == 2'd0);
            burst_active[1] <= 1'b0;
            for (int mac = 0; mac < 2; mac++) begin
                frame_cell[mac] <= 1'b0;
                waiting[mac] <= 1'b0;
            end
        end else if (matched) begin
            if (burst_active[0] && burst_power[0] && burst_tap[0] == 3'd7) begin
                power_issued <= 1'b1;
            end
            if (burst_start[0] || burst_start[1]) begin
                matched_next <= matched_next + 11'd1;
            end
            for (int mac = 0; mac < 2; mac++) begin
                frame_tap[mac] <= frame_end[mac] ? '0 : frame_tap[mac] + 4'd1;
                if (burst_active[mac] && burst_tap[mac] == 3'd7) begin
                    burst_active[mac] <= 1'b0;
                end
                if (burst_start[mac]) begin
                    burst_active[mac] <= 1'b1;
                end
                if (frame_end[mac]) begin
                    waiting[mac] <= frame_cell[mac];
                    frame_cell[mac] <= burst_start[mac];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int mac = 0; mac < 2; mac++) begin
            if (pass_start) begin
                burst_power[mac] <= (mac == 0);
                burst_tap[mac] <= '0;
            end else if (burst_start[mac]) begin
                burst_power[mac] <= 1'b0;
                burst_cell[mac] <= matched_next[9:0];
                burst_tap[mac] <= '0;
            end else if (burst_active[mac]) begin
                burst_tap[mac] <= burst_tap[mac] + 3'd1;
            end
        end
    end

    // The window moves on when cell 4r (r > 0) starts, after that cycle's reads.
    logic matched_first_of_row;
    always_comb begin
        matched_first_of_row = 1'b0;
        for (int mac = 0; mac < 2; mac++) begin
            if (burst_active[mac] && !burst_power[mac] && burst_tap[mac] == '0 && burst_cell[mac][1:0] == 2'd0
                    && burst_cell[mac] != '0) begin
                matched_first_of_row = 1'b1;
            end
        end
    end

    assign window_shift = (handoff & (next_cell[1:0] == 2'd0) & (next_cell != '0)) | matched_first_of_row;

    // Matched-filter values: each MAC's latest sum, |s|^2 and R_s
    localparam int RESULT_BIT = 7;
    localparam int KIND_SUM = 8;
    localparam int KIND_POWER = 9;

    logic [CF_BITS-1:0] matched_sum [2];
    logic [CF_MANT-1:0] power_mantissa;
    logic [7:0]  power_exp;
    logic        power_ready;
    logic [CF_BITS-1:0] wave_recip;

    // Issue: level 1 of the store and the exponents of each copy
    logic        issue_valid [2];
    logic        issue_copy [2];
    logic        recip_valid_in;

    always_comb begin
        for (int mac = 0; mac < 2; mac++) begin
            issue_copy[mac] = record[mac].older ? ~toggle : toggle;
            issue_valid[mac] = (mac < SOLVER_MACS) && record[mac].valid && active && adaptive && live[issue_copy[mac]];
            read_a[mac] = record[mac].a;
            read_b[mac] = record[mac].b;
            read_c[mac] = record[mac].c;
        end
        pivot_copy = recip_record.older ? ~toggle : toggle;
        pivot_register = recip_record.pivot;
        recip_valid_in = (recip_record.valid & active & adaptive & live[pivot_copy]) | power_ready;
    end

    issue_t      stage1 [2];
    logic        stage1_valid [2];
    logic        stage1_copy [2];
    logic signed [7:0] stage1_exp_i [2];
    logic signed [7:0] stage1_exp_j [2];
    logic signed [9:0] stage1_noise [2];
    logic signed [7:0] stage1_offset [2];
    logic        stage1_matched [2];
    logic [1:0]  stage1_kind [2];

    function automatic logic [OPERAND_BITS-1:0] raw_sample(input logic [31:0] word);
        return {10'h0, CF_MANT'(signed'(word[31:16])), CF_MANT'(signed'(word[15:0]))};
    endfunction

    function automatic logic [OPERAND_BITS-1:0] widen(input logic [CF_BITS-1:0] value);
        return {{2{value[CF_BITS-1]}}, value};
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int mac = 0; mac < 2; mac++) begin
                stage1_valid[mac] <= 1'b0;
            end
        end else begin
            for (int mac = 0; mac < 2; mac++) begin
                stage1_valid[mac] <= issue_valid[mac] | ((mac < SOLVER_MACS) && burst_active[mac]) | single_issue[mac];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int mac = 0; mac < 2; mac++) begin
            stage1_matched[mac] <= matched_select[mac];
            stage1_kind[mac] <= {burst_active[mac] & burst_power[mac], burst_active[mac] & ~burst_power[mac]};
            stage1_copy[mac] <= issue_copy[mac];
            stage1_exp_i[mac] <= copy_diag_exp[issue_copy[mac]][8*record[mac].rule_i +: 8];
            stage1_exp_j[mac] <= copy_diag_exp[issue_copy[mac]][8*record[mac].rule_j +: 8];
            stage1_noise[mac] <= copy_noise_exp[issue_copy[mac]];
            stage1_offset[mac] <= copy_offset[issue_copy[mac]];
            if (single_issue[mac]) begin
                stage1[mac] <= '{valid: 1'b1, older: 1'b0, a: '0, b: '0, c: '0, has_addend: 1'b0, conj_a: 1'b0,
                                 conj_c: 1'b0, negate: 1'b0, first: 1'b1, last: 1'b1, single: 1'b1, real_part: 1'b0,
                                 rule: '0, rule_i: '0, rule_j: '0, dest: '0, result: 1'b1};
            end else if (burst_active[mac]) begin
                stage1[mac] <= '{valid: 1'b1, older: 1'b0, a: '0, b: '0, c: '0, has_addend: 1'b0, conj_a: 1'b1,
                                 conj_c: 1'b0, negate: 1'b0, first: (burst_tap[mac] == '0),
                                 last: (burst_tap[mac] == 3'd7), single: 1'b0, real_part: burst_power[mac], rule: '0,
                                 rule_i: '0, rule_j: '0, dest: '0, result: 1'b0};
            end else begin
                stage1[mac] <= record[mac];
            end
        end
    end

    // Matched operands: sum and R_s, the waveform twice, or the waveform and a sample
    // The store's first level takes them in place of the program's sources.
    always_comb begin
        for (int mac = 0; mac < 2; mac++) begin
            matched_select[mac] = burst_active[mac] | single_issue[mac];
            if (single_issue[mac]) begin
                matched_a[mac] = widen(matched_sum[mac]);
                matched_b[mac] = widen(wave_recip);
            end else if (burst_power[mac]) begin
                matched_a[mac] = raw_sample(wave[32*burst_tap[mac] +: 32]);
                matched_b[mac] = raw_sample(wave[32*burst_tap[mac] +: 32]);
            end else begin
                matched_a[mac] = raw_sample(wave[32*burst_tap[mac] +: 32]);
                matched_b[mac] = raw_sample(window_sample(window_row,
                                     4'(burst_cell[mac] + 10'(burst_tap[mac]) - {window_base[7:0], 2'b00})));
            end
        end
    end

    // Issue: level 2 of the store and the accumulator exponent
    issue_t      stage2 [2];
    logic        stage2_valid [2];
    logic        stage2_copy [2];
    logic [1:0]  stage2_kind [2];
    logic signed [11:0] stage2_acc_exp [2];
    logic signed [11:0] stage2_adjust [2];

    function automatic logic signed [11:0] accumulator_exp(input logic [2:0] rule, input logic signed [7:0] exp_i,
                                                           input logic signed [7:0] exp_j,
                                                           input logic signed [9:0] noise_exp);
        logic signed [11:0] larger;
        logic signed [11:0] half;
        larger = (exp_i > exp_j) ? 12'(exp_i) : 12'(exp_j);
        half = (12'(exp_i) + 12'(CF_MAG + VECTOR_BITS + 1) - 12'(noise_exp)) >>> 1;
        case (rule)
            RULE_FACTOR: accumulator_exp = larger + 12'(CF_MAG + 1 - FRACTION_BITS);
            RULE_SUBST: accumulator_exp = half + 12'(1 - FRACTION_BITS);
            RULE_OUTPUT: accumulator_exp = 12'(VECTOR_BITS + 1 - FRACTION_BITS) - 12'(noise_exp);
            default: accumulator_exp = '0;
        endcase
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int mac = 0; mac < 2; mac++) begin
                stage2_valid[mac] <= 1'b0;
            end
        end else begin
            for (int mac = 0; mac < 2; mac++) begin
                stage2_valid[mac] <= stage1_valid[mac];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int mac = 0; mac < 2; mac++) begin
            stage2[mac] <= stage1[mac];
            stage2_copy[mac] <= stage1_copy[mac];
            stage2_kind[mac] <= stage1_kind[mac];
            stage2_acc_exp[mac] <= stage1_matched[mac] ? '0 :
                                   accumulator_exp(stage1[mac].rule, stage1_exp_i[mac], stage1_exp_j[mac], stage1_noise[mac]);
            stage2_adjust[mac] <= (!stage1_matched[mac] && stage1[mac].rule == RULE_RESULT) ? -12'(stage1_offset[mac]) : '0;
        end
    end

    // Multiply-accumulators
    logic              result_valid [2];
    logic [CF_BITS-1:0] result_value [2];
    logic [TAG_BITS-1:0] result_tag [2];

    for (genvar mac = 0; mac < 2; mac++) begin : g_mac
        if (mac < SOLVER_MACS) begin : g_present
            apc_cmac #(
                .TAG_BITS (TAG_BITS)
            ) u_cmac (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .test_enable  (gate_test),
                .issue_valid  (stage2_valid[mac]),
                .operand_a    (store_a[mac]),
                .operand_b    (store_b[mac]),
                .operand_c    (store_c[mac]),
                .has_addend   (stage2[mac].has_addend),
                .conj_a       (stage2[mac].conj_a),
                .conj_c       (stage2[mac].conj_c),
                .negate       (stage2[mac].negate),
                .first        (stage2[mac].first),
                .last         (stage2[mac].last),
                .single       (stage2[mac].single),
                .real_part    (stage2[mac].real_part),
                .acc_select   (stage2_copy[mac]),
                .acc_exp      (stage2_acc_exp[mac]),
                .exp_adjust   (stage2_adjust[mac]),
                .tag_in       ({stage2_kind[mac], stage2[mac].result, stage2[mac].dest}),
                .result_valid (result_valid[mac]),
                .result_value (result_value[mac]),
                .tag_out      (result_tag[mac])
            );
        end else begin : g_absent
            assign result_valid[mac] = 1'b0;
            assign result_value[mac] = '0;
            assign result_tag[mac] = '0;
        end
    end

    // Reciprocal
    localparam int RECIP_POWER_BIT = 7;

    logic        recip_valid;
    logic [CF_BITS-1:0] recip_value;
    logic        recip_zero;
    logic [7:0]  recip_tag;
    logic [CF_MANT-1:0] recip_mantissa;
    logic [7:0]  recip_exp;

    assign recip_mantissa = power_ready ? power_mantissa : pivot_mantissa;
    assign recip_exp = power_ready ? power_exp : pivot_exp;

    apc_reciprocal #(
        .TAG_BITS (8)
    ) u_reciprocal (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (gate_test),
        .pivot_valid    (recip_valid_in),
        .pivot_mantissa (recip_mantissa),
        .pivot_exp      (recip_exp),
        .pivot_tag      ({power_ready, recip_record.dest}),
        .recip_valid    (recip_valid),
        .recip_value    (recip_value),
        .recip_zero     (recip_zero),
        .recip_tag      (recip_tag)
    );

    // Write-back into the register file
    always_comb begin
        for (int mac = 0; mac < 2; mac++) begin
            write_valid[mac] = result_valid[mac] & ~result_tag[mac][RESULT_BIT] & ~result_tag[mac][KIND_SUM]
                             & ~result_tag[mac][KIND_POWER];
            write_register[mac] = result_tag[mac][6:0];
            write_value[mac] = result_value[mac];
        end
        write_valid[2] = recip_valid & ~recip_tag[RECIP_POWER_BIT];
        write_register[2] = recip_tag[6:0];
        write_value[2] = recip_value;
    end

    // Matched-filter sums, |s|^2 and R_s. An |s|^2 of zero raises no zero_pivot.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            power_ready <= 1'b0;
        end else begin
            power_ready <= result_valid[0] & result_tag[0][KIND_POWER];
        end
    end

    // Keep the matched values behind clock gates
    logic sum_take [2];
    logic power_take;
    logic recip_take;
    logic sum_clk [2];
    logic power_clk;
    logic recip_clk;

    for (genvar mac = 0; mac < 2; mac++) begin : g_sum
        logic [CF_BITS-1:0] sum;

        assign sum_take[mac] = result_valid[mac] & result_tag[mac][KIND_SUM];

        apc_clock_gate u_gate (
            .clk         (clk),
            .enable      (sum_take[mac]),
            .test_enable (gate_test),
            .gated_clk   (sum_clk[mac])
        );

        always_ff @(posedge sum_clk[mac]) begin
            sum <= result_value[mac];
        end

        assign matched_sum[mac] = sum;
    end

    assign power_take = result_valid[0] & result_tag[0][KIND_POWER];
    assign recip_take = recip_valid & recip_tag[RECIP_POWER_BIT];

    apc_clock_gate u_power_gate (
        .clk         (clk),
        .enable      (power_take),
        .test_enable (gate_test),
        .gated_clk   (power_clk)
    );

    apc_clock_gate u_recip_gate (
        .clk         (clk),
        .enable      (recip_take),
        .test_enable (gate_test),
        .gated_clk   (recip_clk)
    );

    always_ff @(posedge power_clk) begin
        power_mantissa <= result_value[0][CF_MANT-1:0];
        power_exp <= result_value[0][CF_BITS-1 -: 8];
    end

    always_ff @(posedge recip_clk) begin
        wave_recip <= recip_value;
    end

    // Results leave in cell order, one a cycle at most, so the count of results delivered names the cell
    assign x_cell = delivered[9:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            x_valid <= 1'b0;
            zero_pivot <= 1'b0;
        end else begin
            x_valid <= (result_valid[0] & result_tag[0][RESULT_BIT]) | (result_valid[1] & result_tag[1][RESULT_BIT]);
            zero_pivot <= recip_valid & recip_zero & ~recip_tag[RECIP_POWER_BIT];
        end
    end

    always_ff @(posedge clk) begin
        if (result_valid[1] && result_tag[1][RESULT_BIT]) begin
            x_value <= result_value[1];
        end else begin
            x_value <= result_value[0];
        end
    end

endmodule
