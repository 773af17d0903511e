// Pose filter. While the tracker runs we take the template positions, form the lever
// arms rx and ry, Q and its reciprocal Rm, and the gain products that the angle update
// needs. Each displacement is folded into N and the displacement sums as it arrives, so
// after the last one an eight-stage pipeline gives theta, t, M and P, then sine and
// cosine, and issues map_start together with the pose record of the slice.
module slx_pose (
    input  logic         clk,
    input  logic         rst,
    input  logic         trk_start,
    input  logic         act_plane,
    input  logic [8:0]   act_gain,
    input  logic         trk_pos_valid,
    input  logic [111:0] trk_pos,
    input  logic         trk_first,
    input  logic         disp_valid,
    input  logic [2:0]   disp_index,
    input  logic [7:0]   disp_x,
    input  logic [7:0]   disp_y,
    input  logic         pose_ready,
    output logic         map_start,
    output logic [17:0]  map_cos,
    output logic [17:0]  map_sin,
    output logic [17:0]  map_tx,
    output logic [17:0]  map_ty,
    output logic [63:0]  pose_data,
    output logic         pose_valid
);

    localparam logic signed [18:0] MOTION_ANGLE_LIMIT = 19'sd131071;
    localparam logic signed [19:0] MOTION_OFFSET_LIMIT = 20'sd65535;
    localparam logic signed [20:0] POSE_ANGLE_LIMIT = 21'sd11438;
    localparam logic signed [18:0] POSE_OFFSET_LIMIT = 19'sd4096;
    localparam logic signed [17:0] SLICE_CENTRE = 18'sd14336;

    localparam logic [4:0] STEP_SUM = 5'd1;
    localparam logic [4:0] STEP_CENTRE = 5'd2;
    localparam logic [4:0] STEP_SQUARE_FIRST = 5'd3;
    localparam logic [4:0] STEP_SQUARE_LAST = 5'd10;
    localparam logic [4:0] STEP_NORMALIZE = 5'd12;
    localparam logic [4:0] STEP_DIVIDE_FIRST = 5'd13;
    localparam logic [4:0] STEP_DIVIDE_LAST = 5'd29;

    // Plane state
    logic signed [17:0] motion_angle [2];
    logic signed [16:0] motion_x [2];
    logic signed [16:0] motion_y [2];
    logic signed [14:0] pose_angle [2];
    logic signed [13:0] pose_x [2];
    logic signed [13:0] pose_y [2];

    // Slice setup
    logic               plane;
    logic [8:0]         gain;
    logic               first;
    logic [4:0]         setup_step;
    logic signed [10:0] rx [8];
    logic signed [10:0] ry [8];
    logic [9:0]         sum_x;
    logic [9:0]         sum_y;
    logic signed [17:0] wx;
    logic signed [17:0] wy_negated;
    logic [19:0]        square_x;
    logic [19:0]        square_y;
    logic [21:0]        q;
    logic [4:0]         e;
    logic [21:0]        q_normalized;
    logic [21:0]        remainder;
    logic [16:0]        rm;
    logic               fit_error;
    logic signed [18:0] gain_operand;
    logic signed [27:0] angle_gain_free;
    logic signed [27:0] angle_gain_high;
    logic signed [27:0] angle_gain_low;

    // Displacement sums
    logic signed [20:0] n_sum;
    logic signed [10:0] dx_sum;
    logic signed [10:0] dy_sum;

    // Pipeline after the last displacement
    logic [7:1]         stage_valid;
    logic signed [29:0] nr_low;
    logic signed [28:0] nr_high;
    logic signed [17:0] theta;
    logic signed [17:0] motion_angle_next;
    logic signed [27:0] angle_product;
    logic signed [26:0] tx_low;
    logic signed [26:0] tx_high;
    logic signed [26:0] ty_low;
    logic signed [26:0] ty_high;
    logic signed [14:0] angle_next;
    logic               angle_clamped;
    logic signed [18:0] tx;
    logic signed [18:0] ty;
    logic [10:0]        a2;
    logic signed [16:0] motion_x_next;
    logic signed [16:0] motion_y_next;
    logic signed [17:0] diff_x;
    logic signed [17:0] diff_y;
    logic signed [9:0]  a3;
    logic [5:0]         a4;
    logic signed [26:0] product_x;
    logic signed [26:0] product_y;

    // Record
    logic [7:0]         slice_count;
    logic [3:0]         drop_count;

    // Setup sequence
    always_ff @(posedge clk) begin
        if (rst) begin
            setup_step <= '0;
        end else if (trk_pos_valid) begin
            setup_step <= STEP_SUM;
        end else if (setup_step == STEP_DIVIDE_LAST) begin
            setup_step <= '0;
        end else if (setup_step != '0) begin
            setup_step <= setup_step + 5'd1;
        end
    end

    logic step_sum;
    logic step_centre;
    logic step_square;
    logic step_accumulate;
    logic step_normalize;
    logic step_divide;

    assign step_sum = setup_step == STEP_SUM;
    assign step_centre = setup_step == STEP_CENTRE;
    assign step_square = setup_step >= STEP_SQUARE_FIRST && setup_step <= STEP_SQUARE_LAST;
    assign step_accumulate = setup_step > STEP_SQUARE_FIRST && setup_step <= STEP_SQUARE_LAST + 5'd1;
    assign step_normalize = setup_step == STEP_NORMALIZE;
    assign step_divide = setup_step >= STEP_DIVIDE_FIRST;

    always_ff @(posedge clk) begin
        if (trk_pos_valid) begin
            plane <= act_plane;
            gain <= act_gain[8] ? 9'd256 : act_gain;
            first <= trk_first;
        end
    end

    // Lever arms
    // The arrays hold 8x and 8y until the sums are known, then rx and ry. They rotate
    // once per square and once per displacement, so entry 0 is always the template at
    // hand and eight rotations bring them back.
    logic [13:0] sum_x8;
    logic [13:0] sum_y8;

    always_comb begin
        sum_x8 = '0;
        sum_y8 = '0;
        for (int k = 0; k < 8; k++) begin
            sum_x8 = sum_x8 + 14'(rx[k]);
            sum_y8 = sum_y8 + 14'(ry[k]);
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            if (trk_pos_valid) begin
                rx[k] <= {1'b0, trk_pos[14*k +: 7], 3'b000};
                ry[k] <= {1'b0, trk_pos[14*k+7 +: 7], 3'b000};
            end else if (step_centre) begin
                rx[k] <= rx[k] - $signed({1'b0, sum_x});
                ry[k] <= ry[k] - $signed({1'b0, sum_y});
            end else if (step_square || disp_valid) begin
                rx[k] <= rx[(k+1) % 8];
                ry[k] <= ry[(k+1) % 8];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (step_sum) begin
            sum_x <= sum_x8[12:3];
            sum_y <= sum_y8[12:3];
        end
    end

    // Offset arms about the slice centre
    always_ff @(posedge clk) begin
        if (step_centre) begin
            wx <= SLICE_CENTRE - $signed({3'b000, sum_x, 5'b00000}) + 18'(motion_x[plane]);
            wy_negated <= $signed({3'b000, sum_y, 5'b00000}) - SLICE_CENTRE - 18'(motion_y[plane]);
        end
    end

    // Q
    always_ff @(posedge clk) begin
        if (step_square) begin
            square_x <= 20'(rx[0] * rx[0]);
            square_y <= 20'(ry[0] * ry[0]);
        end
    end

    always_ff @(posedge clk) begin
        if (step_centre) begin
            q <= '0;
        end else if (step_accumulate) begin
            q <= q + 22'(square_x) + 22'(square_y);
        end
    end

    // Reciprocal of Q
    // Q is normalized to [2^21, 2^22), which makes Rm = 2^37 / Q_normalized. The quotient
    // has no bit above bit 16, so the division starts with a remainder of 2^20 and takes
    // 17 steps.
    logic [4:0]  q_length;
    logic [22:0] remainder_doubled;

    always_comb begin
        q_length = '0;
        for (int b = 0; b < 22; b++) begin
            if (q[b]) begin
                q_length = 5'(b + 1);
            end
        end
    end

    assign remainder_doubled = {remainder, 1'b0};

    always_ff @(posedge clk) begin
        if (step_normalize) begin
            e <= q_length;
            q_normalized <= q << (5'd22 - q_length);
            fit_error <= q == '0;
            remainder <= 22'h100000;
        end else if (step_divide) begin
            if (remainder_doubled >= {1'b0, q_normalized}) begin
                remainder <= 22'(remainder_doubled - {1'b0, q_normalized});
                rm <= {rm[15:0], 1'b1};
            end else begin
                remainder <= remainder_doubled[21:0];
                rm <= {rm[15:0], 1'b0};
            end
        end
    end

    // Gain products for the angle update
    // The corrected angle is Ptheta + g (Mtheta' - Ptheta) / 256, and Mtheta' is either
    // Mtheta + theta or one of its two limits, so the three products with g are formed
    // here one after another and only g * theta is left for the loop.
    logic signed [18:0] operand_base;
    logic signed [27:0] gain_product;

    always_comb begin
        if (setup_step == STEP_SQUARE_FIRST) begin
            operand_base = 19'(motion_angle[plane]);
        end else if (setup_step == STEP_SQUARE_FIRST + 5'd1) begin
            operand_base = MOTION_ANGLE_LIMIT;
        end else begin
            operand_base = -MOTION_ANGLE_LIMIT;
        end
    end

    assign gain_product = $signed({1'b0, gain}) * gain_operand;

    always_ff @(posedge clk) begin
        if (setup_step >= STEP_SQUARE_FIRST && setup_step <= STEP_SQUARE_FIRST + 5'd2) begin
            gain_operand <= operand_base - 19'(pose_angle[plane]);
        end
        if (setup_step == STEP_SQUARE_FIRST + 5'd1) begin
            angle_gain_free <= gain_product;
        end
        if (setup_step == STEP_SQUARE_FIRST + 5'd2) begin
            angle_gain_high <= gain_product;
        end
        if (setup_step == STEP_SQUARE_FIRST + 5'd3) begin
            angle_gain_low <= gain_product;
        end
    end

    // Stage 1: displacement sums
    logic signed [7:0]  dx;
    logic signed [7:0]  dy;
    logic signed [20:0] cross_term;
    logic               last_disp;

    assign dx = $signed(disp_x);
    assign dy = $signed(disp_y);
    assign cross_term = 21'(rx[0]) * 21'(dy) - 21'(ry[0]) * 21'(dx);
    assign last_disp = disp_valid && disp_index == 3'd7;

    always_ff @(posedge clk) begin
        if (trk_start) begin
            n_sum <= '0;
            dx_sum <= '0;
            dy_sum <= '0;
        end else if (disp_valid) begin
            n_sum <= n_sum + cross_term;
            dx_sum <= dx_sum + 11'(dx);
            dy_sum <= dy_sum + 11'(dy);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[6:1], last_disp};
        end
    end

    // Stage 2: N times Rm, in two halves
    always_ff @(posedge clk) begin
        if (stage_valid[1]) begin
            nr_low <= 30'(n_sum) * 30'($signed({1'b0, rm[8:0]}));
            nr_high <= 29'(n_sum) * 29'($signed({1'b0, rm[16:9]}));
        end
    end

    // Stage 3: theta
    logic signed [37:0] nr;
    logic signed [37:0] nr_shifted;

    assign nr = 38'(nr_low) + (38'(nr_high) <<< 9);
    assign nr_shifted = nr >>> e;

    always_ff @(posedge clk) begin
        if (stage_valid[2]) begin
            if (fit_error) begin
                theta <= '0;
            end else if (nr_shifted > 38'(MOTION_ANGLE_LIMIT)) begin
                theta <= 18'(MOTION_ANGLE_LIMIT);
            end else if (nr_shifted < -38'(MOTION_ANGLE_LIMIT)) begin
                theta <= 18'(-MOTION_ANGLE_LIMIT);
            end else begin
                theta <= 18'(nr_shifted);
            end
        end
    end

    // Stage 4: cumulative angle, gain product and offset products
    logic signed [18:0] motion_angle_sum;
    logic               motion_angle_over;
    logic               motion_angle_under;

    assign motion_angle_sum = 19'(motion_angle[plane]) + 19'(theta);
    assign motion_angle_over = motion_angle_sum > MOTION_ANGLE_LIMIT;
    assign motion_angle_under = motion_angle_sum < -MOTION_ANGLE_LIMIT;

    always_ff @(posedge clk) begin
        if (stage_valid[3]) begin
            if (motion_angle_over) begin
                motion_angle_next <= 18'(MOTION_ANGLE_LIMIT);
                angle_product <= angle_gain_high;
            end else if (motion_angle_under) begin
                motion_angle_next <= 18'(-MOTION_ANGLE_LIMIT);
                angle_product <= angle_gain_low;
            end else begin
                motion_angle_next <= 18'(motion_angle_sum);
                angle_product <= angle_gain_free + 28'($signed({1'b0, gain})) * 28'(theta);
            end
            tx_low <= 27'(theta) * 27'($signed({1'b0, wy_negated[8:0]}));
            tx_high <= 27'(theta) * 27'($signed(wy_negated[17:9]));
            ty_low <= 27'(theta) * 27'($signed({1'b0, wx[8:0]}));
            ty_high <= 27'(theta) * 27'($signed(wx[17:9]));
        end
    end

    // Stage 5: corrected angle and offsets t
    logic signed [20:0] angle_sum;
    logic signed [35:0] tx_product;
    logic signed [35:0] ty_product;

    assign angle_sum = 21'(pose_angle[plane]) + 21'(angle_product >>> 8);
    assign tx_product = 36'(tx_low) + (36'(tx_high) <<< 9);
    assign ty_product = 36'(ty_low) + (36'(ty_high) <<< 9);

    always_ff @(posedge clk) begin
        if (stage_valid[4]) begin
            if (angle_sum > POSE_ANGLE_LIMIT) begin
                angle_next <= 15'(POSE_ANGLE_LIMIT);
            end else if (angle_sum < -POSE_ANGLE_LIMIT) begin
                angle_next <= 15'(-POSE_ANGLE_LIMIT);
            end else begin
                angle_next <= 15'(angle_sum);
            end
            angle_clamped <= angle_sum > POSE_ANGLE_LIMIT || angle_sum < -POSE_ANGLE_LIMIT;
            tx <= 19'(tx_product >>> 16) + 19'($signed({dx_sum, 1'b0}));
            ty <= 19'(ty_product >>> 16) + 19'($signed({dy_sum, 1'b0}));
        end
    end

    // Stage 6: a2, cumulative offsets
    logic signed [29:0] angle_squared;
    logic signed [19:0] motion_x_sum;
    logic signed [19:0] motion_y_sum;
    logic signed [16:0] motion_x_limited;
    logic signed [16:0] motion_y_limited;

    assign angle_squared = 30'(angle_next) * 30'(angle_next);
    assign motion_x_sum = 20'(motion_x[plane]) + 20'(tx);
    assign motion_y_sum = 20'(motion_y[plane]) + 20'(ty);

    always_comb begin
        if (motion_x_sum > MOTION_OFFSET_LIMIT) begin
            motion_x_limited = 17'(MOTION_OFFSET_LIMIT);
        end else if (motion_x_sum < -MOTION_OFFSET_LIMIT) begin
            motion_x_limited = 17'(-MOTION_OFFSET_LIMIT);
        end else begin
            motion_x_limited = 17'(motion_x_sum);
        end
        if (motion_y_sum > MOTION_OFFSET_LIMIT) begin
            motion_y_limited = 17'(MOTION_OFFSET_LIMIT);
        end else if (motion_y_sum < -MOTION_OFFSET_LIMIT) begin
            motion_y_limited = 17'(-MOTION_OFFSET_LIMIT);
        end else begin
            motion_y_limited = 17'(motion_y_sum);
        end
    end

    always_ff @(posedge clk) begin
        if (stage_valid[5]) begin
            a2 <= angle_squared[26:16];
            motion_x_next <= motion_x_limited;
            motion_y_next <= motion_y_limited;
            diff_x <= 18'(motion_x_limited) - 18'(pose_x[plane]);
            diff_y <= 18'(motion_y_limited) - 18'(pose_y[plane]);
        end
    end

    // Stage 7: a3, a4, offset gain products
    logic signed [25:0] a2_times_angle;
    logic [21:0]        a2_squared;

    assign a2_times_angle = $signed({15'b0, a2}) * 26'(angle_next);
    assign a2_squared = 22'(a2) * 22'(a2);

    always_ff @(posedge clk) begin
        if (stage_valid[6]) begin
            a3 <= 10'(a2_times_angle >>> 16);
            a4 <= a2_squared[21:16];
            product_x <= 27'($signed({1'b0, gain})) * 27'(diff_x);
            product_y <= 27'($signed({1'b0, gain})) * 27'(diff_y);
        end
    end

    // Stage 8: sine, cosine, corrected offsets
    logic signed [22:0] sine_term;
    logic [17:0]        cosine_term;
    logic signed [18:0] pose_x_sum;
    logic signed [18:0] pose_y_sum;
    logic signed [13:0] pose_x_limited;
    logic signed [13:0] pose_y_limited;
    logic               offset_clamped;

    assign sine_term = 23'(a3) * 23'sd10923;
    assign cosine_term = 18'(a4) * 18'd2731;
    assign pose_x_sum = 19'(pose_x[plane]) + 19'(product_x >>> 8);
    assign pose_y_sum = 19'(pose_y[plane]) + 19'(product_y >>> 8);

    always_comb begin
        if (pose_x_sum > POSE_OFFSET_LIMIT) begin
            pose_x_limited = 14'(POSE_OFFSET_LIMIT);
        end else if (pose_x_sum < -POSE_OFFSET_LIMIT) begin
            pose_x_limited = 14'(-POSE_OFFSET_LIMIT);
        end else begin
            pose_x_limited = 14'(pose_x_sum);
        end
        if (pose_y_sum > POSE_OFFSET_LIMIT) begin
            pose_y_limited = 14'(POSE_OFFSET_LIMIT);
        end else if (pose_y_sum < -POSE_OFFSET_LIMIT) begin
            pose_y_limited = 14'(-POSE_OFFSET_LIMIT);
        end else begin
            pose_y_limited = 14'(pose_y_sum);
        end
    end

    assign offset_clamped = pose_x_sum > POSE_OFFSET_LIMIT || pose_x_sum < -POSE_OFFSET_LIMIT
                         || pose_y_sum > POSE_OFFSET_LIMIT || pose_y_sum < -POSE_OFFSET_LIMIT;

    always_ff @(posedge clk) begin
        if (stage_valid[7]) begin
            map_sin <= 18'(angle_next) - 18'(sine_term >>> 16);
            map_cos <= 18'd65536 - 18'(a2 >> 1) + (cosine_term >> 16);
            map_tx <= 18'(pose_x_limited);
            map_ty <= 18'(pose_y_limited);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            map_start <= 1'b0;
        end else begin
            map_start <= stage_valid[7];
        end
    end

    // State update
    always_ff @(posedge clk) begin
        if (rst) begin
            for (int p = 0; p < 2; p++) begin
                motion_angle[p] <= '0;
                motion_x[p] <= '0;
                motion_y[p] <= '0;
                pose_angle[p] <= '0;
                pose_x[p] <= '0;
                pose_y[p] <= '0;
            end
        end else if (stage_valid[7]) begin
            motion_angle[plane] <= motion_angle_next;
            motion_x[plane] <= motion_x_next;
            motion_y[plane] <= motion_y_next;
            pose_angle[plane] <= angle_next;
            pose_x[plane] <= pose_x_limited;
            pose_y[plane] <= pose_y_limited;
        end
    end

    // Pose record
    // A record that finds the previous one still pending is dropped and counted. A record
    // taken at this very edge is no longer pending, so the new one replaces it.
    logic record_load;
    logic record_drop;

    assign record_drop = stage_valid[7] && pose_valid && !pose_ready;
    assign record_load = stage_valid[7] && !record_drop;

    always_ff @(posedge clk) begin
        if (rst) begin
            pose_valid <= 1'b0;
            pose_data <= '0;
            slice_count <= '0;
            drop_count <= '0;
        end else begin
            if (record_load) begin
                pose_valid <= 1'b1;
            end else if (pose_ready) begin
                pose_valid <= 1'b0;
            end
            if (record_load) begin
                pose_data[15:0] <= 16'(angle_next);
                pose_data[31:16] <= 16'(pose_x_limited);
                pose_data[47:32] <= 16'(pose_y_limited);
                pose_data[48] <= plane;
                pose_data[49] <= angle_clamped || offset_clamped;
                pose_data[50] <= fit_error;
                pose_data[51] <= first;
                pose_data[55:52] <= drop_count;
                pose_data[63:56] <= slice_count + 8'd1;
            end
            if (stage_valid[7]) begin
                slice_count <= slice_count + 8'd1;
            end
            if (record_load) begin
                drop_count <= '0;
            end else if (record_drop && drop_count != 4'd15) begin
                drop_count <= drop_count + 4'd1;
            end
        end
    end

    // Checks
    always_ff @(posedge clk) begin
        if (!rst && disp_valid) begin
            assert (setup_step == '0)
                else $error("displacement %0d before Rm was ready", disp_index);
        end
    end

endmodule
