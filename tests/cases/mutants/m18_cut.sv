// Edge sum of the re-cut in mutant 18's hold case
// unit: slx_trk
// files: slx_trk_lanes.sv slx_trk_min.sv slx_trk_frac.sv slx_trk_cut.sv slx_trk.sv
// depth: 1
// claim: the re-cut's edge sum equals its input once the requests are idle and the read data holds

// The re-cut loads column_part from the absolute differences of its shifted
// bank words in every cycle, so in m18_gate.sv it holds only while fb_rdata
// holds, and z3 takes minutes there to show that the sum comes out the same
// in two cycles. We prove it here on the tracker alone, and m18_gate.sv
// assumes the last assertion below. Every assertion is guarded by an idle
// count that starts at zero in both cases and the induction takes one step,
// so they hold in every state that m18_gate.sv reaches from any start. The
// idle count and the guard must stay the same in both files. The inputs are
// free.
module m18_cut (
    input  logic         clk,
    input  logic         rst,
    input  logic         trk_start,
    input  logic         act_plane,
    input  logic [111:0] act_pos,
    input  logic         act_new_pos,
    input  logic         map_done,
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
        .map_done         (map_done),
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

    // Idle cycles of the requests
    logic         front_active;
    logic [2:0]   front_idle = 3'd0;
    logic [511:0] fb_rdata_q;
    logic         cut_quiet;

    assign front_active = u_trk.seq_run || u_trk.start || !u_trk.cut_idle || u_trk.cut_go || u_trk.bank_cut_tag != 3'b000;

    always_ff @(posedge clk) begin
        fb_rdata_q <= fb_rdata;
        if (front_active) begin
            front_idle <= 3'd0;
        end else if (front_idle != 3'd7) begin
            front_idle <= front_idle + 3'd1;
        end
    end

    assign cut_quiet = !front_active && front_idle >= 3'd4 && fb_rdata == fb_rdata_q;

    // Word select of the read data
    // The last stage of the word tag picks the bank of each word, and it
    // holds only once the request has been still for three cycles.
    always_comb begin
        if (front_idle >= 3'd1) begin
            assert (u_trk.bank_word_tag[0] == u_trk.req_word[0]);
        end
        if (front_idle >= 3'd2) begin
            assert (u_trk.bank_word_tag[1] == u_trk.bank_word_tag[0]);
        end
        if (front_idle >= 3'd3) begin
            assert (u_trk.bank_word_tag[2] == u_trk.bank_word_tag[1]);
        end
    end

    // Shifted words and edge differences
    // The solver proves these first, and they take it from the read data to
    // the sum. The difference is written as in the re-cut.
    logic [71:0] wide_q [4];
    logic [7:0]  edge_difference [4];
    logic [7:0]  edge_difference_q [4];

    function automatic logic [7:0] absolute_difference(input logic [7:0] a, input logic [7:0] b);
        logic [8:0] difference;
        difference = {1'b0, a} - {1'b0, b};
        return difference[8] ? 8'(-difference) : difference[7:0];
    endfunction

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            edge_difference[b] = u_trk.u_cut.load_second ? absolute_difference(u_trk.u_cut.wide[b][63:56], u_trk.u_cut.wide[b][71:64])
                                                         : absolute_difference(u_trk.u_cut.wide[b][15:8], u_trk.u_cut.wide[b][7:0]);
        end
    end

    always_ff @(posedge clk) begin
        wide_q <= u_trk.u_cut.wide;
        edge_difference_q <= edge_difference;
    end

    always_comb begin
        if (cut_quiet) begin
            assert (u_trk.u_cut.wide[0] == wide_q[0]);
            assert (u_trk.u_cut.wide[1] == wide_q[1]);
            assert (u_trk.u_cut.wide[2] == wide_q[2]);
            assert (u_trk.u_cut.wide[3] == wide_q[3]);
            assert (edge_difference[0] == edge_difference_q[0]);
            assert (edge_difference[1] == edge_difference_q[1]);
            assert (edge_difference[2] == edge_difference_q[2]);
            assert (edge_difference[3] == edge_difference_q[3]);
            assert (u_trk.u_cut.column_part == u_trk.u_cut.column_sum);
        end
    end

endmodule
