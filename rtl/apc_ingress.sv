// Lane sample ingress

module apc_ingress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beam_valid,
  output logic         beam_ready,
  input  logic [255:0] beam_data,
  input  logic         beam_last,
  input  logic         beam_commit,

  input  logic         cfg_valid,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_data,

  output logic [1:0]   bank_wr,
  output logic [7:0]   bank_wr_row,
  output logic [127:0] bank_wr_data,

  output logic [1:0]   bank_full,
  output logic [1:0]   bank_used,
  input  logic [1:0]   bank_take,
  input  logic [1:0]   bank_free,

  input  logic         pulse_bank,
  output logic [10:0]  pulse_cells,
  output logic [255:0] pulse_wave,
  output logic [31:0]  pulse_noise,
  output logic [31:0]  pulse_floor
);

  localparam logic [1:0] BANK_EMPTY   = 2'b00;
  localparam logic [1:0] BANK_FILLING = 2'b01;
  localparam logic [1:0] BANK_FULL    = 2'b10;
  localparam logic [1:0] BANK_BUSY    = 2'b11;

  localparam int          CFG_WORDS = 10;
  localparam logic [319:0] CFG_RESET = {32'h0000_0001, 32'h0000_0001, 256'd0};

  logic         ready_q;
  logic         beat_valid_q;
  logic [255:0] beat_data_q;
  logic         beat_last_q;
  logic         beat_commit_q;

  logic         cfg_valid_q;
  logic [3:0]   cfg_addr_q;
  logic [31:0]  cfg_data_q;

  logic         fill_bank;
  logic [6:0]   beat_count;
  logic         upper_q;
  logic         upper_end_q;
  logic [1:0]   bank_state [2];
  logic [7:0]   bank_beats [2];

  logic [319:0] committed;
  logic [319:0] bank_set [2];

  logic         first_beat;
  logic         pulse_end;
  logic         end_pending;
  logic         next_bank;
  logic         can_take;

  // Register the beam link at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= beam_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      beat_data_q   <= beam_data;
      beat_last_q   <= beam_last;
      beat_commit_q <= beam_commit;
    end
  end

  // Register the configuration writes at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // Decode the accepted beat
  assign first_beat  = beat_valid_q & (bank_state[fill_bank] == BANK_EMPTY);
  assign pulse_end   = beat_last_q | (&beat_count);
  assign end_pending = (beat_valid_q & pulse_end) | (upper_q & upper_end_q);
  assign next_bank   = fill_bank ^ end_pending;
  assign can_take    = ~bank_state[next_bank][1];

  // Offer beam_ready at most every second cycle. The bank that the next beat
  // goes to is judged after any pulse end that is still being written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~ready_q & can_take;
    end
  end

  assign beam_ready = ready_q;

  // Write each beat as two bank rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_q <= 1'b0;
    end else begin
      upper_q <= beat_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    upper_end_q <= pulse_end;
  end

  assign bank_wr[0]   = (beat_valid_q | upper_q) & ~fill_bank;
  assign bank_wr[1]   = (beat_valid_q | upper_q) & fill_bank;
  assign bank_wr_row  = {beat_count, upper_q};
  assign bank_wr_data = upper_q ? beat_data_q[255:128] : beat_data_q[127:0];

  // Count beats and switch banks at a pulse end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 7'd0;
      fill_bank  <= 1'b0;
    end else if (upper_q) begin
      if (upper_end_q) begin
        beat_count <= 7'd0;
        fill_bank  <= ~fill_bank;
      end else begin
        beat_count <= beat_count + 7'd1;
      end
    end
  end

  // Step each bank through empty, filling, full and busy
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic filling_here;

    assign filling_here = (fill_bank == 1'(bank));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_state[bank] <= BANK_EMPTY;
      end else begin
        unique case (bank_state[bank])
          BANK_EMPTY: begin
            if (first_beat & filling_here) begin
              bank_state[bank] <= BANK_FILLING;
            end
          end
          BANK_FILLING: begin
            if (upper_q & upper_end_q & filling_here) begin
              bank_state[bank] <= BANK_FULL;
            end
          end
          BANK_FULL: begin
            if (bank_take[bank]) begin
              bank_state[bank] <= BANK_BUSY;
            end
          end
          BANK_BUSY: begin
            if (bank_free[bank]) begin
              bank_state[bank] <= BANK_EMPTY;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (upper_q & upper_end_q & filling_here) begin
        bank_beats[bank] <= {1'b0, beat_count} + 8'd1;
      end
    end

    // Load the bank's set at the first beat of its pulse
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_set[bank] <= CFG_RESET;
      end else if (first_beat & filling_here) begin
        bank_set[bank] <= beat_commit_q ? committed : bank_set[1 - bank];
      end
    end

    assign bank_full[bank] = (bank_state[bank] == BANK_FULL);
    assign bank_used[bank] = (bank_state[bank] != BANK_EMPTY);
  end

  // Write the committed words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= CFG_RESET;
    end else begin
      for (int word = 0; word < CFG_WORDS; word++) begin
        if (cfg_valid_q && (cfg_addr_q == 4'(word))) begin
          committed[32 * word +: 32] <= cfg_data_q;
        end
      end
    end
  end

  // Select the set of the bank in processing
  assign pulse_cells = {bank_beats[pulse_bank], 3'b000};
  assign pulse_wave  = bank_set[pulse_bank][255:0];
  assign pulse_noise = bank_set[pulse_bank][287:256];
  assign pulse_floor = bank_set[pulse_bank][319:288];

endmodule
