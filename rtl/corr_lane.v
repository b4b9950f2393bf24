// ============================================================================
// corr_lane.v
// Correlator lane with delay-line tap and shadow
// ============================================================================

module corr_lane (
    input  wire        clk,
    input  wire        shift,
    input  wire [23:0] tap_in,
    output wire [23:0] tap,
    input  wire        sign,
    input  wire        clear,
    input  wire        add,
    input  wire        capture,
    output reg  [20:0] shadow_i,
    output reg  [20:0] shadow_q
);

    // The lane registers have no reset. The load shifts fill the tap before
    // the first add, and the clear of every pass overwrites the accumulators.
    reg [23:0] tap_q;
    reg [20:0] acc_i;
    reg [20:0] acc_q;

    assign tap = tap_q;

    // delay line
    always @(posedge clk) begin
        if (shift)
            tap_q <= tap_in;
    end

    // signed tap and accumulate
    // The accumulators have no enable. An idle cycle adds a zero term, which
    // costs less than a hold mux on every bit, since the kit has no enable flop.
    wire [20:0] sample_i = {{9{tap_q[23]}}, tap_q[23:12]};
    wire [20:0] sample_q = {{9{tap_q[11]}}, tap_q[11:0]};

    wire [20:0] term_i = add ? (sample_i ^ {21{sign}}) : 21'd0;
    wire [20:0] term_q = add ? (sample_q ^ {21{sign}}) : 21'd0;
    wire        negate = add & sign;

    wire [20:0] base_i = clear ? 21'd0 : acc_i;
    wire [20:0] base_q = clear ? 21'd0 : acc_q;

    always @(posedge clk) begin
        acc_i <= base_i + term_i + {20'd0, negate};
        acc_q <= base_q + term_q + {20'd0, negate};
    end

    // shadow
    always @(posedge clk) begin
        if (capture) begin
            shadow_i <= acc_i;
            shadow_q <= acc_q;
        end
    end

endmodule
