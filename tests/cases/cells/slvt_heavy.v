// Four of ten cells are SLVT, over the 35% cap
module slx_top (clk_core, a, b, y);
 input clk_core;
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

 TAPCELL_ASAP7_75t_R tap_0 ();
 TAPCELL_ASAP7_75t_R tap_1 ();
 NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
 NOR2xp33_ASAP7_75t_SL g3 (.A(n2), .B(a), .Y(n3));
 BUFx2_ASAP7_75t_SL g4 (.A(n3), .Y(n4));
 INVx1_ASAP7_75t_R g5 (.A(n4), .Y(n5));
 INVx1_ASAP7_75t_R g6 (.A(n5), .Y(n6));
 AND2x2_ASAP7_75t_L g7 (.A(n6), .B(b), .Y(n7));
 BUFx2_ASAP7_75t_R g8 (.A(n7), .Y(n8));
 INVx1_ASAP7_75t_L g9 (.A(n8), .Y(y));
 DFFHQNx1_ASAP7_75t_R g10 (.CLK(clk_core), .D(n8), .QN());
endmodule
