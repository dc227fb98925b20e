// Lane pass sequencer

module apc_sequencer
  import apc_numerics_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   bank_full,
  input  logic [1:0]   bank_used,
  output logic [1:0]   bank_take,
  output logic [1:0]   bank_free,
  output logic         pulse_bank,
  input  logic [10:0]  pulse_cells,

  output logic         pass_start,
  output logic [1:0]   pass_kind,
  input  logic         pass_done,
  output logic         power_wr_sel,
  output logic         power_rd_sel,

  input  logic         sample_rd,
  output logic [1:0]   bank_rd,
  input  logic [127:0] bank_rdata [2],
  output logic [127:0] sample_data,

  input  logic         x_valid,
  input  logic [9:0]   x_cell,
  input  logic [CF_BITS-1:0] x_value,
  output logic         x_hold,
  input  logic         zero_pivot,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [255:0] result_data,
  output logic         result_last,
  output logic [5:0]   result_exp,

  output logic         stat_busy,
  output logic         stat_error
);

  // The power unit writes its last row of a pass six cycles after the last
  // result, so the next pass starts only after its tail has left the pipeline.
  localparam logic [3:0] PASS_GAP = 4'd8;

  logic         active_q;
  logic         running_q;
  logic [1:0]   pass_q;
  logic [3:0]   gap_q;
  logic         start_q;
  logic         bank_q;
  logic         take;
  logic         pulse_done;
  logic         final_pass;

  logic         pack_in_valid;
  logic         pack_in_ready;
  logic         pack_out_valid;
  logic         pack_out_ready;
  logic [5:0]   pack_out_exp;
  logic [255:0] pack_out_data;

  logic         last_flag [2];
  logic [1:0]   last_count;
  logic         beat_end;
  logic         beat_last;
  logic         pop;

  logic         result_valid_q;
  logic         taken_last_q;
  logic [2:0]   pending_q;
  logic         hold_q;
  logic         busy_q;
  logic         error_q;

  // Take the next full bank in arrival order
  assign take       = ~active_q & bank_full[bank_q];
  assign final_pass = (pass_q == 2'd2);
  assign pulse_done = running_q & pass_done & final_pass;

  assign bank_take[0] = take & ~bank_q;
  assign bank_take[1] = take & bank_q;
  assign bank_free[0] = pulse_done & ~bank_q;
  assign bank_free[1] = pulse_done & bank_q;
  assign pulse_bank   = bank_q;

  // Run passes 0, 1 and 2 of the pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q  <= 1'b0;
      running_q <= 1'b0;
      pass_q    <= 2'd0;
      gap_q     <= 4'd0;
      start_q   <= 1'b0;
      bank_q    <= 1'b0;
    end else begin
      start_q <= 1'b0;
      if (!active_q) begin
        if (take) begin
          active_q <= 1'b1;
          pass_q   <= 2'd0;
        end
      end else if (!running_q) begin
        if (gap_q != 4'd0) begin
          gap_q <= gap_q - 4'd1;
        end else begin
          start_q   <= 1'b1;
          running_q <= 1'b1;
        end
      end else if (pass_done) begin
        running_q <= 1'b0;
        gap_q     <= PASS_GAP;
        if (final_pass) begin
          active_q <= 1'b0;
          bank_q   <= ~bank_q;
        end else begin
          pass_q <= pass_q + 2'd1;
        end
      end
    end
  end

  assign pass_start   = start_q;
  assign pass_kind    = pass_q;
  assign power_wr_sel = (pass_q == 2'd1);
  assign power_rd_sel = final_pass;

  // Route sample reads to the pulse's bank
  assign bank_rd[0]  = sample_rd & ~bank_q;
  assign bank_rd[1]  = sample_rd & bank_q;
  assign sample_data = bank_q ? bank_rdata[1] : bank_rdata[0];

  // Pack the results of pass 2 eight to a beat
  assign pack_in_valid  = x_valid & final_pass;
  assign pack_out_ready = ~result_valid_q;

  apc_result_pack u_pack (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pack_in_valid),
    .in_ready  (pack_in_ready),
    .in_value  (x_value),
    .out_valid (pack_out_valid),
    .out_ready (pack_out_ready),
    .out_exp   (pack_out_exp),
    .out_data  (pack_out_data)
  );

`ifndef SYNTHESIS
  // Check once the lane has been reset that no result meets a full packer
  // At the top the lane's rst_n can start high.
  bit pack_checks;

  initial pack_checks = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_checks <= 1'b1;
    end else if (pack_checks) begin
      assert (!pack_in_valid || pack_in_ready)
        else $error("result offered to a full packer");
    end
  end
`endif

  // Queue the last-beat flags of beats inside the packer
  assign beat_end  = pack_in_valid & (x_cell[2:0] == 3'd7);
  assign beat_last = (x_cell == 10'(pulse_cells - 11'd1));
  assign pop       = pack_out_valid & ~result_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_count <= 2'd0;
    end else if (beat_end & ~pop) begin
      last_count <= last_count + 2'd1;
    end else if (pop & ~beat_end) begin
      last_count <= last_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      last_flag[0] <= (beat_end & (last_count == 2'd1)) ? beat_last : last_flag[1];
    end else if (beat_end & (last_count == 2'd0)) begin
      last_flag[0] <= beat_last;
    end
    if (beat_end & (last_count == (pop ? 2'd2 : 2'd1))) begin
      last_flag[1] <= beat_last;
    end
  end

  // Hold the result link registers until the beat is taken. result_ready
  // reaches only the valid register, so a beat leaves at most every second
  // cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
      taken_last_q   <= 1'b0;
    end else begin
      result_valid_q <= result_valid_q ? ~result_ready : pack_out_valid;
      taken_last_q   <= result_valid_q & result_ready & result_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      result_data <= pack_out_data;
      result_exp  <= pack_out_exp;
      result_last <= last_flag[0];
    end
  end

  assign result_valid = result_valid_q;

  // Hold the solver while both beat registers are taken. At most two cells
  // are in the solver, and the packer has room for eight results.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= final_pass & pack_out_valid & result_valid_q;
    end
  end

  assign x_hold = hold_q;

  // Count pulses whose results have not all left the lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 3'd0;
    end else if (start_q & final_pass & ~taken_last_q) begin
      pending_q <= pending_q + 3'd1;
    end else if (taken_last_q & ~(start_q & final_pass)) begin
      pending_q <= pending_q - 3'd1;
    end
  end

  // Register the status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q  <= 1'b0;
      error_q <= 1'b0;
    end else begin
      busy_q  <= (|bank_used) | (pending_q != 3'd0);
      error_q <= zero_pivot;
    end
  end

  assign stat_busy  = busy_q;
  assign stat_error = error_q;

endmodule
