// Slice buffer bank with its falling-edge input registers
module slx_sram_bank (
    input  logic        clk,
    input  logic        en,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    // The inputs are registered on the falling edge beside the macro pins. That
    // gives the macro's hold half a period of margin without hold buffers.
    logic        en_q;
    logic        we_q;
    logic [7:0]  addr_q;
    logic [63:0] wdata_q;

    always_ff @(negedge clk) begin
        en_q <= en;
        we_q <= we;
        addr_q <= addr;
        wdata_q <= wdata;
    end

    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (en_q),
        .we_in   (we_q),
        .addr_in (addr_q),
        .wd_in   (wdata_q),
        .rd_out  (rdata)
    );

endmodule
