// We keep the running SAD minimum of one template and the four neighbours that
// the fraction needs. Candidates arrive one a cycle in scan order and compete by
// a key, which is the SAD but for the centre its SAD less half of it or 256,
// whichever is less, so noise alone never moves the match. An equal key wins
// only when it is nearer the centre. The left and up neighbours are at hand
// when a minimum is taken, and the right and down ones are caught as they
// arrive.
module slx_trk_min (
    input  logic        clk,

    input  logic        cand_valid,
    input  logic [15:0] cand_sad,
    input  logic [3:0]  cand_dxi,
    input  logic [3:0]  cand_dyi,

    output logic [3:0]  best_dxi,
    output logic [3:0]  best_dyi,
    output logic [15:0] best_sad,
    output logic [15:0] best_left,
    output logic [15:0] best_right,
    output logic [15:0] best_up,
    output logic [15:0] best_down
);

    // Last nine candidates, newest at the top
    logic [15:0] recent [9];

    always_ff @(posedge clk) begin
        if (cand_valid) begin
            for (int i = 0; i < 8; i++) begin
                recent[i] <= recent[i + 1];
            end
            recent[8] <= cand_sad;
        end
    end

    // Key and tie rule
    logic [3:0]  cand_dist;
    logic [3:0]  best_dist;
    logic [2:0]  dist_x;
    logic [2:0]  dist_y;
    logic [15:0] cand_key;
    logic [15:0] best_key;
    logic        take;

    assign dist_x = (cand_dxi >= 4'd4) ? 3'(cand_dxi - 4'd4) : 3'(4'd4 - cand_dxi);
    assign dist_y = (cand_dyi >= 4'd4) ? 3'(cand_dyi - 4'd4) : 3'(4'd4 - cand_dyi);
    assign cand_dist = 4'(dist_x) + 4'(dist_y);
    assign cand_key = (cand_dist != 4'd0) ? cand_sad
                    : (cand_sad >= 16'd512) ? cand_sad - 16'd256 : {1'b0, cand_sad[15:1]};

    assign take = (cand_dxi == 4'd0 && cand_dyi == 4'd0)
               || cand_key < best_key
               || (cand_key == best_key && cand_dist < best_dist);

    always_ff @(posedge clk) begin
        if (cand_valid && take) begin
            best_sad <= cand_sad;
            best_key <= cand_key;
            best_dist <= cand_dist;
            best_dxi <= cand_dxi;
            best_dyi <= cand_dyi;
            best_left <= recent[8];
            best_up <= recent[0];
        end
        if (cand_valid && !take && cand_dyi == best_dyi && cand_dxi == best_dxi + 4'd1) begin
            best_right <= cand_sad;
        end
        if (cand_valid && !take && cand_dxi == best_dxi && cand_dyi == best_dyi + 4'd1) begin
            best_down <= cand_sad;
        end
    end

endmodule
