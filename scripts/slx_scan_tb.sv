// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module slx_scan_tb;

    localparam int CHAINS = 16;
    localparam int MARGIN = 256;

    logic        clk_core;
    logic        clk_disp;
    logic [15:0] scan_in;
    logic [15:0] scan_out;
    logic [63:0] pose_data;
    logic [63:0] m_axis_tdata;
    logic [1:0]  m_axis_tuser;
    logic        pose_valid;
    logic        s_axis_tready;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;

    // Shift mode with every functional input idle
    slx_top dut (
        .clk_core      (clk_core),
        .rst_core_n    (1'b1),
        .s_axis_tdata  (64'd0),
        .s_axis_tuser  (3'd0),
        .s_axis_tlast  (1'b0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .pose_data     (pose_data),
        .pose_valid    (pose_valid),
        .pose_ready    (1'b1),
        .clk_disp      (clk_disp),
        .rst_disp_n    (1'b1),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Expected length, delay in cycles and inversion of each chain
    int length [CHAINS];
    int delay [CHAINS];
    bit inverted [CHAINS];

    bit sent [CHAINS][$];
    bit seen [CHAINS][$];

    function automatic bit fits(int chain, int shift, bit flip, int first, int last);
        for (int cycle = first; cycle < last; cycle++) begin
            if (seen[chain][cycle] != (sent[chain][cycle - shift] ^ flip)) begin
                return 0;
            end
        end
        return 1;
    endfunction

    initial begin
        string expect_file;
        int handle;
        int cycles;
        int failures;
        bit [31:0] lfsr [CHAINS];

        if (!$value$plusargs("expect=%s", expect_file)) begin
            $fatal(1, "scan: no +expect=FILE");
        end
        handle = $fopen(expect_file, "r");
        if (handle == 0) begin
            $fatal(1, "scan: cannot open %s", expect_file);
        end
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int number;
            int flip;
            if ($fscanf(handle, "%d %d %d %d\n", number, length[chain], delay[chain], flip) != 4 ||
                number != chain) begin
                $fatal(1, "scan: cannot read chain %0d from %s", chain, expect_file);
            end
            inverted[chain] = flip[0];
            if (delay[chain] > cycles) begin
                cycles = delay[chain];
            end
        end
        $fclose(handle);
        cycles += MARGIN;

        // Each chain gets its own pseudo-random pattern, so a chain that ends
        // on the wrong port is caught too.
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
        end

        // Bits are driven 1 ns after the rising edge and sampled 1 ns before
        // the next one, with both clocks in phase at 10 ns.
        clk_core = 1'b0;
        clk_disp = 1'b0;
        scan_in = '0;
        #9;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            clk_core = 1'b1;
            clk_disp = 1'b1;
            #1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                scan_in[chain] = lfsr[chain][0];
                sent[chain].push_back(lfsr[chain][0]);
            end
            #4;
            clk_core = 1'b0;
            clk_disp = 1'b0;
            #4;
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain].push_back(scan_out[chain]);
            end
            #1;
        end

        // Judge each chain, and on a miss look for the delay that fits
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string polarity;
            polarity = inverted[chain] ? "inverted" : "true";
            if (fits(chain, delay[chain], inverted[chain], delay[chain], cycles)) begin
                $display("scan: chain %2d: %4d flops, %4d cycles, %s, %0d bits passed", chain, length[chain],
                         delay[chain], polarity, cycles - delay[chain]);
            end else begin
                string found;
                found = "no delay fits";
                for (int shift = 0; shift < cycles - MARGIN / 2; shift++) begin
                    for (int flip = 0; flip < 2; flip++) begin
                        string sense;
                        sense = flip != 0 ? "inverted" : "true";
                        if (found == "no delay fits" && fits(chain, shift, flip[0], shift, cycles)) begin
                            found = $sformatf("it shifts in %0d cycles, %s", shift, sense);
                        end
                    end
                end
                $display("scan: FAIL chain %2d: %0d flops listed, %0d cycles %s expected, %s", chain,
                         length[chain], delay[chain], polarity, found);
                failures++;
            end
        end

        if (failures != 0) begin
            $fatal(1, "scan: %0d of %0d chains failed", failures, CHAINS);
        end
        $display("scan: all %0d chains passed", CHAINS);
        $finish;
    end

endmodule
