// Element pipeline test

module tb_apc_elem_pipe;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = 400;

  logic         clk = 1'b0;
  logic [511:0] elem_in;
  logic [511:0] elem_out;
  logic [511:0] sent [CYCLES];
  int           errors = 0;
  int           matched = 0;

  apc_elem_pipe u_dut (
    .clk_group ({4{clk}}),
    .elem_in   (elem_in),
    .elem_out  (elem_out)
  );

  always #0.5 clk = ~clk;

  function automatic logic [511:0] random_word();
    logic [511:0] word;
    for (int part = 0; part < 16; part++) begin
      word[32 * part +: 32] = $urandom();
    end
    return word;
  endfunction

  initial begin
    $display("tb_apc_elem_pipe: %0d random words through the pipeline", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      sent[cycle] = random_word();
    end

    // Drive one word a cycle and compare the output four edges later
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      elem_in = sent[cycle];
      @(posedge clk);
      #0.1;
      if (cycle >= 4) begin
        if (elem_out !== sent[cycle - 3]) begin
          errors++;
          if (errors < 5) begin
            $display("  cycle %0d: output differs from the input of four edges before", cycle);
          end
        end else begin
          matched++;
        end
        if (elem_out === sent[cycle - 2]) begin
          errors++;
          $display("  cycle %0d: output already equals the input of three edges before", cycle);
        end
      end
    end

    $display("tb_apc_elem_pipe: %0d words compared", matched);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_apc_elem_pipe: %0d errors", errors);
    end
    $display("PASS tb_apc_elem_pipe");
    $finish;
  end

endmodule
