// Mapper. The source point of the grid origin is formed from the pose, then the grid is
// walked four output pixels a cycle. For each group of four we read the three rows and two
// words that hold every source point and its neighbours, pick sixteen samples and
// interpolate four pixels, and two groups make one FIFO word. A group that completes a word
// is sent only while a queue slot is free for it, so the read pipeline never has to stop
// and a full FIFO stalls only the walk.
module slx_map (
    input  logic         clk,
    input  logic         rst,
    input  logic         map_start,
    input  logic [17:0]  map_cos,
    input  logic [17:0]  map_sin,
    input  logic [17:0]  map_tx,
    input  logic [17:0]  map_ty,
    input  logic         act_plane,
    input  logic [6:0]   act_grid_x,
    input  logic [6:0]   act_grid_y,
    input  logic [3:0]   act_width,
    input  logic [6:0]   act_height,
    input  logic         recut_reads_done,
    input  logic [511:0] fb_rdata,
    input  logic         ff_wr_ready,
    output logic [7:0]   map_bank_en,
    output logic [63:0]  map_bank_addr,
    output logic         ff_wr_valid,
    output logic [64:0]  ff_wr_data,
    output logic         map_issue,
    output logic         map_done
);

    // Queue slots, counting the output register. A slot can be reserved again seven cycles
    // after the issue of the group that completes its word, so four slots keep one group a
    // cycle going while ff_wr_ready stays high.
    localparam int SLOTS = 4;
    localparam logic signed [27:0] SLICE_CENTRE = 28'sd4161536;
    localparam logic signed [27:0] LAST_SAMPLE = 28'sd8323072;

    logic signed [27:0] cos_step;
    logic signed [27:0] sin_step;

    assign cos_step = 28'($signed(map_cos));
    assign sin_step = 28'($signed(map_sin));

    // Grid origin
    logic signed [8:0]  origin_u;
    logic signed [8:0]  origin_v;
    logic               start_origin;
    logic signed [27:0] rotated_x;
    logic signed [27:0] rotated_y;
    logic signed [27:0] cos_triple;
    logic signed [27:0] origin_x;
    logic signed [27:0] origin_y;

    assign origin_u = $signed({1'b0, act_grid_x, 1'b0}) - 9'sd127;
    assign origin_v = $signed({1'b0, act_grid_y, 1'b0}) - 9'sd127;

    always_ff @(posedge clk) begin
        if (rst) begin
            start_origin <= 1'b0;
        end else begin
            start_origin <= map_start;
        end
    end

    always_ff @(posedge clk) begin
        if (map_start) begin
            rotated_x <= 28'(origin_u) * cos_step - 28'(origin_v) * sin_step;
            rotated_y <= 28'(origin_u) * sin_step + 28'(origin_v) * cos_step;
            cos_triple <= cos_step + (cos_step <<< 1);
        end
    end

    assign origin_x = (rotated_x >>> 1) + SLICE_CENTRE + (28'($signed(map_tx)) <<< 8);
    assign origin_y = (rotated_y >>> 1) + SLICE_CENTRE + (28'($signed(map_ty)) <<< 8);

    // Grid walk
    logic signed [27:0] line_x;
    logic signed [27:0] line_y;
    logic signed [27:0] group_x;
    logic signed [27:0] group_y;
    logic [4:0]         group_count;
    logic [6:0]         line_count;
    logic               walk_valid;
    logic               line_end;
    logic               slice_end;
    logic               group_load;

    assign line_end = group_count == {act_width, 1'b1};
    assign slice_end = line_end && line_count == act_height;

    always_ff @(posedge clk) begin
        if (rst) begin
            walk_valid <= 1'b0;
        end else if (start_origin) begin
            walk_valid <= 1'b1;
        end else if (group_load && slice_end) begin
            walk_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start_origin) begin
            line_x <= origin_x;
            line_y <= origin_y;
            group_x <= origin_x;
            group_y <= origin_y;
            group_count <= '0;
            line_count <= '0;
        end else if (group_load) begin
            if (line_end) begin
                line_x <= line_x - sin_step;
                line_y <= line_y + cos_step;
                group_x <= line_x - sin_step;
                group_y <= line_y + cos_step;
                group_count <= '0;
                line_count <= line_count + 7'd1;
            end else begin
                group_x <= group_x + (cos_step <<< 2);
                group_y <= group_y + (sin_step <<< 2);
                group_count <= group_count + 5'd1;
            end
        end
    end

    // Source points of the group
    logic signed [27:0] point_x [4];
    logic signed [27:0] point_y [4];
    logic               point_valid;
    logic               point_first;
    logic               point_odd;
    logic               point_last;
    logic               issue;
    logic               slot_free;
    logic [2:0]         reserved;

    assign group_load = walk_valid && (!point_valid || issue);

    always_ff @(posedge clk) begin
        if (rst) begin
            point_valid <= 1'b0;
        end else if (!point_valid || issue) begin
            point_valid <= walk_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (group_load) begin
            point_x[0] <= group_x;
            point_x[1] <= group_x + cos_step;
            point_x[2] <= group_x + (cos_step <<< 1);
            point_x[3] <= group_x + cos_triple;
            point_y[0] <= group_y;
            point_y[1] <= group_y + sin_step;
            point_y[2] <= group_y + (sin_step <<< 1);
            point_y[3] <= group_y + (sin_step + (sin_step <<< 1));
            point_first <= group_count == '0 && line_count == '0;
            point_odd <= group_count[0];
            point_last <= slice_end;
        end
    end

    // Read window
    // Along the group x grows by at most 3 samples and y moves by less than one, so rows
    // base to base + 2 and words word to word + 1 hold all sixteen neighbours. Pixel n
    // lies between columns n - 1 and n + 7 of the window and selects from the ten samples
    // that start at column sample_base(n).
    function automatic logic [3:0] sample_base(input int n);
        return (n == 0) ? 4'd0 : 4'(n - 1);
    endfunction

    logic signed [11:0] base_row;
    logic signed [8:0]  base_word;
    logic [3:0]         in_slice;
    logic [5:0]         weight_x [4];
    logic [5:0]         weight_y [4];
    logic [3:0]         column_left [4];
    logic [3:0]         column_right [4];
    logic               row_top [4];
    logic [1:0]         row_bottom [4];

    assign base_row = map_sin[17] ? point_y[3][27:16] : point_y[0][27:16];
    assign base_word = point_x[0][27:19];

    always_comb begin
        for (int n = 0; n < 4; n++) begin
            logic [3:0] column;
            in_slice[n] = point_x[n] >= 0 && point_x[n] <= LAST_SAMPLE && point_y[n] >= 0 && point_y[n] <= LAST_SAMPLE;
            weight_x[n] = point_x[n][15:10];
            weight_y[n] = point_y[n][15:10];
            column = point_x[n][19:16] - {base_word[0], 3'b000};
            column_left[n] = column - sample_base(n);
            if (point_x[n][27:16] == 12'sd127) begin
                column_right[n] = column_left[n];
            end else begin
                column_right[n] = column_left[n] + 4'd1;
            end
            row_top[n] = point_y[n][16] ^ base_row[0];
            if (point_y[n][27:16] == 12'sd127) begin
                row_bottom[n] = {1'b0, row_top[n]};
            end else begin
                row_bottom[n] = {1'b0, row_top[n]} + 2'd1;
            end
        end
    end

    // Bank requests
    // Bank pair p holds the window row whose index is p modulo 4. Rows and words outside
    // the slice are not read, and neither is a group with no pixel inside. The first group
    // of a slice reads every bank even so, so that the pose loop always ends on a read
    // within the same number of cycles, whatever the grid.
    logic [7:0]  bank_used;
    logic [7:0]  bank_address [8];

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            logic [1:0]         row_offset;
            logic signed [11:0] row;
            logic signed [8:0]  word;
            row_offset = 2'(k / 2) - base_row[1:0];
            row = base_row + 12'(row_offset);
            word = (k % 2 == int'(base_word[0])) ? base_word : base_word + 9'sd1;
            bank_used[k] = row_offset != 2'd3 && row >= 0 && row <= 12'sd127 && word >= 0 && word <= 9'sd15;
            bank_address[k] = {row[6:2], word[3:1]};
        end
    end

    assign slot_free = reserved < 3'(SLOTS);
    assign issue = point_valid && recut_reads_done && (!point_odd || slot_free);
    assign map_issue = issue;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            if (rst) begin
                map_bank_en[k] <= 1'b0;
                map_bank_addr[8*k +: 8] <= '0;
            end else if (issue && (point_first || (in_slice != '0 && bank_used[k]))) begin
                map_bank_en[k] <= 1'b1;
                map_bank_addr[8*k +: 8] <= bank_address[k];
            end else begin
                map_bank_en[k] <= 1'b0;
                map_bank_addr[8*k +: 8] <= '0;
            end
        end
    end

    // Group details, delayed to the read data
    typedef struct packed {
        logic        odd;
        logic        last;
        logic        word_odd;
        logic [1:0]  row_phase;
        logic [3:0]  in_slice;
        logic [23:0] weight_x;
        logic [23:0] weight_y;
        logic [14:0] column_left;
        logic [15:0] column_right;
        logic [3:0]  row_top;
        logic [7:0]  row_bottom;
    } group_t;

    group_t     group_issued;
    group_t     group_delay [3];
    logic [2:0] delay_valid;

    always_comb begin
        group_issued.odd = point_odd;
        group_issued.last = point_last;
        group_issued.word_odd = base_word[0];
        group_issued.row_phase = base_row[1:0];
        group_issued.in_slice = in_slice;
        for (int n = 0; n < 4; n++) begin
            group_issued.weight_x[6*n +: 6] = weight_x[n];
            group_issued.weight_y[6*n +: 6] = weight_y[n];
            if (n == 0) begin
                group_issued.column_left[2:0] = column_left[0][2:0];
            end else begin
                group_issued.column_left[4*n-1 +: 4] = column_left[n];
            end
            group_issued.column_right[4*n +: 4] = column_right[n];
            group_issued.row_top[n] = row_top[n];
            group_issued.row_bottom[2*n +: 2] = row_bottom[n];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            delay_valid <= '0;
        end else begin
            delay_valid <= {delay_valid[1:0], issue};
        end
    end

    always_ff @(posedge clk) begin
        group_delay[0] <= group_issued;
        group_delay[1] <= group_delay[0];
        group_delay[2] <= group_delay[1];
    end

    // Sample select
    // The read data of the group in group_delay[2] is on fb_rdata now.
    group_t       group_read;
    logic [127:0] pair_line [4];
    logic [127:0] window_line [3];
    logic [7:0]   sample [4][4];

    assign group_read = group_delay[2];

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            if (group_read.word_odd) begin
                pair_line[p] = {fb_rdata[128*p +: 64], fb_rdata[128*p+64 +: 64]};
            end else begin
                pair_line[p] = {fb_rdata[128*p+64 +: 64], fb_rdata[128*p +: 64]};
            end
        end
        for (int j = 0; j < 3; j++) begin
            window_line[j] = pair_line[2'(group_read.row_phase + 2'(j))];
        end
        for (int n = 0; n < 4; n++) begin
            logic [79:0] top_line;
            logic [79:0] bottom_line;
            logic [3:0]  left;
            logic [3:0]  right;
            top_line = group_read.row_top[n] ? window_line[1][8*sample_base(n) +: 80] : window_line[0][8*sample_base(n) +: 80];
            case (group_read.row_bottom[2*n +: 2])
                2'd0: bottom_line = window_line[0][8*sample_base(n) +: 80];
                2'd1: bottom_line = window_line[1][8*sample_base(n) +: 80];
                default: bottom_line = window_line[2][8*sample_base(n) +: 80];
            endcase
            if (n == 0) begin
                left = {1'b0, group_read.column_left[2:0]};
            end else begin
                left = group_read.column_left[4*n-1 +: 4];
            end
            right = group_read.column_right[4*n +: 4];
            // A column past the ten samples of the line occurs only for a point
            // outside the slice, and reads 0 rather than an unknown.
            sample[n][0] = (left < 4'd10) ? top_line[8*left +: 8] : 8'd0;
            sample[n][1] = (right < 4'd10) ? top_line[8*right +: 8] : 8'd0;
            sample[n][2] = (left < 4'd10) ? bottom_line[8*left +: 8] : 8'd0;
            sample[n][3] = (right < 4'd10) ? bottom_line[8*right +: 8] : 8'd0;
        end
    end

    logic [7:0]  selected [4][4];
    logic [23:0] selected_weight_x;
    logic [23:0] selected_weight_y;
    logic [3:0]  selected_in_slice;
    logic        selected_odd;
    logic        selected_last;
    logic        selected_valid;

    always_ff @(posedge clk) begin
        selected <= sample;
        selected_weight_x <= group_read.weight_x;
        selected_weight_y <= group_read.weight_y;
        selected_in_slice <= group_read.in_slice;
        selected_odd <= group_read.odd;
        selected_last <= group_read.last;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            selected_valid <= 1'b0;
        end else begin
            selected_valid <= delay_valid[2];
        end
    end

    // Interpolation along x
    logic [13:0] across_top [4];
    logic [13:0] across_bottom [4];
    logic [23:0] across_weight_y;
    logic [3:0]  across_in_slice;
    logic        across_odd;
    logic        across_last;
    logic        across_valid;

    always_ff @(posedge clk) begin
        for (int n = 0; n < 4; n++) begin
            across_top[n] <= 14'(7'd64 - 7'(selected_weight_x[6*n +: 6])) * 14'(selected[n][0])
                           + 14'(selected_weight_x[6*n +: 6]) * 14'(selected[n][1]);
            across_bottom[n] <= 14'(7'd64 - 7'(selected_weight_x[6*n +: 6])) * 14'(selected[n][2])
                              + 14'(selected_weight_x[6*n +: 6]) * 14'(selected[n][3]);
        end
        across_weight_y <= selected_weight_y;
        across_in_slice <= selected_in_slice;
        across_odd <= selected_odd;
        across_last <= selected_last;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            across_valid <= 1'b0;
        end else begin
            across_valid <= selected_valid;
        end
    end

    // Interpolation along y
    logic [19:0] blend [4];
    logic [31:0] pixels;

    always_comb begin
        for (int n = 0; n < 4; n++) begin
            blend[n] = 20'(7'd64 - 7'(across_weight_y[6*n +: 6])) * 20'(across_top[n])
                     + 20'(across_weight_y[6*n +: 6]) * 20'(across_bottom[n]) + 20'd2048;
            pixels[8*n +: 8] = across_in_slice[n] ? blend[n][19:12] : 8'd0;
        end
    end

    // Word assembly
    logic [31:0] half_word;
    logic        word_push;
    logic        descriptor_push;
    logic [65:0] push_entry;

    always_ff @(posedge clk) begin
        if (across_valid && !across_odd) begin
            half_word <= pixels;
        end
    end

    assign word_push = across_valid && across_odd;
    assign descriptor_push = start_origin;

    always_comb begin
        if (descriptor_push) begin
            push_entry = {1'b0, 1'b1, 52'b0, act_plane, act_height, act_width};
        end else begin
            push_entry = {across_last, 1'b0, pixels, half_word};
        end
    end

    // Output queue
    // Entry 0 is the output register. Entries move down as the head is taken, and a new
    // word goes into the lowest free entry. Every entry is reserved before the group that
    // completes it is issued, so the queue cannot overflow.
    logic [SLOTS-1:0] entry_valid;
    logic [65:0]      entry [SLOTS];
    logic [SLOTS:0]   kept_valid;
    logic [SLOTS-1:0] entry_write;
    logic             entry_pop;
    logic             reserve;

    assign entry_pop = entry_valid[0] && ff_wr_ready;
    assign reserve = descriptor_push || (issue && point_odd);

    always_comb begin
        kept_valid[SLOTS] = 1'b0;
        for (int i = 0; i < SLOTS; i++) begin
            kept_valid[i] = entry_pop ? ((i + 1 < SLOTS) ? entry_valid[(i+1) % SLOTS] : 1'b0) : entry_valid[i];
        end
        for (int i = 0; i < SLOTS; i++) begin
            entry_write[i] = (word_push || descriptor_push) && !kept_valid[i] && (i == 0 || kept_valid[(i+SLOTS-1) % SLOTS]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_valid <= '0;
        end else begin
            entry_valid <= kept_valid[SLOTS-1:0] | entry_write;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < SLOTS; i++) begin
            if (entry_write[i]) begin
                entry[i] <= push_entry;
            end else if (entry_pop && i + 1 < SLOTS) begin
                entry[i] <= entry[(i+1) % SLOTS];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            reserved <= '0;
        end else begin
            reserved <= reserved + 3'(reserve) - 3'(entry_pop);
        end
    end

    assign ff_wr_valid = entry_valid[0];
    assign ff_wr_data = entry[0][64:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            map_done <= 1'b0;
        end else begin
            map_done <= entry_pop && entry[0][65];
        end
    end

    // Checks
    always_ff @(posedge clk) begin
        if (!rst && map_start) begin
            assert (map_cos >= 18'd64540 && map_cos <= 18'd65536 && $signed(map_sin) >= -18'sd11380 && $signed(map_sin) <= 18'sd11380)
                else $error("pose outside the range the read window is built for");
            assert (!walk_valid && !point_valid && reserved == '0)
                else $error("map_start while the previous slice is still being mapped");
        end
        for (int n = 0; n < 4; n++) begin
            if (!rst && issue && in_slice[n]) begin
                assert (column_left[n] <= 4'd8)
                    else $error("pixel %0d outside its ten-sample column range", n);
            end
        end
    end

endmodule
