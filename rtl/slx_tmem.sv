// Template memory: two macros per plane and their registered read data
module slx_tmem (
    input  logic          clk,
    input  logic          rst,
    input  logic [3:0]    tm_en,
    input  logic [3:0]    tm_we,
    input  logic [27:0]   tm_addr,
    input  logic [255:0]  tm_wdata,
    output logic [255:0]  tm_rdata
);

    // Macros, index 2p + (k % 2)
    logic [255:0] raw_rdata;

    slx_sram_tmpl u_tm_p0_m0 (
        .clk   (clk),
        .en    (tm_en[0]),
        .we    (tm_we[0]),
        .addr  (tm_addr[6:0]),
        .wdata (tm_wdata[63:0]),
        .rdata (raw_rdata[63:0])
    );

    slx_sram_tmpl u_tm_p0_m1 (
        .clk   (clk),
        .en    (tm_en[1]),
        .we    (tm_we[1]),
        .addr  (tm_addr[13:7]),
        .wdata (tm_wdata[127:64]),
        .rdata (raw_rdata[127:64])
    );

    slx_sram_tmpl u_tm_p1_m0 (
        .clk   (clk),
        .en    (tm_en[2]),
        .we    (tm_we[2]),
        .addr  (tm_addr[20:14]),
        .wdata (tm_wdata[191:128]),
        .rdata (raw_rdata[191:128])
    );

    slx_sram_tmpl u_tm_p1_m1 (
        .clk   (clk),
        .en    (tm_en[3]),
        .we    (tm_we[3]),
        .addr  (tm_addr[27:21]),
        .wdata (tm_wdata[255:192]),
        .rdata (raw_rdata[255:192])
    );

    // Read data register
    // It loads only after a read, so a macro that was written or idle keeps
    // its last read word on tm_rdata.
    logic [3:0] read_pending;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pending <= 4'b0000;
        end else begin
            read_pending <= tm_en & ~tm_we;
        end
    end

    always_ff @(posedge clk) begin
        for (int m = 0; m < 4; m++) begin
            if (read_pending[m]) begin
                tm_rdata[64*m +: 64] <= raw_rdata[64*m +: 64];
            end
        end
    end

endmodule
