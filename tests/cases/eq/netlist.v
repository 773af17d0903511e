// Planted netlist for the register renaming before the equivalence check:
// one flop of the design, two spare flops and a spare inverter.
module top (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire spare_a_flop0_shift;
  SDFHx1_ASAP7_75t_R \u_core.state$_DFF_P_  (.CLK(clk),
    .QN(n1),
    .D(d),
    .SE(1'b0),
    .SI(1'b0));
  SDFHx1_ASAP7_75t_R spare_a_flop0 (.CLK(clk),
    .QN(spare_a_flop0_shift),
    .D(n1),
    .SE(1'b0),
    .SI(1'b0));
  SDFHx1_ASAP7_75t_R spare_a_flop1 (.CLK(clk),
    .D(1'b0),
    .SE(1'b0),
    .SI(spare_a_flop0_shift));
  INVx2_ASAP7_75t_R spare_a_inv0 (.A(spare_a_flop0_shift),
    .Y(q));
endmodule
