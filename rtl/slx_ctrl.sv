// Scheduler. A complete slice in the fill buffer is swapped into processing as
// soon as the processing buffer is released, which takes the mapper's map_done
// and an idle tracker. Each unit's clock gate opens for its part of the slice
// and closes a few cycles after the unit goes idle.
module slx_ctrl (
    input  logic       clk,
    input  logic       rst,

    input  logic       slice_done,
    input  logic       trk_busy,
    input  logic       disp_valid,
    input  logic [2:0] disp_index,
    input  logic       map_start,
    input  logic       map_done,
    input  logic       pose_valid,

    output logic       fill_free,
    output logic       fill_buf,
    output logic       proc_buf,
    output logic       swap,
    output logic       trk_start,

    output logic       trk_clk_en,
    output logic       pose_clk_en,
    output logic       map_clk_en
);

    // Cycles a gate stays open after its unit went idle, to let the unit's
    // last pulses and macro requests finish on gated edges
    localparam int TAIL = 8;

    // Buffer ownership
    logic fill_full;
    logic proc_busy;
    logic map_finished;

    wire do_swap = fill_full && !proc_busy;
    wire release_proc = proc_busy && map_finished && !trk_busy;

    always_ff @(posedge clk) begin
        if (rst) begin
            fill_buf <= 1'b0;
            proc_buf <= 1'b1;
            fill_full <= 1'b0;
            fill_free <= 1'b1;
            proc_busy <= 1'b0;
            map_finished <= 1'b0;
            swap <= 1'b0;
            trk_start <= 1'b0;
        end else begin
            swap <= do_swap;
            trk_start <= swap;

            if (do_swap) begin
                fill_buf <= !fill_buf;
                proc_buf <= !proc_buf;
                fill_full <= 1'b0;
                fill_free <= 1'b1;
                proc_busy <= 1'b1;
                map_finished <= 1'b0;
            end else begin
                if (slice_done) begin
                    fill_full <= 1'b1;
                    fill_free <= 1'b0;
                end
                if (release_proc) begin
                    proc_busy <= 1'b0;
                end
                if (map_done) begin
                    map_finished <= 1'b1;
                end
            end
        end
    end

    // Tracker gate
    // Open from the swap until trk_busy has been seen high and then low for
    // the tail.
    logic       trk_run;
    logic       trk_seen_busy;
    logic [3:0] trk_idle;

    always_ff @(posedge clk) begin
        if (rst) begin
            trk_run <= 1'b0;
            trk_seen_busy <= 1'b0;
            trk_idle <= '0;
        end else if (do_swap) begin
            trk_run <= 1'b1;
            trk_seen_busy <= 1'b0;
            trk_idle <= '0;
        end else if (trk_busy) begin
            trk_seen_busy <= 1'b1;
            trk_idle <= '0;
        end else if (trk_run && trk_seen_busy) begin
            trk_idle <= trk_idle + 4'd1;
            if (trk_idle == 4'(TAIL - 1)) begin
                trk_run <= 1'b0;
            end
        end
    end

    // Pose gate
    // Open from the swap until the tail after map_start, and while a pose
    // record waits for the controller.
    logic       pose_run;
    logic       pose_seen_start;
    logic [3:0] pose_idle;

    always_ff @(posedge clk) begin
        if (rst) begin
            pose_run <= 1'b0;
            pose_seen_start <= 1'b0;
            pose_idle <= '0;
        end else if (do_swap) begin
            pose_run <= 1'b1;
            pose_seen_start <= 1'b0;
            pose_idle <= '0;
        end else if (map_start) begin
            pose_seen_start <= 1'b1;
            pose_idle <= '0;
        end else if (pose_run && pose_seen_start) begin
            pose_idle <= pose_idle + 4'd1;
            if (pose_idle == 4'(TAIL - 1)) begin
                pose_run <= 1'b0;
            end
        end
    end

    // Mapper gate
    // Opens with the last template's displacement, which comes before
    // map_start because the pose needs it, and closes after the tail of
    // map_done.
    logic       map_run;
    logic       map_seen_done;
    logic [3:0] map_idle;

    always_ff @(posedge clk) begin
        if (rst) begin
            map_run <= 1'b0;
            map_seen_done <= 1'b0;
            map_idle <= '0;
        end else if (disp_valid && (disp_index == 3'd7)) begin
            map_run <= 1'b1;
            map_seen_done <= 1'b0;
            map_idle <= '0;
        end else if (map_done) begin
            map_seen_done <= 1'b1;
            map_idle <= '0;
        end else if (map_run && map_seen_done) begin
            map_idle <= map_idle + 4'd1;
            if (map_idle == 4'(TAIL - 1)) begin
                map_run <= 1'b0;
            end
        end
    end

    // Every gate is open during reset, so that gated flops are cleared too
    assign trk_clk_en = rst | trk_run;
    assign pose_clk_en = rst | pose_run | pose_valid;
    assign map_clk_en = rst | map_run;

endmodule
