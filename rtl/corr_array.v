// ============================================================================
// corr_array.v
// Correlator lanes, delay line and shadow read mux
// ============================================================================

module corr_array #(
    parameter LANES = 32
) (
    input  wire              clk,
    input  wire              lane_shift,
    input  wire [47:0]       lane_word,
    input  wire [LANES/4-1:0] lane_sign,
    input  wire [LANES/4-1:0] lane_clear,
    input  wire [LANES/4-1:0] lane_add,
    input  wire              lane_capture,
    input  wire [5:0]        shadow_sel,
    output wire [20:0]       shadow_i,
    output wire [20:0]       shadow_q
);

    wire [24*LANES-1:0] taps;
    wire [21*LANES-1:0] lane_shadow_i;
    wire [21*LANES-1:0] lane_shadow_q;

    // ========================================================================
    // Lanes
    // ========================================================================

    // Lane j takes the tap of lane j + 2. The last two lanes take the even
    // and odd sample of the word read in this cycle.
    genvar j;
    generate
        for (j = 0; j < LANES; j = j + 1) begin : lane
            wire [23:0] tap_in;

            if (j < LANES - 2) begin : chain
                assign tap_in = taps[24*(j+2) +: 24];
            end else if (j == LANES - 2) begin : even
                assign tap_in = lane_word[47:24];
            end else begin : odd
                assign tap_in = lane_word[23:0];
            end

            corr_lane u_lane (
                .clk      (clk),
                .shift    (lane_shift),
                .tap_in   (tap_in),
                .tap      (taps[24*j +: 24]),
                .sign     (lane_sign[j/4]),
                .clear    (lane_clear[j/4]),
                .add      (lane_add[j/4]),
                .capture  (lane_capture),
                .shadow_i (lane_shadow_i[21*j +: 21]),
                .shadow_q (lane_shadow_q[21*j +: 21])
            );
        end
    endgenerate

    // taps of lanes 0 and 1 go nowhere
    wire [47:0] unused_taps = taps[47:0];

    // ========================================================================
    // Shadow read
    // ========================================================================

    // An AND-OR mux over the lane index, so that an index past the last lane
    // reads zero rather than an undefined value.
    reg [20:0] read_i;
    reg [20:0] read_q;

    integer k;

    always @(*) begin
        read_i = 21'd0;
        read_q = 21'd0;
        for (k = 0; k < LANES; k = k + 1) begin
            read_i = read_i | (lane_shadow_i[21*k +: 21] & {21{shadow_sel == k[5:0]}});
            read_q = read_q | (lane_shadow_q[21*k +: 21] & {21{shadow_sel == k[5:0]}});
        end
    end

    assign shadow_i = read_i;
    assign shadow_q = read_q;

endmodule
