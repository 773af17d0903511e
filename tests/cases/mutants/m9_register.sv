// Mutant 9's edge-row flag and vertical imbalance beside the re-cut's own
// unit: slx_trk
// files: slx_trk_lanes.sv slx_trk_min.sv slx_trk_frac.sv slx_trk_cut.sv slx_trk.sv
// claim: the mutant's vertical imbalance equals the re-cut's wherever it is read

// The mutant sets row_ready during a reset, so own_y adds an edge-row sum in
// every reset cycle and in the first cycle after it. The flag's only reader
// is that sum, and own_y's only reader is the own-imbalance ring at
// own_valid. We build the mutant's flag and own_y beside the re-cut's. A go
// clears own_y while the re-cut is idle, and a reset stops the cut, so the
// two agree while a cut runs. own_valid comes two cycles after the last
// template load, while the cut is still writing its last entry.
module m9_register (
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

    // Mutated flag and its sum
    logic        mutant_ready = 1'b0;
    logic [12:0] mutant_own_y = 13'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            mutant_ready <= 1'b1;
        end else begin
            mutant_ready <= u_trk.u_cut.load && !u_trk.u_cut.load_edge && u_trk.u_cut.load_end_row;
        end
    end

    always_ff @(posedge clk) begin
        if (!u_trk.u_cut.running && u_trk.u_cut.go) begin
            mutant_own_y <= '0;
        end else if (mutant_ready) begin
            mutant_own_y <= u_trk.u_cut.row_bottom ? mutant_own_y - 13'(u_trk.u_cut.row_sum)
                                                   : mutant_own_y + 13'(u_trk.u_cut.row_sum);
        end
    end

    always_comb begin
        if (u_trk.own_valid) begin
            assert (mutant_own_y == u_trk.own_y);
        end
    end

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

    // Auxiliary assertions
    // Together with the one above they are inductive.
    always_comb begin
        assert (!u_trk.u_cut.running || (mutant_ready == u_trk.u_cut.row_ready && mutant_own_y == u_trk.u_cut.own_y));
        assert (!u_trk.u_cut.own_delay[0] || (u_trk.u_cut.running && u_trk.u_cut.index <= 5'd28));
        assert (!u_trk.u_cut.own_delay[1] || (u_trk.u_cut.running && u_trk.u_cut.index <= 5'd29));

        // A write of the last entry needs all eight template loads, and the
        // last edge read goes ahead of the last template read.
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
        assert (!u_trk.u_cut.running || 7'(u_trk.u_cut.index) <= {1'b0, u_trk.u_cut.loads, 2'b00});
    end

endmodule
