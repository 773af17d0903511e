// Output side: the asynchronous FIFO into clk_disp and the AXI4-Stream master.
// The mapper writes a descriptor (bit 64 set) ahead of each slice's pixel words,
// and the framer loads its line and beat counters from it. The FIFO has a reset
// of its own, requested while either reset pin is low, and each side clears its
// pointer only after it has seen the other side stop.
module slx_out (
    input  logic        clk_core,
    input  logic        clk_disp,
    input  logic        rst_core_n,
    input  logic        rst_disp_n,
    input  logic        rst_disp,
    input  logic        test_mode,

    input  logic        ff_wr_valid,
    input  logic [64:0] ff_wr_data,
    output logic        ff_wr_ready,

    output logic [63:0] m_axis_tdata,
    output logic [1:0]  m_axis_tuser,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready
);

    // FIFO reset, brought into each side beside the FIFO
    wire fifo_rst_n = rst_core_n & rst_disp_n;
    logic wr_rst;
    logic rd_rst;
    logic wr_released;
    logic rd_released;

    slx_reset_sync u_wr_rst_sync (
        .clk       (clk_core),
        .rst_n     (fifo_rst_n),
        .test_mode (test_mode),
        .rst       (wr_rst),
        .released  (wr_released)
    );

    slx_reset_sync u_rd_rst_sync (
        .clk       (clk_disp),
        .rst_n     (fifo_rst_n),
        .test_mode (test_mode),
        .rst       (rd_rst),
        .released  (rd_released)
    );

    // Crossings
    logic [4:0] wr_gray;
    logic [4:0] rd_gray;
    logic       wr_halted;
    logic       rd_halted;
    logic [4:0] wr_gray_disp;
    logic [4:0] rd_gray_core;
    logic       wr_halted_disp;
    logic       rd_halted_core;

    slx_sync #(.WIDTH(5)) u_wr_gray_sync (
        .clk (clk_disp),
        .d   (wr_gray),
        .q   (wr_gray_disp)
    );

    slx_sync #(.WIDTH(5)) u_rd_gray_sync (
        .clk (clk_core),
        .d   (rd_gray),
        .q   (rd_gray_core)
    );

    slx_sync #(.WIDTH(1)) u_wr_halted_sync (
        .clk (clk_disp),
        .d   (wr_halted),
        .q   (wr_halted_disp)
    );

    slx_sync #(.WIDTH(1)) u_rd_halted_sync (
        .clk (clk_core),
        .d   (rd_halted),
        .q   (rd_halted_core)
    );

    function automatic logic [4:0] to_gray(logic [4:0] value);
        return value ^ (value >> 1);
    endfunction

    // Storage, written in clk_core and read in clk_disp only below the
    // synchronized write pointer
    logic [64:0] storage [16];

    // Write side
    // After a FIFO reset every word is dropped until the next descriptor, so
    // the output never starts in the middle of a slice.
    logic [4:0] wr_bin;
    logic [4:0] rd_bin_core;
    logic       wr_drop;

    wire push = ff_wr_valid && ff_wr_ready && !wr_rst && (!wr_drop || ff_wr_data[64]);
    wire [4:0] wr_bin_next = wr_bin + {4'd0, push};
    wire wr_full_next = ((wr_bin_next - rd_bin_core) == 5'd16);
    wire wr_drop_next = wr_rst || (wr_drop && !push);

    always_ff @(posedge clk_core) begin
        wr_halted <= !wr_released;
        rd_bin_core <= rd_gray_core ^ (rd_gray_core >> 1) ^ (rd_gray_core >> 2) ^ (rd_gray_core >> 3) ^ (rd_gray_core >> 4);
    end

    always_ff @(posedge clk_core) begin
        if (wr_rst && rd_halted_core) begin
            wr_bin <= '0;
            wr_gray <= '0;
        end else begin
            wr_bin <= wr_bin_next;
            wr_gray <= to_gray(wr_bin_next);
        end
    end

    always_ff @(posedge clk_core) begin
        wr_drop <= wr_drop_next;
        ff_wr_ready <= wr_drop_next || !wr_full_next;
    end

    always_ff @(posedge clk_core) begin
        if (push) begin
            storage[wr_bin[3:0]] <= ff_wr_data;
        end
    end

    // Read side
    logic [4:0] rd_bin;

    wire [64:0] head = storage[rd_bin[3:0]];
    wire        available = (rd_gray != wr_gray_disp) && !rd_rst;

    always_ff @(posedge clk_disp) begin
        rd_halted <= !rd_released;
    end

    // Framer
    // in_slice is set by a descriptor and started by the slice's first beat.
    // A FIFO reset that finds a started slice sets flush, and the framer then
    // sends zero beats up to its tlast. Flush beats begin a cycle after the
    // request, so that a display reset arriving one cycle behind it clears
    // the framer before any zero beat is offered.
    logic       in_slice;
    logic       started;
    logic       flush;
    logic       plane;
    logic [3:0] width;
    logic [6:0] height;
    logic [3:0] beat;
    logic [6:0] line;

    wire take = !m_axis_tvalid || m_axis_tready;
    wire beat_last = (beat == width);
    wire slice_last = beat_last && (line == height);
    wire send_pixel = in_slice && !flush && take && available;
    wire send_zero = in_slice && flush && take;
    wire send = send_pixel || send_zero;
    wire load_descriptor = !in_slice && available;
    wire pop = send_pixel || load_descriptor;

    always_ff @(posedge clk_disp) begin
        if (rd_rst && wr_halted_disp) begin
            rd_bin <= '0;
            rd_gray <= '0;
        end else if (pop) begin
            rd_bin <= rd_bin + 5'd1;
            rd_gray <= to_gray(rd_bin + 5'd1);
        end
    end

    always_ff @(posedge clk_disp) begin
        if (rst_disp) begin
            in_slice <= 1'b0;
            started <= 1'b0;
            flush <= 1'b0;
            beat <= '0;
            line <= '0;
        end else if (send) begin
            started <= !slice_last;
            in_slice <= !slice_last;
            flush <= flush && !slice_last;
            beat <= beat_last ? 4'd0 : beat + 4'd1;
            line <= beat_last ? line + 7'd1 : line;
        end else if (rd_rst && in_slice) begin
            in_slice <= started;
            flush <= started;
        end else if (load_descriptor && head[64]) begin
            in_slice <= 1'b1;
            beat <= '0;
            line <= '0;
        end
    end

    always_ff @(posedge clk_disp) begin
        if (load_descriptor) begin
            width <= head[3:0];
            height <= head[10:4];
            plane <= head[11];
        end
    end

    // Output register
    always_ff @(posedge clk_disp) begin
        if (rst_disp) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tuser <= '0;
            m_axis_tlast <= 1'b0;
        end else begin
            if (take) begin
                m_axis_tvalid <= send;
            end
            if (send) begin
                m_axis_tuser <= {plane, beat == 4'd0};
                m_axis_tlast <= slice_last;
            end
        end
    end

    always_ff @(posedge clk_disp) begin
        if (send) begin
            m_axis_tdata <= flush ? 64'd0 : head[63:0];
        end
    end

endmodule
