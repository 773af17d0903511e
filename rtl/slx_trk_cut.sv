// A re-cut reads four rows in two cycles, words w and w+1 and then w+1 and w+2,
// so each read gives one whole template word per row after a byte shift by x % 8.
// The reads use only cycles that the window fetch leaves free. The words queue
// in one shift chain per bank row and are written from the chain heads in turn.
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
    output logic          read_last,

    input  logic          load,
    input  logic [511:0]  load_data,

    output logic          write_valid,
    output logic [6:0]    write_addr,
    output logic [63:0]   write_data,
    output logic          write_last,

    output logic [2:0]    cut_k,
    output logic          idle
);

    typedef enum logic [1:0] {
        CUT_IDLE,
        CUT_READ,
        CUT_WAIT,
        CUT_WRITE
    } cut_state_t;

    cut_state_t  state;
    logic [6:0]  cut_x;
    logic [6:0]  cut_y;
    logic [1:0]  group;
    logic        phase;
    logic [1:0]  wait_count;
    logic [4:0]  index;
    logic        chain_shift;

    // Read requests
    assign read_valid = state == CUT_READ && bank_free;
    assign read_row = cut_y + 7'({group, 2'b00});
    assign read_word = cut_x[6:3] + 4'(phase);
    assign read_last = read_valid && group == 2'd3 && phase;

    // Sequence
    // The wait covers the two cycles of read latency and the load edge, so the
    // first write sees every word of the last read.
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= CUT_IDLE;
        end else begin
            case (state)
                CUT_IDLE: begin
                    if (go) begin
                        state <= CUT_READ;
                    end
                end
                CUT_READ: begin
                    if (read_last) begin
                        state <= CUT_WAIT;
                    end
                end
                CUT_WAIT: begin
                    if (wait_count == 2'd2) begin
                        state <= CUT_WRITE;
                    end
                end
                default: begin
                    if (write_last) begin
                        state <= CUT_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (state == CUT_IDLE && go) begin
            cut_k <= go_k;
            cut_x <= go_x;
            cut_y <= go_y;
            group <= 2'd0;
            phase <= 1'b0;
            wait_count <= 2'd0;
            index <= 5'd0;
        end
        if (read_valid) begin
            phase <= !phase;
            group <= group + 2'(phase);
        end
        if (state == CUT_WAIT) begin
            wait_count <= wait_count + 2'd1;
        end
        if (write_valid) begin
            index <= index + 5'd1;
        end
    end

    // Cut buffer
    // Chain b holds bank row b of every read in read order, so a load and a
    // write advance shift the same way and no entry needs a data select.
    logic [63:0] shifted [4];
    logic [63:0] chain [4][8];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            shifted[b] = 64'(load_data[128*b +: 128] >> {cut_x[2:0], 3'b000});
        end
    end

    assign chain_shift = load || (write_valid && index[1:0] == 2'd3);

    always_ff @(posedge clk) begin
        if (chain_shift) begin
            for (int b = 0; b < 4; b++) begin
                for (int i = 0; i < 7; i++) begin
                    chain[b][i] <= chain[b][i + 1];
                end
                chain[b][7] <= shifted[b];
            end
        end
    end

    // Template writes
    // Write index {group, phase, bank row} holds template row
    // 4*group + (bank row - y) % 4, word phase.
    logic [1:0] write_row;

    assign write_valid = state == CUT_WRITE;
    assign write_last = write_valid && index == 5'd31;
    assign write_row = index[1:0] - cut_y[1:0];
    assign write_addr = {cut_k[2:1], index[4:3], write_row, index[2]};
    assign write_data = chain[index[1:0]][0];
    assign idle = state == CUT_IDLE;

endmodule
