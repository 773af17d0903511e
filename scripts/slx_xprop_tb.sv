// Four-state run from an unknown start: no control output may be X or Z after reset
`timescale 1ns/1ps

module slx_xprop_tb;

    localparam real RESET_NS = 64.0;
    localparam int IDLE_CYCLES = 400;
    localparam int BURST_BEATS = 256;
    localparam int TAIL_CYCLES = 300;
    localparam int REPORTED = 10;

    logic        clk_core = 1'b0;
    logic        clk_disp = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_disp_n = 1'b0;
    logic [63:0] s_axis_tdata = '0;
    logic [2:0]  s_axis_tuser = '0;
    logic        s_axis_tlast = 1'b0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic [63:0] pose_data;
    logic        pose_valid;
    logic        pose_ready = 1'b1;
    logic [63:0] m_axis_tdata;
    logic [1:0]  m_axis_tuser;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b1;
    logic [15:0] scan_out;

    slx_top dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .pose_data     (pose_data),
        .pose_valid    (pose_valid),
        .pose_ready    (pose_ready),
        .clk_disp      (clk_disp),
        .rst_disp_n    (rst_disp_n),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // Clocks
    // clk_disp starts a quarter period late, so the two clocks drift apart
    // as they would between asynchronous sources.
    always #0.5 clk_core = ~clk_core;

    initial begin
        #0.3;
        forever #1.25 clk_disp = ~clk_disp;
    end

    // Monitors
    // Outputs are sampled at the falling edge of their clock, half a period
    // after they change.
    bit checking = 1'b0;
    int core_samples = 0;
    int disp_samples = 0;
    int failures = 0;

    task automatic report(string name, string value);
        failures++;
        if (failures <= REPORTED) begin
            $display("xprop: FAIL %s is %b at %0.1f ns", name, value, $realtime);
        end
    endtask

    always @(negedge clk_core) begin
        if (checking) begin
            core_samples++;
            if ($isunknown(s_axis_tready)) report("s_axis_tready", $sformatf("%b", s_axis_tready));
            if ($isunknown(pose_valid)) report("pose_valid", $sformatf("%b", pose_valid));
            if ($isunknown(scan_out[14:0])) report("scan_out[14:0]", $sformatf("%b", scan_out[14:0]));
        end
    end

    always @(negedge clk_disp) begin
        if (checking) begin
            disp_samples++;
            if ($isunknown(m_axis_tvalid)) report("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
            if ($isunknown(m_axis_tlast)) report("m_axis_tlast", $sformatf("%b", m_axis_tlast));
            if ($isunknown(m_axis_tuser)) report("m_axis_tuser", $sformatf("%b", m_axis_tuser));
            if ($isunknown(scan_out[15])) report("scan_out[15]", $sformatf("%b", scan_out[15]));
        end
    end

    // Traffic
    // The first lines of a plane 0 slice, with gaps in tvalid and random
    // back-pressure on both outputs. A beat is taken at the rising edge when
    // tready is high just before it. The burst gives up after four cycles a
    // beat, so an unknown tready ends the run.
    int taken = 0;

    task automatic burst(int beats);
        bit presenting;
        presenting = 1'b0;
        for (int cycle = 0; cycle < 4 * beats && taken < beats; cycle++) begin
            @(negedge clk_core);
            pose_ready = $urandom_range(3) != 0;
            if (!presenting && $urandom_range(3) != 0) begin
                s_axis_tdata = {$urandom, $urandom};
                s_axis_tuser = {1'b0, taken % 16 == 0, 1'b0};
                s_axis_tlast = 1'b0;
                s_axis_tvalid = 1'b1;
                presenting = 1'b1;
            end
            #0.4;
            if (presenting && s_axis_tready === 1'b1) begin
                taken++;
                presenting = 1'b0;
            end
        end
        @(negedge clk_core);
        s_axis_tvalid = 1'b0;
        pose_ready = 1'b1;
    endtask

    always @(negedge clk_disp) begin
        if (s_axis_tvalid) begin
            m_axis_tready <= $urandom_range(3) != 0;
        end else begin
            m_axis_tready <= 1'b1;
        end
    end

    // Sequence
    // The design's assertions are held off until the reset is released,
    // because their disable condition is itself unknown for the first edges
    // of an unknown start.
    initial begin
        $assertoff;
        #(RESET_NS);
        rst_core_n = 1'b1;
        rst_disp_n = 1'b1;
        checking = 1'b1;
        $asserton;

        repeat (IDLE_CYCLES) @(posedge clk_core);
        burst(BURST_BEATS);
        repeat (TAIL_CYCLES) @(posedge clk_core);

        checking = 1'b0;
        if (failures != 0) begin
            $error("xprop: %0d unknown samples of control outputs after reset", failures);
            $finish;
        end
        if (taken < BURST_BEATS) begin
            $error("xprop: only %0d of %0d beats taken", taken, BURST_BEATS);
            $finish;
        end
        $display("xprop: passed, %0d clk_core and %0d clk_disp samples of every control output known, %0d beats taken by %0.0f ns",
                 core_samples, disp_samples, taken, $realtime);
        $finish;
    end

endmodule
