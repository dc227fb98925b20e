// Solver unit testbench

module tb_solver;

    import apc_numerics_pkg::*;

    parameter int SOLVER_MACS = 2;
    localparam int MAX_CELLS = 1024;
    localparam int MAX_COLUMNS = MAX_CELLS + 7;
    localparam int TIMEOUT = 1_000_000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #1 clk = ~clk;

    // DUT
    logic         pass_start = 1'b0;
    logic [1:0]   pass_kind = '0;
    logic [10:0]  pass_cells = '0;
    logic [255:0] wave = '0;
    logic         pass_done;
    logic         sample_rd;
    logic [7:0]   sample_row;
    logic [127:0] sample_data;
    logic         col_init = 1'b0;
    logic [CF_BITS-1:0]  col_noise = '0;
    logic         col_valid = 1'b0;
    logic [8*CF_BITS-1:0] col_entry = '0;
    logic [19:0]  col_rho = '0;
    logic [11:0]  col_cell = '0;
    logic         col_ready;
    logic         x_valid;
    logic [9:0]   x_cell;
    logic [CF_BITS-1:0]  x_value;
    logic         x_hold = 1'b0;
    logic         zero_pivot;

    apc_solver #(
        .SOLVER_MACS (SOLVER_MACS)
    ) dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .pass_start  (pass_start),
        .pass_kind   (pass_kind),
        .pass_cells  (pass_cells),
        .wave        (wave),
        .pass_done   (pass_done),
        .sample_rd   (sample_rd),
        .sample_row  (sample_row),
        .sample_data (sample_data),
        .col_init    (col_init),
        .col_noise   (col_noise),
        .col_valid   (col_valid),
        .col_entry   (col_entry),
        .col_rho     (col_rho),
        .col_cell    (col_cell),
        .col_ready   (col_ready),
        .x_valid     (x_valid),
        .x_cell      (x_cell),
        .x_value     (x_value),
        .x_hold      (x_hold),
        .zero_pivot  (zero_pivot)
    );

    // Case contents
    int          kind;
    int          cells;
    int          columns;
    int          expected_pivots;
    logic [31:0] samples [MAX_CELLS];
    logic [11:0] column_cell [MAX_COLUMNS];
    logic [19:0] column_rho [MAX_COLUMNS];
    logic [8*CF_BITS-1:0] column_entry [MAX_COLUMNS];
    logic [CF_BITS-1:0] expected [MAX_CELLS];
    logic [CF_BITS-1:0] noise_value;

    task automatic read_case(input string path);
        int handle;
        int sample_count;
        int column_count;
        int result_count;
        string line;
        string word;
        logic [31:0] wave_word [8];
        logic [CF_BITS-1:0] entry [8];
        logic [11:0] cell_word;
        logic [19:0] rho;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        cells = 0;
        sample_count = 0;
        column_count = 0;
        result_count = 0;
        while (!$feof(handle)) begin
            if ($fgets(line, handle) == 0) begin
                break;
            end
            if (line.len() == 0 || line[0] == "#") begin
                continue;
            end
            void'($sscanf(line, "%s", word));
            if (word == "kind") begin
                if ($sscanf(line, "kind %d cells %d columns %d pivots %d", kind, cells, columns, expected_pivots) != 4) begin
                    $fatal(1, "bad header line: %s", line);
                end
            end else if (word == "wave") begin
                if ($sscanf(line, "wave %h %h %h %h %h %h %h %h", wave_word[0], wave_word[1], wave_word[2], wave_word[3],
                            wave_word[4], wave_word[5], wave_word[6], wave_word[7]) != 8) begin
                    $fatal(1, "bad wave line: %s", line);
                end
                for (int tap = 0; tap < 8; tap++) begin
                    wave[32*tap +: 32] = wave_word[tap];
                end
            end else if (word == "noise") begin
                if ($sscanf(line, "noise %h", noise_value) != 1) begin
                    $fatal(1, "bad noise line: %s", line);
                end
            end else if (word == "sample") begin
                if ($sscanf(line, "sample %h", samples[sample_count]) != 1) begin
                    $fatal(1, "bad sample line: %s", line);
                end
                sample_count++;
            end else if (word == "column") begin
                if ($sscanf(line, "column %h %h %h %h %h %h %h %h %h %h", cell_word, rho, entry[0], entry[1], entry[2],
                            entry[3], entry[4], entry[5], entry[6], entry[7]) != 10) begin
                    $fatal(1, "bad column line: %s", line);
                end
                column_cell[column_count] = cell_word;
                column_rho[column_count] = rho;
                for (int row = 0; row < 8; row++) begin
                    column_entry[column_count][CF_BITS*row +: CF_BITS] = entry[row];
                end
                column_count++;
            end else if (word == "result") begin
                if ($sscanf(line, "result %h", expected[result_count]) != 1) begin
                    $fatal(1, "bad result line: %s", line);
                end
                result_count++;
            end else begin
                $fatal(1, "unknown line: %s", line);
            end
        end
        $fclose(handle);
        if (cells < 8 || cells > MAX_CELLS || cells % 8 != 0) begin
            $fatal(1, "case %s has no valid header (cells %0d)", path, cells);
        end
        if (sample_count != cells || column_count != columns || result_count != cells) begin
            $fatal(1, "case %s holds %0d samples, %0d columns, %0d results", path, sample_count, column_count, result_count);
        end
    endtask

    // Sample SRAM with its read register: data two cycles after the read
    logic [127:0] read_stage;
    always @(posedge clk) begin
        if (sample_rd) begin
            read_stage <= {samples[4*sample_row+3], samples[4*sample_row+2], samples[4*sample_row+1], samples[4*sample_row]};
        end else begin
            read_stage <= 'x;
        end
        sample_data <= read_stage;
    end

    // Checks
    int checks_passed = 0;
    int checks_failed = 0;
    int received = 0;
    int pivots_seen = 0;
    longint cycle = 0;
    longint first_result = -1;
    longint last_result = -1;
    longint start_cycle = 0;
    longint done_cycle = -1;
    bit     hold_mode;
    bit     slow_mode;
    int     passes;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && x_valid) begin
            if (received >= cells) begin
                $display("FAIL result beyond the pass: cell %0d", x_cell);
                checks_failed++;
            end else if (x_cell != 10'(received) || x_value !== expected[received]) begin
                $display("FAIL cell %0d: got cell %0d value %012h, expected %012h", received, x_cell, x_value,
                         expected[received]);
                checks_failed++;
            end else begin
                checks_passed++;
            end
            if (first_result < 0) begin
                first_result = cycle;
            end
            last_result = cycle;
            received++;
            if (received % 256 == 0) begin
                $display("  %0d results at cycle %0d", received, cycle - start_cycle);
            end
        end
        if (rst_n && zero_pivot) begin
            pivots_seen++;
        end
        if (rst_n && pass_done) begin
            done_cycle = cycle;
        end
    end

    // Hold pattern: x_hold pulses now and then
    always @(posedge clk) begin
        if (hold_mode) begin
            x_hold <= ($urandom_range(0, 99) < 20);
        end
    end

    // Builder: col_init, then every column as soon as the store takes it
    task automatic drive_columns();
        @(posedge clk);
        col_init <= 1'b1;
        col_noise <= noise_value;
        @(posedge clk);
        col_init <= 1'b0;
        for (int index = 0; index < columns; index++) begin
            if (slow_mode) begin
                repeat ($urandom_range(0, 250)) @(posedge clk);
            end
            col_valid <= 1'b1;
            col_entry <= column_entry[index];
            col_rho <= column_rho[index];
            col_cell <= column_cell[index];
            @(posedge clk);
            while (!col_ready) begin
                @(posedge clk);
            end
            col_valid <= 1'b0;
        end
    endtask

    initial begin
        string path;
        if (!$value$plusargs("case=%s", path)) begin
            $fatal(1, "no +case=FILE");
        end
        hold_mode = $test$plusargs("hold");
        slow_mode = $test$plusargs("slow");
        passes = $test$plusargs("twice") ? 2 : 1;
        read_case(path);
        $display("case %s: kind %0d, %0d cells, SOLVER_MACS %0d%s%s", path, kind, cells, SOLVER_MACS,
                 hold_mode ? ", x_hold pulses" : "", slow_mode ? ", slow builder" : "");

        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        // the second pass starts right after the first one's pass_done, with no reset between
        for (int pass = 0; pass < passes; pass++) begin
            received = 0;
            pivots_seen = 0;
            done_cycle = -1;
            first_result = -1;
            pass_kind <= 2'(kind);
            pass_cells <= 11'(cells);
            pass_start <= 1'b1;
            start_cycle = cycle + 1;
            @(posedge clk);
            pass_start <= 1'b0;
            if (kind != 0) begin
                drive_columns();
            end

            while (done_cycle < 0 && cycle - start_cycle < TIMEOUT) begin
                @(posedge clk);
            end
            if (pass == passes - 1) begin
                repeat (20) @(posedge clk);
            end

            if (done_cycle < 0) begin
                $display("FAIL no pass_done within %0d cycles", TIMEOUT);
                checks_failed++;
            end
            if (received != cells) begin
                $display("FAIL %0d results for %0d cells", received, cells);
                checks_failed++;
            end else begin
                checks_passed++;
            end
            if (pivots_seen != expected_pivots) begin
                $display("FAIL %0d zero pivots, expected %0d", pivots_seen, expected_pivots);
                checks_failed++;
            end else begin
                checks_passed++;
            end
            if (received > 1) begin
                $display("FIGURE pass_cycles %0d", done_cycle - start_cycle);
                $display("FIGURE cycles_per_cell %0.2f", real'(last_result - first_result) / real'(received - 1));
            end
        end
        $display("%0d passed, %0d failed", checks_passed, checks_failed);
        $finish;
    end

endmodule
