// Input stream. Every accepted beat is registered at the pins and then checked
// against the framing of the slice or packet it belongs to. A good data beat
// becomes a fill write and a configuration beat a staged register write, and a
// beat that breaks the framing starts a drop up to the next tlast.
module slx_in (
    input  logic        clk,
    input  logic        rst,

    input  logic [63:0] s_axis_tdata,
    input  logic [2:0]  s_axis_tuser,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    input  logic        fill_free,

    output logic        fill_we,
    output logic [6:0]  fill_row,
    output logic [3:0]  fill_word,
    output logic [63:0] fill_data,
    output logic        slice_start,
    output logic        slice_plane,
    output logic        slice_done,

    output logic        cfg_we,
    output logic [7:0]  cfg_addr,
    output logic [31:0] cfg_data,
    output logic        cfg_commit,
    output logic        cfg_abort
);

    typedef enum logic [1:0] {
        IDLE,
        SLICE,
        CONFIG,
        DROP
    } mode_t;

    // Beat register at the pins
    logic        beat_valid;
    logic [63:0] beat_data;
    logic [2:0]  beat_user;
    logic        beat_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= s_axis_tvalid && s_axis_tready;
        end
    end

    always_ff @(posedge clk) begin
        beat_data <= s_axis_tdata;
        beat_user <= s_axis_tuser;
        beat_last <= s_axis_tlast;
    end

    // Framing state
    mode_t       mode;
    logic [10:0] count;
    logic        plane;
    logic        final_next;

    wire is_config = beat_user[2];
    wire line_start = beat_user[1];
    wire line_boundary = (count[3:0] == 4'd0);
    wire data_ok = !is_config && (line_start == line_boundary) && (beat_user[0] == plane);

    mode_t mode_next;
    logic  write_beat;
    logic  start_beat;
    logic  done_beat;
    logic  config_beat;
    logic  commit_beat;
    logic  abort_packet;

    always_comb begin
        mode_next = mode;
        write_beat = 1'b0;
        start_beat = 1'b0;
        done_beat = 1'b0;
        config_beat = 1'b0;
        commit_beat = 1'b0;
        abort_packet = 1'b0;

        if (beat_valid) begin
            case (mode)
                IDLE: begin
                    if (is_config) begin
                        config_beat = 1'b1;
                        commit_beat = beat_last;
                        mode_next = beat_last ? IDLE : CONFIG;
                    end else if (line_start && !beat_last) begin
                        write_beat = 1'b1;
                        start_beat = 1'b1;
                        mode_next = SLICE;
                    end else begin
                        mode_next = beat_last ? IDLE : DROP;
                    end
                end

                SLICE: begin
                    if (data_ok && (beat_last == final_next)) begin
                        write_beat = 1'b1;
                        done_beat = beat_last;
                        mode_next = beat_last ? IDLE : SLICE;
                    end else begin
                        mode_next = beat_last ? IDLE : DROP;
                    end
                end

                CONFIG: begin
                    if (is_config) begin
                        config_beat = 1'b1;
                        commit_beat = beat_last;
                        mode_next = beat_last ? IDLE : CONFIG;
                    end else begin
                        abort_packet = 1'b1;
                        mode_next = beat_last ? IDLE : DROP;
                    end
                end

                default: begin
                    mode_next = beat_last ? IDLE : DROP;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            mode <= IDLE;
            count <= '0;
            plane <= 1'b0;
            final_next <= 1'b0;
        end else begin
            mode <= mode_next;
            if (start_beat) begin
                count <= 11'd1;
                plane <= beat_user[0];
                final_next <= 1'b0;
            end else if (write_beat) begin
                count <= count + 11'd1;
                final_next <= (count == 11'd2046);
            end
        end
    end

    // Unit outputs
    always_ff @(posedge clk) begin
        if (rst) begin
            fill_we <= 1'b0;
            slice_start <= 1'b0;
            slice_done <= 1'b0;
            cfg_we <= 1'b0;
            cfg_commit <= 1'b0;
            cfg_abort <= 1'b0;
        end else begin
            fill_we <= write_beat;
            slice_start <= start_beat;
            slice_done <= done_beat;
            cfg_we <= config_beat;
            cfg_commit <= commit_beat;
            cfg_abort <= abort_packet;
        end
    end

    always_ff @(posedge clk) begin
        fill_row <= start_beat ? 7'd0 : count[10:4];
        fill_word <= start_beat ? 4'd0 : count[3:0];
        fill_data <= beat_data;
        slice_plane <= beat_user[0];
        cfg_addr <= beat_data[7:0];
        cfg_data <= beat_data[63:32];
    end

    // Ready
    // tready must fall at the edge that takes the last beat of a good slice,
    // before that beat has reached the framing check. So the pins are decoded
    // here for that one beat, against state that says the next data beat is
    // the 2,048th, counting the beat still in the pin register. The hold lasts
    // until the scheduler has seen the slice done.
    logic hold;

    wire final_armed = (mode == SLICE)
                       && (beat_valid ? ((count == 11'd2046) && data_ok && !beat_last) : final_next);
    wire final_taken = s_axis_tvalid && s_axis_tready && s_axis_tlast
                       && !s_axis_tuser[2] && !s_axis_tuser[1] && (s_axis_tuser[0] == plane);
    wire hold_next = (hold || (final_armed && final_taken)) && fill_free;

    always_ff @(posedge clk) begin
        if (rst) begin
            hold <= 1'b0;
            s_axis_tready <= 1'b0;
        end else begin
            hold <= hold_next;
            s_axis_tready <= fill_free && !hold_next;
        end
    end

endmodule
