// Mutant 19's new-position register beside the tracker's own
// unit: slx_trk
// files: slx_trk_lanes.sv slx_trk_min.sv slx_trk_frac.sv slx_trk_cut.sv slx_trk.sv

// LOAD_INVERTED = 1 loads the register inverted, a variant that the bench catches.
module m19_register #(
    parameter bit LOAD_INVERTED = 1'b0
) (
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

    // Mutated register
    // The inverted output is also what the register holds, so between starts it
    // toggles. Its only reader is the cut position at a template event, which a
    // first slice takes from the configuration.
    logic mutant_q = 1'b0;

    always_ff @(posedge clk) begin
        if (u_trk.start) begin
            mutant_q <= act_new_pos ^ LOAD_INVERTED;
        end else begin
            mutant_q <= !mutant_q;
        end
    end

    always_comb begin
        if (u_trk.event_valid && !u_trk.trk_first) begin
            assert (!mutant_q == u_trk.new_pos);
        end
    end

    // Parity of the cycles since the last start
    logic phase = 1'b0;

    always_ff @(posedge clk) begin
        phase <= u_trk.start ? 1'b0 : !phase;
    end

    // Schedule of the 64 lanes
    // A template takes 4 row groups of 9 passes of 9 cycles, and the lanes
    // run 11 cycles behind the pass sequencer.
    logic [11:0] seq_time;
    logic [11:0] lane_time;
    logic        stage1;
    logic        stage2;
    logic        stage3;
    logic        lanes_busy;
    logic        core_busy;
    logic        any_busy;
    logic [3:0]  last_steps;
    logic [5:0]  decide_steps;
    logic        frac_busy;

    assign seq_time = 12'(u_trk.seq_phase) + 12'd9 * (12'(u_trk.seq_q) + 12'd4 * (12'(u_trk.seq_dyi) + 12'd9 * 12'(u_trk.seq_k)));
    assign lane_time = 12'(u_trk.lane_dxi) + 12'd9 * (12'(u_trk.lane_q) + 12'd4 * (12'(u_trk.lane_dyi) + 12'd9 * 12'(u_trk.lane_k)));

    assign stage1 = u_trk.u_lanes.valid1 && u_trk.u_lanes.last1 && u_trk.u_lanes.dxi1 == 4'd8 && u_trk.u_lanes.dyi1 == 4'd8;
    assign stage2 = u_trk.u_lanes.valid2 && u_trk.u_lanes.last2 && u_trk.u_lanes.dxi2 == 4'd8 && u_trk.u_lanes.dyi2 == 4'd8;
    assign stage3 = u_trk.u_lanes.valid3 && u_trk.u_lanes.last3 && u_trk.u_lanes.dxi3 == 4'd8 && u_trk.u_lanes.dyi3 == 4'd8;

    assign lanes_busy = u_trk.seq_run || u_trk.lane_run || u_trk.u_lanes.valid1 || u_trk.u_lanes.valid2 || u_trk.u_lanes.valid3;
    assign core_busy = lanes_busy || u_trk.cand_valid;
    // A re-cut before the last one can outlast its slice here, because
    // map_issue is free and can hold off its reads. It then only delays the
    // next cuts, so it is not counted.
    assign any_busy = core_busy || u_trk.event_valid || u_trk.first_run || u_trk.decide_wait || u_trk.keep_valid
                      || u_trk.cut_go || (!u_trk.cut_idle && u_trk.cut_k == 3'd7);

    // The last template's decision, its go or hold, its cut and the end of
    // the slice follow one another.
    assign last_steps = {u_trk.decide_wait && u_trk.go_k == 3'd7, (u_trk.cut_go || u_trk.keep_valid) && u_trk.go_k == 3'd7,
                         !u_trk.cut_idle && u_trk.cut_k == 3'd7, u_trk.busy_clear};

    // A template's event, its four fraction stages and its go or hold follow
    // one another.
    assign frac_busy = u_trk.u_frac.valid1 || u_trk.u_frac.valid2 || u_trk.u_frac.valid3 || u_trk.disp_valid;
    assign decide_steps = {u_trk.event_valid, u_trk.u_frac.valid1, u_trk.u_frac.valid2, u_trk.u_frac.valid3, u_trk.disp_valid,
                           u_trk.cut_go || u_trk.keep_valid};

    // Lane time of each step of a matched template before the last, which
    // ends its template at 324 (k + 1) - 1
    function automatic logic [11:0] after_end(input logic [2:0] k, input int step);
        return 12'd324 * (12'(k) + 12'd1) + 12'(step);
    endfunction

    // Auxiliary assertions
    // Together with the one above they are inductive.
    always_comb begin
        assert (mutant_q == (u_trk.new_pos ^ phase));
        assert (!u_trk.first_run || u_trk.trk_first);

        assert (!u_trk.seq_run || (u_trk.seq_phase <= 4'd8 && u_trk.seq_q <= 3'd3 && u_trk.seq_dyi <= 4'd8));
        assert (!u_trk.lane_run || (u_trk.lane_dxi <= 4'd8 && u_trk.lane_q <= 3'd3 && u_trk.lane_dyi <= 4'd8));
        assert (!(u_trk.seq_run && u_trk.lane_run) || seq_time == lane_time + 12'd11);
        assert (!(u_trk.seq_run && !u_trk.lane_run) || seq_time <= 12'd10);

        assert (!u_trk.seq_run || phase == (u_trk.seq_phase[0] ^ u_trk.seq_q[0]));
        assert (!u_trk.lane_run || phase == !(u_trk.lane_dxi[0] ^ u_trk.lane_q[0]));
        assert (!stage1 || phase);
        assert (!stage2 || !phase);
        assert (!stage3 || phase);
        assert (!u_trk.match_event || !phase);
        assert (!(u_trk.event_valid && !u_trk.trk_first) || phase);

        // No start while anything of the slice is still in flight
        assert (!any_busy || u_trk.trk_busy);
        assert (!u_trk.first_run || !core_busy);
        assert (!u_trk.trk_first || !core_busy);
        assert (!(u_trk.lane_run && u_trk.lane_template_end && u_trk.lane_k == 3'd7) || !u_trk.seq_run);
        assert (!(stage1 && u_trk.u_lanes.k1 == 3'd7) || !(u_trk.seq_run || u_trk.lane_run));
        assert (!(stage2 && u_trk.u_lanes.k2 == 3'd7) || !(u_trk.seq_run || u_trk.lane_run || u_trk.u_lanes.valid1));
        assert (!(stage3 && u_trk.u_lanes.k3 == 3'd7) || !(u_trk.seq_run || u_trk.lane_run || u_trk.u_lanes.valid1
                                                           || u_trk.u_lanes.valid2));
        assert (!(u_trk.match_event && u_trk.cand_k == 3'd7) || !lanes_busy);
        assert (!(u_trk.event_valid && u_trk.event_k == 3'd7) || !(core_busy || u_trk.first_run));
        assert ((last_steps & (last_steps - 4'd1)) == 4'd0);
        assert (last_steps == 4'd0 || !(core_busy || u_trk.event_valid || u_trk.first_run));
        assert (last_steps[1:0] == 2'b00 || (decide_steps == 6'd0 && !u_trk.decide_wait));

        // Decision of each template
        assert (u_trk.decide_wait == frac_busy);
        assert ((decide_steps & (decide_steps - 6'd1)) == 6'd0);
        assert (!(frac_busy && !u_trk.disp_valid) || u_trk.u_frac.index_d == u_trk.go_k);
        assert (!u_trk.disp_valid || u_trk.disp_index == u_trk.go_k);

        // Steps of a matched template in lane time
        if (!u_trk.trk_first) begin
            assert (!(stage1 && u_trk.u_lanes.k1 != 3'd7) || (u_trk.lane_run && lane_time == after_end(u_trk.u_lanes.k1, 0)));
            assert (!(stage2 && u_trk.u_lanes.k2 != 3'd7) || (u_trk.lane_run && lane_time == after_end(u_trk.u_lanes.k2, 1)));
            assert (!(stage3 && u_trk.u_lanes.k3 != 3'd7) || (u_trk.lane_run && lane_time == after_end(u_trk.u_lanes.k3, 2)));
            assert (!(u_trk.match_event && u_trk.cand_k != 3'd7) || (u_trk.lane_run && lane_time == after_end(u_trk.cand_k, 3)));
            assert (!(u_trk.event_valid && u_trk.event_k != 3'd7) || (u_trk.lane_run && lane_time == after_end(u_trk.event_k, 4)));
            assert (!(u_trk.u_frac.valid1 && u_trk.go_k != 3'd7) || (u_trk.lane_run && lane_time == after_end(u_trk.go_k, 5)));
            assert (!(u_trk.u_frac.valid2 && u_trk.go_k != 3'd7) || (u_trk.lane_run && lane_time == after_end(u_trk.go_k, 6)));
            assert (!(u_trk.u_frac.valid3 && u_trk.go_k != 3'd7) || (u_trk.lane_run && lane_time == after_end(u_trk.go_k, 7)));
            assert (!(u_trk.disp_valid && u_trk.go_k != 3'd7) || (u_trk.lane_run && lane_time == after_end(u_trk.go_k, 8)));
            assert (!((u_trk.cut_go || u_trk.keep_valid) && u_trk.go_k != 3'd7)
                    || (u_trk.lane_run && lane_time == after_end(u_trk.go_k, 9)));
        end
    end

endmodule
