// Revision C: the patch's cone mapped by hand onto the spare mix
//
// scripts/spare_map.py proves this netlist equal to the functional patch's
// cone before any gate goes onto a spare, so a port that no longer carries
// the net below fails the mapping rather than the design. The proof takes
// in_7, in_9 and in_14 as the complements of in_6, in_8 and in_1, because
// the routed netlist drives each of them through an inverter from the
// other's net.
//
// Ports, numbered as spare_map.py numbers them, on revision B laid out with
// the own imbalance:
//
//   in_0   stage_valid[7] (read at its buffer net2844)
//   in_1   plane (read at its buffer net4560), in_14 its complement
//   in_2   angle_clamped          in_3   fit_error
//   in_4   _016871_, late         in_5   _035051_
//   in_6   plane 0's flag enable, in_7 its complement
//   in_8   plane 1's flag enable, in_9 its complement
//   in_10  _042306_, late (pose_ready's side)
//   in_11  _059018_, late         in_16  net8857, late
//   in_12  net201                 in_13  net203
//   in_15  net7086, the latest (the record's clamp flags)
//   in_17 to in_20  the inverted outputs of the four carried-flag registers
//   out_5, out_0, out_1, out_2  the carried-flag registers' D inputs
//   out_3, out_4  pose_data[49] and pose_data[50]'s D inputs
//
// Each carried-flag register holds or loads through one OAI22, whose one
// side takes the late terms. Every late input reaches its endpoint through
// at most two gates, and in_11, which arrives 40 ps before in_16, through
// three. The cone takes 20 gates, which the four groups beside the pose
// record hold, against 26 and five levels on the late path in the timing
// driven mapping, which missed setup by 52.5 ps on the router's timing.
module cone (input in_0, input in_1, input in_2, input in_3, input in_4, input in_5, input in_6, input in_7, input in_8, input in_9, input in_10, input in_11, input in_12, input in_13, input in_14, input in_15, input in_16, input in_17, input in_18, input in_19, input in_20, output out_0, output out_1, output out_2, output out_3, output out_4, output out_5);
  wire select0_n, not_in2, w1, k, w12;
  wire select7_n, not_in3, w7;
  wire t7, t9, f, w13, nx3, nx4;

  // Carried flag of the record's plane
  AOI22x1_ASAP7_75t_R h_m0 (.A1(in_14), .A2(in_18), .B1(in_1), .B2(in_17), .Y(select0_n));
  INVx2_ASAP7_75t_R h_nin2 (.A(in_2), .Y(not_in2));
  NOR2x1_ASAP7_75t_R h_w1 (.A(select0_n), .B(not_in2), .Y(w1));
  AND2x2_ASAP7_75t_R h_k (.A(in_11), .B(w1), .Y(k));
  AND2x2_ASAP7_75t_R h_w12 (.A(in_16), .B(k), .Y(w12));
  AOI22x1_ASAP7_75t_R h_m7 (.A1(in_14), .A2(in_20), .B1(in_1), .B2(in_19), .Y(select7_n));
  INVx2_ASAP7_75t_R h_nin3 (.A(in_3), .Y(not_in3));
  NOR2x1_ASAP7_75t_R h_w7 (.A(select7_n), .B(not_in3), .Y(w7));

  // Carried-flag registers
  OR2x2_ASAP7_75t_R h_t7 (.A(in_7), .B(in_10), .Y(t7));
  OR2x2_ASAP7_75t_R h_t9 (.A(in_9), .B(in_10), .Y(t9));
  OAI22x1_ASAP7_75t_R h_out5 (.A1(t7), .A2(w12), .B1(in_6), .B2(in_17), .Y(out_5));
  OAI22x1_ASAP7_75t_R h_out0 (.A1(t9), .A2(w12), .B1(in_8), .B2(in_18), .Y(out_0));
  OAI22x1_ASAP7_75t_R h_out1 (.A1(t7), .A2(w7), .B1(in_6), .B2(in_19), .Y(out_1));
  OAI22x1_ASAP7_75t_R h_out2 (.A1(t9), .A2(w7), .B1(in_8), .B2(in_20), .Y(out_2));

  // Record flags
  OR2x2_ASAP7_75t_R h_f (.A(in_5), .B(in_0), .Y(f));
  OR2x2_ASAP7_75t_R h_w13 (.A(in_4), .B(f), .Y(w13));
  NAND2x1_ASAP7_75t_R h_nx3 (.A(in_15), .B(in_12), .Y(nx3));
  AOI22x1_ASAP7_75t_R h_out3 (.A1(nx3), .A2(w12), .B1(nx3), .B2(w13), .Y(out_3));
  NAND2x1_ASAP7_75t_R h_nx4 (.A(in_13), .B(in_15), .Y(nx4));
  AOI22x1_ASAP7_75t_R h_out4 (.A1(nx4), .A2(w13), .B1(nx4), .B2(w7), .Y(out_4));
endmodule
