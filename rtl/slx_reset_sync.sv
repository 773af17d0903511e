// Reset synchronizer for assertion and release
module slx_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst,
    output logic released
);

    // Both stages shift in the pin, so assertion and release are both
    // synchronized. They have no reset of their own and stay out of scan.
    logic first;
    logic second;

    always_ff @(posedge clk) begin
        first <= ~rst_n;
        second <= first;
    end

    // In shift mode the pin asserts the reset at once, so scan can control
    // every reset, and the release still comes from the second stage. An AND
    // and an OR rather than a mux, because synthesis builds a mux with a
    // redundant term through which the pin stays visible with test_mode at 0.
    assign rst = second | (test_mode & ~rst_n);

    // The second stage alone, for the handshake gates beside the pins. It
    // keeps the test mux off those output paths, and the handshakes are
    // not used in shift mode.
    assign released = ~second;

endmodule
