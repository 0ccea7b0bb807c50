// Partition netlist with too many SLVT cells, a fractional-drive gate and an SLVT flop.
module rbf_part (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;

  NAND2xp33_ASAP7_75t_R fractional (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL first_slvt (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL second_slvt (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_SL slvt_flop (.CLK(clk), .D(n3), .QN(y));
  TAPCELL_ASAP7_75t_L tap ();
endmodule
