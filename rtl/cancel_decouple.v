// ============================================================================
// cancel_decouple.v
// Image decoupling of one lag pair per cycle
// ============================================================================

module cancel_decouple (
    input  wire         clk,
    input  wire [383:0] rdata,
    input  wire [2:0]   lower_bank,
    input  wire         capture,
    output reg  [47:0]  lower_word,
    output wire [24:0]  lower_i,
    output wire [24:0]  lower_q,
    output wire [24:0]  upper_i,
    output wire [24:0]  upper_q
);

    // The result is returned negated, -sat24((4997 * own - 2122 * partner)
    // >>> 12), because the lanes subtract it from a masked bank value. The
    // floor of the negated sum comes from the +4095, and the clip bounds
    // move to -(2^23 - 1) and 2^23.
    function [24:0] negated;
        input [23:0] own;
        input [23:0] partner;
        reg signed [37:0] sum;
        reg signed [37:0] scaled;
        begin
            sum    = 38'sd2122 * $signed(partner) - 38'sd4997 * $signed(own) + 38'sd4095;
            scaled = sum >>> 12;
            if (scaled > 38'sd8388608)
                negated = 25'h0800000;
            else if (scaled < -38'sd8388607)
                negated = 25'h1800001;
            else
                negated = scaled[24:0];
        end
    endfunction

    // ========================================================================
    // Pair capture
    // ========================================================================

    // The partner of the lower lag L is L + 1022, two banks below.
    wire [2:0]  upper_bank;
    reg  [47:0] upper_word;

    assign upper_bank = lower_bank - 3'd2;

    always @(posedge clk) begin
        if (capture) begin
            lower_word <= rdata[48 * lower_bank +: 48];
            upper_word <= rdata[48 * upper_bank +: 48];
        end
    end

    // ========================================================================
    // Constant products
    // ========================================================================

    assign lower_i = negated(lower_word[47:24], upper_word[47:24]);
    assign lower_q = negated(lower_word[23:0], upper_word[23:0]);
    assign upper_i = negated(upper_word[47:24], lower_word[47:24]);
    assign upper_q = negated(upper_word[23:0], lower_word[23:0]);

endmodule
