// Slice buffers. We keep two buffers of eight banks: the one being filled takes
// one input beat a cycle, and the one being processed takes the merged tracker
// and mapper requests. Each bank pair's read data goes through the buffer
// select into a register, two cycles after the request.
module slx_fb (
    input  logic         clk,
    input  logic         rst,
    input  logic         fill_buf,
    input  logic         proc_buf,
    input  logic         fill_we,
    input  logic [6:0]   fill_row,
    input  logic [3:0]   fill_word,
    input  logic [63:0]  fill_data,
    input  logic [7:0]   trk_bank_en,
    input  logic [63:0]  trk_bank_addr,
    input  logic [7:0]   map_bank_en,
    input  logic [63:0]  map_bank_addr,
    output logic [511:0] fb_rdata
);

    // Fill write, registered per bank
    // The extra cycle keeps the bank decode off the half-period path into the
    // macro input registers. The target buffer is registered with the write.
    logic [7:0]  fill_en_b0;
    logic [7:0]  fill_en_b1;

    always_ff @(posedge clk) begin
        if (rst) begin
            fill_en_b0 <= '0;
            fill_en_b1 <= '0;
        end else begin
            for (int k = 0; k < 8; k++) begin
                fill_en_b0[k] <= fill_we && !fill_buf && ({fill_row[1:0], fill_word[0]} == 3'(k));
                fill_en_b1[k] <= fill_we && fill_buf && ({fill_row[1:0], fill_word[0]} == 3'(k));
            end
        end
    end

    // One copy of the address and data for each half of each buffer row, so
    // that the half-period path into the macro input registers spans four
    // banks rather than the whole die. A copy loads only for its own buffer.
    logic [7:0]  fill_addr_b0 [2];
    logic [7:0]  fill_addr_b1 [2];
    logic [63:0] fill_wdata_b0 [2];
    logic [63:0] fill_wdata_b1 [2];

    always_ff @(posedge clk) begin
        for (int half = 0; half < 2; half++) begin
            if (fill_we && !fill_buf) begin
                fill_addr_b0[half] <= {fill_row[6:2], fill_word[3:1]};
                fill_wdata_b0[half] <= fill_data;
            end
            if (fill_we && fill_buf) begin
                fill_addr_b1[half] <= {fill_row[6:2], fill_word[3:1]};
                fill_wdata_b1[half] <= fill_data;
            end
        end
    end

    // Read request merge
    logic [7:0]  read_en;
    logic [63:0] read_addr;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            read_en[k] = trk_bank_en[k] | map_bank_en[k];
            read_addr[8*k +: 8] = trk_bank_en[k] ? trk_bank_addr[8*k +: 8] : map_bank_addr[8*k +: 8];
        end
    end

    // Bank inputs per buffer
    logic [7:0]  bank_en_b0;
    logic [7:0]  bank_en_b1;
    logic [63:0] bank_addr_b0;
    logic [63:0] bank_addr_b1;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            bank_en_b0[k] = fill_en_b0[k] | (!proc_buf & read_en[k]);
            bank_en_b1[k] = fill_en_b1[k] | (proc_buf & read_en[k]);
            bank_addr_b0[8*k +: 8] = proc_buf ? fill_addr_b0[k / 4] : read_addr[8*k +: 8];
            bank_addr_b1[8*k +: 8] = proc_buf ? read_addr[8*k +: 8] : fill_addr_b1[k / 4];
        end
    end

    // Banks
    logic [511:0] rdata_b0;
    logic [511:0] rdata_b1;

    slx_sram_bank u_fb_b0_k0 (.clk(clk), .en(bank_en_b0[0]), .we(fill_en_b0[0]), .addr(bank_addr_b0[7:0]),   .wdata(fill_wdata_b0[0]), .rdata(rdata_b0[63:0]));
    slx_sram_bank u_fb_b0_k1 (.clk(clk), .en(bank_en_b0[1]), .we(fill_en_b0[1]), .addr(bank_addr_b0[15:8]),  .wdata(fill_wdata_b0[0]), .rdata(rdata_b0[127:64]));
    slx_sram_bank u_fb_b0_k2 (.clk(clk), .en(bank_en_b0[2]), .we(fill_en_b0[2]), .addr(bank_addr_b0[23:16]), .wdata(fill_wdata_b0[0]), .rdata(rdata_b0[191:128]));
    slx_sram_bank u_fb_b0_k3 (.clk(clk), .en(bank_en_b0[3]), .we(fill_en_b0[3]), .addr(bank_addr_b0[31:24]), .wdata(fill_wdata_b0[0]), .rdata(rdata_b0[255:192]));
    slx_sram_bank u_fb_b0_k4 (.clk(clk), .en(bank_en_b0[4]), .we(fill_en_b0[4]), .addr(bank_addr_b0[39:32]), .wdata(fill_wdata_b0[1]), .rdata(rdata_b0[319:256]));
    slx_sram_bank u_fb_b0_k5 (.clk(clk), .en(bank_en_b0[5]), .we(fill_en_b0[5]), .addr(bank_addr_b0[47:40]), .wdata(fill_wdata_b0[1]), .rdata(rdata_b0[383:320]));
    slx_sram_bank u_fb_b0_k6 (.clk(clk), .en(bank_en_b0[6]), .we(fill_en_b0[6]), .addr(bank_addr_b0[55:48]), .wdata(fill_wdata_b0[1]), .rdata(rdata_b0[447:384]));
    slx_sram_bank u_fb_b0_k7 (.clk(clk), .en(bank_en_b0[7]), .we(fill_en_b0[7]), .addr(bank_addr_b0[63:56]), .wdata(fill_wdata_b0[1]), .rdata(rdata_b0[511:448]));

    slx_sram_bank u_fb_b1_k0 (.clk(clk), .en(bank_en_b1[0]), .we(fill_en_b1[0]), .addr(bank_addr_b1[7:0]),   .wdata(fill_wdata_b1[0]), .rdata(rdata_b1[63:0]));
    slx_sram_bank u_fb_b1_k1 (.clk(clk), .en(bank_en_b1[1]), .we(fill_en_b1[1]), .addr(bank_addr_b1[15:8]),  .wdata(fill_wdata_b1[0]), .rdata(rdata_b1[127:64]));
    slx_sram_bank u_fb_b1_k2 (.clk(clk), .en(bank_en_b1[2]), .we(fill_en_b1[2]), .addr(bank_addr_b1[23:16]), .wdata(fill_wdata_b1[0]), .rdata(rdata_b1[191:128]));
    slx_sram_bank u_fb_b1_k3 (.clk(clk), .en(bank_en_b1[3]), .we(fill_en_b1[3]), .addr(bank_addr_b1[31:24]), .wdata(fill_wdata_b1[0]), .rdata(rdata_b1[255:192]));
    slx_sram_bank u_fb_b1_k4 (.clk(clk), .en(bank_en_b1[4]), .we(fill_en_b1[4]), .addr(bank_addr_b1[39:32]), .wdata(fill_wdata_b1[1]), .rdata(rdata_b1[319:256]));
    slx_sram_bank u_fb_b1_k5 (.clk(clk), .en(bank_en_b1[5]), .we(fill_en_b1[5]), .addr(bank_addr_b1[47:40]), .wdata(fill_wdata_b1[1]), .rdata(rdata_b1[383:320]));
    slx_sram_bank u_fb_b1_k6 (.clk(clk), .en(bank_en_b1[6]), .we(fill_en_b1[6]), .addr(bank_addr_b1[55:48]), .wdata(fill_wdata_b1[1]), .rdata(rdata_b1[447:384]));
    slx_sram_bank u_fb_b1_k7 (.clk(clk), .en(bank_en_b1[7]), .we(fill_en_b1[7]), .addr(bank_addr_b1[63:56]), .wdata(fill_wdata_b1[1]), .rdata(rdata_b1[511:448]));

    // Read data
    // A bank pair's register loads only two cycles after a read of it, so a
    // bank that was not read holds its last word.
    logic [7:0] read_taken;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_taken <= '0;
        end else begin
            read_taken <= read_en;
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            if (read_taken[k]) begin
                fb_rdata[64*k +: 64] <= proc_buf ? rdata_b1[64*k +: 64] : rdata_b0[64*k +: 64];
            end
        end
    end

    // The tracker and the mapper never request a bank in the same cycle
    assert property (@(posedge clk) disable iff (rst) (trk_bank_en & map_bank_en) == 8'h00)
        else $error("tracker and mapper requests meet on banks %b", trk_bank_en & map_bank_en);

endmodule
