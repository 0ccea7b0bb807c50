// Top stand-in that captures each partition's psum_valid in a flop of its own.
module kahayan_rbf (clk, out_valid);
  input clk;
  output [3:0] out_valid;
  wire [3:0] psum_valid;

  rbf_part u_part0 (.clk(clk), .psum_valid(psum_valid[0]));
  rbf_part u_part1 (.clk(clk), .psum_valid(psum_valid[1]));
  rbf_part u_part2 (.clk(clk), .psum_valid(psum_valid[2]));
  rbf_part u_part3 (.clk(clk), .psum_valid(psum_valid[3]));
  DFFHQNx1_ASAP7_75t_L capture0 (.CLK(clk), .D(psum_valid[0]), .QN(out_valid[0]));
  DFFHQNx1_ASAP7_75t_L capture1 (.CLK(clk), .D(psum_valid[1]), .QN(out_valid[1]));
  DFFHQNx1_ASAP7_75t_L capture2 (.CLK(clk), .D(psum_valid[2]), .QN(out_valid[2]));
  DFFHQNx1_ASAP7_75t_L capture3 (.CLK(clk), .D(psum_valid[3]), .QN(out_valid[3]));
endmodule
