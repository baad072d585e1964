// Four of ten logic cells are SLVT, over the 35% limit. The tap cell is not counted.
module slvt_over_limit (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;

  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire q;

  TAPCELL_ASAP7_75t_SL tap_0 ();
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  NAND2xp33_ASAP7_75t_SL u2 (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_SL u4 (.CLK(clk), .D(n3), .QN(q));
  INVx1_ASAP7_75t_L u5 (.A(q), .Y(n4));
  NOR2xp33_ASAP7_75t_L u6 (.A(n4), .B(a), .Y(n5));
  BUFx2_ASAP7_75t_L u7 (.A(n5), .Y(n6));
  AND2x2_ASAP7_75t_L u8 (.A(n6), .B(b), .Y(n7));
  INVx1_ASAP7_75t_R u9 (.A(n7), .Y(n8));
  BUFx2_ASAP7_75t_R u10 (.A(n8), .Y(y));
endmodule
