// ============================================================================
// clip_lane.sv
// Masked lane result with and without the decoupling clip
// ============================================================================

module clip_lane (
    input  wire         clk,
    input  wire [383:0] rdata,
    input  wire [2:0]   lower_bank,
    input  wire         decouple_in,
    input  wire [443:0] template,
    input  wire [4:0]   slot,
    input  wire         swap,
    input  wire [15:0]  amplitude_i,
    input  wire [15:0]  amplitude_q,
    input  wire [7:0]   held
);
    // In the lemma every cycle decouples, so every operand comes from the
    // decoupling results and every lane is masked.
`ifdef WRONG_CLAIM
    wire decouple = decouple_in;
`else
    wire decouple = 1'b1;
`endif

    wire [24:0]  li_o, lq_o, ui_o, uq_o, li_m, lq_m, ui_m, uq_m;
    wire [47:0]  word_o, word_m;
    wire [383:0] wdata_o, wdata_m;

    cancel_decouple   u_decouple_o (.clk(clk), .rdata(rdata), .lower_bank(lower_bank), .capture(1'b1),
        .lower_word(word_o), .lower_i(li_o), .lower_q(lq_o), .upper_i(ui_o), .upper_q(uq_o));
    cancel_decouple_m u_decouple_m (.clk(clk), .rdata(rdata), .lower_bank(lower_bank), .capture(1'b1),
        .lower_word(word_m), .lower_i(li_m), .lower_q(lq_m), .upper_i(ui_m), .upper_q(uq_m));

    cancel_subtract u_subtract_o (.clk(clk), .template(template), .slot(slot), .swap(swap),
        .decouple(decouple), .hold_load(1'b1), .amplitude_i(amplitude_i), .amplitude_q(amplitude_q),
        .lower_i(li_o), .lower_q(lq_o), .upper_i(ui_o), .upper_q(uq_o), .held(held),
        .rdata(rdata), .wdata(wdata_o));
    cancel_subtract u_subtract_m (.clk(clk), .template(template), .slot(slot), .swap(swap),
        .decouple(decouple), .hold_load(1'b1), .amplitude_i(amplitude_i), .amplitude_q(amplitude_q),
        .lower_i(li_m), .lower_q(lq_m), .upper_i(ui_m), .upper_q(uq_m), .held(held),
        .rdata(rdata), .wdata(wdata_m));

    // Every register is loaded from the inputs in every cycle, so both
    // copies agree from the third cycle on.
    reg [1:0] steps = 2'd0;
    always @(posedge clk)
        if (steps != 2'd3)
            steps <= steps + 2'd1;

    always @(*) begin
        if (steps == 2'd3)
            assert (wdata_o == wdata_m);
    end
endmodule
