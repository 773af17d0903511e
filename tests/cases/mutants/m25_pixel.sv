// Mutant 25's pixel 3 beside the mapper's own
// unit: slx_map
// files: slx_map.sv
// depth: 4
// claim: pixel 3 of the mutant equals the mapper's in every cycle

// The mutant changes pixel 3's bottom row, which is read only by the select of
// that pixel's two bottom samples. These feed only its bottom interpolation
// along x, and that feeds only the term of its blend weighted by weight_y. We
// build the mutant's row and samples beside the mapper's own and follow where
// they differ. The assertions show that the blend then has no weight on the
// bottom row or the pixel lies outside the slice, and that in those cycles the
// mapper's pixel 3 is the same for any bottom value. Every other register of
// the mutant therefore matches the mapper's. The inputs are free, so the RTL's
// checks on the pose are not assumed. Both start from zeros, but every
// assertion holds wherever the two are equal, so the result holds from any
// common start.
//
// MUTATED_ROW = 126 applies the mutated selection at a row where the weight is
// not 0, a variant that must fail.
module m25_pixel #(
    parameter logic signed [11:0] MUTATED_ROW = 12'sd127
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         map_start,
    input  logic [17:0]  map_cos,
    input  logic [17:0]  map_sin,
    input  logic [17:0]  map_tx,
    input  logic [17:0]  map_ty,
    input  logic         act_plane,
    input  logic         act_edge,
    input  logic [6:0]   act_grid_x,
    input  logic [6:0]   act_grid_y,
    input  logic [3:0]   act_width,
    input  logic [6:0]   act_height,
    input  logic         recut_reads_done,
    input  logic [511:0] fb_rdata,
    input  logic         ff_wr_ready,
    input  logic [13:0]  other_bottom
);

    slx_map u_map (
        .clk              (clk),
        .rst              (rst),
        .map_start        (map_start),
        .map_cos          (map_cos),
        .map_sin          (map_sin),
        .map_tx           (map_tx),
        .map_ty           (map_ty),
        .act_plane        (act_plane),
        .act_edge         (act_edge),
        .act_grid_x       (act_grid_x),
        .act_grid_y       (act_grid_y),
        .act_width        (act_width),
        .act_height       (act_height),
        .recut_reads_done (recut_reads_done),
        .fb_rdata         (fb_rdata),
        .ff_wr_ready      (ff_wr_ready),
        .map_bank_en      (),
        .map_bank_addr    (),
        .ff_wr_valid      (),
        .ff_wr_data       (),
        .map_issue        (),
        .map_done         ()
    );

    // Mutated bottom row
    // Away from the mutated row the mutant keeps the mapper's selection.
    logic [1:0] mutant_row;

    always_comb begin
        if (u_map.source_y[3][27:16] == MUTATED_ROW) begin
            mutant_row = 2'b01;
        end else begin
            mutant_row = u_map.row_bottom[3];
        end
    end

    // Delay to the read data
    logic [1:0] mutant_row_delay [3];

    always_ff @(posedge clk) begin
        mutant_row_delay[0] <= mutant_row;
        mutant_row_delay[1] <= mutant_row_delay[0];
        mutant_row_delay[2] <= mutant_row_delay[1];
    end

    // Bottom samples
    // Pixel 3's ten samples start at column 2 of the window, and its columns
    // are bits 14:11 and 15:12 of the group's two column fields.
    logic [79:0] mutant_line;
    logic [3:0]  left;
    logic [3:0]  right;
    logic [7:0]  mutant_sample [2];

    assign left = u_map.group_read.column_left[14:11];
    assign right = u_map.group_read.column_right[15:12];

    always_comb begin
        case (mutant_row_delay[2])
            2'd0: mutant_line = u_map.window_line[0][16 +: 80];
            2'd1: mutant_line = u_map.window_line[1][16 +: 80];
            default: mutant_line = u_map.window_line[2][16 +: 80];
        endcase
        mutant_sample[0] = (left < 4'd10) ? mutant_line[8*left +: 8] : 8'd0;
        mutant_sample[1] = (right < 4'd10) ? mutant_line[8*right +: 8] : 8'd0;
    end

    // Where the mutant's bottom samples differ
    // Its bottom interpolation along x is the mapper's logic on the mapper's
    // weights, so it can differ only one cycle after the samples did.
    logic sample_differs;
    logic selected_differs;
    logic across_differs;

    assign sample_differs = mutant_sample[0] != u_map.sample[3][2] || mutant_sample[1] != u_map.sample[3][3];

    always_ff @(posedge clk) begin
        selected_differs <= sample_differs;
        across_differs <= selected_differs;
    end

    // Pixel 3 with any other bottom value
    logic [19:0] other_blend;
    logic [7:0]  other_pixel;

    assign other_blend = 20'(7'd64 - 7'(u_map.across_weight_y[23:18])) * 20'(u_map.across_top[3])
                       + 20'(u_map.across_weight_y[23:18]) * 20'(other_bottom) + 20'd2048;
    assign other_pixel = u_map.across_in_slice[3] ? other_blend[19:12] : 8'd0;

    // Pixel 3 without weight on its bottom row, at each stage
    logic issued_idle;
    logic delay_idle [3];
    logic selected_idle;
    logic across_idle;

    assign issued_idle = u_map.group_issued.weight_y[23:18] == 6'd0 || !u_map.group_issued.in_slice[3];
    assign delay_idle[0] = u_map.group_delay[0].weight_y[23:18] == 6'd0 || !u_map.group_delay[0].in_slice[3];
    assign delay_idle[1] = u_map.group_delay[1].weight_y[23:18] == 6'd0 || !u_map.group_delay[1].in_slice[3];
    assign delay_idle[2] = u_map.group_delay[2].weight_y[23:18] == 6'd0 || !u_map.group_delay[2].in_slice[3];
    assign selected_idle = u_map.selected_weight_y[23:18] == 6'd0 || !u_map.selected_in_slice[3];
    assign across_idle = u_map.across_weight_y[23:18] == 6'd0 || !u_map.across_in_slice[3];

    // The pixel ignores its bottom value wherever that could differ
    always_comb begin
        assert (!across_idle || other_pixel == u_map.pixels[31:24]);
    end

    // Auxiliary assertions
    // Together with the one above they are inductive. The first holds in every
    // state: a point on row 127 has a zero fraction in edge mode, because it is
    // clamped to the last sample, and otherwise lies outside the slice unless
    // its fraction is zero.
    always_comb begin
        assert (mutant_row == u_map.row_bottom[3] || issued_idle);
        assert (mutant_row_delay[0] == u_map.group_delay[0].row_bottom[7:6] || delay_idle[0]);
        assert (mutant_row_delay[1] == u_map.group_delay[1].row_bottom[7:6] || delay_idle[1]);
        assert (mutant_row_delay[2] == u_map.group_delay[2].row_bottom[7:6] || delay_idle[2]);
        assert (!selected_differs || selected_idle);
        assert (!across_differs || across_idle);
    end

endmodule
