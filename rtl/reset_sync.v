// ============================================================================
// reset_sync.v
// Reset synchronizer, asynchronous assert and synchronous release
// ============================================================================

module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg meta;
    reg sync;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            meta <= 1'b0;
            sync <= 1'b0;
        end else begin
            meta <= 1'b1;
            sync <= meta;
        end
    end

    // In test mode the reset follows its port, so scan controls it directly.
    assign rst_n_out = test_mode ? rst_n_in : sync;

endmodule
