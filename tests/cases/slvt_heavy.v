module rre (clk, a, b, y, z);
  input clk;
  input a;
  input b;
  output y;
  output z;

  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;

  NAND2xp5_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L g2 (.A(n1), .Y(n2));
  XOR2xp5_ASAP7_75t_SL g3 (.A(n2), .B(a), .Y(n3));
  AND2x2_ASAP7_75t_SL g4 (.A(n3), .B(b), .Y(n4));
  BUFx2_ASAP7_75t_R g5 (.A(n4), .Y(n5));
  NOR2xp33_ASAP7_75t_SL g6 (.A(n5), .B(n2), .Y(n6));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(n6), .QN(y));
  BUFx2_ASAP7_75t_L g7 (.A(n5), .Y(z));
  TAPCELL_ASAP7_75t_R tap1 ();
  TAPCELL_ASAP7_75t_R tap2 ();
endmodule
