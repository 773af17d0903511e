// Lane stages of mutant 18's hold case
// unit: slx_trk
// files: slx_trk_lanes.sv slx_trk_min.sv slx_trk_frac.sv slx_trk_cut.sv slx_trk.sv
// depth: 1
// claim: each lane stage equals its input once the stages before it are idle

// The lanes recompute their shifts, absolute differences and sums in every
// cycle, so m18_gate.sv can show that they hold only by proving that the same
// logic gives the same result in two cycles. That takes z3 over 20 minutes
// inside the whole tracker, so we prove it here on the tracker alone, and
// m18_gate.sv assumes the stage assertions below. They are guarded by an idle
// count that starts at zero in both cases and the induction takes one step,
// so they hold in every state that m18_gate.sv reaches from any start. The
// idle count and the guards must stay the same in both files. The inputs
// are free.
module m18_lanes (
    input  logic         clk,
    input  logic         rst,
    input  logic         trk_start,
    input  logic         act_plane,
    input  logic [111:0] act_pos,
    input  logic         act_new_pos,
    input  logic         map_issue,
    input  logic [511:0] fb_rdata,
    input  logic [255:0] tm_rdata
);

    slx_trk u_trk (
        .clk              (clk),
        .rst              (rst),
        .trk_start        (trk_start),
        .act_plane        (act_plane),
        .act_pos          (act_pos),
        .act_new_pos      (act_new_pos),
        .trk_pos_valid    (),
        .trk_pos          (),
        .trk_first        (),
        .disp_valid       (),
        .disp_index       (),
        .disp_x           (),
        .disp_y           (),
        .trk_last_min     (),
        .recut_reads_done (),
        .map_issue        (map_issue),
        .trk_busy         (),
        .trk_bank_en      (),
        .trk_bank_addr    (),
        .fb_rdata         (fb_rdata),
        .tm_en            (),
        .tm_we            (),
        .tm_addr          (),
        .tm_wdata         (),
        .tm_rdata         (tm_rdata)
    );

    // Idle cycles of the lanes
    logic       lanes_active;
    logic [2:0] lanes_idle = 3'd0;
    logic       lanes_quiet1;
    logic       lanes_quiet2;
    logic       lanes_quiet3;
    logic       lanes_quiet4;

    assign lanes_active = u_trk.seq_run || u_trk.lane_run || u_trk.bank_fetch_tag != 3'b000 || u_trk.tmpl_tag != 3'b000;

    always_ff @(posedge clk) begin
        if (lanes_active) begin
            lanes_idle <= 3'd0;
        end else if (lanes_idle != 3'd7) begin
            lanes_idle <= lanes_idle + 3'd1;
        end
    end

    assign lanes_quiet1 = !lanes_active && lanes_idle >= 3'd1;
    assign lanes_quiet2 = !lanes_active && lanes_idle >= 3'd2;
    assign lanes_quiet3 = !lanes_active && lanes_idle >= 3'd3;
    assign lanes_quiet4 = !lanes_active && lanes_idle >= 3'd4;

    // Shifted window rows
    // The solver proves these first, and they take it through the barrel
    // shift to the absolute differences.
    logic [127:0] shifted_q [4];

    always_ff @(posedge clk) begin
        shifted_q <= u_trk.u_lanes.shifted;
    end

    always_comb begin
        if (lanes_quiet1) begin
            assert (u_trk.u_lanes.shifted[0] == shifted_q[0]);
            assert (u_trk.u_lanes.shifted[1] == shifted_q[1]);
            assert (u_trk.u_lanes.shifted[2] == shifted_q[2]);
            assert (u_trk.u_lanes.shifted[3] == shifted_q[3]);
        end
    end

    // Stages
    always_comb begin
        if (lanes_quiet1) begin
            assert (u_trk.u_lanes.diff_q == u_trk.u_lanes.abs_diff && u_trk.u_lanes.dxi1 == u_trk.u_lanes.lane_dxi
                    && u_trk.u_lanes.dyi1 == u_trk.u_lanes.lane_dyi && u_trk.u_lanes.k1 == u_trk.u_lanes.lane_k
                    && u_trk.u_lanes.first1 == u_trk.u_lanes.lane_first && u_trk.u_lanes.last1 == u_trk.u_lanes.lane_last
                    && u_trk.u_lanes.valid1 == (!rst && u_trk.u_lanes.lane_valid));
        end
        if (lanes_quiet2) begin
            assert (u_trk.u_lanes.octet_q == u_trk.u_lanes.octet_sum && u_trk.u_lanes.dxi2 == u_trk.u_lanes.dxi1
                    && u_trk.u_lanes.dyi2 == u_trk.u_lanes.dyi1 && u_trk.u_lanes.k2 == u_trk.u_lanes.k1
                    && u_trk.u_lanes.first2 == u_trk.u_lanes.first1 && u_trk.u_lanes.last2 == u_trk.u_lanes.last1
                    && u_trk.u_lanes.valid2 == (!rst && u_trk.u_lanes.valid1));
        end
        if (lanes_quiet3) begin
            assert (u_trk.u_lanes.total_q == u_trk.u_lanes.lane_total && u_trk.u_lanes.dxi3 == u_trk.u_lanes.dxi2
                    && u_trk.u_lanes.dyi3 == u_trk.u_lanes.dyi2 && u_trk.u_lanes.k3 == u_trk.u_lanes.k2
                    && u_trk.u_lanes.first3 == u_trk.u_lanes.first2 && u_trk.u_lanes.last3 == u_trk.u_lanes.last2
                    && u_trk.u_lanes.valid3 == (!rst && u_trk.u_lanes.valid2));
        end
        if (lanes_quiet4) begin
            assert (u_trk.u_lanes.cand_sad == u_trk.u_lanes.acc_next && u_trk.u_lanes.cand_dxi == u_trk.u_lanes.dxi3
                    && u_trk.u_lanes.cand_dyi == u_trk.u_lanes.dyi3 && u_trk.u_lanes.cand_k == u_trk.u_lanes.k3
                    && u_trk.u_lanes.cand_valid == (!rst && u_trk.u_lanes.valid3 && u_trk.u_lanes.last3));
        end
    end

endmodule
