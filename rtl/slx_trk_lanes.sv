// The lanes compare LANES/16 template rows with the window shifted by one dx per
// cycle and add the sum of the absolute differences to the accumulator of that
// dx. The nine accumulators form a ring that turns once per lane cycle, so a
// pass of nine cycles meets each of them in dx order, and in the last row group
// the finished SADs leave as a stream of candidates in scan order.
module slx_trk_lanes #(
    parameter int LANES = 64
) (
    input  logic                 clk,
    input  logic                 rst,

    input  logic                 fetch_first,
    input  logic                 pass_load,
    input  logic [LANES*8-1:0]   fetch_data,
    input  logic                 tmpl_push,
    input  logic [63:0]          tmpl_data,

    input  logic                 lane_valid,
    input  logic [3:0]           lane_shift,
    input  logic                 lane_first,
    input  logic                 lane_last,
    input  logic [3:0]           lane_dxi,
    input  logic [3:0]           lane_dyi,
    input  logic [2:0]           lane_k,

    output logic                 cand_valid,
    output logic [15:0]          cand_sad,
    output logic [3:0]           cand_dxi,
    output logic [3:0]           cand_dyi,
    output logic [2:0]           cand_k
);

    localparam int ROWS = LANES / 16;
    localparam int GROUPS = LANES / 8;

    // Line buffer and template register
    // Both change at the edge that starts a pass. The first half of the window
    // words and all but the last template word wait in staging registers until
    // then. Row slot s holds the window row whose row number is s modulo ROWS,
    // and the template row paired with it, so neither load rotates rows.
    logic [127:0]           fetch_stage [ROWS];
    logic [64*(2*ROWS-1)-1:0] tmpl_stage;
    logic [255:0]           line_buf [ROWS];
    logic [128*ROWS-1:0]    tmpl_reg;

    always_ff @(posedge clk) begin
        for (int s = 0; s < ROWS; s++) begin
            if (fetch_first) begin
                fetch_stage[s] <= fetch_data[128*s +: 128];
            end
            if (pass_load) begin
                line_buf[s] <= {fetch_data[128*s +: 128], fetch_stage[s]};
            end
        end
        if (tmpl_push) begin
            tmpl_stage <= {tmpl_data, tmpl_stage[64*(2*ROWS-1)-1:64]};
        end
        if (pass_load) begin
            tmpl_reg <= {tmpl_data, tmpl_stage};
        end
    end

    // Barrel shift and absolute differences
    logic [127:0] shifted [ROWS];
    logic [7:0]   sample;
    logic [7:0]   expected;
    logic [7:0]   abs_diff [LANES];

    always_comb begin
        for (int s = 0; s < ROWS; s++) begin
            shifted[s] = 128'(line_buf[s] >> {lane_shift, 3'b000});
            for (int i = 0; i < 16; i++) begin
                sample = shifted[s][8*i +: 8];
                expected = tmpl_reg[128*s + 8*i +: 8];
                abs_diff[16*s + i] = (sample > expected) ? sample - expected : expected - sample;
            end
        end
    end

    logic [7:0] diff_q [LANES];
    logic       valid1;
    logic       first1;
    logic       last1;
    logic [3:0] dxi1;
    logic [3:0] dyi1;
    logic [2:0] k1;

    always_ff @(posedge clk) begin
        diff_q <= abs_diff;
        dxi1 <= lane_dxi;
        dyi1 <= lane_dyi;
        k1 <= lane_k;
        first1 <= lane_first;
        last1 <= lane_last;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid1 <= 1'b0;
        end else begin
            valid1 <= lane_valid;
        end
    end

    // Adder tree, first stage: sums of eight lanes
    logic [8:0]  pair_sum [LANES/2];
    logic [9:0]  quad_sum [LANES/4];
    logic [10:0] octet_sum [GROUPS];

    always_comb begin
        for (int j = 0; j < LANES/2; j++) begin
            pair_sum[j] = 9'(diff_q[2*j]) + 9'(diff_q[2*j + 1]);
        end
        for (int j = 0; j < LANES/4; j++) begin
            quad_sum[j] = 10'(pair_sum[2*j]) + 10'(pair_sum[2*j + 1]);
        end
        for (int j = 0; j < GROUPS; j++) begin
            octet_sum[j] = 11'(quad_sum[2*j]) + 11'(quad_sum[2*j + 1]);
        end
    end

    logic [10:0] octet_q [GROUPS];
    logic        valid2;
    logic        first2;
    logic        last2;
    logic [3:0]  dxi2;
    logic [3:0]  dyi2;
    logic [2:0]  k2;

    always_ff @(posedge clk) begin
        octet_q <= octet_sum;
        dxi2 <= dxi1;
        dyi2 <= dyi1;
        k2 <= k1;
        first2 <= first1;
        last2 <= last1;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid2 <= 1'b0;
        end else begin
            valid2 <= valid1;
        end
    end

    // Adder tree, second stage: all lanes
    logic [11:0] half_sum [GROUPS/2];
    logic [12:0] quarter_sum [GROUPS/4];
    logic [13:0] lane_total;

    always_comb begin
        for (int j = 0; j < GROUPS/2; j++) begin
            half_sum[j] = 12'(octet_q[2*j]) + 12'(octet_q[2*j + 1]);
        end
        for (int j = 0; j < GROUPS/4; j++) begin
            quarter_sum[j] = 13'(half_sum[2*j]) + 13'(half_sum[2*j + 1]);
        end
    end

    if (GROUPS == 8) begin : g_total_64
        assign lane_total = 14'(quarter_sum[0]) + 14'(quarter_sum[1]);
    end else begin : g_total_32
        assign lane_total = 14'(quarter_sum[0]);
    end

    logic [13:0] total_q;
    logic        valid3;
    logic        first3;
    logic        last3;
    logic [3:0]  dxi3;
    logic [3:0]  dyi3;
    logic [2:0]  k3;

    always_ff @(posedge clk) begin
        total_q <= lane_total;
        dxi3 <= dxi2;
        dyi3 <= dyi2;
        k3 <= k2;
        first3 <= first2;
        last3 <= last2;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid3 <= 1'b0;
        end else begin
            valid3 <= valid2;
        end
    end

    // Accumulator ring, one entry per dx
    // A SAD is at most 65,280, so 16 bits never overflow.
    logic [15:0] acc [9];
    logic [15:0] acc_next;

    assign acc_next = (first3 ? 16'd0 : acc[0]) + 16'(total_q);

    always_ff @(posedge clk) begin
        if (valid3) begin
            for (int i = 0; i < 8; i++) begin
                acc[i] <= acc[i + 1];
            end
            acc[8] <= acc_next;
        end
    end

    // Candidate stream
    always_ff @(posedge clk) begin
        cand_sad <= acc_next;
        cand_dxi <= dxi3;
        cand_dyi <= dyi3;
        cand_k <= k3;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cand_valid <= 1'b0;
        end else begin
            cand_valid <= valid3 && last3;
        end
    end

endmodule
