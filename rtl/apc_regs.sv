// Register port and configuration registers

module apc_regs (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        port_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        test_mode,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        cfg_valid,
  output logic [3:0]  cfg_addr,
  output logic [31:0] cfg_data,

  output logic        commit_hold,
  output logic        commit_mark,
  input  logic        commit_busy,
  input  logic [7:0]  commit_pending,
  input  logic [7:0]  lane_busy,
  input  logic [7:0]  lane_error
);

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ERROR  = 12'h005;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [7:0]  PAGE_CFG    = 8'h01;
  localparam logic [7:0]  PAGE_ACTIVE = 8'h02;
  localparam logic [31:0] ID_VALUE    = 32'h4150_4331;
  localparam int          CFG_WORDS   = 10;
  // Cycles that the send stays busy after the last word, so that the last
  // word reaches the far column's lanes through the column stages before the
  // pending marks are set
  localparam logic [2:0]  TAIL_CYCLES = 3'd4;
  localparam logic [3:0]  LAST_WORD   = 4'(CFG_WORDS - 1);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_DONE
  } port_state_t;

  typedef enum logic [2:0] {
    CORE_DRAIN,
    CORE_IDLE,
    CORE_ACK,
    CORE_COMMIT_WAIT,
    CORE_COMMIT_HOLD,
    CORE_COMMIT_CHECK,
    CORE_COMMIT_SEND
  } core_state_t;

  // Port side
  logic        port_rst_n;
  logic        port_core_rst_n;
  port_state_t port_state;
  logic        port_start;
  logic        port_req;
  logic        ack_sync;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] port_rdata;

  // Core side
  core_state_t core_state;
  logic        req_sync;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        request_dropped;
  logic        perform;
  logic [3:0]  word;
  logic        word_used;
  logic        hit_cfg;
  logic        hit_active;
  logic        cfg_write;
  logic        error_write;
  logic        commit_write;
  logic        commit_copy;
  logic [31:0] read_value;
  logic [31:0] shadow [CFG_WORDS];
  logic [31:0] active [CFG_WORDS];
  logic [7:0]  error;
  logic        sending;
  logic [2:0]  send_tail;
  logic [3:0]  send_word;
  logic [31:0] send_value;

  // Synchronize both resets into the port clock
  apc_reset_sync u_port_reset (
    .clk        (port_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (port_rst_n)
  );

  apc_reset_sync u_port_core_reset (
    .clk        (port_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (port_core_rst_n)
  );

  // Cross the handshake between the domains
  apc_sync u_req_sync (
    .clk (clk),
    .d   (port_req),
    .q   (req_sync)
  );

  apc_sync u_ack_sync (
    .clk (port_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // Start a request once the core has dropped the last acknowledge
  assign port_start = (port_state == PORT_IDLE) & reg_req & ~ack_sync & port_core_rst_n;

  // Step the port through the four-phase handshake. A core reset withdraws a
  // request that is not yet acknowledged. PORT_DONE is kept through a core
  // reset, so an access that the core has answered is never sent again.
  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      port_state <= PORT_IDLE;
      port_req   <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (port_start) begin
            port_req   <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (ack_sync) begin
            port_req   <= 1'b0;
            port_state <= PORT_DONE;
          end else if (!port_core_rst_n) begin
            port_req   <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
        PORT_DONE: begin
          if (!reg_req) begin
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // Hold the request for the core
  always_ff @(posedge port_clk) begin
    if (port_start) begin
      hold_write <= reg_write;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // Take the read data with the acknowledge
  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      port_rdata <= 32'd0;
    end else if ((port_state == PORT_WAIT) && ack_sync) begin
      port_rdata <= core_rdata;
    end
  end

  // Gate the acknowledge with both synchronized resets, which fall at once
  assign reg_ack   = (port_state == PORT_DONE) & port_rst_n & port_core_rst_n;
  assign reg_rdata = port_rdata;

  // Decode the held request
  assign word         = hold_addr[3:0];
  assign word_used    = (word <= LAST_WORD);
  assign hit_cfg      = (hold_addr[11:4] == PAGE_CFG) & word_used;
  assign hit_active   = (hold_addr[11:4] == PAGE_ACTIVE) & word_used;
  assign perform      = (core_state == CORE_IDLE) & req_sync;
  assign cfg_write    = perform & hold_write & hit_cfg;
  assign error_write  = perform & hold_write & (hold_addr == ADDR_ERROR);
  assign commit_write = hold_write & (hold_addr == ADDR_COMMIT);
  assign commit_copy  = (core_state == CORE_COMMIT_CHECK) & ~commit_busy;

  always_comb begin
    read_value = 32'd0;
    if (hold_addr == ADDR_ID) begin
      read_value = ID_VALUE;
    end
    if (hold_addr == ADDR_STATUS) begin
      read_value = {16'd0, commit_pending, lane_busy};
    end
    if (hold_addr == ADDR_ERROR) begin
      read_value = {24'd0, error};
    end
    for (int index = 0; index < CFG_WORDS; index++) begin
      if (hit_cfg && (word == 4'(index))) begin
        read_value = shadow[index];
      end
      if (hit_active && (word == 4'(index))) begin
        read_value = active[index];
      end
    end
  end

  // Serve one request at a time. After a core reset the core waits for the
  // port to withdraw any request that was in flight, so that it is not
  // performed a second time.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_state  <= CORE_DRAIN;
      core_ack    <= 1'b0;
      commit_hold <= 1'b0;
      commit_mark <= 1'b0;
    end else begin
      commit_mark <= 1'b0;
      case (core_state)
        CORE_DRAIN: begin
          if (!req_sync) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (perform && commit_write) begin
            core_state <= CORE_COMMIT_WAIT;
          end else if (perform) begin
            core_ack   <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        CORE_ACK: begin
          if (!req_sync) begin
            core_ack   <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        CORE_COMMIT_WAIT: begin
          if (!commit_busy && !sending) begin
            commit_hold <= 1'b1;
            core_state  <= CORE_COMMIT_HOLD;
          end
        end
        CORE_COMMIT_HOLD: begin
          core_state <= CORE_COMMIT_CHECK;
        end
        CORE_COMMIT_CHECK: begin
          if (commit_busy) begin
            commit_hold <= 1'b0;
            core_state  <= CORE_COMMIT_WAIT;
          end else begin
            core_state <= CORE_COMMIT_SEND;
          end
        end
        CORE_COMMIT_SEND: begin
          if (!sending) begin
            commit_mark <= 1'b1;
            commit_hold <= 1'b0;
            if (request_dropped || !req_sync) begin
              core_state <= CORE_IDLE;
            end else begin
              core_ack   <= 1'b1;
              core_state <= CORE_ACK;
            end
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Note a commit whose request the port withdrew, so that a newer request
  // is not acknowledged in its place.
  always_ff @(posedge clk) begin
    if (!core_rst_n || perform) begin
      request_dropped <= 1'b0;
    end else if (!req_sync) begin
      request_dropped <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      core_rdata <= read_value;
    end
  end

  // Shadow and committed sets
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int index = 0; index < CFG_WORDS; index++) begin
        shadow[index] <= (index >= 8) ? 32'd1 : 32'd0;
        active[index] <= (index >= 8) ? 32'd1 : 32'd0;
      end
    end else begin
      for (int index = 0; index < CFG_WORDS; index++) begin
        if (cfg_write && (word == 4'(index))) begin
          shadow[index] <= hold_wdata;
        end
        if (commit_copy) begin
          active[index] <= shadow[index];
        end
      end
    end
  end

  // Collect zero-pivot events, cleared by writing 1
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      error <= 8'd0;
    end else if (error_write) begin
      error <= (error & ~hold_wdata[7:0]) | lane_error;
    end else begin
      error <= error | lane_error;
    end
  end

  // Send the committed set to the lanes after reset and after each commit
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sending   <= 1'b1;
      send_word <= 4'd0;
      send_tail <= 3'd0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= sending & (send_tail == 3'd0);
      if (commit_copy) begin
        sending   <= 1'b1;
        send_word <= 4'd0;
        send_tail <= 3'd0;
      end else if (sending && (send_word == LAST_WORD) && (send_tail != TAIL_CYCLES)) begin
        send_tail <= send_tail + 3'd1;
      end else if (sending && (send_word == LAST_WORD)) begin
        sending <= 1'b0;
      end else if (sending) begin
        send_word <= send_word + 4'd1;
      end
    end
  end

  always_comb begin
    send_value = 32'd0;
    for (int index = 0; index < CFG_WORDS; index++) begin
      if (send_word == 4'(index)) begin
        send_value = active[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr <= send_word;
    cfg_data <= send_value;
  end

endmodule
