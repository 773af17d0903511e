// The equiangular fraction divides 16 |n| by d = max(L, R) - C to four quotient
// bits, two a cycle, and rounds by (floor(16 n / d) + 1) / 2, which equals
// floor((16 n + d) / (2 d)). n is L - R less the template's own imbalance, so
// it can exceed d, and n >= d gives the largest fraction, 8/16 sample. A curve
// with 2 d < C is noise and gives no fraction. The displacement takes off the
// fraction that the template carries from its last match, and is registered
// four cycles after the start pulse with the fraction itself.
module slx_trk_frac (
    input  logic        clk,
    input  logic        rst,

    input  logic        start,
    input  logic [2:0]  start_k,
    input  logic        no_motion,
    input  logic [3:0]  best_dxi,
    input  logic [3:0]  best_dyi,
    input  logic [15:0] best_sad,
    input  logic [15:0] best_left,
    input  logic [15:0] best_right,
    input  logic [15:0] best_up,
    input  logic [15:0] best_down,
    input  logic [12:0] own_x,
    input  logic [12:0] own_y,
    input  logic [5:0]  carry_x,
    input  logic [5:0]  carry_y,

    output logic        disp_valid,
    output logic [2:0]  disp_index,
    output logic [7:0]  disp_x,
    output logic [7:0]  disp_y,
    output logic [4:0]  fine_x,
    output logic [4:0]  fine_y
);

    // One radix-4 division step, quotient digit on top
    // The three trial subtractions run side by side, so a step costs one
    // subtractor and a select.
    function automatic logic [17:0] divide_step(input logic [15:0] rem, input logic [15:0] den, input logic [17:0] den3);
        logic [17:0] four;
        four = {rem, 2'b00};
        if (four >= den3) begin
            return {2'd3, 16'(four - den3)};
        end
        if (four >= {1'b0, den, 1'b0}) begin
            return {2'd2, 16'(four - {1'b0, den, 1'b0})};
        end
        if (four >= {2'b00, den}) begin
            return {2'd1, 16'(four - {2'b00, den})};
        end
        return {2'd0, four[15:0]};
    endfunction

    function automatic logic [1:0] last_digit(input logic [15:0] rem, input logic [15:0] den, input logic [17:0] den3);
        logic [17:0] four;
        four = {rem, 2'b00};
        if (four >= den3) begin
            return 2'd3;
        end
        if (four >= {1'b0, den, 1'b0}) begin
            return 2'd2;
        end
        return {1'b0, four >= {2'b00, den}};
    endfunction

    // Numerators, denominators and signs
    logic [15:0] num_x;
    logic [15:0] num_y;
    logic [15:0] den_x;
    logic [15:0] den_y;
    logic        neg_x;
    logic        neg_y;
    logic        zero_x;
    logic        zero_y;
    logic [15:0] num_x_d;
    logic [15:0] num_y_d;
    logic [15:0] den_x_d;
    logic [15:0] den_y_d;
    logic [17:0] den3_x_d;
    logic [17:0] den3_y_d;
    logic        neg_x_d;
    logic        neg_y_d;
    logic        zero_x_d;
    logic        zero_y_d;
    logic        full_x_d;
    logic        full_y_d;
    logic [7:0]  whole_x_d;
    logic [7:0]  whole_y_d;
    logic [2:0]  index_d;
    logic        valid1;

    // Every difference is formed at once and the sign of L - R picks among them.
    logic [15:0] left_gap;
    logic [15:0] right_gap;
    logic [15:0] up_gap;
    logic [15:0] down_gap;
    logic [17:0] den3_x;
    logic [17:0] den3_y;

    logic        right_x;
    logic        right_y;
    logic [17:0] diff_x;
    logic [17:0] diff_y;
    logic [16:0] size_x;
    logic [16:0] size_y;

    assign diff_x = 18'(best_left) - 18'(best_right) - {{5{own_x[12]}}, own_x};
    assign diff_y = 18'(best_up) - 18'(best_down) - {{5{own_y[12]}}, own_y};
    assign neg_x = diff_x[17];
    assign neg_y = diff_y[17];
    assign size_x = neg_x ? 17'(-diff_x) : diff_x[16:0];
    assign size_y = neg_y ? 17'(-diff_y) : diff_y[16:0];
    assign num_x = size_x[15:0];
    assign num_y = size_y[15:0];
    assign right_x = best_left < best_right;
    assign right_y = best_up < best_down;
    assign left_gap = best_left - best_sad;
    assign right_gap = best_right - best_sad;
    assign up_gap = best_up - best_sad;
    assign down_gap = best_down - best_sad;
    assign den_x = right_x ? right_gap : left_gap;
    assign den_y = right_y ? down_gap : up_gap;
    assign den3_x = right_x ? 18'(right_gap) + {1'b0, right_gap, 1'b0} : 18'(left_gap) + {1'b0, left_gap, 1'b0};
    assign den3_y = right_y ? 18'(down_gap) + {1'b0, down_gap, 1'b0} : 18'(up_gap) + {1'b0, up_gap, 1'b0};
    assign zero_x = no_motion || best_dxi == 4'd0 || best_dxi == 4'd8 || den_x == 16'd0 || {den_x, 1'b0} < {1'b0, best_sad};
    assign zero_y = no_motion || best_dyi == 4'd0 || best_dyi == 4'd8 || den_y == 16'd0 || {den_y, 1'b0} < {1'b0, best_sad};

    always_ff @(posedge clk) begin
        if (start) begin
            num_x_d <= num_x;
            num_y_d <= num_y;
            den_x_d <= den_x;
            den_y_d <= den_y;
            den3_x_d <= den3_x;
            den3_y_d <= den3_y;
            neg_x_d <= neg_x;
            neg_y_d <= neg_y;
            zero_x_d <= zero_x;
            zero_y_d <= zero_y;
            full_x_d <= size_x >= 17'(den_x);
            full_y_d <= size_y >= 17'(den_y);
            whole_x_d <= no_motion ? 8'd0 : {4'(best_dxi - 4'd4), 4'd0} - {{2{carry_x[5]}}, carry_x};
            whole_y_d <= no_motion ? 8'd0 : {4'(best_dyi - 4'd4), 4'd0} - {{2{carry_y[5]}}, carry_y};
            index_d <= start_k;
        end
    end

    // Quotient bits 3 and 2
    logic [17:0] high_x;
    logic [17:0] high_y;
    logic [15:0] rem_x;
    logic [15:0] rem_y;
    logic [3:0]  quot_x;
    logic [3:0]  quot_y;
    logic        valid2;

    assign high_x = divide_step(num_x_d, den_x_d, den3_x_d);
    assign high_y = divide_step(num_y_d, den_y_d, den3_y_d);

    always_ff @(posedge clk) begin
        if (valid1) begin
            rem_x <= high_x[15:0];
            rem_y <= high_y[15:0];
            quot_x[3:2] <= high_x[17:16];
            quot_y[3:2] <= high_y[17:16];
        end
    end

    // Quotient bits 1 and 0
    logic [1:0]  low_x;
    logic [1:0]  low_y;
    logic        valid3;

    assign low_x = last_digit(rem_x, den_x_d, den3_x_d);
    assign low_y = last_digit(rem_y, den_y_d, den3_y_d);

    always_ff @(posedge clk) begin
        if (valid2) begin
            quot_x[1:0] <= low_x;
            quot_y[1:0] <= low_y;
        end
    end

    // Rounding, sign and whole samples
    logic [3:0] eighths_x;
    logic [3:0] eighths_y;
    logic [7:0] frac_x;
    logic [7:0] frac_y;

    assign eighths_x = full_x_d ? 4'd8 : 4'((5'(quot_x) + 5'd1) >> 1);
    assign eighths_y = full_y_d ? 4'd8 : 4'((5'(quot_y) + 5'd1) >> 1);
    assign frac_x = zero_x_d ? 8'd0 : (neg_x_d ? -8'(eighths_x) : 8'(eighths_x));
    assign frac_y = zero_y_d ? 8'd0 : (neg_y_d ? -8'(eighths_y) : 8'(eighths_y));

    always_ff @(posedge clk) begin
        if (valid3) begin
            disp_x <= whole_x_d + frac_x;
            disp_y <= whole_y_d + frac_y;
            fine_x <= frac_x[4:0];
            fine_y <= frac_y[4:0];
            disp_index <= index_d;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            disp_valid <= 1'b0;
        end else begin
            valid1 <= start;
            valid2 <= valid1;
            valid3 <= valid2;
            disp_valid <= valid3;
        end
    end

endmodule
