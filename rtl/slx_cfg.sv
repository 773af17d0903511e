// Configuration sets. Packet writes land in the staged set, which becomes the
// next set when the packet ends with tlast and is reloaded from it when the
// packet is broken. The active set is taken from the next set at the swap, for
// the plane of the slice that was filled.
module slx_cfg (
    input  logic         clk,
    input  logic         rst,

    input  logic         cfg_we,
    input  logic [7:0]   cfg_addr,
    // Value bits outside the register fields are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]  cfg_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         cfg_commit,
    input  logic         cfg_abort,

    input  logic         slice_start,
    input  logic         slice_plane,
    input  logic         swap,

    output logic         act_plane,
    output logic [111:0] act_pos,
    output logic         act_new_pos,
    output logic [8:0]   act_gain,
    output logic [6:0]   act_grid_x,
    output logic [6:0]   act_grid_y,
    output logic [3:0]   act_width,
    output logic [6:0]   act_height
);

    // Reset values
    // Template k sits at x = 20 + 28 (k % 4), y = 36 + 40 (k / 4) in both planes.
    function automatic logic [111:0] reset_positions();
        logic [111:0] positions;
        for (int k = 0; k < 8; k++) begin
            positions[14*k +: 7] = 7'(20 + 28 * (k % 4));
            positions[14*k + 7 +: 7] = 7'(36 + 40 * (k / 4));
        end
        return positions;
    endfunction

    localparam logic [111:0] RESET_POS = reset_positions();
    localparam logic [8:0] RESET_GAIN = 9'd64;

    function automatic logic [6:0] clamp_position(logic [6:0] value);
        if (value < 7'd4) begin
            return 7'd4;
        end else if (value > 7'd108) begin
            return 7'd108;
        end
        return value;
    endfunction

    // Write decode
    wire       pos_write = cfg_we && (cfg_addr[7:4] == 4'h0);
    wire       pos_plane = cfg_addr[3];
    wire [2:0] pos_index = cfg_addr[2:0];
    wire       gain_write = cfg_we && (cfg_addr[7:1] == 7'h08);
    wire       grid_write = cfg_we && (cfg_addr == 8'h12);

    wire [13:0] pos_value = {clamp_position(cfg_data[14:8]), clamp_position(cfg_data[6:0])};
    wire [8:0]  gain_value = cfg_data[8] ? 9'd256 : cfg_data[8:0];

    // Staged and next sets
    logic [111:0] staged_pos [2];
    logic [8:0]   staged_gain [2];
    logic [24:0]  staged_grid;
    logic [1:0]   staged_moved;

    logic [111:0] next_pos [2];
    logic [8:0]   next_gain [2];
    logic [24:0]  next_grid;
    logic [1:0]   next_moved;

    logic [111:0] write_pos [2];
    logic [8:0]   write_gain [2];
    logic [24:0]  write_grid;
    logic [1:0]   write_moved;

    // The staged set with this cycle's write, so that the last beat of a
    // packet lands in the same cycle as its commit
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            write_pos[p] = staged_pos[p];
            write_gain[p] = staged_gain[p];
            write_moved[p] = staged_moved[p];
            for (int k = 0; k < 8; k++) begin
                if (pos_write && (pos_plane == 1'(p)) && (pos_index == 3'(k))) begin
                    write_pos[p][14*k +: 14] = pos_value;
                    write_moved[p] = 1'b1;
                end
            end
            if (gain_write && (cfg_addr[0] == 1'(p))) begin
                write_gain[p] = gain_value;
            end
        end
        write_grid = grid_write ? {cfg_data[30:24], cfg_data[19:16], cfg_data[14:8], cfg_data[6:0]} : staged_grid;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int p = 0; p < 2; p++) begin
                staged_pos[p] <= RESET_POS;
                staged_gain[p] <= RESET_GAIN;
                next_pos[p] <= RESET_POS;
                next_gain[p] <= RESET_GAIN;
            end
            staged_grid <= {7'd127, 4'd15, 7'd0, 7'd0};
            next_grid <= {7'd127, 4'd15, 7'd0, 7'd0};
            staged_moved <= 2'b00;
        end else if (cfg_abort) begin
            staged_pos <= next_pos;
            staged_gain <= next_gain;
            staged_grid <= next_grid;
            staged_moved <= 2'b00;
        end else begin
            staged_pos <= write_pos;
            staged_gain <= write_gain;
            staged_grid <= write_grid;
            staged_moved <= cfg_commit ? 2'b00 : write_moved;
            if (cfg_commit) begin
                next_pos <= write_pos;
                next_gain <= write_gain;
                next_grid <= write_grid;
            end
        end
    end

    // Plane of the slice in the fill buffer
    logic fill_plane;

    always_ff @(posedge clk) begin
        if (rst) begin
            fill_plane <= 1'b0;
        end else if (slice_start) begin
            fill_plane <= slice_plane;
        end
    end

    // A plane's positions count as new from the commit of a packet that wrote
    // them until the next slice of that plane takes the configuration.
    always_ff @(posedge clk) begin
        if (rst) begin
            next_moved <= 2'b00;
        end else begin
            for (int p = 0; p < 2; p++) begin
                if (cfg_commit && !cfg_abort && write_moved[p]) begin
                    next_moved[p] <= 1'b1;
                end else if (swap && fill_plane == 1'(p)) begin
                    next_moved[p] <= 1'b0;
                end
            end
        end
    end

    // Active set
    // The next set cannot change between a slice's first beat and its swap,
    // because a configuration beat inside a slice discards the slice and the
    // input is stalled from the last beat to the swap.
    always_ff @(posedge clk) begin
        if (rst) begin
            act_plane <= 1'b0;
            act_pos <= RESET_POS;
            act_new_pos <= 1'b0;
            act_gain <= RESET_GAIN;
            {act_height, act_width, act_grid_y, act_grid_x} <= {7'd127, 4'd15, 7'd0, 7'd0};
        end else if (swap) begin
            act_plane <= fill_plane;
            act_pos <= next_pos[fill_plane];
            act_new_pos <= next_moved[fill_plane];
            act_gain <= next_gain[fill_plane];
            {act_height, act_width, act_grid_y, act_grid_x} <= next_grid;
        end
    end

endmodule
