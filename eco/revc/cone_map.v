// Revision C: the patch's cone mapped by hand onto the spare mix
//
// scripts/spare_map.py proves this netlist equal to the functional patch's
// cone before any gate goes onto a spare, so a port that no longer carries
// the net below fails the mapping rather than the design. The proof takes
// in_16, in_7 and in_9 as the complements of in_1, in_6 and in_8, because
// the routed netlist drives each of them through an inverter from the
// other's net.
//
// Ports, numbered as spare_map.py numbers them, on revision B laid out with
// the held templates:
//
//   in_0   _000194_, in_4 _031666_, early, and in_5 _037757_, late, whose OR
//          holds the record's flags
//   in_1   _012580_, which picks between the planes' registers, in_16 its
//          complement
//   in_2   _012581_, in_3 _012582_, early
//   in_6   _045809_ and in_8 _045814_, the planes' flag enables, in_7 and
//          in_9 their complements. in_6's driver is weak, so the gates take it
//          from in_7 through a spare inverter. in_9's routed wire runs on M6
//          and M7, which revision C leaves alone: a net that gains a pin is
//          routed again on the change's layers, so the gates take in_9 from
//          in_8 through a spare NAND2 with both inputs joined (no spare
//          inverter is left beside the record) and leave in_9's net as it is.
//   in_10  _053968_, late, which joins the flag on the enable's side
//   in_11  _047569_, late
//   in_12  _068073_ and in_13 _068151_, the latest pair
//   in_14  net201, in_15 net203
//   in_17 to in_20  the inverted outputs of the four carried-flag registers
//   out_0, out_1, out_2, out_5  the carried-flag registers' D inputs
//   out_3, out_4  the D inputs of the record's two flags
//
// Each carried-flag register loads the complement of its held output or of
// its new flag, chosen by its plane's enable, through one OAI22. The latest
// pair meets through one AND2, and reaches a register through two more gates
// and a record flag through one. The cone takes 26 gates of the four groups
// beside the pose record and the pose group. The synthesis mapping missed
// setup by 83.7 ps on the router's timing on an earlier layout of the held
// templates, with its cone's late inputs through five gates.
module cone (input in_0, input in_1, input in_2, input in_3, input in_4, input in_5, input in_6, input in_7, input in_8, input in_9, input in_10, input in_11, input in_12, input in_13, input in_14, input in_15, input in_16, input in_17, input in_18, input in_19, input in_20, output out_0, output out_1, output out_2, output out_3, output out_4, output out_5);
  wire select0_n, not_in2, e0, late, w1;
  wire select7_n, not_in3, w7;
  wire enable6, hold6, hold8, not_in8;
  wire not_in5, either, w12, q3, early3, c3, a4, q4;

  // Carried flags of the record's plane
  AOI22x1_ASAP7_75t_R h_m0 (.A1(in_1), .A2(in_17), .B1(in_16), .B2(in_18), .Y(select0_n));
  INVx2_ASAP7_75t_R h_nin2 (.A(in_2), .Y(not_in2));
  NOR2x1_ASAP7_75t_R h_e0 (.A(select0_n), .B(not_in2), .Y(e0));
  AND2x2_ASAP7_75t_R h_late (.A(in_13), .B(in_12), .Y(late));
  AND2x2_ASAP7_75t_R h_w1 (.A(late), .B(e0), .Y(w1));
  AOI22x1_ASAP7_75t_R h_m7 (.A1(in_1), .A2(in_19), .B1(in_16), .B2(in_20), .Y(select7_n));
  INVx2_ASAP7_75t_R h_nin3 (.A(in_3), .Y(not_in3));
  NOR2x1_ASAP7_75t_R h_w7 (.A(select7_n), .B(not_in3), .Y(w7));

  // Carried-flag registers
  INVx2_ASAP7_75t_R h_en6 (.A(in_7), .Y(enable6));
  OR2x2_ASAP7_75t_R h_hold6 (.A(in_7), .B(in_10), .Y(hold6));
  NAND2x1_ASAP7_75t_R h_nin8 (.A(in_8), .B(in_8), .Y(not_in8));
  OR2x2_ASAP7_75t_R h_hold8 (.A(not_in8), .B(in_10), .Y(hold8));
  OAI22x1_ASAP7_75t_R h_out0 (.A1(hold6), .A2(w1), .B1(enable6), .B2(in_18), .Y(out_0));
  OAI22x1_ASAP7_75t_R h_out5 (.A1(hold8), .A2(w1), .B1(in_8), .B2(in_17), .Y(out_5));
  OAI22x1_ASAP7_75t_R h_out1 (.A1(hold8), .A2(w7), .B1(in_8), .B2(in_19), .Y(out_1));
  OAI22x1_ASAP7_75t_R h_out2 (.A1(hold6), .A2(w7), .B1(enable6), .B2(in_20), .Y(out_2));

  // Record flags
  // out_3 is !((w12 | w1) & q3), rearranged so that the late pair enters
  // its last gate.
  INVx2_ASAP7_75t_R h_nin5 (.A(in_5), .Y(not_in5));
  NOR2x1_ASAP7_75t_R h_either (.A(in_4), .B(in_0), .Y(either));
  NAND2x1_ASAP7_75t_R h_w12 (.A(not_in5), .B(either), .Y(w12));
  NAND2x1_ASAP7_75t_R h_q3 (.A(in_11), .B(in_14), .Y(q3));
  OR2x2_ASAP7_75t_R h_early3 (.A(w12), .B(e0), .Y(early3));
  AND2x2_ASAP7_75t_R h_c3 (.A(early3), .B(q3), .Y(c3));
  AOI22x1_ASAP7_75t_R h_out3 (.A1(w12), .A2(c3), .B1(late), .B2(c3), .Y(out_3));
  OR2x2_ASAP7_75t_R h_a4 (.A(w12), .B(w7), .Y(a4));
  NAND2x1_ASAP7_75t_R h_q4 (.A(in_15), .B(in_11), .Y(q4));
  NAND2x1_ASAP7_75t_R h_out4 (.A(a4), .B(q4), .Y(out_4));
endmodule
