// ============================================================================
// mer_rebuild.v
// One rebuilt sample component, summed over paths
// ============================================================================

module mer_rebuild (
    input  wire               clk,
    input  wire               enable,
    input  wire               clear,
    input  wire signed [15:0] amplitude,
    input  wire signed [15:0] reference,
    output reg  signed [15:0] sample
);

    // The 16x16 product is kept as two 16x8 halves, each summed on its own,
    // so that no cycle holds more than a 16x8 multiply and a 28-bit add. The
    // halves are joined once per sample. Both sums are cleared by the first
    // path of a sample before they are read.
    reg  signed [27:0] sum_low;
    reg  signed [27:0] sum_high;

    wire signed [23:0] product_low  = amplitude * $signed({1'b0, reference[7:0]});
    wire signed [23:0] product_high = amplitude * $signed(reference[15:8]);

    always @(posedge clk) begin
        if (enable) begin
            sum_low  <= (clear ? 28'sd0 : sum_low)  + {{4{product_low[23]}}, product_low};
            sum_high <= (clear ? 28'sd0 : sum_high) + {{4{product_high[23]}}, product_high};
        end
    end

    // ========================================================================
    // Scale and saturate
    // ========================================================================

    // total >>> 8 = sum_high + (sum_low >>> 8), and bits 27:7 of that are
    // total >>> 15
    wire signed [27:0] total_shifted = sum_high + (sum_low >>> 8);
    wire signed [20:0] scaled        = total_shifted[27:7];
    wire               overflow      = (scaled[20:15] != {6{scaled[15]}});

    always @(*) begin
        if (!overflow)
            sample = scaled[15:0];
        else if (scaled[20])
            sample = 16'sh8000;
        else
            sample = 16'sh7FFF;
    end

endmodule
