// ============================================================================
// cancel_subtract.v
// Template products and saturating bank lanes
// ============================================================================

module cancel_subtract (
    input  wire         clk,
    input  wire [443:0] template,
    input  wire [4:0]   slot,
    input  wire         swap,
    input  wire         decouple,
    input  wire         hold_load,
    input  wire [15:0]  amplitude_i,
    input  wire [15:0]  amplitude_q,
    input  wire [24:0]  lower_i,
    input  wire [24:0]  lower_q,
    input  wire [24:0]  upper_i,
    input  wire [24:0]  upper_q,
    input  wire [7:0]   held,
    input  wire [383:0] rdata,
    output wire [383:0] wdata
);

    function [23:0] saturate;
        input [25:0] value;
        begin
            if (value[25:23] == 3'b000 || value[25:23] == 3'b111)
                saturate = value[23:0];
            else if (value[25])
                saturate = 24'h800000;
            else
                saturate = 24'h7fffff;
        end
    endfunction

    // ========================================================================
    // Tap select
    // ========================================================================

    // The even group of banks (lag - candidate even) takes the even taps in
    // the order 2, 0, 6, 4, 10, 8 and so on, the odd group the odd taps in
    // the order 1, 3, 7, 5, 9, 11 and so on. Indexes past the template give
    // 0, whose products are never written.
    wire [11:0] even_taps [0:31];
    wire [11:0] odd_taps  [0:31];

    genvar index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : taps
            if (index < 19) begin : even_used
                assign even_taps[index] = template[24 * index +: 12];
            end else begin : even_spare
                assign even_taps[index] = 12'd0;
            end
            if (index < 18) begin : odd_used
                assign odd_taps[index] = template[24 * index + 12 +: 12];
            end else begin : odd_spare
                assign odd_taps[index] = 12'd0;
            end
        end
    endgenerate

    wire [4:0]  even_index;
    wire [4:0]  odd_index;
    wire [11:0] even_tap;
    wire [11:0] odd_tap;
    wire [11:0] tap_low;
    wire [11:0] tap_high;

    assign even_index = slot ^ 5'd1;
    assign odd_index  = {slot[4:1], slot[0] ^ slot[1]};
    assign even_tap   = even_taps[even_index];
    assign odd_tap    = odd_taps[odd_index];

    // Banks 0, 2, 4, 6 form the even group when the candidate lag is even.
    assign tap_low  = swap ? odd_tap : even_tap;
    assign tap_high = swap ? even_tap : odd_tap;

    // ========================================================================
    // Products
    // ========================================================================

    wire [24:0] product_low_i;
    wire [24:0] product_low_q;
    wire [24:0] product_high_i;
    wire [24:0] product_high_q;

    cancel_multiply u_multiply_low_i (
        .clk       (clk),
        .tap       (tap_low),
        .amplitude (amplitude_i),
        .product   (product_low_i)
    );

    cancel_multiply u_multiply_low_q (
        .clk       (clk),
        .tap       (tap_low),
        .amplitude (amplitude_q),
        .product   (product_low_q)
    );

    cancel_multiply u_multiply_high_i (
        .clk       (clk),
        .tap       (tap_high),
        .amplitude (amplitude_i),
        .product   (product_high_i)
    );

    cancel_multiply u_multiply_high_q (
        .clk       (clk),
        .tap       (tap_high),
        .amplitude (amplitude_q),
        .product   (product_high_q)
    );

    // ========================================================================
    // Operands
    // ========================================================================

    // Banks of even index take operand_low, odd banks operand_high, and any
    // bank can take the held operand. During the decoupling both hold the
    // lower lag's result and the held operand the upper lag's.
    reg  [24:0] operand_low_i;
    reg  [24:0] operand_low_q;
    reg  [24:0] operand_high_i;
    reg  [24:0] operand_high_q;
    reg  [24:0] operand_held_i;
    reg  [24:0] operand_held_q;

    always @(posedge clk) begin
        if (decouple) begin
            operand_low_i  <= lower_i;
            operand_low_q  <= lower_q;
            operand_high_i <= lower_i;
            operand_high_q <= lower_q;
        end else begin
            operand_low_i  <= product_low_i;
            operand_low_q  <= product_low_q;
            operand_high_i <= product_high_i;
            operand_high_q <= product_high_q;
        end
    end

    // The held operand keeps a product of the even group for the second of
    // its two lags (c + k and c - k share a bank when k is a multiple of 4).
    always @(posedge clk) begin
        if (hold_load) begin
            if (decouple) begin
                operand_held_i <= upper_i;
                operand_held_q <= upper_q;
            end else if (swap) begin
                operand_held_i <= operand_high_i;
                operand_held_q <= operand_high_q;
            end else begin
                operand_held_i <= operand_low_i;
                operand_held_q <= operand_low_q;
            end
        end
    end

    // ========================================================================
    // Bank lanes
    // ========================================================================

    // A decoupling write subtracts the negated result from zero.
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            wire [23:0] bank_i;
            wire [23:0] bank_q;
            wire [24:0] operand_i;
            wire [24:0] operand_q;
            wire [25:0] difference_i;
            wire [25:0] difference_q;

            assign bank_i = rdata[48 * lane + 24 +: 24] & {24{~decouple}};
            assign bank_q = rdata[48 * lane +: 24] & {24{~decouple}};

            if (lane % 2 == 0) begin : low
                assign operand_i = held[lane] ? operand_held_i : operand_low_i;
                assign operand_q = held[lane] ? operand_held_q : operand_low_q;
            end else begin : high
                assign operand_i = held[lane] ? operand_held_i : operand_high_i;
                assign operand_q = held[lane] ? operand_held_q : operand_high_q;
            end

            assign difference_i = {{2{bank_i[23]}}, bank_i} - {operand_i[24], operand_i};
            assign difference_q = {{2{bank_q[23]}}, bank_q} - {operand_q[24], operand_q};

            assign wdata[48 * lane + 24 +: 24] = saturate(difference_i);
            assign wdata[48 * lane +: 24]      = saturate(difference_q);
        end
    endgenerate

endmodule
