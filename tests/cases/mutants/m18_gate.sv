// Mutant 18: the tracker's clock gate enable held at 1
// unit: slx_ctrl slx_trk slx_tmem
// files: slx_ctrl.sv slx_trk_lanes.sv slx_trk_min.sv slx_trk_frac.sv slx_trk_cut.sv slx_trk.sv slx_sram_tmpl.sv slx_tmem.sv
// hold: gate_closed u_trk u_tmem
// hold: front_quiet1 u_trk.trk_bank_addr u_trk.trk_bank_en u_trk.tm_en u_trk.tm_we u_trk.tm_addr u_trk.write_data_q u_trk.bank_row_tag[0] u_trk.tmpl_macro_tag[0]
// hold: front_quiet2 u_trk.bank_row_tag[1] u_trk.tmpl_macro_tag[1] u_tmem
// hold: front_quiet3 u_trk.bank_row_tag[2] u_trk.tmpl_macro_tag[2] u_trk.bank_phase_tag u_trk.bank_word_tag u_trk.tmpl_last_tag u_trk.bank_fetch_tag u_trk.bank_cut_tag u_trk.tmpl_tag
// free: u_trk.u_cut.column_part
// start: any
// depth: 1
// seconds: 900

// The gate's latch passes the enable of the cycle before each edge, so the
// gate works as a clock enable. Here the tracker and the template memory run
// on every edge, as in the mutant, and the proof script asserts for each of
// their registers that its next value equals its value whenever gate_closed
// is high. Then the extra edges change no register and the mutant is the
// design. The case adds that no macro is enabled while the gate is closed.
// The other hold lines are auxiliary. Each holds a stage of the bank and
// template requests once the stages before it have been idle.
//
// The mapper reads the banks while the tracker's gate is closed, so fb_rdata
// is free here. The re-cut's edge sum column_part loads from it in every
// cycle and is therefore left out of the claim (the free line). Its only
// reader adds it to own_x while column_valid is high, and the case asserts
// that column_valid is low while the gate is closed. column_valid holds, so
// it is still low in the first open cycle, and the edge at the end of that
// cycle loads the same column_part into both designs.
//
// Assumptions:
// - Once the stages before them are idle, the lane stages equal their
//   inputs. These are the assertions that m18_lanes.sv proves on the tracker
//   alone, so this proof stands only with that one.
// - A template's go or hold finds the re-cut idle. The RTL asserts this for
//   a go, and the bench runs with that assertion. The tracker's reads of a
//   re-cut before the last one never wait for the mapper, which issues only
//   after the last minimum, and they end long before the next template is
//   matched. A proof of that bound is not attempted here.
// - The macro model is replaced by free read data. With tm_en at 0 the real
//   macro keeps its words and its read data.
// - The macro input registers copy tracker registers on the falling edge
//   and feed only the macro. The proof script counts them at the next
//   rising edge, where they hold exactly when the real ones do.
// - Every reset lasts at least RESET_CYCLES cycles, and the first cycle is
//   in reset. The interface specification's minimum of 64 ns leaves at
//   least 63 cycles of rst after the synchronizer. The registers start from
//   any value.
// - test_mode is low. In shift mode the gate is open in both designs.
// - All other inputs are free.
//
// GATE_WITHOUT_RESET = 1 takes the gate as closed during reset too, a variant
// in which the reset's edges must change the tracker's registers.
module m18_gate #(
    parameter bit GATE_WITHOUT_RESET = 1'b0,
    parameter int RESET_CYCLES = 56
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         slice_done,
    input  logic         map_start,
    input  logic         map_done,
    input  logic         map_issue,
    input  logic         pose_valid,
    input  logic         act_plane,
    input  logic [111:0] act_pos,
    input  logic         act_new_pos,
    input  logic [511:0] fb_rdata,
    output logic         gate_closed,
    output logic         front_quiet1,
    output logic         front_quiet2,
    output logic         front_quiet3
);

    logic         trk_start;
    logic         trk_clk_en;
    logic         trk_busy;
    logic         disp_valid;
    logic [2:0]   disp_index;
    logic [3:0]   tm_en;
    logic [3:0]   tm_we;
    logic [27:0]  tm_addr;
    logic [255:0] tm_wdata;
    logic [255:0] tm_rdata;

    slx_ctrl u_ctrl (
        .clk         (clk),
        .rst         (rst),
        .slice_done  (slice_done),
        .trk_busy    (trk_busy),
        .disp_valid  (disp_valid),
        .disp_index  (disp_index),
        .map_start   (map_start),
        .map_done    (map_done),
        .pose_valid  (pose_valid),
        .fill_free   (),
        .fill_buf    (),
        .proc_buf    (),
        .swap        (),
        .trk_start   (trk_start),
        .trk_clk_en  (trk_clk_en),
        .pose_clk_en (),
        .map_clk_en  ()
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
        .disp_valid       (disp_valid),
        .disp_index       (disp_index),
        .disp_x           (),
        .disp_y           (),
        .trk_last_min     (),
        .recut_reads_done (),
        .map_issue        (map_issue),
        .trk_busy         (trk_busy),
        .trk_bank_en      (),
        .trk_bank_addr    (),
        .fb_rdata         (fb_rdata),
        .tm_en            (tm_en),
        .tm_we            (tm_we),
        .tm_addr          (tm_addr),
        .tm_wdata         (tm_wdata),
        .tm_rdata         (tm_rdata)
    );

    slx_tmem u_tmem (
        .clk      (clk),
        .rst      (rst),
        .tm_en    (tm_en),
        .tm_we    (tm_we),
        .tm_addr  (tm_addr),
        .tm_wdata (tm_wdata),
        .tm_rdata (tm_rdata)
    );

    assign gate_closed = GATE_WITHOUT_RESET ? !u_ctrl.trk_run : !trk_clk_en;

    // Reset length
    logic       started = 1'b0;
    logic [5:0] reset_count = 6'd0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
        if (!rst) begin
            reset_count <= 6'd0;
        end else if (reset_count != 6'd63) begin
            reset_count <= reset_count + 6'd1;
        end
    end

    always_comb begin
        if (!started || (reset_count != 6'd0 && 32'(reset_count) < RESET_CYCLES)) begin
            assume (rst);
        end
    end

    // Re-cut idle at each decision
    always_comb begin
        if (u_trk.cut_go || u_trk.keep_valid) begin
            assume (u_trk.cut_idle);
        end
    end

    // No macro access and no edge sum read
    always_comb begin
        if (gate_closed) begin
            assert (tm_en == 4'b0000);
            assert (!u_trk.u_cut.column_valid);
        end
    end

    // Schedule of the 64 lanes
    // A template takes 4 row groups of 9 passes of 9 cycles, and the lanes
    // run 11 cycles behind the pass sequencer, whose last pass ends at 2591.
    logic [11:0] seq_time;
    logic [11:0] lane_time;
    logic        stage1;
    logic        stage2;
    logic        stage3;
    logic        lanes_busy;
    logic        core_busy;
    logic        any_busy;
    logic        frac_busy;
    logic        wait_done;
    logic        reset_done;

    assign seq_time = 12'(u_trk.seq_phase) + 12'd9 * (12'(u_trk.seq_q) + 12'd4 * (12'(u_trk.seq_dyi) + 12'd9 * 12'(u_trk.seq_k)));
    assign lane_time = 12'(u_trk.lane_dxi) + 12'd9 * (12'(u_trk.lane_q) + 12'd4 * (12'(u_trk.lane_dyi) + 12'd9 * 12'(u_trk.lane_k)));

    assign stage1 = u_trk.u_lanes.valid1 && u_trk.u_lanes.last1 && u_trk.u_lanes.dxi1 == 4'd8 && u_trk.u_lanes.dyi1 == 4'd8;
    assign stage2 = u_trk.u_lanes.valid2 && u_trk.u_lanes.last2 && u_trk.u_lanes.dxi2 == 4'd8 && u_trk.u_lanes.dyi2 == 4'd8;
    assign stage3 = u_trk.u_lanes.valid3 && u_trk.u_lanes.last3 && u_trk.u_lanes.dxi3 == 4'd8 && u_trk.u_lanes.dyi3 == 4'd8;

    assign lanes_busy = u_trk.seq_run || u_trk.lane_run || u_trk.u_lanes.valid1 || u_trk.u_lanes.valid2 || u_trk.u_lanes.valid3;
    assign core_busy = lanes_busy || u_trk.cand_valid;
    assign any_busy = core_busy || u_trk.event_valid || u_trk.first_run || u_trk.decide_wait || u_trk.keep_valid
                      || !u_trk.cut_idle || u_trk.cut_go;
    assign frac_busy = u_trk.u_frac.valid1 || u_trk.u_frac.valid2 || u_trk.u_frac.valid3 || u_trk.disp_valid;
    assign wait_done = u_trk.first_wait[5] && u_trk.first_wait[4];
    assign reset_done = reset_count == 6'd0 || reset_count >= 6'd8;

    // The last template's decision, its go or hold, its cut and the end of
    // the slice follow one another.
    logic [3:0] last_steps;

    assign last_steps = {u_trk.decide_wait && u_trk.go_k == 3'd7, (u_trk.cut_go || u_trk.keep_valid) && u_trk.go_k == 3'd7,
                         !u_trk.cut_idle && u_trk.cut_k == 3'd7, u_trk.busy_clear};

    // A template's event, its four fraction stages and its go or hold follow
    // one another.
    logic [5:0] decide_steps;

    assign decide_steps = {u_trk.event_valid, u_trk.u_frac.valid1, u_trk.u_frac.valid2, u_trk.u_frac.valid3, u_trk.disp_valid,
                           u_trk.cut_go || u_trk.keep_valid};

    // Lane time of each step of a matched template before the last, which
    // ends its template at 324 (k + 1) - 1
    function automatic logic [11:0] after_end(input logic [2:0] k, input int step);
        return 12'd324 * (12'(k) + 12'd1) + 12'(step);
    endfunction

    // Re-cut reads and loads
    // Both walk the same order of twelve reads, with an edge read ahead of
    // each template read of row groups 0 and 3, so the loads trail the reads
    // by the tags in flight.
    logic [3:0] read_edges;
    logic [3:0] load_edges;
    logic [3:0] cut_reads;
    logic [3:0] cut_loads;
    logic [3:0] cut_in_flight;

    always_comb begin
        case (u_trk.u_cut.group)
            2'd0: read_edges = 4'(u_trk.u_cut.phase) + 4'(u_trk.u_cut.edge_done);
            2'd3: read_edges = 4'd2 + 4'(u_trk.u_cut.phase) + 4'(u_trk.u_cut.edge_done);
            default: read_edges = 4'd2;
        endcase
        case (u_trk.u_cut.load_group)
            2'd0: load_edges = 4'(u_trk.u_cut.load_second) + 4'(u_trk.u_cut.load_edge_done);
            2'd3: load_edges = 4'd2 + 4'(u_trk.u_cut.load_second) + 4'(u_trk.u_cut.load_edge_done);
            default: load_edges = 4'd2;
        endcase
    end

    assign cut_reads = u_trk.u_cut.reads_done ? 4'd12 : u_trk.u_cut.reads + read_edges;
    assign cut_loads = u_trk.u_cut.loads == 4'd8 ? 4'd12 : u_trk.u_cut.loads + load_edges;
    assign cut_in_flight = 4'(u_trk.bank_cut_tag[0]) + 4'(u_trk.bank_cut_tag[1]) + 4'(u_trk.bank_cut_tag[2]);

    // Idle cycles of the lanes and of the requests
    logic       lanes_active;
    logic       front_active;
    logic [2:0] lanes_idle = 3'd0;
    logic [2:0] front_idle = 3'd0;
    logic [2:0] events_idle = 3'd0;
    logic       lanes_quiet1;
    logic       lanes_quiet2;
    logic       lanes_quiet3;
    logic       lanes_quiet4;

    assign lanes_active = u_trk.seq_run || u_trk.lane_run || u_trk.bank_fetch_tag != 3'b000 || u_trk.tmpl_tag != 3'b000;
    assign front_active = u_trk.seq_run || u_trk.start || !u_trk.cut_idle || u_trk.cut_go || u_trk.bank_cut_tag != 3'b000;

    always_ff @(posedge clk) begin
        if (lanes_active) begin
            lanes_idle <= 3'd0;
        end else if (lanes_idle != 3'd7) begin
            lanes_idle <= lanes_idle + 3'd1;
        end
        if (front_active) begin
            front_idle <= 3'd0;
        end else if (front_idle != 3'd7) begin
            front_idle <= front_idle + 3'd1;
        end
        if (u_trk.event_valid) begin
            events_idle <= 3'd0;
        end else if (events_idle != 3'd7) begin
            events_idle <= events_idle + 3'd1;
        end
    end

    assign lanes_quiet1 = !lanes_active && lanes_idle >= 3'd1;
    assign lanes_quiet2 = !lanes_active && lanes_idle >= 3'd2;
    assign lanes_quiet3 = !lanes_active && lanes_idle >= 3'd3;
    assign lanes_quiet4 = !lanes_active && lanes_idle >= 3'd4;
    assign front_quiet1 = !front_active && front_idle >= 3'd1;
    assign front_quiet2 = !front_active && front_idle >= 3'd2;
    assign front_quiet3 = !front_active && front_idle >= 3'd3;

    // Lane stages
    // The guards and idle counts are those of m18_lanes.sv, which proves
    // these assertions, and must stay the same.
    always_comb begin
        if (lanes_quiet1) begin
            assume (u_trk.u_lanes.diff_q == u_trk.u_lanes.abs_diff && u_trk.u_lanes.dxi1 == u_trk.u_lanes.lane_dxi
                    && u_trk.u_lanes.dyi1 == u_trk.u_lanes.lane_dyi && u_trk.u_lanes.k1 == u_trk.u_lanes.lane_k
                    && u_trk.u_lanes.first1 == u_trk.u_lanes.lane_first && u_trk.u_lanes.last1 == u_trk.u_lanes.lane_last
                    && u_trk.u_lanes.valid1 == (!rst && u_trk.u_lanes.lane_valid));
        end
        if (lanes_quiet2) begin
            assume (u_trk.u_lanes.octet_q == u_trk.u_lanes.octet_sum && u_trk.u_lanes.dxi2 == u_trk.u_lanes.dxi1
                    && u_trk.u_lanes.dyi2 == u_trk.u_lanes.dyi1 && u_trk.u_lanes.k2 == u_trk.u_lanes.k1
                    && u_trk.u_lanes.first2 == u_trk.u_lanes.first1 && u_trk.u_lanes.last2 == u_trk.u_lanes.last1
                    && u_trk.u_lanes.valid2 == (!rst && u_trk.u_lanes.valid1));
        end
        if (lanes_quiet3) begin
            assume (u_trk.u_lanes.total_q == u_trk.u_lanes.lane_total && u_trk.u_lanes.dxi3 == u_trk.u_lanes.dxi2
                    && u_trk.u_lanes.dyi3 == u_trk.u_lanes.dyi2 && u_trk.u_lanes.k3 == u_trk.u_lanes.k2
                    && u_trk.u_lanes.first3 == u_trk.u_lanes.first2 && u_trk.u_lanes.last3 == u_trk.u_lanes.last2
                    && u_trk.u_lanes.valid3 == (!rst && u_trk.u_lanes.valid2));
        end
        if (lanes_quiet4) begin
            assume (u_trk.u_lanes.cand_sad == u_trk.u_lanes.acc_next && u_trk.u_lanes.cand_dxi == u_trk.u_lanes.dxi3
                    && u_trk.u_lanes.cand_dyi == u_trk.u_lanes.dyi3 && u_trk.u_lanes.cand_k == u_trk.u_lanes.k3
                    && u_trk.u_lanes.cand_valid == (!rst && u_trk.u_lanes.valid3 && u_trk.u_lanes.last3));
        end
    end

    // Auxiliary assertions
    // They hold from the first reset edge on, and together with the hold
    // lines they are inductive.
    always_comb begin
        assert (started || (reset_count == 6'd0 && lanes_idle == 3'd0 && front_idle == 3'd0 && events_idle == 3'd0));
        if (started) begin
            assert (!u_trk.seq_run || (u_trk.seq_phase <= 4'd8 && u_trk.seq_q <= 3'd3 && u_trk.seq_dyi <= 4'd8));
            assert (!u_trk.lane_run || (u_trk.lane_dxi <= 4'd8 && u_trk.lane_q <= 3'd3 && u_trk.lane_dyi <= 4'd8));
            assert (!(u_trk.seq_run && u_trk.lane_run) || seq_time == lane_time + 12'd11);
            assert (!(u_trk.seq_run && !u_trk.lane_run) || seq_time <= 12'd10);
            assert (!(!u_trk.seq_run && u_trk.lane_run) || lane_time >= 12'd2581);

            // No start while anything of the slice is still in flight
            assert (!any_busy || u_trk.trk_busy);
            assert (!u_trk.first_run || u_trk.trk_first);
            assert (!(u_trk.trk_busy && u_trk.trk_first) || !lanes_active);
            assert (!u_trk.trk_last_min || u_trk.event_valid);
            assert (!u_trk.first_run || !core_busy);
            assert (!(u_trk.lane_run && u_trk.lane_template_end && u_trk.lane_k == 3'd7) || !u_trk.seq_run);
            assert (!(stage1 && u_trk.u_lanes.k1 == 3'd7) || !(u_trk.seq_run || u_trk.lane_run));
            assert (!(stage2 && u_trk.u_lanes.k2 == 3'd7) || !(u_trk.seq_run || u_trk.lane_run || u_trk.u_lanes.valid1));
            assert (!(stage3 && u_trk.u_lanes.k3 == 3'd7) || !(u_trk.seq_run || u_trk.lane_run || u_trk.u_lanes.valid1
                                                               || u_trk.u_lanes.valid2));
            assert (!(u_trk.match_event && u_trk.cand_k == 3'd7) || !lanes_busy);
            assert (!(u_trk.event_valid && u_trk.event_k == 3'd7) || !(core_busy || u_trk.first_run));
            assert ((last_steps & (last_steps - 4'd1)) == 4'd0);
            assert (last_steps == 4'd0 || !(core_busy || u_trk.event_valid || u_trk.first_run));
            assert (!u_trk.trk_first || !core_busy);

            // Decision of each template
            assert (u_trk.decide_wait == frac_busy);
            assert ((decide_steps & (decide_steps - 6'd1)) == 6'd0);
            assert (!(u_trk.cut_go && u_trk.keep_valid));
            assert (last_steps[1:0] == 2'b00 || (decide_steps == 6'd0 && !u_trk.decide_wait));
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

            // Tags of the window fetch and the template reads
            assert (!(!u_trk.seq_run && !u_trk.lane_run) || (u_trk.bank_fetch_tag == 3'b000 && u_trk.tmpl_tag == 3'b000));
            assert (!(!u_trk.seq_run && u_trk.lane_run && lane_time >= 12'd2581)
                    || (!u_trk.bank_fetch_tag[0] && !u_trk.tmpl_tag[0]));
            assert (!(!u_trk.seq_run && u_trk.lane_run && lane_time >= 12'd2582)
                    || (u_trk.bank_fetch_tag[1:0] == 2'b00 && u_trk.tmpl_tag[1:0] == 2'b00));
            assert (!(!u_trk.seq_run && u_trk.lane_run && lane_time >= 12'd2583)
                    || (u_trk.bank_fetch_tag == 3'b000 && u_trk.tmpl_tag == 3'b000));

            // Tags of the re-cut reads
            // A write of the last entry needs all eight template loads, and
            // the last edge read goes ahead of the last template read.
            assert (u_trk.u_cut.running || u_trk.bank_cut_tag == 3'b000);
            assert (!u_trk.u_cut.running || (u_trk.u_cut.reads_done
                    ? (u_trk.u_cut.reads == 4'd8 && u_trk.u_cut.group == 2'd0 && !u_trk.u_cut.phase && !u_trk.u_cut.edge_done)
                    : u_trk.u_cut.reads == {1'b0, u_trk.u_cut.group, u_trk.u_cut.phase}));
            assert (!(u_trk.u_cut.running && u_trk.u_cut.edge_done) || u_trk.u_cut.group == 2'd0 || u_trk.u_cut.group == 2'd3);
            assert (!u_trk.u_cut.running || (u_trk.u_cut.loads == 4'd8
                    ? (u_trk.u_cut.load_group == 2'd0 && !u_trk.u_cut.load_second && !u_trk.u_cut.load_edge_done)
                    : u_trk.u_cut.loads == {1'b0, u_trk.u_cut.load_group, u_trk.u_cut.load_second}));
            assert (!(u_trk.u_cut.running && u_trk.u_cut.load_edge_done) || u_trk.u_cut.load_group == 2'd0
                    || u_trk.u_cut.load_group == 2'd3);
            assert (!u_trk.u_cut.running || cut_reads == cut_loads + cut_in_flight);
            assert (!u_trk.busy_clear || (u_trk.cut_idle && !u_trk.cut_go && !u_trk.seq_run));

            // Edge sums and the own imbalance follow a load by a cycle or two.
            assert (!(u_trk.u_cut.column_valid || u_trk.u_cut.row_ready || u_trk.u_cut.own_delay[0]) || front_idle == 3'd0);
            assert (!u_trk.u_cut.own_delay[1] || front_idle <= 3'd1);

            // Nothing moves in the tracker between slices
            assert (!(frac_busy || u_trk.busy_clear || u_trk.trk_pos_valid || u_trk.trk_last_min) || u_trk.trk_busy);
            assert (u_trk.trk_busy || (u_trk.bank_fetch_tag == 3'b000 && u_trk.bank_cut_tag == 3'b000
                                       && u_trk.tmpl_tag == 3'b000 && u_trk.trk_bank_en == 8'h00));
            assert (u_trk.trk_busy || (tm_en == 4'b0000 && tm_we == 4'b0000 && u_tmem.read_pending == 4'b0000));
            assert (!u_trk.busy_clear || (tm_en & ~tm_we) == 4'b0000);

            // Fraction stages empty out, and the re-cut of the last
            // template starts after its event.
            assert (events_idle < 3'd1 || !u_trk.u_frac.valid1);
            assert (events_idle < 3'd2 || !u_trk.u_frac.valid2);
            assert (events_idle < 3'd3 || !u_trk.u_frac.valid3);
            assert (events_idle < 3'd4 || !u_trk.disp_valid);
            assert (!u_trk.u_frac.valid1 || events_idle == 3'd0);
            assert (!u_trk.u_frac.valid2 || events_idle == 3'd1);
            assert (!u_trk.u_frac.valid3 || events_idle == 3'd2);
            assert (!u_trk.disp_valid || events_idle == 3'd3);
            assert (!(u_trk.cut_go || u_trk.keep_valid) || events_idle == 3'd4);
            assert (!(!u_trk.cut_idle && u_trk.cut_k == 3'd7)
                    || 6'(events_idle) >= (u_trk.u_cut.index >= 5'd2 ? 6'd7 : 6'd5 + 6'(u_trk.u_cut.index)));
            assert (!u_trk.busy_clear || events_idle >= 3'd5);
            assert (!(!u_trk.trk_busy && reset_done) || events_idle >= 3'd6);
            assert (reset_count == 6'd0 || !frac_busy);

            // Lane stages empty out
            assert (lanes_idle < 3'd1 || !u_trk.u_lanes.valid1);
            assert (lanes_idle < 3'd2 || !u_trk.u_lanes.valid2);
            assert (lanes_idle < 3'd3 || !u_trk.u_lanes.valid3);
            assert (lanes_idle < 3'd4 || !u_trk.cand_valid);

            // Request tags follow their sources
            assert (front_idle < 3'd1 || (u_trk.bank_phase_tag[0] == (u_trk.seq_phase == 4'd7)
                                          && u_trk.tmpl_last_tag[0] == (u_trk.seq_phase == 4'd7)
                                          && u_trk.bank_word_tag[0] == u_trk.req_word[0]
                                          && !u_trk.bank_fetch_tag[0] && !u_trk.tmpl_tag[0]));
            assert (front_idle < 3'd2 || (u_trk.bank_phase_tag[1] == u_trk.bank_phase_tag[0]
                                          && u_trk.tmpl_last_tag[1] == u_trk.tmpl_last_tag[0]
                                          && u_trk.bank_word_tag[1] == u_trk.bank_word_tag[0]
                                          && !u_trk.bank_fetch_tag[1] && !u_trk.tmpl_tag[1]));
            assert (front_idle < 3'd3 || (u_trk.bank_phase_tag[2] == u_trk.bank_phase_tag[1]
                                          && u_trk.tmpl_last_tag[2] == u_trk.tmpl_last_tag[1]
                                          && u_trk.bank_word_tag[2] == u_trk.bank_word_tag[1]
                                          && !u_trk.bank_fetch_tag[2] && !u_trk.tmpl_tag[2]));

            // The lanes have been idle since the last candidate of a matched
            // slice, and through every first slice.
            assert (!(stage1 && u_trk.u_lanes.k1 == 3'd7) || !lanes_active);
            assert (!(stage2 && u_trk.u_lanes.k2 == 3'd7) || (!lanes_active && lanes_idle >= 3'd1));
            assert (!(stage3 && u_trk.u_lanes.k3 == 3'd7) || (!lanes_active && lanes_idle >= 3'd2));
            assert (!(u_trk.match_event && u_trk.cand_k == 3'd7) || (!lanes_active && lanes_idle >= 3'd3));
            assert (!(u_trk.event_valid && u_trk.event_k == 3'd7 && !u_trk.trk_first) || lanes_idle >= 3'd4);
            assert (!(u_trk.cut_go && u_trk.go_k == 3'd7 && !u_trk.trk_first) || lanes_idle >= 3'd5);
            assert (!(u_trk.decide_wait && u_trk.go_k == 3'd7 && !u_trk.trk_first) || lanes_idle >= 3'd5);
            assert (!(u_trk.keep_valid && u_trk.go_k == 3'd7 && !u_trk.trk_first) || lanes_idle >= 3'd5);
            assert (!(!u_trk.cut_idle && u_trk.cut_k == 3'd7 && !u_trk.trk_first) || lanes_idle >= 3'd5);
            assert (!(u_trk.busy_clear && !u_trk.trk_first) || lanes_idle >= 3'd5);
            assert (!(u_trk.trk_busy && u_trk.trk_first) || lanes_idle >= 3'd4);
            assert (!(!u_trk.trk_busy && reset_done) || lanes_idle >= 3'd4);

            // The counters have counted out in a long reset and in the gate's tail
            assert (reset_count == 6'd0 || (!lanes_active && !front_active && !u_trk.event_valid && !u_trk.trk_busy
                                            && !u_ctrl.trk_run && !u_ctrl.swap && !u_ctrl.trk_start));
            assert (reset_count == 6'd0 || (reset_count >= 6'd8 ? (lanes_idle == 3'd7 && front_idle == 3'd7 && events_idle == 3'd7)
                                            : (7'(lanes_idle) + 7'd1 >= 7'(reset_count) && 7'(front_idle) + 7'd1 >= 7'(reset_count)
                                               && 7'(events_idle) + 7'd1 >= 7'(reset_count))));
            assert (!(u_ctrl.trk_run && u_ctrl.trk_seen_busy && !u_trk.trk_busy)
                    || 5'(front_idle) >= (u_ctrl.trk_idle >= 4'd6 ? 5'd7 : 5'(u_ctrl.trk_idle) + 5'd1));
            assert (!(!u_ctrl.trk_run && reset_done) || (front_idle >= 3'd4 && lanes_idle >= 3'd4));
            assert (!gate_closed || (!lanes_active && !front_active));

            // The first-event wait has counted out by the end of every reset
            // and 48 cycles after every start.
            assert (wait_done || reset_count == 6'd0 || 7'(u_trk.first_wait) + 7'd1 >= 7'(reset_count));
            assert (wait_done || reset_count != 6'd0 || rst || (u_trk.trk_busy && (u_trk.seq_run || u_trk.first_run)));
            assert (wait_done || reset_count != 6'd0 || rst || !u_trk.seq_run || seq_time == 12'(u_trk.first_wait));
            assert (wait_done || reset_count != 6'd0 || rst || !u_trk.first_run
                    || (u_trk.first_k == 3'd0 && !u_trk.event_valid && u_trk.cut_idle && !u_trk.cut_go && !u_trk.decide_wait));

            // Gate
            assert (!u_ctrl.swap || (u_ctrl.trk_run && !u_ctrl.trk_seen_busy && u_ctrl.trk_idle == 4'd0));
            assert (!u_ctrl.trk_start || (u_ctrl.trk_run && u_ctrl.trk_idle == 4'd0));
            assert (u_ctrl.trk_run || !u_trk.trk_busy);
            assert (!u_ctrl.trk_run || u_ctrl.trk_idle <= 4'd7);
        end
    end

endmodule

// Template macro with free read data
// The proof script leaves rd_out undriven, so that it takes any value.
module fakeram7_128x64 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [6:0]  addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);

endmodule
