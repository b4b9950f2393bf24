// ============================================================================
// cancel_multiply.v
// Template tap times path amplitude, two stages
// ============================================================================

module cancel_multiply (
    input  wire        clk,
    input  wire [11:0] tap,
    input  wire [15:0] amplitude,
    output wire [24:0] product
);

    // ========================================================================
    // Partial products
    // ========================================================================

    // The amplitude is split into its signed upper byte and unsigned lower
    // byte. The three bits dropped by >>> 3 lie in the lower product alone,
    // so only its bits 19:3 are kept.
    wire signed [19:0] upper_full;
    wire signed [19:0] lower_full;
    wire        [2:0]  unused_fraction;
    reg         [19:0] upper_part;
    reg         [16:0] lower_part;

    assign upper_full = $signed(tap) * $signed(amplitude[15:8]);
    assign lower_full = $signed(tap) * $signed({1'b0, amplitude[7:0]});

    assign unused_fraction = lower_full[2:0];

    always @(posedge clk) begin
        upper_part <= upper_full;
        lower_part <= lower_full[19:3];
    end

    // ========================================================================
    // Sum
    // ========================================================================

    assign product = {upper_part, 5'd0} + {{8{lower_part[16]}}, lower_part};

endmodule
