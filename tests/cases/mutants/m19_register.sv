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

    assign seq_time = 12'(u_trk.seq_phase) + 12'd9 * (12'(u_trk.seq_q) + 12'd4 * (12'(u_trk.seq_dyi) + 12'd9 * 12'(u_trk.seq_k)));
    assign lane_time = 12'(u_trk.lane_dxi) + 12'd9 * (12'(u_trk.lane_q) + 12'd4 * (12'(u_trk.lane_dyi) + 12'd9 * 12'(u_trk.lane_k)));

    assign stage1 = u_trk.u_lanes.valid1 && u_trk.u_lanes.last1 && u_trk.u_lanes.dxi1 == 4'd8 && u_trk.u_lanes.dyi1 == 4'd8;
    assign stage2 = u_trk.u_lanes.valid2 && u_trk.u_lanes.last2 && u_trk.u_lanes.dxi2 == 4'd8 && u_trk.u_lanes.dyi2 == 4'd8;
    assign stage3 = u_trk.u_lanes.valid3 && u_trk.u_lanes.last3 && u_trk.u_lanes.dxi3 == 4'd8 && u_trk.u_lanes.dyi3 == 4'd8;

    assign lanes_busy = u_trk.seq_run || u_trk.lane_run || u_trk.u_lanes.valid1 || u_trk.u_lanes.valid2 || u_trk.u_lanes.valid3;
    assign core_busy = lanes_busy || u_trk.cand_valid;
    assign any_busy = core_busy || u_trk.event_valid || u_trk.first_run || !u_trk.cut_idle || u_trk.cut_go
                      || u_trk.last_cut_wait;

    // The last template's wait for the mapper, its go, its cut and the end of
    // the slice follow one another.
    assign last_steps = {u_trk.last_cut_wait, u_trk.cut_go && u_trk.go_k == 3'd7, !u_trk.cut_idle && u_trk.cut_k == 3'd7,
                         u_trk.busy_clear};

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
        assert (!(u_trk.lane_run && u_trk.lane_template_end && u_trk.lane_k == 3'd7) || !u_trk.seq_run);
        assert (!(stage1 && u_trk.u_lanes.k1 == 3'd7) || !(u_trk.seq_run || u_trk.lane_run));
        assert (!(stage2 && u_trk.u_lanes.k2 == 3'd7) || !(u_trk.seq_run || u_trk.lane_run || u_trk.u_lanes.valid1));
        assert (!(stage3 && u_trk.u_lanes.k3 == 3'd7) || !(u_trk.seq_run || u_trk.lane_run || u_trk.u_lanes.valid1
                                                           || u_trk.u_lanes.valid2));
        assert (!(u_trk.match_event && u_trk.cand_k == 3'd7) || !lanes_busy);
        assert (!(u_trk.event_valid && u_trk.event_k == 3'd7) || !(core_busy || u_trk.first_run));
        assert (!u_trk.last_cut_wait || u_trk.go_k == 3'd7);
        assert ((last_steps & (last_steps - 4'd1)) == 4'd0);
        assert (last_steps == 4'd0 || !(core_busy || u_trk.event_valid || u_trk.first_run));
    end

endmodule
