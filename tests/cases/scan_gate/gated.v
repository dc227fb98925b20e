module scan_gate_case (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire enable_tree;
  wire chain0_0;
  wire chain0_1;
  wire chain1_0;
  wire chain1_1;
  BUFx4f_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable_tree));
  SDFHx1_ASAP7_75t_R flop0_0 (.CLK(clk), .D(1'b0), .SE(enable_tree), .SI(scan_in[0]), .QN(chain0_0));
  SDFHx1_ASAP7_75t_R flop0_1 (.CLK(clk), .D(1'b0), .SE(enable_tree), .SI(chain0_0), .QN(chain0_1));
  SDFHx1_ASAP7_75t_R flop1_0 (.CLK(clk), .D(1'b0), .SE(enable_tree), .SI(scan_in[1]), .QN(chain1_0));
  SDFHx1_ASAP7_75t_R flop1_1 (.CLK(clk), .D(1'b0), .SE(enable_tree), .SI(chain1_0), .QN(chain1_1));
  AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(chain0_1), .B(scan_en), .Y(scan_out[0]));
  AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(chain1_1), .B(enable_tree), .Y(scan_out[1]));
endmodule
