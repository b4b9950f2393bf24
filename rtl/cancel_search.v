// ============================================================================
// cancel_search.v
// Bank magnitudes and eight-way maximum of one address
// ============================================================================

module cancel_search (
    input  wire         clk,
    input  wire [383:0] rdata,
    output reg  [23:0]  word_mag,
    output reg  [2:0]   word_bank
);

    function [23:0] absolute;
        input [23:0] value;
        begin
            absolute = value[23] ? (~value + 24'd1) : value;
        end
    endfunction

    // ========================================================================
    // Magnitude per bank
    // ========================================================================

    // max(|I|, |Q|) + min(|I|, |Q|) / 2 stays below 1.5 * 2^23, so 24 bits
    // hold it without a carry out.
    reg  [23:0] bank_mag [0:7];

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : banks
            wire [23:0] abs_i;
            wire [23:0] abs_q;
            wire        i_larger;
            wire [23:0] larger;
            wire [23:0] smaller;

            assign abs_i    = absolute(rdata[48 * bank + 24 +: 24]);
            assign abs_q    = absolute(rdata[48 * bank +: 24]);
            assign i_larger = abs_i > abs_q;
            assign larger   = i_larger ? abs_i : abs_q;
            assign smaller  = i_larger ? abs_q : abs_i;

            always @(posedge clk) begin
                bank_mag[bank] <= larger + (smaller >> 1);
            end
        end
    endgenerate

    // ========================================================================
    // Eight-way maximum
    // ========================================================================

    // The upper bank of a pair wins only when strictly larger, so a tie goes
    // to the lower lag.
    wire [23:0] pair_mag  [0:3];
    wire [2:0]  pair_bank [0:3];
    wire [23:0] quad_mag  [0:1];
    wire [2:0]  quad_bank [0:1];
    wire [23:0] top_mag;
    wire [2:0]  top_bank;

    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : pairs
            localparam [2:0] LOWER = 2 * pair;
            localparam [2:0] UPPER = 2 * pair + 1;

            wire upper_wins;

            assign upper_wins      = bank_mag[UPPER] > bank_mag[LOWER];
            assign pair_mag[pair]  = upper_wins ? bank_mag[UPPER] : bank_mag[LOWER];
            assign pair_bank[pair] = upper_wins ? UPPER : LOWER;
        end
    endgenerate

    genvar quad;
    generate
        for (quad = 0; quad < 2; quad = quad + 1) begin : quads
            wire upper_wins;

            assign upper_wins      = pair_mag[2 * quad + 1] > pair_mag[2 * quad];
            assign quad_mag[quad]  = upper_wins ? pair_mag[2 * quad + 1] : pair_mag[2 * quad];
            assign quad_bank[quad] = upper_wins ? pair_bank[2 * quad + 1] : pair_bank[2 * quad];
        end
    endgenerate

    wire top_upper_wins;

    assign top_upper_wins = quad_mag[1] > quad_mag[0];
    assign top_mag        = top_upper_wins ? quad_mag[1] : quad_mag[0];
    assign top_bank       = top_upper_wins ? quad_bank[1] : quad_bank[0];

    always @(posedge clk) begin
        word_mag  <= top_mag;
        word_bank <= top_bank;
    end

endmodule
