// Lane solver

module apc_solver
    import apc_solver_schedule_pkg::*;
#(
    parameter int SOLVER_MACS = 2
) (
    input  logic         clk,
    input  logic         rst_n,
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
    input  logic [47:0]  col_noise,
    input  logic         col_valid,
    input  logic [383:0] col_entry,
    input  logic [19:0]  col_rho,
    input  logic [11:0]  col_cell,
    output logic         col_ready,

    // results
    output logic         x_valid,
    output logic [9:0]   x_cell,
    output logic [47:0]  x_value,
    input  logic         x_hold,
    output logic         zero_pivot
);

    localparam int PERIOD = (SOLVER_MACS == 1) ? PERIOD_MACS1 : PERIOD_MACS2;
    localparam int MATCHED_SPACING = (SOLVER_MACS == 1) ? 8 : 4;
    localparam int TAG_BITS = 19;
    localparam int R_BASE = 43;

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
    logic [1:0]  read_copy;
    logic [6:0]  read_a [2];
    logic [6:0]  read_b [2];
    logic [6:0]  read_c [2];
    logic [49:0] store_a [2];
    logic [49:0] store_b [2];
    logic [49:0] store_c [2];
    logic        pivot_copy;
    logic [2:0]  pivot_index;
    logic [19:0] pivot_mantissa;
    logic [7:0]  pivot_exp;
    logic        write_valid [3];
    logic        write_copy [3];
    logic [6:0]  write_slot [3];
    logic [47:0] write_value [3];
    logic [63:0] copy_diag_exp [2];
    logic [9:0]  copy_noise_exp [2];
    logic [7:0]  copy_offset [2];
    logic [9:0]  copy_cell [2];

    apc_matrix_store u_store (
        .clk             (clk),
        .rst_n           (rst_n),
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
        .read_copy       (read_copy),
        .read_a          (read_a),
        .read_b          (read_b),
        .read_c          (read_c),
        .wave            (wave),
        .operand_a       (store_a),
        .operand_b       (store_b),
        .operand_c       (store_c),
        .pivot_copy      (pivot_copy),
        .pivot_index     (pivot_index),
        .pivot_mantissa  (pivot_mantissa),
        .pivot_exp       (pivot_exp),
        .write_valid     (write_valid),
        .write_copy      (write_copy),
        .write_slot      (write_slot),
        .write_value     (write_value),
        .copy_diag_exp   (copy_diag_exp),
        .copy_noise_exp  (copy_noise_exp),
        .copy_offset     (copy_offset),
        .copy_cell       (copy_cell)
    );

    // Adaptive sequencing: a cell is handed off at phase 0 of each period
    logic [7:0]  phase;
    logic [7:0]  phase_next;
    logic [1:0]  live;
    logic [10:0] next_cell;
    logic        at_start;
    logic        idle;
    logic [3:0]  window_offset;

    assign at_start = active & adaptive & (phase == '0);
    assign handoff = at_start & matrix_ready & ~x_hold & window_ready & (next_cell < cells)
                   & (matrix_cell == next_cell[9:0]);
    assign idle = at_start & ~handoff & ~live[~toggle];
    assign window_offset = 4'(next_cell[9:0] - {window_base[7:0], 2'b00});

    always_comb begin
        for (int tap = 0; tap < 8; tap++) begin
            handoff_samples[32*tap +: 32] = window_sample(window_row, window_offset + 4'(tap));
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
            toggle <= 1'b0;
            live <= '0;
            next_cell <= '0;
        end else if (pass_start) begin
            phase <= '0;
            toggle <= 1'b0;
            live <= '0;
            next_cell <= '0;
        end else begin
            phase <= phase_next;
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

    // Program for the next cycle. The table is read at the following phase and at phase 0,
    // so that the hand-off decision only selects between two words.
    logic [7:0]  phase_advance;
    logic [PROGRAM_BITS-1:0] advance_word [2];
    logic [PROGRAM_BITS-1:0] first_word [2];
    logic [4:0]  advance_recip;
    logic [4:0]  first_recip;
    issue_t      record [2];
    logic [4:0]  recip_record;

    assign phase_advance = (phase == 8'(PERIOD - 1)) ? '0 : phase + 8'd1;

    apc_solver_program #(
        .SOLVER_MACS (SOLVER_MACS)
    ) u_program (
        .phase  (phase_advance),
        .issue0 (advance_word[0]),
        .issue1 (advance_word[1]),
        .recip  (advance_recip)
    );

    apc_solver_program #(
        .SOLVER_MACS (SOLVER_MACS)
    ) u_program_first (
        .phase  (8'd0),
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

    // Matched filter: cells alternate between the MACs
    logic [10:0] matched_next;
    logic [3:0]  matched_spacing;
    logic        matched_mac;
    logic        matched_start;
    logic        burst_active [2];
    logic [9:0]  burst_cell [2];
    logic [2:0]  burst_tap [2];

    assign matched_start = active & ~adaptive & window_ready & ~x_hold & (matched_next < cells)
                         & (matched_spacing == '0) & (~burst_active[matched_mac] | (burst_tap[matched_mac] == 3'd7));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            matched_next <= '0;
            matched_spacing <= '0;
            matched_mac <= 1'b0;
            burst_active[0] <= 1'b0;
            burst_active[1] <= 1'b0;
        end else if (pass_start) begin
            matched_next <= '0;
            matched_spacing <= '0;
            matched_mac <= 1'b0;
            burst_active[0] <= 1'b0;
            burst_active[1] <= 1'b0;
        end else begin
            if (matched_spacing != '0) begin
                matched_spacing <= matched_spacing - 4'd1;
            end
            for (int mac = 0; mac < 2; mac++) begin
                if (burst_active[mac] && burst_tap[mac] == 3'd7) begin
                    burst_active[mac] <= 1'b0;
                end
            end
            if (matched_start) begin
                burst_active[matched_mac] <= 1'b1;
                matched_next <= matched_next + 11'd1;
                matched_spacing <= 4'(MATCHED_SPACING - 1);
                matched_mac <= (SOLVER_MACS == 2) ? ~matched_mac : 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int mac = 0; mac < 2; mac++) begin
            if (matched_start && matched_mac == 1'(mac)) begin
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
            if (burst_active[mac] && burst_tap[mac] == '0 && burst_cell[mac][1:0] == 2'd0 && burst_cell[mac] != '0) begin
                matched_first_of_row = 1'b1;
            end
        end
    end

    assign window_shift = (handoff & (next_cell[1:0] == 2'd0) & (next_cell != '0)) | matched_first_of_row;

    // Issue: level 1 of the store and the exponents of each copy
    logic        issue_valid [2];
    logic        issue_copy [2];
    logic        recip_valid_in;

    always_comb begin
        for (int mac = 0; mac < 2; mac++) begin
            issue_copy[mac] = record[mac].older ? ~toggle : toggle;
            issue_valid[mac] = (mac < SOLVER_MACS) && record[mac].valid && active && adaptive && live[issue_copy[mac]];
            read_copy[mac] = issue_copy[mac];
            read_a[mac] = record[mac].a;
            read_b[mac] = record[mac].b;
            read_c[mac] = record[mac].c;
        end
        pivot_copy = recip_record[3] ? ~toggle : toggle;
        pivot_index = recip_record[2:0];
        recip_valid_in = recip_record[4] & active & adaptive & live[pivot_copy];
    end

    issue_t      stage1 [2];
    logic        stage1_valid [2];
    logic        stage1_copy [2];
    logic signed [7:0] stage1_exp_i [2];
    logic signed [7:0] stage1_exp_j [2];
    logic signed [9:0] stage1_noise [2];
    logic signed [7:0] stage1_offset [2];
    logic [9:0]  stage1_cell [2];
    logic        stage1_matched [2];
    logic [49:0] matched_a1 [2];
    logic [49:0] matched_b1 [2];

    function automatic logic [49:0] raw_sample(input logic [31:0] word);
        return {10'h0, {{4{word[31]}}, word[31:16]}, {{4{word[15]}}, word[15:0]}};
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int mac = 0; mac < 2; mac++) begin
                stage1_valid[mac] <= 1'b0;
            end
        end else begin
            for (int mac = 0; mac < 2; mac++) begin
                stage1_valid[mac] <= issue_valid[mac] | ((mac < SOLVER_MACS) && burst_active[mac]);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int mac = 0; mac < 2; mac++) begin
            stage1_matched[mac] <= burst_active[mac];
            stage1_copy[mac] <= issue_copy[mac];
            stage1_exp_i[mac] <= copy_diag_exp[issue_copy[mac]][8*record[mac].rule_i +: 8];
            stage1_exp_j[mac] <= copy_diag_exp[issue_copy[mac]][8*record[mac].rule_j +: 8];
            stage1_noise[mac] <= copy_noise_exp[issue_copy[mac]];
            stage1_offset[mac] <= copy_offset[issue_copy[mac]];
            if (burst_active[mac]) begin
                stage1[mac] <= '{valid: 1'b1, older: 1'b0, a: '0, b: '0, c: '0, has_addend: 1'b0, conj_a: 1'b1,
                                 conj_c: 1'b0, negate: 1'b0, first: (burst_tap[mac] == '0),
                                 last: (burst_tap[mac] == 3'd7), single: 1'b0, real_part: 1'b0, rule: '0,
                                 rule_i: '0, rule_j: '0, dest: '0, result: 1'b1};
                stage1_cell[mac] <= burst_cell[mac];
            end else begin
                stage1[mac] <= record[mac];
                stage1_cell[mac] <= copy_cell[issue_copy[mac]];
            end
            matched_a1[mac] <= raw_sample(wave[32*burst_tap[mac] +: 32]);
            matched_b1[mac] <= raw_sample(window_sample(window_row,
                                   4'(burst_cell[mac] + 10'(burst_tap[mac]) - {window_base[7:0], 2'b00})));
        end
    end

    // Issue: level 2 of the store and the accumulator exponent
    issue_t      stage2 [2];
    logic        stage2_valid [2];
    logic        stage2_copy [2];
    logic        stage2_matched [2];
    logic signed [11:0] stage2_acc_exp [2];
    logic signed [11:0] stage2_adjust [2];
    logic [9:0]  stage2_cell [2];
    logic [49:0] matched_a2 [2];
    logic [49:0] matched_b2 [2];

    function automatic logic signed [11:0] accumulator_exp(input logic [2:0] rule, input logic signed [7:0] exp_i,
                                                           input logic signed [7:0] exp_j,
                                                           input logic signed [9:0] noise_exp);
        logic signed [11:0] larger;
        logic signed [11:0] half;
        larger = (exp_i > exp_j) ? 12'(exp_i) : 12'(exp_j);
        half = (12'(exp_i) + 12'sd54 - 12'(noise_exp)) >>> 1;
        case (rule)
            RULE_FACTOR: accumulator_exp = larger - 12'sd30;
            RULE_SUBST: accumulator_exp = half - 12'sd49;
            RULE_OUTPUT: accumulator_exp = -12'sd15 - 12'(noise_exp);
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
            stage2_matched[mac] <= stage1_matched[mac];
            stage2_cell[mac] <= stage1_cell[mac];
            stage2_acc_exp[mac] <= stage1_matched[mac] ? '0 :
                                   accumulator_exp(stage1[mac].rule, stage1_exp_i[mac], stage1_exp_j[mac], stage1_noise[mac]);
            stage2_adjust[mac] <= (!stage1_matched[mac] && stage1[mac].rule == RULE_RESULT) ? -12'(stage1_offset[mac]) : '0;
            matched_a2[mac] <= matched_a1[mac];
            matched_b2[mac] <= matched_b1[mac];
        end
    end

    // Multiply-accumulators
    logic              result_valid [2];
    logic [47:0]       result_value [2];
    logic [TAG_BITS-1:0] result_tag [2];

    for (genvar mac = 0; mac < 2; mac++) begin : g_mac
        if (mac < SOLVER_MACS) begin : g_present
            apc_cmac #(
                .TAG_BITS (TAG_BITS)
            ) u_cmac (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .issue_valid  (stage2_valid[mac]),
                .operand_a    (stage2_matched[mac] ? matched_a2[mac] : store_a[mac]),
                .operand_b    (stage2_matched[mac] ? matched_b2[mac] : store_b[mac]),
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
                .tag_in       ({stage2_cell[mac], stage2[mac].result, stage2_copy[mac], stage2[mac].dest}),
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
    logic        recip_valid;
    logic [47:0] recip_value;
    logic        recip_zero;
    logic [3:0]  recip_tag;

    apc_reciprocal #(
        .TAG_BITS (4)
    ) u_reciprocal (
        .clk            (clk),
        .rst_n          (rst_n),
        .pivot_valid    (recip_valid_in),
        .pivot_mantissa (pivot_mantissa),
        .pivot_exp      (pivot_exp),
        .pivot_tag      ({pivot_copy, pivot_index}),
        .recip_valid    (recip_valid),
        .recip_value    (recip_value),
        .recip_zero     (recip_zero),
        .recip_tag      (recip_tag)
    );

    // Write-back into the cell copies
    always_comb begin
        for (int mac = 0; mac < 2; mac++) begin
            write_valid[mac] = result_valid[mac] & ~result_tag[mac][8];
            write_copy[mac] = result_tag[mac][7];
            write_slot[mac] = result_tag[mac][6:0];
            write_value[mac] = result_value[mac];
        end
        write_valid[2] = recip_valid;
        write_copy[2] = recip_tag[3];
        write_slot[2] = 7'(R_BASE) + 7'(recip_tag[2:0]);
        write_value[2] = recip_value;
    end

    // Results leave in cell order, one a cycle at most
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            x_valid <= 1'b0;
            zero_pivot <= 1'b0;
        end else begin
            x_valid <= (result_valid[0] & result_tag[0][8]) | (result_valid[1] & result_tag[1][8]);
            zero_pivot <= recip_valid & recip_zero;
        end
    end

    always_ff @(posedge clk) begin
        if (result_valid[1] && result_tag[1][8]) begin
            x_cell <= result_tag[1][18:9];
            x_value <= result_value[1];
        end else begin
            x_cell <= result_tag[0][18:9];
            x_value <= result_value[0];
        end
    end

endmodule
