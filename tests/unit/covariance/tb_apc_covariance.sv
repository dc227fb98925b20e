// Covariance builder unit testbench

module tb_apc_covariance;

  import apc_numerics_pkg::*;

  localparam int MAX_CELLS = 1024;
  localparam int MAX_COLUMNS = MAX_CELLS + 7;
  localparam int IDLE_CYCLES = 200;
  localparam int COLUMN_TIMEOUT = 2000;
  localparam int COLUMN_CYCLES = 76;
  localparam int COLUMN_CYCLES_UNREAD = 73;

  localparam int STOP_NONE = 0;
  localparam int STOP_RESET = 1;
  localparam int STOP_RESTART = 2;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         pass_start;
  logic [1:0]   pass_kind;
  logic [10:0]  pass_cells;
  logic [255:0] wave;
  logic [31:0]  noise;
  logic         power_rd;
  logic [7:0]   power_row;
  logic [79:0]  power_cells;
  logic         col_init;
  logic [CF_BITS-1:0]  col_noise;
  logic         col_valid;
  logic         col_ready;
  logic [8*CF_BITS-1:0] col_entry;
  logic [19:0]  col_rho;
  logic [11:0]  col_cell;

  apc_covariance dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .pass_start  (pass_start),
    .pass_kind   (pass_kind),
    .pass_cells  (pass_cells),
    .wave        (wave),
    .noise       (noise),
    .power_rd    (power_rd),
    .power_row   (power_row),
    .power_cells (power_cells),
    .col_init    (col_init),
    .col_noise   (col_noise),
    .col_valid   (col_valid),
    .col_ready   (col_ready),
    .col_entry   (col_entry),
    .col_rho     (col_rho),
    .col_cell    (col_cell)
  );

  // clock
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // case data of the current pass
  int          case_kind;
  int          case_cells;
  int          case_ready;
  logic [31:0] case_noise;
  logic [31:0] case_wave [8];
  logic [19:0] powers [MAX_CELLS];
  logic [CF_BITS-1:0] expected_noise;
  int          expected_count;
  int          expected_cell [MAX_COLUMNS];
  logic [19:0] expected_rho [MAX_COLUMNS];
  logic [CF_BITS-1:0] expected_entry [MAX_COLUMNS][8];
  logic [CF_BITS-1:0] expected_matrix [8][8];
  logic        matrix_given;
  int          stop_mode;
  int          stop_count;
  int          stop_delay;

  int          errors;
  int          passes;
  int          columns_checked;
  int          cycle;

  // power unit stand-in
  // Data is valid only in the third cycle after the read, so a read sampled early or late takes noise.
  logic [79:0] power_pipe [3];
  logic [2:0]  power_due;
  logic [79:0] filler;

  always @(posedge clk) begin
    filler <= {filler[78:0], filler[79] ^ filler[78] ^ filler[42] ^ filler[41]};
    power_due <= {power_due[1:0], power_rd};
    for (int j = 0; j < 4; j++) begin
      power_pipe[0][20 * j +: 20] <= powers[4 * int'(power_row) + j];
    end
    power_pipe[1] <= power_pipe[0];
    power_pipe[2] <= power_pipe[1];
  end

  assign power_cells = power_due[2] ? power_pipe[2] : filler;

  // matrix store stand-in
  logic [CF_BITS-1:0] store [8][8];

  always @(posedge clk) begin
    if (col_init) begin
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          store[i][j] <= i == j ? col_noise : {8'h80, (2 * CF_MANT)'(0)};
        end
      end
    end else if (col_valid && col_ready && !pass_start) begin
      for (int i = 0; i < 7; i++) begin
        for (int j = i; j < 7; j++) begin
          store[i][j] <= store[i + 1][j + 1];
        end
      end
      for (int i = 0; i < 8; i++) begin
        store[i][7] <= col_entry[CF_BITS * i +: CF_BITS];
      end
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d pass %0d: %s", cycle, passes, message);
    end
  endtask

  // case file
  int    case_file;
  string line;
  string keyword;

  task automatic read_pass(output bit found);
    int          fields;
    int          cell_index;
    int          row;
    int          col;
    logic [19:0] rho;
    logic [CF_BITS-1:0] entry [8];
    logic [CF_BITS-1:0] value;
    string       mode;
    bit          started;
    found = 0;
    started = 0;
    expected_count = 0;
    matrix_given = 0;
    stop_mode = STOP_NONE;
    stop_count = 0;
    stop_delay = 0;
    for (int n = 0; n < MAX_CELLS; n++) begin
      powers[n] = 20'hABCDE;
    end
    while ($fgets(line, case_file) != 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%s", keyword);
      if (keyword == "pass") begin
        fields = $sscanf(line, "pass %d %d %h %d", case_kind, case_cells, case_noise, case_ready);
        if (fields != 4) begin
          fail({"bad pass line: ", line});
        end
        started = 1;
      end else if (keyword == "wave") begin
        fields = $sscanf(line, "wave %h %h %h %h %h %h %h %h", case_wave[0], case_wave[1], case_wave[2],
                         case_wave[3], case_wave[4], case_wave[5], case_wave[6], case_wave[7]);
        if (fields != 8) begin
          fail({"bad wave line: ", line});
        end
      end else if (keyword == "power") begin
        fields = $sscanf(line, "power %d %h", cell_index, rho);
        if (fields != 2 || cell_index < 0 || cell_index >= MAX_CELLS) begin
          fail({"bad power line: ", line});
        end else begin
          powers[cell_index] = rho;
        end
      end else if (keyword == "init") begin
        fields = $sscanf(line, "init %h", expected_noise);
        if (fields != 1) begin
          fail({"bad init line: ", line});
        end
      end else if (keyword == "stop") begin
        fields = $sscanf(line, "stop %s %d %d", mode, stop_count, stop_delay);
        if (fields != 3 || (mode != "reset" && mode != "restart")) begin
          fail({"bad stop line: ", line});
        end
        stop_mode = mode == "reset" ? STOP_RESET : STOP_RESTART;
      end else if (keyword == "col") begin
        fields = $sscanf(line, "col %d %h %h %h %h %h %h %h %h %h", cell_index, rho, entry[0], entry[1], entry[2],
                         entry[3], entry[4], entry[5], entry[6], entry[7]);
        if (fields != 10 || expected_count >= MAX_COLUMNS) begin
          fail({"bad col line: ", line});
        end else begin
          expected_cell[expected_count] = cell_index;
          expected_rho[expected_count] = rho;
          for (int i = 0; i < 8; i++) begin
            expected_entry[expected_count][i] = entry[i];
          end
          expected_count++;
        end
      end else if (keyword == "matrix") begin
        fields = $sscanf(line, "matrix %d %d %h", row, col, value);
        if (fields != 3 || row < 0 || row > 7 || col < row || col > 7) begin
          fail({"bad matrix line: ", line});
        end else begin
          expected_matrix[row][col] = value;
          matrix_given = 1;
        end
      end else if (keyword == "end") begin
        found = started;
        return;
      end else begin
        fail({"unknown line: ", line});
      end
    end
    if (started) begin
      fail("case file ends inside a pass");
    end
    found = 0;
  endtask

  // stimulus and checks
  logic         stalled;
  logic [8*CF_BITS-1:0] stalled_entry;
  logic [19:0]  stalled_rho;
  logic [11:0]  stalled_cell;

  task automatic check_column(input int index);
    if (index >= expected_count) begin
      fail($sformatf("column %0d beyond the %0d expected", index, expected_count));
      return;
    end
    if ($isunknown(col_cell) || int'($signed(col_cell)) != expected_cell[index]) begin
      fail($sformatf("column %0d: cell %0d, expected %0d", index, $signed(col_cell), expected_cell[index]));
    end
    if (col_rho !== expected_rho[index]) begin
      fail($sformatf("column %0d: rho %05x, expected %05x", index, col_rho, expected_rho[index]));
    end
    for (int i = 0; i < 8; i++) begin
      if (col_entry[CF_BITS * i +: CF_BITS] !== expected_entry[index][i]) begin
        fail($sformatf("column %0d (cell %0d) entry %0d: %012x, expected %012x", index, expected_cell[index], i,
                       col_entry[CF_BITS * i +: CF_BITS], expected_entry[index][i]));
      end
    end
    columns_checked++;
  endtask

  task automatic check_quiet(input string when);
    if (col_valid !== 1'b0 || col_init !== 1'b0 || power_rd !== 1'b0) begin
      fail($sformatf("%s: col_valid %b col_init %b power_rd %b", when, col_valid, col_init, power_rd));
    end
  endtask

  // The testbench drives and samples at the falling edge, so that the builder and both stand-ins
  // see the same values at the next rising edge.
  task automatic step();
    @(negedge clk);
    cycle++;
    col_ready = $urandom_range(99) < case_ready;
  endtask

  task automatic drive_pass(input bit release_reset);
    pass_kind = 2'(case_kind);
    pass_cells = 11'(case_cells);
    noise = case_noise;
    for (int k = 0; k < 8; k++) begin
      wave[32 * k +: 32] = case_wave[k];
    end
    pass_start = 1'b1;
    if (release_reset) begin
      rst_n = 1'b1;
    end
  endtask

  // Run one pass from the edge that drives its pass_start. Returns 1 when it ended in a reset.
  task automatic run_pass(input bit release_reset, output bit left_in_reset);
    int seen;
    int inits;
    int idle;
    int waited;
    int start_cycle;
    int end_cycle;
    int last_event;
    int due;
    bit offered;
    bit stopping;
    left_in_reset = 0;
    seen = 0;
    inits = 0;
    waited = 0;
    stalled = 0;
    stopping = 0;
    offered = 0;
    last_event = 0;
    drive_pass(release_reset);
    start_cycle = cycle;
    step();
    pass_start = 1'b0;


    if (case_kind != 1 && case_kind != 2) begin
      for (idle = 0; idle < IDLE_CYCLES; idle++) begin
        check_quiet("pass of kind 0 or 3");
        step();
      end
      $display("pass %0d: kind %0d, %0d cells, no columns as expected", passes, case_kind, case_cells);
      return;
    end

    forever begin
      if (col_init) begin
        inits++;
        if (col_noise !== expected_noise) begin
          fail($sformatf("col_noise %012x, expected %012x", col_noise, expected_noise));
        end
        if (seen != 0 || inits > 1) begin
          fail("col_init after the pass's first column");
        end
        last_event = cycle;
      end

      // each column is offered a fixed time after col_init or the last handshake
      if (col_valid === 1'b1 && !offered) begin
        offered = 1;
        due = int'($signed(col_cell)) + 7 < case_cells ? COLUMN_CYCLES : COLUMN_CYCLES_UNREAD;
        if (cycle - last_event != due) begin
          fail($sformatf("column of cell %0d offered %0d cycles after the last, expected %0d", $signed(col_cell),
                         cycle - last_event, due));
        end
      end
      if ($isunknown({col_valid, col_init, power_rd}) || (power_rd && $isunknown(power_row))) begin
        fail("control output unknown");
      end
      if (stalled && (!col_valid || col_entry !== stalled_entry || col_rho !== stalled_rho || col_cell !== stalled_cell)) begin
        fail("offered column changed before it was taken");
      end
      stalled = col_valid && !col_ready;
      stalled_entry = col_entry;
      stalled_rho = col_rho;
      stalled_cell = col_cell;
      if (power_rd && (4 * int'(power_row) >= case_cells)) begin
        fail($sformatf("read of row %0d beyond %0d cells", power_row, case_cells));
      end
      if (col_valid && col_ready) begin
        if (inits != 1) begin
          fail("column before col_init");
        end
        check_column(seen);
        seen++;
        waited = 0;
        offered = 0;
        last_event = cycle;
        if (seen == expected_count && stop_mode == STOP_NONE) begin
          end_cycle = cycle;
          break;
        end
      end

      // end the pass early
      if (stop_mode != STOP_NONE && seen == stop_count) begin
        if (waited == stop_delay) begin
          stopping = 1;
          break;
        end
      end
      waited++;
      if (waited > COLUMN_TIMEOUT) begin
        fail($sformatf("no column for %0d cycles after %0d of %0d", COLUMN_TIMEOUT, seen, expected_count));
        break;
      end
      step();
    end

    if (stopping && stop_mode == STOP_RESET) begin
      rst_n = 1'b0;
      step();
      for (int hold = 0; hold < 3; hold++) begin
        step();
        check_quiet("in reset");
      end
      left_in_reset = 1;
      $display("pass %0d: kind %0d, %0d cells, reset after %0d columns", passes, case_kind, case_cells, seen);
      return;
    end
    if (stopping) begin
      $display("pass %0d: kind %0d, %0d cells, new pass_start after %0d columns", passes, case_kind, case_cells, seen);
      return;
    end

    // compare the stand-in's copy with C(N-1) and see the builder stop
    step();
    if (matrix_given) begin
      for (int i = 0; i < 8; i++) begin
        for (int j = i; j < 8; j++) begin
          if (store[i][j] !== expected_matrix[i][j]) begin
            fail($sformatf("store entry (%0d,%0d) %012x, expected %012x", i, j, store[i][j], expected_matrix[i][j]));
          end
        end
      end
    end
    for (idle = 0; idle < IDLE_CYCLES; idle++) begin
      check_quiet("after the last column");
      step();
    end
    $display("pass %0d: kind %0d, %0d cells, %0d columns, %0.1f cycles a column (col_ready %0d%%)", passes, case_kind,
             case_cells, seen, real'(end_cycle - start_cycle) / real'(seen), case_ready);
  endtask

  initial begin
    string case_name;
    bit    in_reset;
    bit    next_in_reset;
    bit    found;
    errors = 0;
    passes = 0;
    columns_checked = 0;
    cycle = 0;
    case_ready = 100;
    rst_n = 1'b0;
    scan_en = 1'b0;
    pass_start = 1'b0;
    pass_kind = 2'd0;
    pass_cells = 11'd8;
    wave = '0;
    noise = '0;
    col_ready = 1'b0;
    filler = 80'h5A5A_C3C3_0F0F_1234_9876;
    power_due = '0;

    if (!$value$plusargs("case=%s", case_name)) begin
      $fatal(1, "no +case=FILE");
    end
    case_file = $fopen(case_name, "r");
    if (case_file == 0) begin
      $fatal(1, "cannot open %s", case_name);
    end
    $display("case %s", case_name);

    repeat (4) step();
    check_quiet("in reset");
    rst_n = 1'b1;
    step();
    step();
    check_quiet("after reset");

    in_reset = 0;
    forever begin
      read_pass(found);
      if (!found) begin
        break;
      end
      passes++;
      run_pass(in_reset, next_in_reset);
      in_reset = next_in_reset;
    end
    $fclose(case_file);

    if (passes == 0) begin
      fail("no pass in the case file");
    end
    $display("%0d passes, %0d columns compared, %0d errors", passes, columns_checked, errors);
    if (errors != 0) begin
      $display("FAIL %s", case_name);
      $fatal(1, "%0d errors", errors);
    end
    $display("PASS %s", case_name);
    $finish;
  end

endmodule
