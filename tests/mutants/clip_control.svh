// ============================================================================
// clip_control.svh
// Proof lines included at the end of a copy of cancel.v
// ============================================================================

    // A bank write whose lane is not masked must take no operand that was
    // loaded from the decoupling results.
    reg started              = 1'b0;
    reg was_decoupling       = 1'b0;
    reg held_from_decoupling = 1'b0;

    always @(posedge clk) begin
        started        <= 1'b1;
        was_decoupling <= decoupling;
        if (hold_load)
            held_from_decoupling <= decoupling;
    end

    wire [7:0] taken = pm_req & pm_write;

    always @(*) begin
        if (!started)
            assume (!rst_n);
        if (started && rst_n && !decoupling) begin
            assert (!was_decoupling || taken == 8'd0);
            assert (!held_from_decoupling || (taken & held) == 8'd0);
        end
    end
