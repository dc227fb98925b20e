// Entiat-APC top-level testbench

`timescale 1ns/1ps

module entiat_apc_tb;

  localparam int LANES = 8;
  // Keep this equal to the top's SCAN_CHAINS, since the bench may not read the design's parameters.
  localparam int SCAN_CHAINS = 8 * 100 + 46;
  localparam int MAX_BEATS = 128;
  localparam int CFG_WORDS = 10;
  localparam int RING = 64;
  localparam int CASES = 65;
  localparam int CLASSES = CASES + 1;
  localparam int MAX_ERRORS = 20;

  localparam logic [31:0] DESIGN_ID = 32'h41504331;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ERROR = 12'h005;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_CFG = 12'h010;
  localparam logic [11:0] ADDR_ACTIVE = 12'h020;

  localparam int WORKLOAD = 0;
  localparam int STORM = 1;
  localparam int ECHO60 = 2;
  localparam int ADJACENT = 3;
  localparam int ZERO = 4;
  localparam int NOISE0 = 5;
  localparam int SHORT_A = 6;
  localparam int SHORT_B = 7;
  localparam int SHORT_C = 8;
  localparam int WAVE_OLD = 9;
  localparam int WAVE_NEW = 10;
  localparam int PIVOT = 11;
  localparam int LEN1 = 12;
  localparam int SATURATE = 13;
  localparam int NOISE_BIT0 = 14;
  localparam int NOISE_BITS = 16;
  localparam int NOISE_HALF0 = 30;
  localparam int TAP7 = 46;
  localparam int DIAG_WALK = 47;
  localparam int FAR_ENTRY = 48;
  localparam int SMALL_WAVE = 49;
  localparam int ACCURACY0 = 50;
  localparam int ACCURACY_CASES = 15;
  localparam int CELLS = 8 * MAX_BEATS;
  localparam real TRUTH_UNIT = 2.0 ** -48;

  localparam int EXPECT_NONE = -1;
  localparam int EXPECT_ZERO = -2;

  localparam int PEND_CLEAR = 0;
  localparam int PEND_SET = 1;
  localparam int PEND_UNSURE = 2;

  localparam int REG_IDLE = 0;
  localparam int REG_WAIT_ACK = 1;
  localparam int REG_WAIT_DROP = 2;

  localparam int SHORT_LIMIT = 64;
  localparam int COMMIT_LIMIT = 20000;

  localparam real REG_HALF = 10.0;
  localparam real TEST_HALF = 1.25;
  localparam real TEST_PERIOD = 2.0 * TEST_HALF;
  localparam real RESET_SETTLE = 40.0;
  localparam real MARGIN_NS = 50.0;

  // design ports
  logic clk;
  logic rst_n;
  logic beam_valid;
  wire beam_ready;
  logic [255:0] beam_data;
  logic [2:0] beam_id;
  logic beam_last;
  wire result_valid;
  logic result_ready;
  wire [255:0] result_data;
  wire [2:0] result_id;
  wire result_last;
  wire [5:0] result_exp;
  logic [511:0] elem_in;
  wire [511:0] elem_out;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic test_clk;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;
  wire test_phase;

  entiat_apc dut (
    .clk(clk),
    .rst_n(rst_n),
    .beam_valid(beam_valid),
    .beam_ready(beam_ready),
    .beam_data(beam_data),
    .beam_id(beam_id),
    .beam_last(beam_last),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .result_id(result_id),
    .result_last(result_last),
    .result_exp(result_exp),
    .elem_in(elem_in),
    .elem_out(elem_out),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .test_phase(test_phase)
  );

  // run settings
  string test_name;
  string case_root;
  real period_ns;
  int unsigned seed;
  int pulses_per_beam;
  int shift_cycles;
  int capture_cycles;
  longint watchdog_cycles;
  int errors;

  // reference vectors
  logic [31:0] case_cfg [CASES * CFG_WORDS];
  logic [255:0] case_pulse [CASES * MAX_BEATS];
  logic [263:0] case_result [CASES * MAX_BEATS];
  logic [191:0] case_truth [ACCURACY_CASES * CELLS];
  int accuracy_judged [ACCURACY_CASES];
  int accuracy_outside [ACCURACY_CASES];
  logic [31:0] single_word [1];
  bit case_present [CASES];
  int case_beats [CASES];
  bit case_error [CASES];
  int pulse_class [CASES];
  int cfg_class [CASES];
  logic [31:0] class_words [CLASSES * CFG_WORDS];
  int classes;

  // configuration as the bench wrote it
  logic [31:0] shadow_words [CFG_WORDS];
  logic [31:0] committed_words [CFG_WORDS];
  bit shadow_known [CFG_WORDS];
  int committed_class;
  bit commit_in_flight;
  int commit_new_class;

  // core-domain state
  longint cycle;
  bit core_resetting;
  bit reg_resetting;
  bit check_core_on;
  bit check_elem_on;
  bit elem_on_test_clk;
  bit check_reg_on;
  bit send_enabled;
  event core_stepped;

  // scan inputs in the functional mode
  localparam int NOISE_WORDS = (SCAN_CHAINS + 63) / 64;
  longint unsigned scan_noise_state;
  longint scan_noise_cycles;

  // reset changes in the test modes
  real test_clk_edge_time;
  real reset_change_time;
  string reset_change_port;
  bit reset_change_open;
  int reset_changes_checked;

  // beam senders
  int send_queue [LANES][$];
  int send_case [LANES];
  int send_beat [LANES];
  int ahead_limit [LANES];
  int outstanding [LANES];
  int accepted_pulses [LANES];
  bit offer_held;
  bit beam_taken_now;
  int offer_lane;
  int round_robin;
  bit random_order;
  int gap_percent;
  int gap_left;
  int gap_burst;

  // result receiver
  int stall_percent;
  int stall_left;
  int stall_burst;
  bit stall_pending;
  logic [255:0] stall_data;
  logic [2:0] stall_id;
  logic stall_last;
  logic [5:0] stall_exp;
  longint result_beats;

  // scoreboard, one ring of pulses a beam
  int sb_head [LANES];
  int sb_tail [LANES];
  int sb_seq [LANES][RING];
  int sb_source [LANES][RING];
  int sb_expect [LANES][RING][2];
  int sb_match [LANES][RING];
  int sb_beats [LANES][RING];
  int sb_received [LANES][RING];
  bit sb_window [LANES][RING];
  bit sb_reported [LANES][RING];
  real sb_accept_time [LANES][RING];
  real sb_first_result_time [LANES][RING];
  int pulse_seq [LANES];
  int completions [LANES];
  longint completion_cycle [LANES][$];
  longint first_beat_cycle [LANES][$];
  real last_retire_time [LANES];
  bit beam_took_new [LANES];
  int resolved_old;
  int resolved_new;
  bit error_expected [LANES];
  bit error_unsure [LANES];
  bit error_open [LANES];

  // commit marks as the bench knows them
  int pend_state [LANES];
  real pend_since [LANES];
  real pend_clear_at [LANES];
  int pend_slot [LANES];
  int pend_changes [LANES];
  bit window_accept [LANES];

  // element bus history
  logic [511:0] elem_history [8];
  int elem_fill;
  int elem_index;
  longint elem_checked;

  // register port
  int reg_state;
  int job_lanes [$];
  int job_cases [$];

  // messages
  function automatic string now_text();
    return $sformatf("[%0.3f ns]", $realtime);
  endfunction

  task automatic note(string text);
    $display("%s %s", now_text(), text);
  endtask

  task automatic fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("%s FAIL %s", now_text(), text);
    if (errors == MAX_ERRORS)
      $display("%s FAIL limit reached, later failures are counted only", now_text());
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      note($sformatf("%s done", test_name));
      $display("BENCH PASS");
    end else begin
      note($sformatf("%s done with %0d errors", test_name, errors));
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fatal(string text);
    fail(text);
    finish_run();
  endtask

  function automatic string case_name(int index);
    case (index)
      WORKLOAD: return "workload";
      STORM: return "storm";
      ECHO60: return "echo60";
      ADJACENT: return "adjacent";
      ZERO: return "zero";
      NOISE0: return "noise0";
      SHORT_A: return "short_a";
      SHORT_B: return "short_b";
      SHORT_C: return "short_c";
      WAVE_OLD: return "wave_old";
      WAVE_NEW: return "wave_new";
      PIVOT: return "pivot";
      LEN1: return "len1";
      SATURATE: return "saturate";
      TAP7: return "tap7";
      DIAG_WALK: return "diag_walk";
      FAR_ENTRY: return "far_entry";
      SMALL_WAVE: return "small_wave";
      ACCURACY0: return "accuracy55";
      ACCURACY0 + 1: return "accuracy60";
      ACCURACY0 + 2: return "accuracy70";
      ACCURACY0 + 3: return "accuracy_ext55";
      ACCURACY0 + 4: return "accuracy_barker_alt67";
      ACCURACY0 + 5: return "accuracy_binary70";
      ACCURACY0 + 6: return "accuracy_ext_barker70";
      ACCURACY0 + 7: return "accuracy_ext_barker70_flagged";
      ACCURACY0 + 8: return "accuracy60_a100";
      ACCURACY0 + 9: return "accuracy70_a150";
      ACCURACY0 + 10: return "accuracy_barker_alt70_a300";
      ACCURACY0 + 11: return "accuracy_barker_alt70_a500";
      ACCURACY0 + 12: return "accuracy_real70_a300";
      ACCURACY0 + 13: return "accuracy_ext_barker70_a300";
      ACCURACY0 + 14: return "accuracy_ext65_a100";
      default: begin
        if (index >= NOISE_BIT0 && index < NOISE_BIT0 + NOISE_BITS)
          return $sformatf("noise_bit%0d", index - NOISE_BIT0);
        if (index >= NOISE_HALF0 && index < NOISE_HALF0 + NOISE_BITS)
          return $sformatf("noise_half%0d", index - NOISE_HALF0);
        return "none";
      end
    endcase
  endfunction

  function automatic bit is_accuracy(int index);
    return index >= ACCURACY0 && index < ACCURACY0 + ACCURACY_CASES;
  endfunction

  function automatic logic [31:0] reset_word(int word);
    return word >= 8 ? 32'h0000_0001 : 32'h0000_0000;
  endfunction

  // ---------------------------------------------------------------------------
  // Vector files

  function automatic bit is_hex(byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
           (character >= "A" && character <= "F");
  endfunction

  // Count the data lines of a hex file, and reject any line that is not exactly digits hex digits
  // (one to eight where digits is 0).
  function automatic int hex_lines(string path, int digits);
    int file;
    int count;
    int line_number;
    string line;
    string text;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    count = 0;
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      text = "";
      for (int position = 0; position < line.len(); position++) begin
        byte character = line.getc(position);
        if (character == "/" && position + 1 < line.len() && line.getc(position + 1) == "/")
          break;
        if (character != " " && character != "\t" && character != "\n" && character != "\r")
          text = {text, string'(character)};
      end
      if (text.len() == 0)
        continue;
      if (digits == 0 ? (text.len() < 1 || text.len() > 8) : text.len() != digits) begin
        $fclose(file);
        return -2 - line_number;
      end
      for (int position = 0; position < text.len(); position++)
        if (!is_hex(text.getc(position))) begin
          $fclose(file);
          return -2 - line_number;
        end
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  function automatic string file_problem(string path, int found, int wanted);
    if (found == -1)
      return $sformatf("%s is missing", path);
    if (found < -1)
      return $sformatf("%s line %0d cannot be read", path, -2 - found);
    return $sformatf("%s has %0d lines, not %0d", path, found, wanted);
  endfunction

  task automatic load_case(int index);
    string folder;
    string path;
    int found;
    int beats;

    folder = {case_root, "/", case_name(index)};
    case_present[index] = 0;
    path = {folder, "/beats.hex"};
    found = hex_lines(path, 0);
    if (found == -1)
      return;
    if (found != 1) begin
      fail(file_problem(path, found, 1));
      return;
    end
    $readmemh(path, single_word);
    beats = int'(single_word[0]);
    if (beats < 1 || beats > MAX_BEATS) begin
      fail($sformatf("%s gives %0d beats", path, beats));
      return;
    end
    if (is_accuracy(index)) begin
      load_accuracy_case(index, folder, beats);
      return;
    end
    path = {folder, "/error.hex"};
    found = hex_lines(path, 0);
    if (found != 1) begin
      fail(file_problem(path, found, 1));
      return;
    end
    $readmemh(path, single_word);
    case_error[index] = single_word[0] != 0;

    // read the configuration, the pulse and the results
    path = {folder, "/config.hex"};
    found = hex_lines(path, 8);
    if (found != CFG_WORDS) begin
      fail(file_problem(path, found, CFG_WORDS));
      return;
    end
    $readmemh(path, case_cfg, index * CFG_WORDS, index * CFG_WORDS + CFG_WORDS - 1);
    path = {folder, "/pulse.hex"};
    found = hex_lines(path, 64);
    if (found != beats) begin
      fail(file_problem(path, found, beats));
      return;
    end
    $readmemh(path, case_pulse, index * MAX_BEATS, index * MAX_BEATS + beats - 1);
    path = {folder, "/result.hex"};
    found = hex_lines(path, 66);
    if (found != beats) begin
      fail(file_problem(path, found, beats));
      return;
    end
    $readmemh(path, case_result, index * MAX_BEATS, index * MAX_BEATS + beats - 1);
    for (int beat = 0; beat < beats; beat++)
      if (case_result[index * MAX_BEATS + beat][263:262] != 2'b00) begin
        fail($sformatf("%s beat %0d has an exponent above 63", path, beat));
        return;
      end
    case_beats[index] = beats;
    case_present[index] = 1;
  endtask

  // An accuracy case holds per cell the double-precision result and its allowance instead of result beats,
  // and whether the lane flags a zero pivot is left open.
  task automatic load_accuracy_case(int index, string folder, int beats);
    string path;
    int found;
    int base;
    case_error[index] = 0;
    path = {folder, "/config.hex"};
    found = hex_lines(path, 8);
    if (found != CFG_WORDS) begin
      fail(file_problem(path, found, CFG_WORDS));
      return;
    end
    $readmemh(path, case_cfg, index * CFG_WORDS, index * CFG_WORDS + CFG_WORDS - 1);
    path = {folder, "/pulse.hex"};
    found = hex_lines(path, 64);
    if (found != beats) begin
      fail(file_problem(path, found, beats));
      return;
    end
    $readmemh(path, case_pulse, index * MAX_BEATS, index * MAX_BEATS + beats - 1);
    path = {folder, "/truth.hex"};
    found = hex_lines(path, 48);
    if (found != 8 * beats) begin
      fail(file_problem(path, found, 8 * beats));
      return;
    end
    base = (index - ACCURACY0) * CELLS;
    $readmemh(path, case_truth, base, base + 8 * beats - 1);
    for (int cell_number = 0; cell_number < 8 * beats; cell_number++)
      if ($signed(case_truth[base + cell_number][63:0]) <= 0) begin
        fail($sformatf("%s cell %0d has an allowance of zero or less", path, cell_number));
        return;
      end
    case_beats[index] = beats;
    case_present[index] = 1;
  endtask

  function automatic bit same_config(int first_base, int second_base);
    for (int word = 0; word < CFG_WORDS; word++)
      if (class_words[first_base + word] != case_cfg[second_base + word])
        return 0;
    return 1;
  endfunction

  function automatic bit same_pulse(int first, int second);
    if (case_beats[first] != case_beats[second])
      return 0;
    for (int beat = 0; beat < case_beats[first]; beat++)
      if (case_pulse[first * MAX_BEATS + beat] != case_pulse[second * MAX_BEATS + beat])
        return 0;
    return 1;
  endfunction

  task automatic load_cases();
    string present;
    for (int word = 0; word < CFG_WORDS; word++)
      class_words[word] = reset_word(word);
    classes = 1;
    present = "";
    for (int index = 0; index < CASES; index++) begin
      load_case(index);
      pulse_class[index] = -1;
      cfg_class[index] = -1;
      if (!case_present[index])
        continue;
      present = {present, " ", case_name(index)};

      // group cases by identical configuration and identical pulse
      for (int other = 0; other < classes && cfg_class[index] < 0; other++)
        if (same_config(other * CFG_WORDS, index * CFG_WORDS))
          cfg_class[index] = other;
      if (cfg_class[index] < 0) begin
        for (int word = 0; word < CFG_WORDS; word++)
          class_words[classes * CFG_WORDS + word] = case_cfg[index * CFG_WORDS + word];
        cfg_class[index] = classes;
        classes++;
      end
      for (int other = 0; other <= index && pulse_class[index] < 0; other++)
        if (case_present[other] && same_pulse(other, index))
          pulse_class[index] = other;
    end
    note($sformatf("cases found in %s:%s", case_root, present));
  endtask

  task automatic require_case(int index);
    if (!case_present[index])
      fatal($sformatf("case %s is missing from %s", case_name(index), case_root));
  endtask

  function automatic int class_of(logic [31:0] words [CFG_WORDS]);
    for (int index = 0; index < classes; index++) begin
      bit equal;
      equal = 1;
      for (int word = 0; word < CFG_WORDS; word++)
        if (class_words[index * CFG_WORDS + word] != words[word])
          equal = 0;
      if (equal)
        return index;
    end
    return -1;
  endfunction

  // The expected results of a pulse under a set: a case with that pulse and set, or all zeros
  // for a set whose waveform is zero, since every filter is then zero.
  function automatic int expected_case(int source, int set);
    bit zero_wave;
    if (set < 0)
      return EXPECT_NONE;
    for (int index = 0; index < CASES; index++)
      if (case_present[index] && pulse_class[index] == pulse_class[source] && cfg_class[index] == set)
        return index;
    zero_wave = 1;
    for (int word = 0; word < 8; word++)
      if (class_words[set * CFG_WORDS + word] != 0)
        zero_wave = 0;
    return zero_wave ? EXPECT_ZERO : EXPECT_NONE;
  endfunction

  function automatic logic [263:0] expected_beat(int expect_case, int beat);
    if (expect_case == EXPECT_ZERO)
      return '0;
    return case_result[expect_case * MAX_BEATS + beat];
  endfunction

  function automatic string expect_name(int expect_case);
    if (expect_case == EXPECT_ZERO)
      return "zero-waveform";
    if (expect_case == EXPECT_NONE)
      return "none";
    return case_name(expect_case);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  task automatic run_core_clock();
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  endtask

  task automatic run_reg_clock();
    #3.137;
    forever begin
      reg_clk = 1'b1;
      #REG_HALF reg_clk = 1'b0;
      #REG_HALF;
    end
  endtask

  // The test clock toggles only while test_clock_on is set, and always stops low.
  bit test_clock_on;
  int test_count;

  // While stopped, the clock sleeps instead of waking every half period, and it resumes on the same grid of
  // edges. Each wake evaluates the design's triggers, which took about 6% of every run.
  task automatic run_test_clock();
    realtime stopped_at;
    realtime waited;
    #0.613;
    forever begin
      #TEST_HALF;
      if (test_clock_on || test_clk)
        test_clk = ~test_clk;
      else begin
        stopped_at = $realtime;
        wait (test_clock_on);
        waited = $realtime - stopped_at;
        #(TEST_HALF * $ceil(waited / TEST_HALF) - waited);
        test_clk = 1'b1;
      end
    end
  endtask

  always @(posedge clk)
    cycle = cycle + 1;

  // ---------------------------------------------------------------------------
  // Scoreboard

  function automatic int ring_count(int lane);
    return sb_tail[lane] - sb_head[lane];
  endfunction

  task automatic scoreboard_push(int lane, int source);
    int slot;
    int old_expect;
    int new_expect;
    if (ring_count(lane) >= RING)
      fatal($sformatf("beam %0d has more than %0d pulses outstanding", lane, RING));
    slot = sb_tail[lane] % RING;
    old_expect = expected_case(source, committed_class);
    new_expect = commit_in_flight ? expected_case(source, commit_new_class) : EXPECT_NONE;
    if (old_expect == EXPECT_NONE)
      fatal($sformatf("no reference for pulse %s under the committed set (class %0d)", case_name(source),
                      committed_class));
    if (commit_in_flight && new_expect == EXPECT_NONE)
      fatal($sformatf("no reference for pulse %s under the set being committed (class %0d)",
                      case_name(source), commit_new_class));
    sb_seq[lane][slot] = pulse_seq[lane];
    sb_source[lane][slot] = source;
    sb_expect[lane][slot][0] = old_expect;
    sb_expect[lane][slot][1] = new_expect;
    sb_match[lane][slot] = commit_in_flight ? 3 : 1;
    sb_beats[lane][slot] = case_beats[source];
    sb_received[lane][slot] = 0;
    sb_window[lane][slot] = commit_in_flight;
    sb_reported[lane][slot] = 0;
    sb_accept_time[lane][slot] = $realtime;
    sb_first_result_time[lane][slot] = -1.0;
    sb_tail[lane]++;
    pulse_seq[lane]++;
    if (expect_case_error(old_expect) || (commit_in_flight && expect_case_error(new_expect)) ||
        is_accuracy(old_expect) || (commit_in_flight && is_accuracy(new_expect)))
      error_unsure[lane] = 1;

    // follow the commit mark of this beam
    if (commit_in_flight) begin
      window_accept[lane] = 1;
    end else if (pend_state[lane] == PEND_SET) begin
      pend_changes[lane]++;
      pend_state[lane] = PEND_UNSURE;
      pend_since[lane] = $realtime;
      if (outstanding[lane] < 2) begin
        pend_clear_at[lane] = $realtime + MARGIN_NS;
        pend_slot[lane] = -1;
      end else begin
        pend_clear_at[lane] = -1.0;
        pend_slot[lane] = sb_seq[lane][slot];
      end
    end
  endtask

  function automatic bit expect_case_error(int expect_case);
    return expect_case >= 0 && case_error[expect_case];
  endfunction

  function automatic string beat_difference(logic [263:0] wanted, logic [263:0] got);
    string text;
    text = "";
    if (wanted[263:256] != got[263:256])
      text = $sformatf(" result_exp %0d, expected %0d;", got[261:256], wanted[261:256]);
    for (int sample = 0; sample < 8; sample++)
      if (wanted[32 * sample +: 32] != got[32 * sample +: 32]) begin
        text = {text, $sformatf(" sample %0d I %0d Q %0d, expected I %0d Q %0d", sample,
                                $signed(got[32 * sample +: 16]), $signed(got[32 * sample + 16 +: 16]),
                                $signed(wanted[32 * sample +: 16]), $signed(wanted[32 * sample + 16 +: 16]))};
        break;
      end
    return text;
  endfunction

  task automatic receive_beat(int lane, logic last, logic [5:0] exponent, logic [255:0] data);
    int slot;
    int beat;
    int mask;
    logic [263:0] got;

    result_beats++;
    if (ring_count(lane) == 0) begin
      fail($sformatf("result beat on beam %0d with no pulse outstanding", lane));
      return;
    end
    slot = sb_head[lane] % RING;
    beat = sb_received[lane][slot];
    got = {2'b00, exponent, data};
    if (beat == 0)
      sb_first_result_time[lane][slot] = $realtime;
    if (pend_state[lane] == PEND_UNSURE && pend_slot[lane] == sb_seq[lane][slot]) begin
      pend_state[lane] = PEND_CLEAR;
      pend_since[lane] = $realtime;
      pend_changes[lane]++;
    end

    // compare against every set the pulse may have taken, and judge accuracy cases cell by cell
    mask = sb_match[lane][slot];
    for (int choice = 0; choice < 2; choice++)
      if (mask[choice] && !is_accuracy(sb_expect[lane][slot][choice]) &&
          expected_beat(sb_expect[lane][slot][choice], beat) != got)
        mask[choice] = 1'b0;
    if (mask[0] && is_accuracy(sb_expect[lane][slot][0]))
      judge_accuracy(sb_expect[lane][slot][0], lane, beat, exponent, data);
    if (mask == 0 && !sb_reported[lane][slot]) begin
      int shown;
      shown = sb_match[lane][slot][0] ? 0 : 1;
      sb_reported[lane][slot] = 1;
      fail($sformatf("result mismatch on beam %0d pulse %0d (%s under %s%s) beat %0d of %0d:%s", lane,
                     sb_seq[lane][slot], case_name(sb_source[lane][slot]),
                     expect_name(sb_expect[lane][slot][shown]),
                     sb_window[lane][slot] ? $sformatf(" or %s", expect_name(sb_expect[lane][slot][1])) : "",
                     beat, sb_beats[lane][slot],
                     beat_difference(expected_beat(sb_expect[lane][slot][shown], beat), got)));
    end
    sb_match[lane][slot] = mask;
    if (last != (beat == sb_beats[lane][slot] - 1))
      fail($sformatf("result_last is %0d on beat %0d of a %0d-beat pulse on beam %0d", last, beat,
                     sb_beats[lane][slot], lane));
    sb_received[lane][slot] = beat + 1;
    if (beat + 1 >= sb_beats[lane][slot] || last)
      retire_pulse(lane, slot);
  endtask

  // Decode each result of the beat as (I + jQ) * 2^(result_exp - 32) and judge it against the double-precision
  // result of its cell.
  task automatic judge_accuracy(int index, int lane, int beat, logic [5:0] exponent, logic [255:0] data);
    real scale;
    scale = 2.0 ** (real'(exponent) - 32.0);
    for (int sample = 0; sample < 8; sample++) begin
      int cell_number;
      logic [191:0] truth;
      real real_part;
      real imag_part;
      real truth_real;
      real truth_imag;
      real allowance;
      real error;
      cell_number = 8 * beat + sample;
      truth = case_truth[(index - ACCURACY0) * CELLS + cell_number];
      real_part = real'($signed(data[32 * sample +: 16])) * scale;
      imag_part = real'($signed(data[32 * sample + 16 +: 16])) * scale;
      truth_real = real'($signed(truth[191:128])) * TRUTH_UNIT;
      truth_imag = real'($signed(truth[127:64])) * TRUTH_UNIT;
      allowance = real'($signed(truth[63:0])) * TRUTH_UNIT;
      error = $sqrt((real_part - truth_real) ** 2 + (imag_part - truth_imag) ** 2);
      accuracy_judged[index - ACCURACY0]++;
      if (!(error <= allowance)) begin
        accuracy_outside[index - ACCURACY0]++;
        $display("%s FAIL accuracy: %s on beam %0d cell %0d reads %.3e (%.3e, %.3e), double precision %.3e (%.3e, %.3e), error %.3e, allowance %.3e",
                 now_text(), case_name(index), lane, cell_number, $sqrt(real_part ** 2 + imag_part ** 2), real_part, imag_part,
                 $sqrt(truth_real ** 2 + truth_imag ** 2), truth_real, truth_imag, error, allowance);
      end
    end
  endtask

  task automatic retire_pulse(int lane, int slot);
    int mask;
    mask = sb_match[lane][slot];

    // report an accuracy case once its last beat is judged
    if (mask[0] && is_accuracy(sb_expect[lane][slot][0])) begin
      int index;
      index = sb_expect[lane][slot][0] - ACCURACY0;
      error_open[lane] = 1;
      if (accuracy_outside[index] != 0)
        fail($sformatf("accuracy: %s on beam %0d has %0d of %0d cells outside the allowance", case_name(index + ACCURACY0),
                       lane, accuracy_outside[index], accuracy_judged[index]));
      else
        note($sformatf("accuracy: %s on beam %0d has every one of %0d cells within the allowance",
                       case_name(index + ACCURACY0), lane, accuracy_judged[index]));
    end

    // a pulse in a commit window takes one set, and a beam never goes back to the old one
    if (sb_window[lane][slot] && mask != 0) begin
      if (mask == 2) begin
        beam_took_new[lane] = 1;
        resolved_new++;
      end else if (mask == 1) begin
        resolved_old++;
        if (beam_took_new[lane])
          fail($sformatf("beam %0d pulse %0d took the old set after an earlier pulse took the new one", lane,
                         sb_seq[lane][slot]));
      end
    end
    if (mask[0] && expect_case_error(sb_expect[lane][slot][0]))
      error_expected[lane] = 1;
    if (mask[1] && expect_case_error(sb_expect[lane][slot][1]))
      error_expected[lane] = 1;

    sb_head[lane]++;
    outstanding[lane]--;
    completions[lane]++;
    completion_cycle[lane].push_back(cycle);
    last_retire_time[lane] = $realtime;
    error_unsure[lane] = 0;
    for (int index = sb_head[lane]; index < sb_tail[lane]; index++) begin
      int other;
      other = index % RING;
      if (expect_case_error(sb_expect[lane][other][0]) ||
          (sb_window[lane][other] && expect_case_error(sb_expect[lane][other][1])))
        error_unsure[lane] = 1;
    end
  endtask

  task automatic core_flush();
    for (int lane = 0; lane < LANES; lane++) begin
      send_queue[lane].delete();
      send_beat[lane] = -1;
      outstanding[lane] = 0;
      sb_head[lane] = sb_tail[lane];
      pend_state[lane] = PEND_CLEAR;
      pend_since[lane] = $realtime;
      pend_changes[lane]++;
      window_accept[lane] = 0;
      beam_took_new[lane] = 0;
      error_expected[lane] = 0;
      error_unsure[lane] = 0;
      error_open[lane] = 0;
      last_retire_time[lane] = $realtime;
    end
    offer_held = 0;
    stall_pending = 0;
    beam_valid = 1'b0;

    // configuration returns to its reset values
    for (int word = 0; word < CFG_WORDS; word++) begin
      shadow_words[word] = reset_word(word);
      committed_words[word] = reset_word(word);
      shadow_known[word] = 1;
    end
    committed_class = 0;
    commit_in_flight = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Core-domain driver and monitor, run at every falling edge of clk

  function automatic bit lane_may_start(int lane);
    return send_queue[lane].size() > 0 && outstanding[lane] < ahead_limit[lane];
  endfunction

  task automatic beam_step(logic ready_now);
    beam_taken_now = 0;
    if (!offer_held) begin
      int chosen;
      chosen = -1;
      if (gap_left > 0)
        gap_left--;
      else if (gap_percent > 0 && $urandom_range(99) < gap_percent)
        gap_left = $urandom_range(gap_burst);
      else if (send_enabled && !core_resetting) begin
        int start;
        start = random_order ? $urandom_range(LANES - 1) : round_robin;
        for (int step = 0; step < LANES && chosen < 0; step++) begin
          int lane;
          lane = (start + step) % LANES;
          if (send_beat[lane] >= 0 || lane_may_start(lane))
            chosen = lane;
        end
      end
      if (chosen >= 0) begin
        int beat;
        if (send_beat[chosen] < 0) begin
          send_case[chosen] = send_queue[chosen][0];
          send_beat[chosen] = 0;
        end
        beat = send_beat[chosen];
        beam_valid = 1'b1;
        beam_id = 3'(chosen);
        beam_data = case_pulse[send_case[chosen] * MAX_BEATS + beat];
        beam_last = beat == case_beats[send_case[chosen]] - 1;
        offer_lane = chosen;
        round_robin = (chosen + 1) % LANES;
      end else begin
        beam_valid = 1'b0;
        beam_data = '0;
        beam_last = 1'b0;
      end
    end

    // a beat offered now transfers at the next rising edge if beam_ready is high
    if (beam_valid) begin
      if (ready_now) begin
        int lane;
        lane = offer_lane;
        if (send_beat[lane] == 0) begin
          first_beat_cycle[lane].push_back(cycle);
          void'(send_queue[lane].pop_front());
          scoreboard_push(lane, send_case[lane]);
          outstanding[lane]++;
          accepted_pulses[lane]++;
        end
        send_beat[lane]++;
        if (send_beat[lane] >= case_beats[send_case[lane]])
          send_beat[lane] = -1;
        offer_held = 0;
        beam_taken_now = 1;
      end else
        offer_held = 1;
    end
  endtask

  task automatic result_step(logic valid_now, logic [255:0] data_now, logic [2:0] id_now, logic last_now,
                             logic [5:0] exp_now);
    logic ready_drive;

    // a stalled beat stays unchanged
    if (stall_pending) begin
      if (!valid_now)
        fail("result_valid fell while result_ready was low");
      else if (data_now != stall_data || id_now != stall_id || last_now != stall_last || exp_now != stall_exp)
        fail($sformatf("result beat changed while stalled (beam %0d to %0d)", stall_id, id_now));
    end

    if (stall_left > 0) begin
      stall_left--;
      ready_drive = 1'b0;
    end else if (stall_percent > 0 && $urandom_range(99) < stall_percent) begin
      stall_left = $urandom_range(stall_burst);
      ready_drive = 1'b0;
    end else
      ready_drive = 1'b1;
    result_ready = ready_drive;

    stall_pending = valid_now && !ready_drive;
    stall_data = data_now;
    stall_id = id_now;
    stall_last = last_now;
    stall_exp = exp_now;
    if (valid_now && ready_drive)
      receive_beat(int'(id_now), last_now, exp_now, data_now);
  endtask

  // Drive every scan input with fresh random bits in each clk cycle of the functional mode. The constraints
  // give the paths from scan_in four clk cycles because the inputs reach no state there, so the scoreboard
  // and the element and register checks fail the run if one does. The bits come from a generator of their
  // own to leave the traffic's random sequence as it was.
  task automatic scan_noise_step();
    logic [64 * NOISE_WORDS - 1:0] noise;
    if (test_mode !== 1'b0 || scan_en !== 1'b0)
      return;
    for (int word = 0; word < NOISE_WORDS; word++) begin
      scan_noise_state ^= scan_noise_state << 13;
      scan_noise_state ^= scan_noise_state >> 7;
      scan_noise_state ^= scan_noise_state << 17;
      noise[64 * word +: 64] = scan_noise_state;
    end
    scan_in = noise[SCAN_CHAINS-1:0];
    scan_noise_cycles++;
  endtask

  task automatic elem_step();
    logic [511:0] value;

    // the test modes drive the bus from test_clk
    if (elem_on_test_clk) begin
      elem_fill = 0;
      return;
    end

    // elem_out now shows what elem_in held four rising edges ago
    if (check_elem_on && elem_fill >= 4) begin
      logic [511:0] wanted;
      wanted = elem_history[(elem_index + 3) % 8];
      if (elem_out != wanted) begin
        int bit_index;
        bit_index = 0;
        for (int position = 511; position >= 0; position--)
          if (elem_out[position] != wanted[position])
            bit_index = position;
        fail($sformatf("elem_out bit %0d is %0d, elem_in four cycles before was %0d", bit_index,
                       elem_out[bit_index], wanted[bit_index]));
      end
      elem_checked++;
    end

    for (int word = 0; word < 16; word++)
      value[32 * word +: 32] = $urandom;
    elem_in = value;
    elem_index = (elem_index + 7) % 8;
    elem_history[elem_index] = value;
    if (check_elem_on) begin
      if (elem_fill < 8)
        elem_fill++;
    end else
      elem_fill = 0;
  endtask

  always @(negedge clk) begin
    logic ready_now;
    logic valid_now;
    logic [255:0] data_now;
    logic [2:0] id_now;
    logic last_now;
    logic [5:0] exp_now;

    // sample outputs before driving, since they hold until the next rising edge
    ready_now = beam_ready;
    valid_now = result_valid;
    data_now = result_data;
    id_now = result_id;
    last_now = result_last;
    exp_now = result_exp;

    if (core_resetting && check_core_on) begin
      if (ready_now)
        fail("beam_ready is high during a core reset");
      if (valid_now)
        fail("result_valid is high during a core reset");
      if (reg_ack)
        fail("reg_ack is high during a core reset");
    end
    if (check_core_on && !core_resetting) begin
      result_step(valid_now, data_now, id_now, last_now, exp_now);
      beam_step(ready_now);
    end else begin
      stall_pending = 0;
      result_ready = 1'b1;
      if (!core_resetting && !check_core_on) begin
        beam_valid = 1'b0;
        offer_held = 0;
      end
    end
    elem_step();
    scan_noise_step();
    ->core_stepped;
  end

  // ---------------------------------------------------------------------------
  // Resets

  task automatic check_reset_outputs(string which);
    if (beam_ready !== 1'b0)
      fail($sformatf("beam_ready did not fall with %s", which));
    if (result_valid !== 1'b0)
      fail($sformatf("result_valid did not fall with %s", which));
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack did not fall with %s", which));
  endtask

  task automatic core_reset_assert();
    core_resetting = 1;
    rst_n = 1'b0;
    core_flush();
    #0.001;
    check_reset_outputs("rst_n");
  endtask

  // The core leaves reset on the second rising edge of clk after rst_n rises.
  task automatic core_reset_release();
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    core_resetting = 0;
  endtask

  task automatic core_reset_pulse(real length_ns);
    core_reset_assert();
    #(length_ns - 0.001);
    core_reset_release();
  endtask

  task automatic reg_reset_assert();
    reg_resetting = 1;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_state = REG_IDLE;
    #0.001;
    if (reg_ack !== 1'b0)
      fail("reg_ack did not fall with reg_rst_n");
  endtask

  task automatic reg_reset_release();
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    @(posedge reg_clk);
    reg_resetting = 0;
  endtask

  // Check each reset change in the test modes against test_clk. There a reset port drives the flip-flops'
  // resets directly, so Interface asks for test_clk stopped from one test_clk period before the change
  // until 40 ns after it.
  always @(test_clk) begin
    if (reset_change_open) begin
      assert ($realtime - reset_change_time >= RESET_SETTLE - 0.001)
      else fail($sformatf("test_clk moved %0.3f ns after %s changed in a test mode", $realtime - reset_change_time,
                          reset_change_port));
      reset_change_open = 0;
    end
    test_clk_edge_time = $realtime;
  end

  task automatic check_reset_change(string port);
    if (test_mode !== 1'b1)
      return;
    assert ($realtime - test_clk_edge_time >= TEST_PERIOD - 0.001)
    else fail($sformatf("%s changed %0.3f ns after a test_clk edge in a test mode", port,
                        $realtime - test_clk_edge_time));
    reset_change_time = $realtime;
    reset_change_port = port;
    reset_change_open = 1;
    reset_changes_checked++;
  endtask

  always @(rst_n)
    check_reset_change("rst_n");

  always @(reg_rst_n)
    check_reset_change("reg_rst_n");

  // reg_ack stays low in either reset, and rises only for a request
  always @(negedge reg_clk) begin
    if (check_reg_on) begin
      if (reg_resetting && reg_ack)
        fail("reg_ack is high during a register-port reset");
      else if (!reg_resetting && !core_resetting && reg_ack && reg_state == REG_IDLE)
        fail("reg_ack is high with no request");
    end
  end

  // ---------------------------------------------------------------------------
  // Register port

  task automatic port_raise(bit write, logic [11:0] address, logic [31:0] data);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_state = REG_WAIT_ACK;
  endtask

  task automatic port_wait_ack(output logic [31:0] data, input int limit, input string what);
    int waited;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack)
        break;
      waited++;
      if (waited > limit)
        fatal($sformatf("time-out: no reg_ack for %s after %0d reg_clk cycles", what, limit));
    end
    data = reg_rdata;
  endtask

  task automatic port_wait_ack_low(input string what);
    int waited;
    waited = 0;
    while (reg_ack) begin
      @(negedge reg_clk);
      waited++;
      if (waited > SHORT_LIMIT)
        fatal($sformatf("time-out: reg_ack stays high after %s", what));
    end
  endtask

  task automatic port_drop(input string what);
    reg_req = 1'b0;
    reg_state = REG_WAIT_DROP;
    port_wait_ack_low(what);
    reg_state = REG_IDLE;
  endtask

  function automatic string address_name(logic [11:0] address);
    if (address >= ADDR_CFG && address < ADDR_CFG + CFG_WORDS)
      return $sformatf("CFG%0d", address - ADDR_CFG);
    if (address >= ADDR_ACTIVE && address < ADDR_ACTIVE + CFG_WORDS)
      return $sformatf("ACTIVE%0d", address - ADDR_ACTIVE);
    case (address)
      ADDR_ID: return "ID";
      ADDR_STATUS: return "STATUS";
      ADDR_ERROR: return "ERROR";
      ADDR_COMMIT: return "COMMIT";
      default: return $sformatf("0x%03h", address);
    endcase
  endfunction

  task automatic port_read(input logic [11:0] address, output logic [31:0] data, input int limit = SHORT_LIMIT);
    port_raise(1'b0, address, '0);
    port_wait_ack(data, limit, $sformatf("a read of %s", address_name(address)));
    port_drop($sformatf("a read of %s", address_name(address)));
  endtask

  // Write a register and follow the configuration it changes.
  task automatic port_write(input logic [11:0] address, input logic [31:0] data, input int limit = SHORT_LIMIT);
    logic [31:0] ignored;
    bit is_commit;
    is_commit = address == ADDR_COMMIT;
    if (is_commit)
      commit_start();
    port_raise(1'b1, address, data);
    port_wait_ack(ignored, limit, $sformatf("a write of %s", address_name(address)));
    if (is_commit)
      commit_end();
    if (address >= ADDR_CFG && address < ADDR_CFG + CFG_WORDS) begin
      shadow_words[address - ADDR_CFG] = data;
      shadow_known[address - ADDR_CFG] = 1;
    end
    if (address == ADDR_ERROR)
      for (int lane = 0; lane < LANES; lane++)
        if (data[lane]) begin
          error_expected[lane] = 0;
          error_open[lane] = 0;
        end
    port_drop($sformatf("a write of %s", address_name(address)));
  endtask

  task automatic commit_start();
    commit_new_class = class_of(shadow_words);
    for (int word = 0; word < CFG_WORDS; word++)
      if (!shadow_known[word])
        commit_new_class = -1;
    commit_in_flight = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      window_accept[lane] = 0;
      pend_state[lane] = PEND_UNSURE;
      pend_clear_at[lane] = -1.0;
      pend_slot[lane] = -1;
      pend_since[lane] = $realtime;
      pend_changes[lane]++;
    end
  endtask

  task automatic commit_end();
    commit_in_flight = 0;
    committed_class = commit_new_class;
    for (int word = 0; word < CFG_WORDS; word++)
      committed_words[word] = shadow_words[word];
    for (int lane = 0; lane < LANES; lane++) begin
      pend_state[lane] = window_accept[lane] ? PEND_UNSURE : PEND_SET;
      pend_since[lane] = $realtime;
      pend_changes[lane]++;
      window_accept[lane] = 0;
    end
  endtask

  task automatic port_expect(input logic [11:0] address, input logic [31:0] wanted, input string what = "");
    logic [31:0] data;
    port_read(address, data);
    if (data != wanted)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h%s", address_name(address), data, wanted,
                     what == "" ? "" : {" ", what}));
  endtask

  task automatic port_expect_config(input string what);
    for (int word = 0; word < CFG_WORDS; word++) begin
      if (shadow_known[word])
        port_expect(ADDR_CFG + 12'(word), shadow_words[word], what);
      port_expect(ADDR_ACTIVE + 12'(word), committed_words[word], what);
    end
  endtask

  // Write the shadow words that differ from a set, then commit it.
  task automatic port_write_set(int set, int limit = SHORT_LIMIT);
    for (int word = 0; word < CFG_WORDS; word++)
      if (!shadow_known[word] || shadow_words[word] != class_words[set * CFG_WORDS + word])
        port_write(ADDR_CFG + 12'(word), class_words[set * CFG_WORDS + word], limit);
  endtask

  task automatic port_commit_set(int set, int limit = COMMIT_LIMIT);
    port_write_set(set);
    port_write(ADDR_COMMIT, 32'h0000_0001, limit);
  endtask

  task automatic port_use_set_of(int index);
    if (committed_class != cfg_class[index]) begin
      note($sformatf("committing the set of case %s", case_name(index)));
      port_commit_set(cfg_class[index]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Status checks

  task automatic normalize_marks();
    for (int lane = 0; lane < LANES; lane++)
      if (pend_state[lane] == PEND_UNSURE && pend_clear_at[lane] >= 0.0 && pend_clear_at[lane] <= $realtime) begin
        pend_state[lane] = PEND_CLEAR;
        pend_since[lane] = pend_clear_at[lane];
        pend_changes[lane]++;
      end
  endtask

  // Read STATUS and compare every bit that the bench can know: a lane is surely busy when it holds
  // a pulse accepted before the read whose results have not begun, surely idle when its last pulse
  // left before the read, and a mark is sure when it did not change around the read.
  task automatic port_status(input string what);
    logic [31:0] data;
    int mark_state [LANES];
    int mark_changes [LANES];
    real mark_since [LANES];
    real request_time;
    real ack_time;
    logic [7:0] busy_wanted;
    logic [7:0] busy_known;
    logic [7:0] mark_wanted;
    logic [7:0] mark_known;

    normalize_marks();
    port_raise(1'b0, ADDR_STATUS, '0);
    request_time = $realtime;
    for (int lane = 0; lane < LANES; lane++) begin
      mark_state[lane] = pend_state[lane];
      mark_changes[lane] = pend_changes[lane];
      mark_since[lane] = pend_since[lane];
    end
    port_wait_ack(data, SHORT_LIMIT, "a read of STATUS");
    ack_time = $realtime;
    port_drop("a read of STATUS");
    #200;
    normalize_marks();

    busy_wanted = '0;
    busy_known = '0;
    mark_wanted = '0;
    mark_known = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (outstanding[lane] == 0 && last_retire_time[lane] <= request_time - MARGIN_NS) begin
        busy_known[lane] = 1'b1;
      end else
        for (int index = sb_head[lane]; index < sb_tail[lane]; index++) begin
          int slot;
          slot = index % RING;
          if (sb_accept_time[lane][slot] <= request_time - MARGIN_NS && sb_first_result_time[lane][slot] < 0.0) begin
            busy_known[lane] = 1'b1;
            busy_wanted[lane] = 1'b1;
          end
        end
      if (mark_changes[lane] == pend_changes[lane] && mark_state[lane] != PEND_UNSURE &&
          mark_since[lane] <= request_time - (mark_state[lane] == PEND_SET ? 0.0 : MARGIN_NS)) begin
        mark_known[lane] = 1'b1;
        mark_wanted[lane] = mark_state[lane] == PEND_SET;
      end
    end
    note($sformatf("STATUS 0x%04h %s (busy known 0x%02h, marks known 0x%02h)", data[15:0], what, busy_known,
                   mark_known));
    if (((data[7:0] ^ busy_wanted) & busy_known) != 0)
      fail($sformatf("STATUS busy bits 0x%02h, expected 0x%02h in mask 0x%02h %s", data[7:0], busy_wanted,
                     busy_known, what));
    if (((data[15:8] ^ mark_wanted) & mark_known) != 0)
      fail($sformatf("STATUS commit marks 0x%02h, expected 0x%02h in mask 0x%02h %s", data[15:8], mark_wanted,
                     mark_known, what));
    if (data[31:16] != 0)
      fail($sformatf("STATUS bits 31:16 read 0x%04h", data[31:16]));
  endtask

  task automatic port_error(input string what);
    logic [31:0] data;
    logic [7:0] wanted;
    logic [7:0] known;
    port_read(ADDR_ERROR, data);
    for (int lane = 0; lane < LANES; lane++) begin
      wanted[lane] = error_expected[lane];
      known[lane] = !error_unsure[lane] && (!error_open[lane] || error_expected[lane]);
    end
    note($sformatf("ERROR 0x%02h %s", data[7:0], what));
    if (((data[7:0] ^ wanted) & known) != 0 || data[31:8] != 0)
      fail($sformatf("ERROR reads 0x%08h, expected 0x%02h in mask 0x%02h %s", data, wanted, known, what));
  endtask

  // ---------------------------------------------------------------------------
  // Traffic

  function automatic bit drained();
    for (int lane = 0; lane < LANES; lane++)
      if (send_queue[lane].size() != 0 || send_beat[lane] >= 0 || outstanding[lane] != 0)
        return 0;
    return !offer_held;
  endfunction

  task automatic traffic_drained(input string what, input longint limit = 0);
    longint start;
    longint allowed;
    start = cycle;
    allowed = limit > 0 ? limit : watchdog_cycles;
    while (!drained()) begin
      @(negedge clk);
      if (cycle - start > allowed) begin
        for (int lane = 0; lane < LANES; lane++)
          if (outstanding[lane] != 0 || send_queue[lane].size() != 0)
            note($sformatf("beam %0d: %0d pulses outstanding, %0d queued, %0d result beats of the oldest", lane,
                           outstanding[lane], send_queue[lane].size(),
                           ring_count(lane) > 0 ? sb_received[lane][sb_head[lane] % RING] : 0));
        fatal($sformatf("time-out: results of %s missing after %0d cycles", what, allowed));
      end
    end
  endtask

  function automatic int total_accepted();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++)
      total += accepted_pulses[lane];
    return total;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic enqueue(int lane, int source);
    send_queue[lane].push_back(source);
  endtask

  task automatic traffic_accepted(int lane, int count, string what);
    longint start;
    start = cycle;
    while (accepted_pulses[lane] < count) begin
      @(negedge clk);
      if (cycle - start > watchdog_cycles)
        fatal($sformatf("time-out: beam %0d never took %s", lane, what));
    end
  endtask

  task automatic traffic_sent(int lane, string what);
    longint start;
    start = cycle;
    while (send_queue[lane].size() != 0 || send_beat[lane] >= 0 || (offer_held && offer_lane == lane)) begin
      @(negedge clk);
      if (cycle - start > watchdog_cycles)
        fatal($sformatf("time-out: beam %0d never took all of %s", lane, what));
    end
  endtask

  // Send the jobs, each under its own case's set. A beam takes its jobs in list order, and a job waits only for
  // its own beam to have room. The beam with the most work left goes first whenever it has room, since it sets
  // the run's length; otherwise a job under the committed set goes first, so that commits are not repeated.
  // Each pulse's first beat is taken before the next commit, so that it keeps its set.
  function automatic bit lane_has_room(int lane);
    return send_queue[lane].size() == 0 && send_beat[lane] < 0 && outstanding[lane] < ahead_limit[lane] &&
           !(offer_held && offer_lane == lane);
  endfunction

  task automatic traffic_jobs();
    bit started [$];
    int left;
    longint idle_since;
    foreach (job_lanes[job])
      started.push_back(1'b0);
    left = job_lanes.size();
    idle_since = cycle;
    while (left > 0) begin
      int next_job [LANES];
      int work [LANES];
      int busiest;
      int chosen;

      // find each beam's next job and the work left on it, one beat more a pulse for its fixed latency
      foreach (next_job[lane]) begin
        next_job[lane] = -1;
        work[lane] = 0;
      end
      foreach (job_lanes[job])
        if (!started[job]) begin
          if (next_job[job_lanes[job]] < 0)
            next_job[job_lanes[job]] = job;
          work[job_lanes[job]] += case_beats[job_cases[job]] + 1;
        end
      busiest = 0;
      foreach (work[lane])
        if (work[lane] > work[busiest])
          busiest = lane;

      // pick a job
      chosen = -1;
      if (lane_has_room(busiest))
        chosen = next_job[busiest];
      else
        foreach (next_job[lane])
          if (next_job[lane] >= 0 && lane_has_room(lane)) begin
            bit committed;
            committed = cfg_class[job_cases[next_job[lane]]] == committed_class;
            if (chosen < 0 || (committed && cfg_class[job_cases[chosen]] != committed_class) ||
                (committed == (cfg_class[job_cases[chosen]] == committed_class) && work[lane] > work[job_lanes[chosen]]))
              chosen = next_job[lane];
          end
      if (chosen < 0) begin
        @(negedge clk);
        if (cycle - idle_since > watchdog_cycles)
          fatal($sformatf("time-out: %0d jobs never found room on their beams", left));
        continue;
      end

      // commit its set if needed, send it and wait for its first beat
      begin
        int lane;
        int index;
        int target;
        lane = job_lanes[chosen];
        index = job_cases[chosen];
        port_use_set_of(index);
        target = accepted_pulses[lane] + 1;
        note($sformatf("sending %s (%0d beats) on beam %0d", case_name(index), case_beats[index], lane));
        enqueue(lane, index);
        traffic_accepted(lane, target, case_name(index));
      end
      started[chosen] = 1;
      left--;
      idle_since = cycle;
    end
  endtask

  function automatic int short_cases(output int list [$], input int largest);
    int order [6];
    order = '{SHORT_A, SHORT_B, SHORT_C, LEN1, ZERO, NOISE0};
    list.delete();
    foreach (order[position])
      if (case_present[order[position]] && case_beats[order[position]] <= largest)
        list.push_back(order[position]);
    return list.size();
  endfunction

  task automatic reset_traffic_settings();
    gap_percent = 0;
    gap_burst = 0;
    gap_left = 0;
    stall_percent = 0;
    stall_burst = 0;
    stall_left = 0;
    random_order = 0;
    for (int lane = 0; lane < LANES; lane++)
      ahead_limit[lane] = 2;
  endtask

  // ---------------------------------------------------------------------------
  // Agent

  // Every task is inlined where it is called, so the long routines above run in this one process
  // only, and the runs reach them through short requests.
  localparam int DO_RAISE = 1;
  localparam int DO_WAIT_ACK = 2;
  localparam int DO_WAIT_ACK_LOW = 3;
  localparam int DO_DROP = 4;
  localparam int DO_READ = 5;
  localparam int DO_WRITE = 6;
  localparam int DO_EXPECT = 7;
  localparam int DO_EXPECT_CONFIG = 8;
  localparam int DO_WRITE_SET = 9;
  localparam int DO_COMMIT_SET = 10;
  localparam int DO_USE_SET = 11;
  localparam int DO_STATUS = 12;
  localparam int DO_ERROR = 13;
  localparam int DO_DRAINED = 14;
  localparam int DO_ACCEPTED = 15;
  localparam int DO_SENT = 16;
  localparam int DO_JOBS = 17;

  int agent_command;
  logic [11:0] agent_address;
  logic [31:0] agent_data;
  int agent_number;
  longint agent_limit;
  string agent_text;
  logic [31:0] agent_result;
  bit agent_busy;
  event agent_kick;

  task automatic ask(int command, logic [11:0] address, logic [31:0] data, int number, longint limit, string text);
    agent_command = command;
    agent_address = address;
    agent_data = data;
    agent_number = number;
    agent_limit = limit;
    agent_text = text;
    agent_busy = 1;
    ->agent_kick;
    wait (!agent_busy);
  endtask

  initial begin : agent
    forever begin
      @(agent_kick);
      case (agent_command)
        DO_RAISE: port_raise(agent_number != 0, agent_address, agent_data);
        DO_WAIT_ACK: port_wait_ack(agent_result, int'(agent_limit), agent_text);
        DO_WAIT_ACK_LOW: port_wait_ack_low(agent_text);
        DO_DROP: port_drop(agent_text);
        DO_READ: port_read(agent_address, agent_result, int'(agent_limit));
        DO_WRITE: port_write(agent_address, agent_data, int'(agent_limit));
        DO_EXPECT: port_expect(agent_address, agent_data, agent_text);
        DO_EXPECT_CONFIG: port_expect_config(agent_text);
        DO_WRITE_SET: port_write_set(agent_number, int'(agent_limit));
        DO_COMMIT_SET: port_commit_set(agent_number, int'(agent_limit));
        DO_USE_SET: port_use_set_of(agent_number);
        DO_STATUS: port_status(agent_text);
        DO_ERROR: port_error(agent_text);
        DO_DRAINED: traffic_drained(agent_text, agent_limit);
        DO_ACCEPTED: traffic_accepted(agent_number, int'(agent_limit), agent_text);
        DO_SENT: traffic_sent(agent_number, agent_text);
        DO_JOBS: traffic_jobs();
        default: fatal($sformatf("agent asked for request %0d", agent_command));
      endcase
      agent_busy = 0;
    end
  end

  task automatic reg_raise(bit write, logic [11:0] address, logic [31:0] data);
    ask(DO_RAISE, address, data, int'(write), 0, "");
  endtask

  task automatic reg_wait_ack(output logic [31:0] data, input int limit, input string what);
    ask(DO_WAIT_ACK, '0, '0, 0, limit, what);
    data = agent_result;
  endtask

  task automatic reg_wait_ack_low(input string what);
    ask(DO_WAIT_ACK_LOW, '0, '0, 0, 0, what);
  endtask

  task automatic reg_drop(input string what);
    ask(DO_DROP, '0, '0, 0, 0, what);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input int limit = SHORT_LIMIT);
    ask(DO_READ, address, '0, 0, limit, "");
    data = agent_result;
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data, input int limit = SHORT_LIMIT);
    ask(DO_WRITE, address, data, 0, limit, "");
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] wanted, input string what = "");
    ask(DO_EXPECT, address, wanted, 0, 0, what);
  endtask

  task automatic expect_config(input string what);
    ask(DO_EXPECT_CONFIG, '0, '0, 0, 0, what);
  endtask

  task automatic write_set(int set, int limit = SHORT_LIMIT);
    ask(DO_WRITE_SET, '0, '0, set, limit, "");
  endtask

  task automatic commit_set(int set, int limit = COMMIT_LIMIT);
    ask(DO_COMMIT_SET, '0, '0, set, limit, "");
  endtask

  task automatic use_set_of(int index);
    ask(DO_USE_SET, '0, '0, index, 0, "");
  endtask

  task automatic check_status(input string what);
    ask(DO_STATUS, '0, '0, 0, 0, what);
  endtask

  task automatic check_error_register(input string what);
    ask(DO_ERROR, '0, '0, 0, 0, what);
  endtask

  task automatic wait_drained(input string what, input longint limit = 0);
    ask(DO_DRAINED, '0, '0, 0, limit, what);
  endtask

  task automatic wait_accepted(int lane, int count, string what);
    ask(DO_ACCEPTED, '0, '0, lane, count, what);
  endtask

  task automatic wait_sent(int lane, string what);
    ask(DO_SENT, '0, '0, lane, 0, what);
  endtask

  task automatic send_jobs(int lanes [$], int cases [$]);
    job_lanes = lanes;
    job_cases = cases;
    ask(DO_JOBS, '0, '0, 0, 0, "");
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic test_workload();
    int lanes_done;
    require_case(WORKLOAD);
    if (case_beats[WORKLOAD] != MAX_BEATS)
      fail($sformatf("case workload has %0d beats, not %0d", case_beats[WORKLOAD], MAX_BEATS));
    use_set_of(WORKLOAD);
    note($sformatf("workload: %0d pulses of %0d cells on each of %0d beams", pulses_per_beam,
                   8 * case_beats[WORKLOAD], LANES));
    for (int pulse = 0; pulse < pulses_per_beam; pulse++)
      for (int lane = 0; lane < LANES; lane++)
        enqueue(lane, WORKLOAD);

    // report each lane's completions as they come
    lanes_done = 0;
    while (!drained()) begin
      @(negedge clk);
      if (completions[0] > lanes_done) begin
        lanes_done = completions[0];
        note($sformatf("workload: beam 0 finished pulse %0d at cycle %0d", lanes_done, cycle));
      end
      if (cycle > watchdog_cycles)
        fatal("time-out: workload results missing");
    end

    for (int lane = 0; lane < LANES; lane++) begin
      int count;
      count = completion_cycle[lane].size();
      if (count >= 2)
        note($sformatf("workload: beam %0d interval %0d cycles", lane,
                       completion_cycle[lane][count - 1] - completion_cycle[lane][count - 2]));
    end
    // The latency of beam 0's first pulse, from the transfer of its first beat to that of its last result beat,
    // bounds the steady-state interval from above. Two pulses a beam check that bound against the interval.
    if (completion_cycle[0].size() < pulses_per_beam || first_beat_cycle[0].size() == 0) begin
      fail($sformatf("workload: beam 0 finished %0d of %0d pulses", completion_cycle[0].size(), pulses_per_beam));
    end else begin
      longint latency;
      latency = completion_cycle[0][0] - first_beat_cycle[0][0];
      note($sformatf("workload: beam 0 latency %0d cycles", latency));
      if (completion_cycle[0].size() >= 2) begin
        longint interval;
        interval = completion_cycle[0][completion_cycle[0].size() - 1] - completion_cycle[0][completion_cycle[0].size() - 2];
        $display("FIGURE pulse_interval %0d", interval);
        if (interval > latency)
          fail($sformatf("workload: beam 0 interval %0d cycles exceeds the latency %0d of its first pulse", interval, latency));
      end
      $display("FIGURE pulse_cycles %0d", latency);
    end
  endtask

  task automatic test_regs();
    logic [31:0] pattern [CFG_WORDS];
    logic [11:0] unknown [$];
    logic [31:0] data;

    note("regs: reset values");
    expect_read(ADDR_ID, DESIGN_ID);
    expect_read(ADDR_STATUS, 32'h0);
    expect_read(ADDR_ERROR, 32'h0);
    expect_read(ADDR_COMMIT, 32'h0);
    for (int word = 0; word < CFG_WORDS; word++) begin
      expect_read(ADDR_CFG + 12'(word), reset_word(word), "after reset");
      expect_read(ADDR_ACTIVE + 12'(word), reset_word(word), "after reset");
    end

    note("regs: read-only registers ignore writes");
    reg_write_word(ADDR_ID, ~DESIGN_ID);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_ERROR, 32'hFFFF_FFFF);
    for (int word = 0; word < CFG_WORDS; word++)
      reg_write_word(ADDR_ACTIVE + 12'(word), 32'hA5A5_0000 | word);
    expect_read(ADDR_ID, DESIGN_ID, "after a write");
    expect_read(ADDR_STATUS, 32'h0, "after a write");
    expect_read(ADDR_ERROR, 32'h0, "after writing ones");
    for (int word = 0; word < CFG_WORDS; word++)
      expect_read(ADDR_ACTIVE + 12'(word), reset_word(word), "after a write");

    note("regs: shadow words hold every bit, and ACTIVE waits for a commit");
    for (int round = 0; round < 2; round++) begin
      for (int word = 0; word < CFG_WORDS; word++) begin
        pattern[word] = round == 0 ? $urandom : ~pattern[word];
        reg_write_word(ADDR_CFG + 12'(word), pattern[word]);
      end
      for (int word = 0; word < CFG_WORDS; word++) begin
        expect_read(ADDR_CFG + 12'(word), pattern[word], $sformatf("in pattern %0d", round));
        expect_read(ADDR_ACTIVE + 12'(word), committed_words[word], "before the commit");
      end
    end

    note("regs: commit copies the shadow set");
    reg_write_word(ADDR_COMMIT, 32'h0);
    expect_read(ADDR_COMMIT, 32'h0, "after a commit");
    expect_config("after a commit");
    check_status("after a commit with every beam idle");
    expect_read(ADDR_STATUS, 32'h0000_FF00, "after a commit with every beam idle");

    note("regs: unknown addresses read 0 and change nothing");
    for (int word = 0; word < CFG_WORDS; word++)
      reg_write_word(ADDR_CFG + 12'(word), 32'h0F0F_0000 | word);
    unknown = '{12'h001, 12'h003, 12'h006, 12'h009, 12'h01A, 12'h01F, 12'h02A, 12'h030, 12'h040, 12'h080,
                12'h104, 12'h108, 12'h110, 12'h120, 12'h200, 12'h408, 12'h810, 12'hFFF};
    foreach (unknown[index]) begin
      reg_write_word(unknown[index], 32'hDEAD_0000 | 32'(unknown[index]));
      expect_read(unknown[index], 32'h0);
    end
    expect_read(ADDR_ID, DESIGN_ID, "after writes to unknown addresses");
    expect_read(ADDR_ERROR, 32'h0, "after writes to unknown addresses");
    expect_config("after writes to unknown addresses");
    expect_read(ADDR_STATUS, 32'h0000_FF00, "after writes to unknown addresses");

    note("regs: a second commit");
    reg_write_word(ADDR_COMMIT, 32'hFFFF_FFFF);
    expect_config("after a second commit");
    reg_read(ADDR_ID, data);
    note($sformatf("regs: ID 0x%08h", data));
  endtask

  task automatic test_commit();
    int old_set;
    int new_set;
    int oldest;
    int waiting;
    require_case(WAVE_OLD);
    require_case(WAVE_NEW);
    old_set = cfg_class[WAVE_OLD];
    new_set = cfg_class[WAVE_NEW];
    if (pulse_class[WAVE_NEW] != pulse_class[WAVE_OLD])
      fatal("cases wave_old and wave_new do not hold the same pulse");
    if (old_set == new_set)
      fatal("cases wave_old and wave_new hold the same set");

    // two pulses a beam are taken before the commit, one is processed and one is buffered
    note("commit: old set on every beam");
    commit_set(old_set);
    for (int lane = 0; lane < LANES; lane++)
      repeat (2) enqueue(lane, WAVE_OLD);
    for (int lane = 0; lane < LANES; lane++)
      wait_sent(lane, "its first two pulses");

    note("commit: new set written and committed in mid-traffic");
    write_set(new_set);
    reg_write_word(ADDR_COMMIT, 32'h1, COMMIT_LIMIT);
    note($sformatf("commit: acknowledged, %0d pulses accepted so far", total_accepted()));
    expect_config("after the commit in mid-traffic");
    for (int lane = 0; lane < LANES; lane++)
      enqueue(lane, WAVE_OLD);
    wait_drained("the traffic around the commit");
    note($sformatf("commit: pulses in the commit window took old %0d, new %0d", resolved_old, resolved_new));

    // lane 0 holds a pulse of the new set, then takes a marked pulse of the old set behind it
    note("commit: a configuration write while a marked pulse waits in its lane");
    enqueue(0, WAVE_OLD);
    wait_sent(0, "the first pulse");
    commit_set(old_set);
    enqueue(0, WAVE_OLD);
    wait_sent(0, "the marked pulse");
    oldest = completions[0];
    for (int word = 0; word < CFG_WORDS; word++)
      reg_write_word(ADDR_CFG + 12'(word), class_words[new_set * CFG_WORDS + word]);
    if (completions[0] != oldest || sb_first_result_time[0][sb_head[0] % RING] >= 0.0)
      note("commit: the first pulse began its results before the writes ended");
    check_status("with a marked pulse in lane 0");

    // a third pulse, marked by a commit of the new set, waits at the pins behind the full lane
    note("commit: a commit while a marked pulse waits at the pins");
    reg_write_word(ADDR_COMMIT, 32'h1);
    ahead_limit[0] = 3;
    write_set(old_set);
    oldest = completions[0];
    waiting = accepted_pulses[0] + 1;
    enqueue(0, WAVE_OLD);
    wait_accepted(0, waiting, "the marked pulse");
    if (outstanding[0] > 2 && completions[0] == oldest) begin
      reg_write_word(ADDR_COMMIT, 32'h1, COMMIT_LIMIT);
      if (completions[0] == oldest)
        fail("the second commit was acknowledged before lane 0 could take the pulse waiting at the pins");
    end else begin
      note("commit: lane 0 took the marked pulse before the second commit, so the commit did not wait");
      reg_write_word(ADDR_COMMIT, 32'h1, COMMIT_LIMIT);
    end
    enqueue(0, WAVE_OLD);
    wait_drained("the pulses around the waiting commit");
    ahead_limit[0] = 2;

    note("commit: one beam idle");
    commit_set(new_set, SHORT_LIMIT);
    for (int lane = 0; lane < LANES - 1; lane++)
      enqueue(lane, WAVE_OLD);
    for (int lane = 0; lane < LANES - 1; lane++)
      wait_sent(lane, "its pulse");
    write_set(old_set);
    check_status("with beam 7 idle after a commit");
    reg_write_word(ADDR_COMMIT, 32'h1, SHORT_LIMIT);
    check_status("after a second commit with beam 7 idle");
    for (int word = 0; word < CFG_WORDS; word++)
      reg_write_word(ADDR_CFG + 12'(word), class_words[new_set * CFG_WORDS + word]);
    expect_config("with beam 7 idle");
    write_set(old_set);
    enqueue(LANES - 1, WAVE_OLD);
    wait_drained("the pulses with beam 7 idle");
    check_status("after beam 7 took its pulse");
  endtask

  // Keep every beam busy with short pulses of one set.
  task automatic start_traffic(int list [$], int per_lane);
    for (int lane = 0; lane < LANES; lane++)
      repeat (per_lane) enqueue(lane, list[$urandom_range(list.size() - 1)]);
  endtask

  function automatic int same_set_cases(output int list [$], input int set);
    int candidates [$];
    void'(short_cases(candidates, 16));
    list.delete();
    foreach (candidates[index])
      if (cfg_class[candidates[index]] == set)
        list.push_back(candidates[index]);
    return list.size();
  endfunction

  task automatic test_rst_core();
    int traffic [$];
    logic [31:0] data;
    int set;
    require_case(SHORT_A);
    set = cfg_class[SHORT_A];
    void'(same_set_cases(traffic, set));

    note("rst_core: traffic on every beam, then rst_n alone");
    commit_set(set);
    start_traffic(traffic, 3);
    for (int lane = 0; lane < LANES; lane++)
      wait_accepted(lane, 1, "its first pulse");
    wait_cycles(200 + $urandom_range(300));
    #0.273;
    core_reset_assert();
    #30.0;
    core_reset_release();
    note("rst_core: out of reset, checking that lanes are empty and sets are back to reset values");
    check_status("after the core reset");
    expect_read(ADDR_STATUS, 32'h0, "after the core reset");
    expect_read(ADDR_ERROR, 32'h0, "after the core reset");
    expect_config("after the core reset");

    note("rst_core: 5 ns rst_n pulse while reg_ack is high for a write");
    reg_raise(1'b1, ADDR_CFG + 12'd3, 32'hC0DE_0003);
    reg_wait_ack(data, SHORT_LIMIT, "the write before the short reset");
    #3.3;
    core_reset_pulse(5.0);
    reg_wait_ack_low("the short reset");
    reg_wait_ack(data, SHORT_LIMIT, "the write held through the short reset");
    reg_drop("the write held through the short reset");
    expect_read(ADDR_CFG + 12'd3, reset_word(3), "after the short reset (the write was repeated)");

    note("rst_core: 5 ns rst_n pulse while reg_ack is high for a read");
    reg_write_word(ADDR_CFG + 12'd6, 32'h6666_0006);
    reg_raise(1'b0, ADDR_CFG + 12'd6, '0);
    reg_wait_ack(data, SHORT_LIMIT, "the read before the short reset");
    if (data != 32'h6666_0006)
      fail($sformatf("CFG6 reads 0x%08h before the short reset", data));
    #7.1;
    core_reset_pulse(5.0);
    reg_wait_ack_low("the short reset");
    reg_wait_ack(data, SHORT_LIMIT, "the read held through the short reset");
    if (data != 32'h6666_0006)
      fail($sformatf("the read held through the short reset returns 0x%08h, not the data read before", data));
    reg_drop("the read held through the short reset");
    expect_read(ADDR_CFG + 12'd6, reset_word(6), "after the short reset");

    note("rst_core: a request raised just before the reset completes after it, once");
    reg_raise(1'b1, ADDR_CFG + 12'd4, 32'h4444_0004);
    #2.1;
    core_reset_assert();
    #40.0;
    core_reset_release();
    reg_wait_ack(data, SHORT_LIMIT, "the write raised before the reset");
    reg_drop("the write raised before the reset");
    shadow_words[4] = 32'h4444_0004;
    expect_read(ADDR_CFG + 12'd4, 32'h4444_0004, "after the reset (the held write was lost)");

    note("rst_core: a request raised during the reset completes after it");
    #1.7;
    core_reset_assert();
    reg_raise(1'b1, ADDR_CFG + 12'd5, 32'h5555_0005);
    repeat (3) @(negedge reg_clk);
    if (reg_ack)
      fail("reg_ack rose during the core reset");
    core_reset_release();
    reg_wait_ack(data, SHORT_LIMIT, "the write raised during the reset");
    reg_drop("the write raised during the reset");
    shadow_words[5] = 32'h5555_0005;
    expect_read(ADDR_CFG + 12'd5, 32'h5555_0005, "after the reset");

    note("rst_core: rst_n falls on the edge that would take a beat");
    commit_set(set);
    enqueue(2, traffic[0]);
    begin
      longint start;
      start = cycle;
      forever begin
        @(core_stepped);
        if (beam_taken_now && offer_lane == 2)
          break;
        if (cycle - start > 10000)
          fatal("time-out: beam 2 never offered a beat");
      end
    end
    @(posedge clk);
    core_reset_assert();

    // release, then offer a beat and a request in the first cycle of each domain after reset
    #20.3;
    send_enabled = 0;
    enqueue(3, traffic[0]);
    fork
      begin
        int count_before;
        longint start;
        count_before = accepted_pulses[3];
        core_reset_release();
        send_enabled = 1;
        start = cycle;
        while (accepted_pulses[3] == count_before) begin
          @(negedge clk);
          if (cycle - start > 64)
            fatal("the beat offered in the first cycle after the core reset was not taken in 64 cycles");
        end
        note($sformatf("rst_core: the beat offered in the first cycle after reset was taken after %0d cycles",
                       cycle - start));
      end
      begin
        @(posedge reg_clk);
        @(posedge reg_clk);
        reg_raise(1'b0, ADDR_ID, '0);
        reg_wait_ack(data, SHORT_LIMIT, "a read in the first reg_clk cycle after the core reset");
        if (data != DESIGN_ID)
          fail($sformatf("ID reads 0x%08h in the first cycle after the core reset", data));
        reg_drop("the first read after the core reset");
      end
    join
    note("rst_core: the pulse sent in the first cycle after reset takes the reset set");
    wait_drained("the pulse under the reset set");

    note("rst_core: every beam works after the resets");
    commit_set(set);
    start_traffic(traffic, 2);
    wait_drained("the traffic after the resets");
  endtask

  task automatic test_rst_reg();
    int traffic [$];
    logic [31:0] data;
    int set;
    require_case(SHORT_A);
    set = cfg_class[SHORT_A];
    void'(same_set_cases(traffic, set));

    note("rst_reg: traffic on every beam, then reg_rst_n alone during a read");
    commit_set(set);
    start_traffic(traffic, 2);
    for (int lane = 0; lane < LANES; lane++)
      wait_accepted(lane, 1, "its first pulse");
    reg_raise(1'b0, ADDR_STATUS, '0);
    @(negedge reg_clk);
    #4.7;
    reg_reset_assert();
    repeat (3) @(negedge reg_clk);
    #2.9;
    reg_reset_release();
    note("rst_reg: a read in the first reg_clk cycle after the reset");
    reg_raise(1'b0, ADDR_ID, '0);
    reg_wait_ack(data, SHORT_LIMIT, "a read in the first reg_clk cycle after reg_rst_n");
    if (data != DESIGN_ID)
      fail($sformatf("ID reads 0x%08h in the first cycle after reg_rst_n", data));
    reg_drop("the first read after reg_rst_n");
    expect_config("after reg_rst_n");
    check_status("after reg_rst_n in mid-traffic");

    note("rst_reg: reg_rst_n while reg_ack is high for a write");
    reg_raise(1'b1, ADDR_CFG + 12'd2, 32'h2222_0002);
    reg_wait_ack(data, SHORT_LIMIT, "the write before reg_rst_n");
    #6.1;
    reg_reset_assert();
    shadow_known[2] = 0;
    #33.0;
    reg_reset_release();
    reg_write_word(ADDR_CFG + 12'd2, 32'h2222_0002);
    expect_config("after the second reg_rst_n");
    wait_drained("the traffic across reg_rst_n");
    write_set(set);
    expect_config("after the traffic");
  endtask

  // Start a stall of result_ready once the next result beat has arrived
  task automatic stall_when_results_flow(input int cycles);
    longint beats_before;
    beats_before = result_beats;
    while (result_beats == beats_before && !drained())
      @(negedge clk);
    stall_left = cycles;
  endtask

  task automatic test_backpressure();
    int list [$];
    int sets [$];
    void'(short_cases(list, 2));
    if (list.size() == 0)
      fatal("no short case found");
    foreach (list[index]) begin
      bit seen;
      seen = 0;
      foreach (sets[other])
        if (sets[other] == cfg_class[list[index]])
          seen = 1;
      if (!seen)
        sets.push_back(cfg_class[list[index]]);
    end
    gap_percent = 30;
    gap_burst = 6;
    stall_percent = 35;
    stall_burst = 12;
    random_order = 1;
    foreach (sets[position]) begin
      int group [$];
      void'(same_set_cases(group, sets[position]));
      note($sformatf("backpressure: %0d pulses of %s on every beam, with gaps and stalls", 3 * LANES,
                     case_name(group[0])));
      commit_set(sets[position]);
      start_traffic(group, 3);

      // one long stall, once results flow, fills the merge and holds the lanes
      stall_when_results_flow(600);
      wait_drained("the stalled traffic");
      note($sformatf("backpressure: %0d result beats so far", result_beats));
    end

    // Hold result_ready low through most of a final pass. Each lane must then stop its solver, because the
    // merge and the lane hold only a few beats of the eight that short_c gives in that time.
    require_case(SHORT_C);
    note($sformatf("backpressure: %0d pulses of short_c on every beam, with a 6,000-cycle stall in the final pass",
                   LANES));
    commit_set(cfg_class[SHORT_C]);
    for (int lane = 0; lane < LANES; lane++)
      enqueue(lane, SHORT_C);
    stall_when_results_flow(6000);
    wait_drained("short_c after the stall", 25000);
    note($sformatf("backpressure: %0d result beats so far", result_beats));
    reset_traffic_settings();
  endtask

  task automatic test_elem();
    longint checked_before;
    note("elem: random data, latency four");
    wait_cycles(2000);
    checked_before = elem_checked;
    note("elem: core reset while the bus runs");
    #0.37;
    core_reset_pulse(23.0);
    wait_cycles(2000);
    note("elem: register-port reset while the bus runs");
    #0.41;
    reg_reset_assert();
    #41.0;
    reg_reset_release();
    wait_cycles(500);
    if (elem_checked < 4400)
      fail($sformatf("only %0d cycles of the element bus were checked", elem_checked));
    note($sformatf("elem: %0d cycles checked, %0d of them after the core reset", elem_checked,
                   elem_checked - checked_before));
  endtask

  // The sweep case whose result depends on the length of a mantissa whose top bit is bit_index. Above the
  // floor a length four too long gives the same sigma^2 (bits 0 to 2 and 7 to 10), so those bits need the
  // case at half the floor, where the length decides the floor. Bit 15 is seen by saturate.
  function automatic int length_case(int bit_index);
    if (bit_index <= 2 || (bit_index >= 7 && bit_index <= 10))
      return NOISE_HALF0 + bit_index;
    return NOISE_BIT0 + bit_index;
  endfunction

  task automatic add_new_job(ref int job_lane [$], ref int job_case [$], input int lane, input int index);
    foreach (job_case[job])
      if (job_case[job] == index && job_lane[job] == lane)
        return;
    job_lane.push_back(lane);
    job_case.push_back(index);
  endtask

  task automatic test_cases();
    int job_lane [$];
    int job_case [$];
    int order [7];
    logic [31:0] data;
    logic [31:0] half;
    order = '{STORM, ECHO60, ADJACENT, ZERO, NOISE0, LEN1, PIVOT};
    foreach (order[index]) begin
      if (order[index] == PIVOT && !case_present[PIVOT]) begin
        note("cases: no pivot case exists, so ERROR is not seen to set");
        continue;
      end
      require_case(order[index]);
      job_lane.push_back(index);
      job_case.push_back(order[index]);
    end

    // saturated matrices in every lane
    require_case(SATURATE);
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      job_lane.push_back(lane);
      job_case.push_back(SATURATE);
    end

    // one diagonal entry far above the rest, on every beam, beam 0's after storm
    require_case(TAP7);
    for (int lane = 1; lane < LANES; lane++) begin
      job_lane.push_back(lane);
      job_case.push_back(TAP7);
    end

    // largest entry on each diagonal in turn, on the beams and in the order of tap7
    require_case(DIAG_WALK);
    for (int lane = 1; lane < LANES; lane++) begin
      job_lane.push_back(lane);
      job_case.push_back(DIAG_WALK);
    end

    // entry (1, 4) dropped far below the largest, and a matrix wholly below 2^18, on the beams and in the order of tap7
    require_case(FAR_ENTRY);
    require_case(SMALL_WAVE);
    for (int lane = 1; lane < LANES; lane++) begin
      job_lane.push_back(lane);
      job_case.push_back(FAR_ENTRY);
      job_lane.push_back(lane);
      job_case.push_back(SMALL_WAVE);
    end

    // NOISE mantissa sweeps on beams 1 to 7, above the floor and at half of it
    for (int bit_index = 0; bit_index < 2 * NOISE_BITS; bit_index++) begin
      int index;
      index = bit_index < NOISE_BITS ? NOISE_BIT0 + bit_index : NOISE_HALF0 + bit_index - NOISE_BITS;
      require_case(index);
      job_lane.push_back(1 + bit_index % (LANES - 1));
      job_case.push_back(index);
    end

    // Give every lane the sweep case that sees each mantissa length, since a fault in one lane's noise
    // conversion shows only in that lane's pulses.
    for (int bit_index = 0; bit_index < NOISE_BITS - 1; bit_index++)
      for (int lane = 1; lane < LANES; lane++)
        add_new_job(job_lane, job_case, lane, length_case(bit_index));

    // accuracy cases on beams 1 to 7 in turn, while beam 0 works through storm and its own queue
    for (int index = 0; index < ACCURACY_CASES; index++) begin
      require_case(ACCURACY0 + index);
      add_new_job(job_lane, job_case, 1 + index % (LANES - 1), ACCURACY0 + index);
    end
    add_new_job(job_lane, job_case, 0, TAP7);
    add_new_job(job_lane, job_case, 0, DIAG_WALK);
    add_new_job(job_lane, job_case, 0, FAR_ENTRY);
    add_new_job(job_lane, job_case, 0, SMALL_WAVE);
    for (int bit_index = 0; bit_index < NOISE_BITS - 1; bit_index++)
      add_new_job(job_lane, job_case, 0, length_case(bit_index));

    send_jobs(job_lane, job_case);
    check_status("with the cases running");
    wait_drained("the cases");
    for (int index = 0; index < ACCURACY_CASES; index++)
      if (accuracy_judged[index] != 8 * case_beats[ACCURACY0 + index])
        fail($sformatf("accuracy: %0d cells of %s judged, not %0d", accuracy_judged[index], case_name(ACCURACY0 + index),
                       8 * case_beats[ACCURACY0 + index]));
    check_error_register("after the cases");

    note("cases: ERROR clears only where ones are written");
    reg_read(ADDR_ERROR, data);
    half = data & 32'h55;
    reg_write_word(ADDR_ERROR, 32'h0);
    expect_read(ADDR_ERROR, data, "after writing 0");
    reg_write_word(ADDR_ERROR, ~data);
    expect_read(ADDR_ERROR, data, "after writing 1 to the clear bits");
    reg_write_word(ADDR_ERROR, half);
    expect_read(ADDR_ERROR, data & ~half, "after writing 1 to the set even bits");
    reg_write_word(ADDR_ERROR, data);
    expect_read(ADDR_ERROR, 32'h0, "after writing 1 to the set bits");
    check_status("after the cases");
  endtask

  task automatic test_twopulse();
    int job_lane [$];
    int job_case [$];
    require_case(SHORT_A);
    require_case(SHORT_B);
    if (pulse_class[SHORT_A] == pulse_class[SHORT_B])
      fail("cases short_a and short_b hold the same pulse");
    job_lane = '{0, 1, 0, 1};
    job_case = '{SHORT_A, SHORT_B, SHORT_B, SHORT_A};
    if (case_present[SHORT_C]) begin
      job_lane = '{0, 1, 2, 0, 1, 2};
      job_case = '{SHORT_A, SHORT_B, SHORT_C, SHORT_B, SHORT_A, SHORT_A};
    end
    send_jobs(job_lane, job_case);
    wait_drained("the pulse pairs");
    for (int lane = 0; lane < 2; lane++)
      if (completions[lane] != 2)
        fail($sformatf("beam %0d finished %0d pulses, not 2", lane, completions[lane]));
  endtask

  // Run test_clk in the present test mode and check test_phase and the element bus against the bench's own
  // copy of the test-clock counter, which is held at 0 while test_mode is low and counts test_clk pulses while
  // it is high. In shift, pulse p passes gate k where k is the count before it; in capture every gate passes
  // it where that count is 0. In shift, check only that elem_out moves after the edge of phase 3, because the
  // stages are scan flip-flops that carry chain data in the netlist.
  task automatic test_clock_cycles(string mode, int cycles);
    logic [511:0] captured [$];
    logic [511:0] previous;
    logic [511:0] seen;
    logic [511:0] value;
    bit capture;
    int gate;
    int highs;
    int moves;
    int checked;

    capture = mode == "capture";
    highs = 0;
    moves = 0;
    checked = 0;
    note($sformatf("%s: test_clk starts at count %0d, test_phase %b", mode, test_count, test_phase));
    previous = elem_out;
    test_clock_on = 1;
    for (int count = 0; count < cycles; count++) begin
      @(negedge test_clk);
      seen = elem_out;
      gate = test_count;
      test_count = (test_count + 1) % 4;

      // test_phase is high in the cycle that ends with the edge of phase 0
      if (test_phase !== (test_count == 0))
        fail($sformatf("%s: test_phase is %b after test_clk pulse %0d, which %s", mode, test_phase, count + 1,
                       capture ? (gate == 0 ? "is a capture edge" : "is no capture edge") :
                                 $sformatf("is phase %0d", gate)));
      if (test_phase === 1'b1)
        highs++;

      // compare elem_out
      if (capture && captured.size() >= 4) begin
        logic [511:0] wanted;
        wanted = captured[captured.size() - 4];
        if (seen != wanted) begin
          int bit_index;
          bit_index = 0;
          for (int position = 511; position >= 0; position--)
            if (seen[position] != wanted[position])
              bit_index = position;
          fail($sformatf("capture: elem_out bit %0d is %0d, elem_in four capture edges before was %0d", bit_index,
                         seen[bit_index], wanted[bit_index]));
        end
        checked++;
      end
      if (seen != previous) begin
        if (capture && gate != 0)
          fail($sformatf("capture: elem_out changed after test_clk pulse %0d, which is no capture edge", count + 1));
        if (!capture && gate != 3)
          fail($sformatf("shift: elem_out changed after test_clk pulse %0d, which is phase %0d, not 3", count + 1, gate));
        moves++;
      end
      previous = seen;

      // drive the next inputs
      for (int chain = 0; chain < SCAN_CHAINS; chain++)
        scan_in[chain] = 1'($urandom);
      for (int word = 0; word < 16; word++)
        value[32 * word +: 32] = $urandom;
      elem_in = value;
      if (capture && test_count == 0)
        captured.push_back(value);
      if (count % 100 == 99)
        note($sformatf("%s: %0d test_clk cycles, test_phase high %0d times", mode, count + 1, highs));
    end
    test_clock_on = 0;

    if (capture && checked < cycles - 20)
      fail($sformatf("capture: elem_out checked in only %0d of %0d test_clk cycles", checked, cycles));
    if (moves == 0)
      fail($sformatf("%s: elem_out never changed", mode));
    note($sformatf("%s: %0d test_clk pulses, elem_out %s", mode, cycles,
                   capture ? $sformatf("checked in %0d cycles, %0d capture edges", checked, captured.size()) :
                             $sformatf("moved %0d times", moves)));
  endtask

  // Enter a test mode from functional mode with test_clk stopped: test_mode first, then scan_en for shift.
  task automatic enter_test_mode(bit shift);
    check_core_on = 0;
    check_elem_on = 0;
    check_reg_on = 0;
    wait_cycles(4);
    #0.31;
    elem_on_test_clk = 1;
    test_mode = 1'b1;
    #1.9;
    if (shift)
      scan_en = 1'b1;
    #3.3;
  endtask

  // Leave the test modes with test_clk stopped low: scan_en first, then test_mode.
  task automatic leave_test_mode();
    #3.1;
    scan_en = 1'b0;
    #2.3;
    test_mode = 1'b0;
    test_count = 0;
    scan_in = '0;
    elem_on_test_clk = 0;
  endtask

  task automatic test_shift();
    int list [$];

    require_case(SHORT_A);
    note("shift: entering shift mode from power-up with test_clk stopped, whose first pulse must be phase 0");
    enter_test_mode(1);

    // pulse both resets in shift with test_clk held
    note("shift: rst_n and reg_rst_n pulsed with test_clk held");
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #12.7;
    rst_n = 1'b1;
    #1.3;
    reg_rst_n = 1'b1;
    #40.3;
    test_clock_cycles("shift", shift_cycles);

    note("shift: capture mode, entered with test_clk stopped");
    #3.1;
    scan_en = 1'b0;
    #2.3;
    test_clock_cycles("capture", capture_cycles);

    // Leave shift with the counter at 2 and run the design in functional mode. A counter that is cleared only
    // by test_clk edges would then open gate 2 on the first pulse of the next shift.
    note("shift: functional mode, then shift left with the counter at 2");
    leave_test_mode();
    wait_cycles(100);
    enter_test_mode(1);
    test_clock_cycles("shift", 6);
    leave_test_mode();
    note("shift: functional mode with test_clk stopped");
    wait_cycles(200);
    note("shift: shift mode entered again, whose first pulse must be phase 0");
    enter_test_mode(1);
    test_clock_cycles("shift", 8);
    leave_test_mode();
    wait_cycles(200);
    note("shift: capture mode entered from functional mode, whose first pulse must be a capture edge");
    enter_test_mode(0);
    test_clock_cycles("capture", 8);

    note("shift: leaving the test modes with test_clk stopped");
    leave_test_mode();
    #5.7;
    core_reset_assert();
    reg_reset_assert();
    #60.1;
    fork
      core_reset_release();
      reg_reset_release();
    join
    note($sformatf("shift: %0d reset changes in the test modes, each with test_clk held %0.1f ns before and %0.1f ns after",
                   reset_changes_checked, TEST_PERIOD, RESET_SETTLE));
    check_core_on = 1;
    check_elem_on = 1;
    check_reg_on = 1;

    note("shift: a short case after the resets");
    commit_set(cfg_class[SHORT_A]);
    void'(same_set_cases(list, cfg_class[SHORT_A]));
    enqueue(0, SHORT_A);
    enqueue(5, list[list.size() - 1]);
    wait_drained("the short case after shift");
    expect_read(ADDR_ID, DESIGN_ID, "after shift");
  endtask

  // ---------------------------------------------------------------------------
  // Start-up

  task automatic initialize();
    clk = 1'b0;
    reg_clk = 1'b0;
    test_clk = 1'b0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    beam_valid = 1'b0;
    beam_data = '0;
    beam_id = '0;
    beam_last = 1'b0;
    result_ready = 1'b1;
    elem_in = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    errors = 0;
    cycle = 0;
    test_clock_on = 0;
    test_count = 0;
    scan_noise_cycles = 0;
    test_clk_edge_time = -1.0e6;
    reset_change_open = 0;
    reset_changes_checked = 0;
    core_resetting = 0;
    reg_resetting = 0;
    check_core_on = 0;
    check_elem_on = 0;
    elem_on_test_clk = 0;
    check_reg_on = 0;
    send_enabled = 1;
    offer_held = 0;
    beam_taken_now = 0;
    offer_lane = 0;
    round_robin = 0;
    stall_pending = 0;
    stall_data = '0;
    stall_id = '0;
    stall_last = 1'b0;
    stall_exp = '0;
    result_beats = 0;
    resolved_old = 0;
    resolved_new = 0;
    reg_state = REG_IDLE;
    elem_fill = 0;
    elem_index = 0;
    elem_checked = 0;
    foreach (elem_history[index])
      elem_history[index] = '0;
    reset_traffic_settings();
    for (int lane = 0; lane < LANES; lane++) begin
      send_case[lane] = 0;
      send_beat[lane] = -1;
      outstanding[lane] = 0;
      accepted_pulses[lane] = 0;
      sb_head[lane] = 0;
      sb_tail[lane] = 0;
      pulse_seq[lane] = 0;
      completions[lane] = 0;
      last_retire_time[lane] = 0.0;
      beam_took_new[lane] = 0;
      error_expected[lane] = 0;
      error_unsure[lane] = 0;
      error_open[lane] = 0;
      pend_state[lane] = PEND_CLEAR;
      pend_since[lane] = 0.0;
      pend_clear_at[lane] = -1.0;
      pend_slot[lane] = -1;
      pend_changes[lane] = 0;
      window_accept[lane] = 0;
    end
    for (int word = 0; word < CFG_WORDS; word++) begin
      shadow_words[word] = reset_word(word);
      committed_words[word] = reset_word(word);
      shadow_known[word] = 1;
    end
    committed_class = 0;
    commit_in_flight = 0;
    commit_new_class = 0;
    for (int index = 0; index < CASES; index++) begin
      case_present[index] = 0;
      case_beats[index] = 0;
      case_error[index] = 0;
    end
    for (int index = 0; index < ACCURACY_CASES; index++) begin
      accuracy_judged[index] = 0;
      accuracy_outside[index] = 0;
    end
  endtask

  // Both resets are asserted with an edge, held for three reg_clk cycles and released apart.
  task automatic power_up();
    #1.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_resetting = 1;
    reg_resetting = 1;
    #61.3;
    check_core_on = 1;
    check_reg_on = 1;
    fork
      core_reset_release();
      begin
        #3.9;
        reg_reset_release();
      end
    join
    check_elem_on = 1;
    repeat (4) @(negedge reg_clk);
  endtask

  task automatic watchdog();
    #(real'(watchdog_cycles) * period_ns);
    fatal($sformatf("watchdog: %s did not finish in %0d cycles", test_name, watchdog_cycles));
  endtask

  initial begin : main
    initialize();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("pulses=%d", pulses_per_beam))
      pulses_per_beam = 2;
    if (!$value$plusargs("shift_cycles=%d", shift_cycles))
      shift_cycles = 400;
    if (!$value$plusargs("capture_cycles=%d", capture_cycles))
      capture_cycles = 100;
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles))
      watchdog_cycles = test_name == "workload" ? longint'(pulses_per_beam + 1) * 600000 : 400000;
    void'($urandom(seed));
    scan_noise_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    note($sformatf("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
    note("scan_in: random on every chain in each clk cycle outside the test modes, under the result checks");
    load_cases();

    fork
      run_core_clock();
      run_reg_clock();
      run_test_clock();
      watchdog();
    join_none

    power_up();
    note("out of reset");
    case (test_name)
      "workload": test_workload();
      "regs": test_regs();
      "commit": test_commit();
      "rst_core": test_rst_core();
      "rst_reg": test_rst_reg();
      "backpressure": test_backpressure();
      "elem": test_elem();
      "cases": test_cases();
      "twopulse": test_twopulse();
      "shift": test_shift();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    if (!drained())
      fail("pulses are still outstanding at the end of the run");
    note($sformatf("scan_in: random in %0d clk cycles of the functional mode", scan_noise_cycles));
    finish_run();
  end

endmodule
