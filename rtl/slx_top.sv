// Sedge-SLX slice extractor
module slx_top #(
    parameter int LANES = 64
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic [63:0] s_axis_tdata,
    input  logic [2:0]  s_axis_tuser,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    output logic [63:0] pose_data,
    output logic        pose_valid,
    input  logic        pose_ready,
    input  logic        clk_disp,
    input  logic        rst_disp_n,
    output logic [63:0] m_axis_tdata,
    output logic [1:0]  m_axis_tuser,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    input  logic        test_mode,
    // The scan chains are stitched by the layout flow, which connects
    // scan_en and scan_in and drives scan_out
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0] scan_out
);

    assign scan_out = '0;

    // Resets
    logic rst;
    logic rst_disp;
    logic core_released;
    logic disp_released;

    slx_reset_sync u_rst_core (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .test_mode (test_mode),
        .rst       (rst),
        .released  (core_released)
    );

    slx_reset_sync u_rst_disp (
        .clk       (clk_disp),
        .rst_n     (rst_disp_n),
        .test_mode (test_mode),
        .rst       (rst_disp),
        .released  (disp_released)
    );

    // Handshake outputs
    // Each is gated beside its pin with its domain's synchronized reset, so
    // that no transfer completes into logic that is being cleared.
    logic in_tready;
    logic pose_valid_reg;
    logic out_tvalid;

    assign s_axis_tready = in_tready & core_released;
    assign pose_valid = pose_valid_reg & core_released;
    assign m_axis_tvalid = out_tvalid & disp_released;

    // Unit signals
    logic         fill_we;
    logic [6:0]   fill_row;
    logic [3:0]   fill_word;
    logic [63:0]  fill_data;
    logic         slice_start;
    logic         slice_plane;
    logic         slice_done;
    logic         cfg_we;
    logic [7:0]   cfg_addr;
    logic [31:0]  cfg_data;
    logic         cfg_commit;
    logic         cfg_abort;

    logic         fill_free;
    logic         fill_buf;
    logic         proc_buf;
    logic         swap;
    logic         trk_start;
    logic         trk_clk_en;
    logic         pose_clk_en;
    logic         map_clk_en;

    logic         act_plane;
    logic [111:0] act_pos;
    logic         act_new_pos;
    logic [8:0]   act_gain;
    logic [6:0]   act_grid_x;
    logic [6:0]   act_grid_y;
    logic [3:0]   act_width;
    logic [6:0]   act_height;

    logic         trk_pos_valid;
    logic [111:0] trk_pos;
    logic         trk_first;
    logic         disp_valid;
    logic [2:0]   disp_index;
    logic [7:0]   disp_x;
    logic [7:0]   disp_y;
    logic         trk_last_min;
    logic         recut_reads_done;
    logic         trk_busy;
    logic [7:0]   trk_bank_en;
    logic [63:0]  trk_bank_addr;
    logic [3:0]   tm_en;
    logic [3:0]   tm_we;
    logic [27:0]  tm_addr;
    logic [255:0] tm_wdata;
    logic [255:0] tm_rdata;
    logic [511:0] fb_rdata;

    logic         map_start;
    logic [17:0]  map_cos;
    logic [17:0]  map_sin;
    logic [17:0]  map_tx;
    logic [17:0]  map_ty;
    logic [7:0]   map_bank_en;
    logic [63:0]  map_bank_addr;
    logic         ff_wr_valid;
    logic [64:0]  ff_wr_data;
    logic         ff_wr_ready;
    logic         map_done;
    logic         map_issue;

    // Clock gates
    logic trk_clk;
    logic pose_clk;
    logic map_clk;

    slx_clock_gate u_trk_gate (
        .clk       (clk_core),
        .enable    (trk_clk_en),
        .test_mode (test_mode),
        .gated_clk (trk_clk)
    );

    slx_clock_gate u_pose_gate (
        .clk       (clk_core),
        .enable    (pose_clk_en),
        .test_mode (test_mode),
        .gated_clk (pose_clk)
    );

    slx_clock_gate u_map_gate (
        .clk       (clk_core),
        .enable    (map_clk_en),
        .test_mode (test_mode),
        .gated_clk (map_clk)
    );

    // Input, configuration and scheduling
    slx_in u_in (
        .clk           (clk_core),
        .rst           (rst),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (in_tready),
        .fill_free     (fill_free),
        .fill_we       (fill_we),
        .fill_row      (fill_row),
        .fill_word     (fill_word),
        .fill_data     (fill_data),
        .slice_start   (slice_start),
        .slice_plane   (slice_plane),
        .slice_done    (slice_done),
        .cfg_we        (cfg_we),
        .cfg_addr      (cfg_addr),
        .cfg_data      (cfg_data),
        .cfg_commit    (cfg_commit),
        .cfg_abort     (cfg_abort)
    );

    slx_cfg u_cfg (
        .clk         (clk_core),
        .rst         (rst),
        .cfg_we      (cfg_we),
        .cfg_addr    (cfg_addr),
        .cfg_data    (cfg_data),
        .cfg_commit  (cfg_commit),
        .cfg_abort   (cfg_abort),
        .slice_start (slice_start),
        .slice_plane (slice_plane),
        .swap        (swap),
        .act_plane   (act_plane),
        .act_pos     (act_pos),
        .act_new_pos (act_new_pos),
        .act_gain    (act_gain),
        .act_grid_x  (act_grid_x),
        .act_grid_y  (act_grid_y),
        .act_width   (act_width),
        .act_height  (act_height)
    );

    slx_ctrl u_ctrl (
        .clk         (clk_core),
        .rst         (rst),
        .slice_done  (slice_done),
        .trk_busy    (trk_busy),
        .disp_valid  (disp_valid),
        .disp_index  (disp_index),
        .map_start   (map_start),
        .map_done    (map_done),
        .pose_valid  (pose_valid_reg),
        .fill_free   (fill_free),
        .fill_buf    (fill_buf),
        .proc_buf    (proc_buf),
        .swap        (swap),
        .trk_start   (trk_start),
        .trk_clk_en  (trk_clk_en),
        .pose_clk_en (pose_clk_en),
        .map_clk_en  (map_clk_en)
    );

    // Slice buffers
    slx_fb u_fb (
        .clk           (clk_core),
        .rst           (rst),
        .fill_buf      (fill_buf),
        .proc_buf      (proc_buf),
        .fill_we       (fill_we),
        .fill_row      (fill_row),
        .fill_word     (fill_word),
        .fill_data     (fill_data),
        .trk_bank_en   (trk_bank_en),
        .trk_bank_addr (trk_bank_addr),
        .map_bank_en   (map_bank_en),
        .map_bank_addr (map_bank_addr),
        .fb_rdata      (fb_rdata)
    );

    // Tracker and template memory
    slx_trk #(
        .LANES (LANES)
    ) u_trk (
        .clk              (trk_clk),
        .rst              (rst),
        .trk_start        (trk_start),
        .act_plane        (act_plane),
        .act_pos          (act_pos),
        .act_new_pos      (act_new_pos),
        .trk_pos_valid    (trk_pos_valid),
        .trk_pos          (trk_pos),
        .trk_first        (trk_first),
        .disp_valid       (disp_valid),
        .disp_index       (disp_index),
        .disp_x           (disp_x),
        .disp_y           (disp_y),
        .trk_last_min     (trk_last_min),
        .recut_reads_done (recut_reads_done),
        .map_issue        (map_issue),
        .trk_busy         (trk_busy),
        .trk_bank_en      (trk_bank_en),
        .trk_bank_addr    (trk_bank_addr),
        .fb_rdata         (fb_rdata),
        .tm_en            (tm_en),
        .tm_we            (tm_we),
        .tm_addr          (tm_addr),
        .tm_wdata         (tm_wdata),
        .tm_rdata         (tm_rdata)
    );

    slx_tmem u_tmem (
        .clk      (trk_clk),
        .rst      (rst),
        .tm_en    (tm_en),
        .tm_we    (tm_we),
        .tm_addr  (tm_addr),
        .tm_wdata (tm_wdata),
        .tm_rdata (tm_rdata)
    );

    // Pose filter
    slx_pose u_pose (
        .clk           (pose_clk),
        .rst           (rst),
        .trk_start     (trk_start),
        .act_plane     (act_plane),
        .act_gain      (act_gain),
        .trk_pos_valid (trk_pos_valid),
        .trk_pos       (trk_pos),
        .trk_first     (trk_first),
        .disp_valid    (disp_valid),
        .disp_index    (disp_index),
        .disp_x        (disp_x),
        .disp_y        (disp_y),
        .pose_ready    (pose_ready),
        .map_start     (map_start),
        .map_cos       (map_cos),
        .map_sin       (map_sin),
        .map_tx        (map_tx),
        .map_ty        (map_ty),
        .pose_data     (pose_data),
        .pose_valid    (pose_valid_reg)
    );

    // Mapper
    slx_map u_map (
        .clk              (map_clk),
        .rst              (rst),
        .map_start        (map_start),
        .map_cos          (map_cos),
        .map_sin          (map_sin),
        .map_tx           (map_tx),
        .map_ty           (map_ty),
        .act_plane        (act_plane),
        .act_grid_x       (act_grid_x),
        .act_grid_y       (act_grid_y),
        .act_width        (act_width),
        .act_height       (act_height),
        .recut_reads_done (recut_reads_done),
        .fb_rdata         (fb_rdata),
        .ff_wr_ready      (ff_wr_ready),
        .map_bank_en      (map_bank_en),
        .map_bank_addr    (map_bank_addr),
        .ff_wr_valid      (ff_wr_valid),
        .ff_wr_data       (ff_wr_data),
        .map_issue        (map_issue),
        .map_done         (map_done)
    );

    // Output
    slx_out u_out (
        .clk_core      (clk_core),
        .clk_disp      (clk_disp),
        .rst_core_n    (rst_core_n),
        .rst_disp_n    (rst_disp_n),
        .rst_disp      (rst_disp),
        .test_mode     (test_mode),
        .ff_wr_valid   (ff_wr_valid),
        .ff_wr_data    (ff_wr_data),
        .ff_wr_ready   (ff_wr_ready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (out_tvalid),
        .m_axis_tready (m_axis_tready)
    );

    // Pose loop
    // From the edge that registers the last minimum to the macro capture of
    // the mapper's first read address at most 20 cycles, so the first map
    // request is registered at most 19 cycles after trk_last_min. The counter
    // serves only the assertion and is removed by synthesis.
    logic       loop_open;
    logic [4:0] loop_cycles;

    always_ff @(posedge clk_core) begin
        if (rst) begin
            loop_open <= 1'b0;
            loop_cycles <= '0;
        end else if (trk_last_min) begin
            loop_open <= 1'b1;
            loop_cycles <= '0;
        end else if (loop_open) begin
            loop_open <= (map_bank_en == 8'h00);
            loop_cycles <= loop_cycles + 5'd1;
        end
    end

    assert property (@(posedge clk_core) disable iff (rst) !loop_open || (map_bank_en != 8'h00) || (loop_cycles < 5'd18))
        else $error("pose loop longer than 20 cycles");

endmodule
