// Scan netlist of four short chains, where chain 2 takes its second link from chain 3.
module rbf_part (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire zero;
  wire chain0_0, chain0_1, chain0_2, chain1_0, chain1_1, chain1_2, chain2_0, chain2_1, chain2_2, chain3_0, chain3_1, chain3_2;
  wire gated_clk;

  TIELOx1_ASAP7_75t_L tie (.L(zero));
  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(zero), .SE(scan_en), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_L flop0_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_0));
  SDFHx1_ASAP7_75t_L flop0_1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain0_0), .QN(chain0_1));
  SDFHx1_ASAP7_75t_L flop0_2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain0_1), .QN(chain0_2));
  BUFx2_ASAP7_75t_L out0 (.A(chain0_2), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L flop1_0 (.CLK(gated_clk), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_0));
  SDFHx1_ASAP7_75t_L flop1_1 (.CLK(gated_clk), .D(zero), .SE(scan_en), .SI(chain1_0), .QN(chain1_1));
  SDFHx1_ASAP7_75t_L flop1_2 (.CLK(gated_clk), .D(zero), .SE(scan_en), .SI(chain1_1), .QN(chain1_2));
  BUFx2_ASAP7_75t_L out1 (.A(chain1_2), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_L flop2_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_0));
  SDFHx1_ASAP7_75t_L flop2_1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain3_0), .QN(chain2_1));
  SDFHx1_ASAP7_75t_L flop2_2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain2_1), .QN(chain2_2));
  BUFx2_ASAP7_75t_L out2 (.A(chain2_2), .Y(scan_out[2]));

  SDFHx1_ASAP7_75t_L flop3_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_0));
  SDFHx1_ASAP7_75t_L flop3_1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain3_0), .QN(chain3_1));
  SDFHx1_ASAP7_75t_L flop3_2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain3_1), .QN(chain3_2));
  BUFx2_ASAP7_75t_L out3 (.A(chain3_2), .Y(scan_out[3]));
endmodule
