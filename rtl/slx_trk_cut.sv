// A re-cut reads four rows at a time, word (x - 1) / 8 and the next one and
// then word x / 8 + 1 and the next one, so each read gives one whole template
// word per row and the edge sample beside it after a byte shift. A single-row
// read of row y - 1 or y + 16 goes ahead of each read of rows 0 to 3 or 12 to
// 15. Reads use the cycles that the window fetch leaves free and wait for a
// free entry of a two-entry buffer, whose words are written into the template
// macro one a cycle. The edge columns and rows give the template's own
// imbalance as they arrive.
module slx_trk_cut (
    input  logic          clk,
    input  logic          rst,

    input  logic          go,
    input  logic [2:0]    go_k,
    input  logic [6:0]    go_x,
    input  logic [6:0]    go_y,

    input  logic          bank_free,
    output logic          read_valid,
    output logic [6:0]    read_row,
    output logic [3:0]    read_word,
    output logic          read_edge,
    output logic          read_last,

    input  logic          load,
    input  logic [511:0]  load_data,

    output logic          write_valid,
    output logic [6:0]    write_addr,
    output logic [63:0]   write_data,
    output logic          write_last,

    output logic          own_valid,
    output logic [12:0]   own_x,
    output logic [12:0]   own_y,

    output logic [2:0]    cut_k,
    output logic          idle
);

    logic        running;
    logic [6:0]  cut_x;
    logic [6:0]  cut_y;
    logic [6:0]  left_x;
    logic [1:0]  group;
    logic        phase;
    logic        edge_done;
    logic        reads_done;
    logic [3:0]  reads;
    logic [1:0]  load_group;
    logic        load_second;
    logic        load_edge_done;
    logic        load_edge;
    logic        load_end_row;
    logic [3:0]  loads;
    logic [4:0]  index;
    logic        slot_free;

    // Read requests
    // A template read takes the entry that the read two before it filled, so
    // it waits until that entry has been written.
    assign left_x = cut_x - 7'd1;
    assign read_edge = (group == 2'd0 || group == 2'd3) && !edge_done;
    assign slot_free = reads < 4'(index[4:2]) + 4'd2;
    assign read_valid = running && !reads_done && bank_free && (read_edge || slot_free);
    assign read_row = !read_edge ? cut_y + 7'({group, 2'b00}) : group[0] ? cut_y + 7'd16 : cut_y - 7'd1;
    assign read_word = phase ? cut_x[6:3] + 4'd1 : left_x[6:3];
    assign read_last = read_valid && !read_edge && group == 2'd3 && phase;

    // Sequence
    always_ff @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
        end else if (!running && go) begin
            running <= 1'b1;
        end else if (write_last) begin
            running <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!running && go) begin
            cut_k <= go_k;
            cut_x <= go_x;
            cut_y <= go_y;
            group <= 2'd0;
            phase <= 1'b0;
            edge_done <= 1'b0;
            reads_done <= 1'b0;
            reads <= 4'd0;
            load_group <= 2'd0;
            load_second <= 1'b0;
            load_edge_done <= 1'b0;
            loads <= 4'd0;
            index <= 5'd0;
        end
        if (read_valid) begin
            edge_done <= read_edge;
            if (!read_edge) begin
                phase <= !phase;
                group <= group + 2'(phase);
                reads <= reads + 4'd1;
            end
            if (read_last) begin
                reads_done <= 1'b1;
            end
        end
        if (load) begin
            load_edge_done <= load_edge;
            if (!load_edge) begin
                load_second <= !load_second;
                load_group <= load_group + 2'(load_second);
                loads <= loads + 4'd1;
            end
        end
        if (write_valid) begin
            index <= index + 5'd1;
        end
    end

    // Byte shift of each bank row
    // A first-word read keeps the sample at x - 1 below the template word, and
    // a second-word read keeps x + 16 above it.
    logic [2:0]  load_shift;
    logic [71:0] wide [4];
    logic [63:0] shifted [4];

    assign load_end_row = load_group == 2'd0 || load_group == 2'd3;
    assign load_edge = load_end_row && !load_edge_done;
    assign load_shift = load_second ? cut_x[2:0] : left_x[2:0];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            wide[b] = 72'(load_data[128*b +: 128] >> {load_shift, 3'b000});
            shifted[b] = load_second ? wide[b][63:0] : wide[b][71:8];
        end
    end

    // Cut buffer
    // Entry p holds the words of the latest template read of word p, one per
    // bank row.
    logic [63:0] entry [2][4];

    always_ff @(posedge clk) begin
        if (load && !load_edge) begin
            for (int b = 0; b < 4; b++) begin
                entry[load_second][b] <= shifted[b];
            end
        end
    end

    // Template writes
    // Write index {group, phase, bank row} holds template row
    // 4*group + (bank row - y) % 4, word phase, once its read is in.
    logic [1:0] write_row;

    assign write_valid = running && loads > 4'(index[4:2]);
    assign write_last = write_valid && index == 5'd31;
    assign write_row = index[1:0] - cut_y[1:0];
    assign write_addr = {cut_k[2:1], index[4:3], write_row, index[2]};
    assign write_data = entry[index[2]][index[1:0]];
    assign idle = !running;

    function automatic logic [7:0] absolute_difference(input logic [7:0] a, input logic [7:0] b);
        logic [8:0] difference;
        difference = {1'b0, a} - {1'b0, b};
        return difference[8] ? 8'(-difference) : difference[7:0];
    endfunction

    // Edge columns
    // Each template read gives four rows' first or last template sample
    // beside the slice sample at x - 1 or x + 16.
    logic       column_valid;
    logic       column_second;
    logic [9:0] column_sum;
    logic [9:0] column_part;

    always_comb begin
        column_sum = '0;
        for (int b = 0; b < 4; b++) begin
            column_sum = column_sum + 10'(load_second ? absolute_difference(wide[b][63:56], wide[b][71:64])
                                                      : absolute_difference(wide[b][15:8], wide[b][7:0]));
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            column_valid <= 1'b0;
        end else begin
            column_valid <= load && !load_edge;
        end
        column_second <= load_second;
        column_part <= column_sum;
    end

    // Edge rows
    // Row y - 1 is held for template row 0, and row y + 16 for row 15. The
    // template word is taken from its buffer entry in the cycle after it is
    // loaded.
    logic        row_bottom;
    logic        row_second;
    logic        row_ready;
    logic [63:0] row_word;
    logic [63:0] row_template;
    logic [10:0] row_sum;

    always_ff @(posedge clk) begin
        if (load && load_edge) begin
            row_bottom <= load_group[0];
            row_word <= shifted[load_group[0] ? cut_y[1:0] : cut_y[1:0] - 2'd1];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            row_ready <= 1'b0;
        end else begin
            row_ready <= load && !load_edge && load_end_row;
        end
        row_second <= load_second;
    end

    assign row_template = entry[row_second][row_bottom ? cut_y[1:0] - 2'd1 : cut_y[1:0]];

    always_comb begin
        row_sum = '0;
        for (int i = 0; i < 8; i++) begin
            row_sum = row_sum + 11'(absolute_difference(row_word[8*i +: 8], row_template[8*i +: 8]));
        end
    end

    // Own imbalance
    // The left edge and the top row count up, the right edge and the bottom
    // row down. Both are complete two cycles after the last template load.
    always_ff @(posedge clk) begin
        if (!running && go) begin
            own_x <= '0;
            own_y <= '0;
        end else begin
            if (column_valid) begin
                own_x <= column_second ? own_x - 13'(column_part) : own_x + 13'(column_part);
            end
            if (row_ready) begin
                own_y <= row_bottom ? own_y - 13'(row_sum) : own_y + 13'(row_sum);
            end
        end
    end

    logic [1:0] own_delay;

    always_ff @(posedge clk) begin
        if (rst) begin
            own_delay <= 2'b00;
        end else begin
            own_delay <= {own_delay[0], load && !load_edge && loads == 4'd7};
        end
    end

    assign own_valid = own_delay[1];

endmodule
