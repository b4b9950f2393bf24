// ============================================================================
// sync_reset.v
// Reset synchronizer, synchronous assert and release
// ============================================================================

module sync_reset (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg meta;
    reg sync;

    // No asynchronous clear: the reset reaches this domain only through
    // the two flops, so it asserts and releases at a clock edge.
    always @(posedge clk) begin
        meta <= rst_n_in;
        sync <= meta;
    end

    // In test mode the reset follows its port, so scan controls it directly.
    assign rst_n_out = test_mode ? rst_n_in : sync;

endmodule
