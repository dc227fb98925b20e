// Register port and configuration register test

module tb_apc_regs;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] ID_VALUE = 32'h4150_4331;
  localparam int          TIMEOUT  = 400;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        core_rst_n;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        cfg_valid;
  logic [3:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic        commit_hold;
  logic        commit_mark;
  logic        commit_busy;
  logic        busy_level = 1'b0;
  logic        retry_busy = 1'b0;
  logic [7:0]  commit_pending = '0;
  logic [7:0]  lane_busy = '0;
  logic [7:0]  lane_error = '0;

  logic [11:0] unused_addresses [11] = '{12'h001, 12'h003, 12'h006, 12'h009, 12'h00f, 12'h01a,
                                         12'h01f, 12'h02a, 12'h030, 12'h110, 12'hfff};
  int          errors = 0;
  int          performs = 0;
  int          cfg_words = 0;
  logic [3:0]  cfg_seen_addr [$];
  logic [31:0] cfg_seen_data [$];
  int          marks = 0;
  realtime     last_mark_time;
  realtime     last_cfg_time;
  int          hold_rises = 0;
  logic        hold_before = 1'b0;
  logic        retry_armed = 1'b0;
  logic        event_with_clear = 1'b0;
  int          retry_cycles = 0;

  apc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (core_rst_n)
  );

  apc_regs u_dut (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .port_clk       (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (1'b0),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .commit_hold    (commit_hold),
    .commit_mark    (commit_mark),
    .commit_busy    (commit_busy),
    .commit_pending (commit_pending),
    .lane_busy      (lane_busy),
    .lane_error     (lane_error)
  );

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #10 reg_clk = ~reg_clk;
  end

  // Watch the core side
  always @(posedge clk) begin
    if (u_dut.perform) begin
      performs++;
    end
    if (cfg_valid) begin
      cfg_words++;
      cfg_seen_addr.push_back(cfg_addr);
      cfg_seen_data.push_back(cfg_data);
      last_cfg_time = $realtime;
    end
    if (commit_mark) begin
      marks++;
      last_mark_time = $realtime;
      if (!hold_before || commit_hold) begin
        errors++;
        $display("  FAIL: commit_mark not at the release of commit_hold");
      end
    end
    if (commit_hold && !hold_before) begin
      hold_rises++;
      if (retry_armed) begin
        retry_armed = 1'b0;
        retry_busy <= 1'b1;
        retry_cycles = 20;
      end
    end
    hold_before = commit_hold;
    if (retry_cycles > 0) begin
      retry_cycles--;
      if (retry_cycles == 0) begin
        retry_busy <= 1'b0;
      end
    end
  end

  // Raise a lane event in exactly the cycle that a write to ERROR clears it
  always @(negedge clk) begin
    if (event_with_clear && u_dut.error_write) begin
      lane_error = 8'h80;
      event_with_clear = 1'b0;
    end else if (lane_error == 8'h80 && !event_with_clear) begin
      lane_error = 8'h00;
    end
  end

  // Model a marked beat that the beam pins take at the edge after the hold
  // rises, so that the commit has to check again.
  assign commit_busy = busy_level | retry_busy;

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      errors++;
      $display("  FAIL: %s", what);
    end
  endtask

  task automatic clear_watch();
    performs  = 0;
    cfg_words = 0;
    marks     = 0;
    cfg_seen_addr.delete();
    cfg_seen_data.delete();
  endtask

  // Raise a request after a rising edge of reg_clk and wait for reg_ack
  task automatic raise(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    @(posedge reg_clk);
    #1;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
  endtask

  task automatic wait_ack(output int cycles);
    cycles = 0;
    forever begin
      @(negedge reg_clk);
      cycles++;
      if (reg_ack) begin
        break;
      end
      if (cycles > TIMEOUT) begin
        errors++;
        $display("  FAIL: no acknowledge for address %03x", reg_addr);
        break;
      end
    end
  endtask

  task automatic drop();
    int cycles;
    @(posedge reg_clk);
    #1;
    reg_req = 1'b0;
    cycles = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_ack) begin
        break;
      end
      cycles++;
      if (cycles > TIMEOUT) begin
        errors++;
        $display("  FAIL: reg_ack stays high");
        break;
      end
    end
  endtask

  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int cycles);
    raise(write, addr, wdata);
    wait_ack(cycles);
    rdata = reg_rdata;
    drop();
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    int          cycles;
    access(1'b1, addr, wdata, unused, cycles);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    int          cycles;
    access(1'b0, addr, 32'd0, rdata, cycles);
    if (rdata !== value) begin
      errors++;
      $display("  FAIL: address %03x reads %08x, expected %08x", addr, rdata, value);
    end
  endtask

  function automatic logic [31:0] reset_word(input int index);
    return (index >= 8) ? 32'd1 : 32'd0;
  endfunction

  function automatic logic [31:0] pattern(input int index, input int round);
    return 32'h1000_0000 * (round + 1) + 32'h0101 * (index + 1);
  endfunction

  task automatic check_broadcast(input string what, input int round);
    check(cfg_words == 10, $sformatf("%s: %0d words sent, expected 10", what, cfg_words));
    for (int index = 0; index < cfg_seen_addr.size() && index < 10; index++) begin
      logic [31:0] value;
      value = (round < 0) ? reset_word(index) : pattern(index, round);
      check(cfg_seen_addr[index] == 4'(index) && cfg_seen_data[index] == value,
            $sformatf("%s: word %0d is %0d:%08x", what, index, cfg_seen_addr[index], cfg_seen_data[index]));
    end
  endtask

  // Pulse rst_n low for 5 ns
  task automatic pulse_rst();
    rst_n = 1'b0;
    #0.01;
    check(reg_ack == 1'b0, "reg_ack low at once when rst_n falls");
    #4.99;
    rst_n = 1'b1;
  endtask

  task automatic wait_resets();
    wait (core_rst_n && u_dut.port_rst_n && u_dut.port_core_rst_n);
  endtask

  initial begin
    logic [31:0] rdata;
    int          cycles;

    // Power-up reset of both domains
    #100;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    wait_resets();
    #40;

    $display("tb_apc_regs: reset values and broadcast after reset");
    check_broadcast("broadcast after reset", -1);
    check(marks == 0, "no commit mark after reset");
    access(1'b0, 12'h000, 32'd0, rdata, cycles);
    check(rdata == ID_VALUE, $sformatf("ID reads %08x", rdata));
    $display("  read takes %0d reg_clk cycles from reg_req to reg_ack", cycles);
    check(cycles >= 3 && cycles <= 8, "access takes about six cycles");
    expect_read(12'h004, 32'd0);
    expect_read(12'h005, 32'd0);
    expect_read(12'h008, 32'd0);
    for (int index = 0; index < 10; index++) begin
      expect_read(12'h010 + 12'(index), reset_word(index));
      expect_read(12'h020 + 12'(index), reset_word(index));
    end

    $display("tb_apc_regs: unused addresses");
    foreach (unused_addresses[index]) begin
      write_reg(unused_addresses[index], 32'hffff_ffff);
      expect_read(unused_addresses[index], 32'd0);
    end
    write_reg(12'h000, 32'h1234_5678);
    write_reg(12'h004, 32'hffff_ffff);
    write_reg(12'h020, 32'h5555_5555);
    expect_read(12'h000, ID_VALUE);
    expect_read(12'h004, 32'd0);
    expect_read(12'h020, 32'd0);

    $display("tb_apc_regs: STATUS follows the lanes and the commit marks");
    lane_busy      = 8'ha5;
    commit_pending = 8'h3c;
    expect_read(12'h004, 32'h0000_3ca5);
    lane_busy      = 8'h00;
    commit_pending = 8'h00;

    $display("tb_apc_regs: shadow writes");
    clear_watch();
    for (int index = 0; index < 10; index++) begin
      write_reg(12'h010 + 12'(index), pattern(index, 0));
    end
    for (int index = 0; index < 10; index++) begin
      expect_read(12'h010 + 12'(index), pattern(index, 0));
      expect_read(12'h020 + 12'(index), reset_word(index));
    end
    check(cfg_words == 0, "no broadcast for shadow writes");

    $display("tb_apc_regs: commit");
    clear_watch();
    raise(1'b1, 12'h008, 32'd0);
    wait_ack(cycles);
    check_broadcast("commit", 0);
    check(marks == 1, $sformatf("one commit mark, saw %0d", marks));
    check(last_mark_time > last_cfg_time, "mark after the last word");
    check(commit_hold == 1'b0, "hold released after the commit");
    drop();
    for (int index = 0; index < 10; index++) begin
      expect_read(12'h020 + 12'(index), pattern(index, 0));
    end
    expect_read(12'h008, 32'd0);

    $display("tb_apc_regs: commit waits for a marked pulse in flight");
    for (int index = 0; index < 10; index++) begin
      write_reg(12'h010 + 12'(index), pattern(index, 1));
    end
    clear_watch();
    busy_level = 1'b1;
    raise(1'b1, 12'h008, 32'd0);
    repeat (10) @(negedge reg_clk);
    hold_rises = 0;
    repeat (30) @(negedge reg_clk);
    check(reg_ack == 1'b0, "no acknowledge while the commit waits");
    check(cfg_words == 0, "no broadcast while the commit waits");
    check(hold_rises == 0 && commit_hold == 1'b0, "beam link not held while the commit waits");
    @(negedge clk);
    busy_level = 1'b0;
    wait_ack(cycles);
    check_broadcast("waiting commit", 1);
    check(marks == 1, "one mark for the waiting commit");
    drop();
    expect_read(12'h029, pattern(9, 1));

    $display("tb_apc_regs: commit checks again after a beat slips in under the hold");
    for (int index = 0; index < 10; index++) begin
      write_reg(12'h010 + 12'(index), pattern(index, 2));
    end
    clear_watch();
    hold_rises  = 0;
    retry_armed = 1'b1;
    raise(1'b1, 12'h008, 32'd0);
    wait_ack(cycles);
    check(hold_rises == 2, $sformatf("hold raised twice, saw %0d", hold_rises));
    check_broadcast("commit after a retry", 2);
    check(marks == 1, "one mark after a retry");
    drop();

    $display("tb_apc_regs: ERROR collects events and clears on write 1");
    @(negedge clk);
    lane_error = 8'h81;
    @(negedge clk);
    lane_error = 8'h00;
    expect_read(12'h005, 32'h0000_0081);
    write_reg(12'h005, 32'h0000_0001);
    expect_read(12'h005, 32'h0000_0080);
    event_with_clear = 1'b1;
    write_reg(12'h005, 32'h0000_0080);
    check(event_with_clear == 1'b0, "event raised in the cycle of the clearing write");
    expect_read(12'h005, 32'h0000_0080);
    write_reg(12'h005, 32'h0000_00ff);
    expect_read(12'h005, 32'h0000_0000);

    $display("tb_apc_regs: rst_n alone while a write is acknowledged");
    write_reg(12'h012, 32'h0000_1234);
    raise(1'b1, 12'h013, 32'h0000_5555);
    wait_ack(cycles);
    clear_watch();
    pulse_rst();
    wait (core_rst_n);
    #0.01;
    check(reg_ack == 1'b0, "reg_ack still low when the core leaves reset");
    wait_ack(cycles);
    check(performs == 0, $sformatf("acknowledged write not performed again, %0d performs", performs));
    check_broadcast("broadcast after rst_n", -1);
    drop();
    expect_read(12'h013, 32'd0);
    expect_read(12'h012, 32'd0);
    expect_read(12'h029, 32'd1);

    $display("tb_apc_regs: rst_n alone while a read is acknowledged");
    write_reg(12'h014, 32'hcafe_0014);
    raise(1'b0, 12'h014, 32'd0);
    wait_ack(cycles);
    check(reg_rdata == 32'hcafe_0014, "read data before the reset");
    clear_watch();
    pulse_rst();
    wait_ack(cycles);
    check(reg_rdata == 32'hcafe_0014, $sformatf("read data kept through the reset, %08x", reg_rdata));
    check(performs == 0, "acknowledged read not performed again");
    drop();

    $display("tb_apc_regs: rst_n alone before the core takes a request");
    raise(1'b1, 12'h015, 32'h0000_0077);
    @(posedge reg_clk);
    #0.5;
    clear_watch();
    pulse_rst();
    wait_ack(cycles);
    check(performs == 1, $sformatf("request performed once after the reset, %0d performs", performs));
    drop();
    expect_read(12'h015, 32'h0000_0077);

    $display("tb_apc_regs: rst_n alone after the core performs, before the port sees it");
    raise(1'b1, 12'h016, 32'h0000_0066);
    @(posedge reg_clk);
    wait (u_dut.perform);
    #2;
    clear_watch();
    pulse_rst();
    wait_ack(cycles);
    check(performs == 1, $sformatf("request performed once after the reset, %0d performs", performs));
    drop();
    expect_read(12'h016, 32'h0000_0066);

    $display("tb_apc_regs: request raised while rst_n is low, then the first cycle after reset");
    rst_n = 1'b0;
    #50;
    clear_watch();
    raise(1'b1, 12'h017, 32'h0000_0055);
    #100;
    check(performs == 0, "nothing performed while rst_n is low");
    check(reg_ack == 1'b0, "no acknowledge while rst_n is low");
    rst_n = 1'b1;
    wait_ack(cycles);
    check(performs == 1, "request performed once after the reset");
    drop();
    expect_read(12'h017, 32'h0000_0055);
    rst_n = 1'b0;
    #30;
    rst_n = 1'b1;
    wait (core_rst_n);
    clear_watch();
    access(1'b0, 12'h000, 32'd0, rdata, cycles);
    check(rdata == ID_VALUE, "first access after the core leaves reset");
    check(performs == 1, "first access performed once");
    $display("  first access after rst_n took %0d reg_clk cycles", cycles);

    $display("tb_apc_regs: reg_rst_n alone while a read is acknowledged");
    write_reg(12'h018, 32'h0000_0018);
    raise(1'b0, 12'h018, 32'd0);
    wait_ack(cycles);
    clear_watch();
    reg_rst_n = 1'b0;
    #0.01;
    check(reg_ack == 1'b0, "reg_ack low at once when reg_rst_n falls");
    #30;
    reg_req = 1'b0;
    #30;
    reg_rst_n = 1'b1;
    wait (u_dut.port_rst_n);
    access(1'b0, 12'h018, 32'd0, rdata, cycles);
    check(rdata == 32'h0000_0018, "configuration kept through reg_rst_n");
    check(cfg_words == 0, "no broadcast for reg_rst_n");

    $display("tb_apc_regs: reg_rst_n alone while a commit waits");
    for (int index = 0; index < 10; index++) begin
      write_reg(12'h010 + 12'(index), pattern(index, 3));
    end
    clear_watch();
    busy_level = 1'b1;
    raise(1'b1, 12'h008, 32'd0);
    repeat (10) @(negedge reg_clk);
    reg_rst_n = 1'b0;
    #1;
    reg_req = 1'b0;
    #40;
    reg_rst_n = 1'b1;
    wait (u_dut.port_rst_n);
    raise(1'b0, 12'h020, 32'd0);
    repeat (30) @(negedge reg_clk);
    check(reg_ack == 1'b0, "new request waits behind the commit that reached the core");
    @(negedge clk);
    busy_level = 1'b0;
    wait_ack(cycles);
    check(marks == 1, "the commit that reached the core completes");
    check_broadcast("commit across reg_rst_n", 3);
    check(reg_rdata == pattern(0, 3), $sformatf("read after the commit returns the committed word, %08x", reg_rdata));
    drop();

    $display("tb_apc_regs: reg_rst_n and the first access after it");
    reg_rst_n = 1'b0;
    #30;
    reg_rst_n = 1'b1;
    wait (u_dut.port_rst_n);
    access(1'b0, 12'h000, 32'd0, rdata, cycles);
    check(rdata == ID_VALUE, "first access after reg_rst_n");

    if (errors != 0) begin
      $fatal(1, "FAIL tb_apc_regs: %0d errors", errors);
    end
    $display("PASS tb_apc_regs");
    $finish;
  end

endmodule
