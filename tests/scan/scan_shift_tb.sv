// ============================================================================
// scan_shift_tb.sv
// Shift patterns through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    // ========================================================================
    // Chains
    // ========================================================================

    localparam int CHAINS = 8;

    `include "scan_chains.svh"

    localparam real SHIFT_NS     = 40.0;
    localparam int  SEGMENTS     = 4;
    localparam int  REPORT_LIMIT = 10;

    function automatic int longest();
        int length = 0;
        foreach (CHAIN_LENGTH[chain]) if (CHAIN_LENGTH[chain] > length) length = CHAIN_LENGTH[chain];
        return length;
    endfunction

    // Each chain takes a pseudo-random load, an alternating load and a
    // walking one, each as long as the chain, and zeros behind them until
    // the longest chain has shifted its last segment out.
    localparam int CYCLES = SEGMENTS * longest();

    // ========================================================================
    // Design
    // ========================================================================

    logic        shift_clock = 1'b0;
    logic [7:0]  scan_in     = '0;
    wire  [7:0]  scan_out;
    wire         res_valid;
    wire  [63:0] res_data;
    wire         ring_out_valid;
    wire         ring_out_sop;
    wire  [15:0] ring_out_data;

    sfn_echo dut (
        .clk            (shift_clock),
        .rst_n          (1'b1),
        .smp_valid      (1'b0),
        .smp_i          (12'd0),
        .smp_q          (12'd0),
        .smp_hdr        (1'b0),
        .smp_hdr_mode   (2'd0),
        .res_valid      (res_valid),
        .res_data       (res_data),
        .res_ready      (1'b0),
        .ring_clk       (shift_clock),
        .ring_rst_n     (1'b1),
        .ring_in_valid  (1'b0),
        .ring_in_sop    (1'b0),
        .ring_in_data   (16'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_sop   (ring_out_sop),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    always #(SHIFT_NS / 2) shift_clock = ~shift_clock;

    // ========================================================================
    // Patterns
    // ========================================================================

    logic stream [CHAINS][$];

    function automatic void build_streams();
        logic [31:0] lfsr;
        foreach (CHAIN_LENGTH[chain]) begin
            int length = CHAIN_LENGTH[chain];
            lfsr = 32'hACE1_2468 ^ (32'h9E37_79B9 * (chain + 1));
            for (int bit_index = 0; bit_index < length; bit_index++) begin
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                stream[chain].push_back(lfsr[0]);
            end
            for (int bit_index = 0; bit_index < length; bit_index++)
                stream[chain].push_back(bit_index[0]);
            for (int bit_index = 0; bit_index < length; bit_index++)
                stream[chain].push_back(bit_index == length / 2);
            while (stream[chain].size() < CYCLES)
                stream[chain].push_back(1'b0);
        end
    endfunction

    // ========================================================================
    // Shift and compare
    // ========================================================================

    // scan_in changes and scan_out is sampled at time 0 and then at every
    // falling edge, so the bit sampled after k rising edges went in at rising
    // edge k - length.
    int mismatches [CHAINS];
    int unknowns   [CHAINS];
    int compared   [CHAINS];
    int arrival    [CHAINS];

    task automatic report_bit(int chain, int cycle, string what, logic seen, logic expected);
        if (mismatches[chain] + unknowns[chain] <= REPORT_LIMIT)
            $display("scan: chain %0d cycle %0d %s: scan_out %b, expected %b", chain, cycle, what, seen, expected);
    endtask

    initial begin
        int failures;

        build_streams();
        foreach (CHAIN_LENGTH[chain]) arrival[chain] = -1;
        $display("scan: %0d cycles of %0.1f ns", CYCLES, SHIFT_NS);

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            if (cycle > 0) @(negedge shift_clock);
            foreach (CHAIN_LENGTH[chain]) begin
                logic seen;
                int   length;
                seen   = scan_out[chain];
                length = CHAIN_LENGTH[chain];

                // Flops start unknown, so the first known bit marks the chain's length.
                if (arrival[chain] < 0 && !$isunknown(seen)) arrival[chain] = cycle;

                if (cycle >= length) begin
                    logic expected;
                    expected = stream[chain][cycle - length];
                    compared[chain]++;
                    if ($isunknown(seen)) begin
                        unknowns[chain]++;
                        report_bit(chain, cycle, "unknown", seen, expected);
                    end else if (seen !== expected) begin
                        mismatches[chain]++;
                        report_bit(chain, cycle, "mismatch", seen, expected);
                    end
                end
                scan_in[chain] = stream[chain][cycle];
            end
        end

        // ====================================================================
        // Summary
        // ====================================================================

        failures = 0;
        foreach (CHAIN_LENGTH[chain]) begin
            bit ok;
            ok = mismatches[chain] == 0 && unknowns[chain] == 0 && arrival[chain] == CHAIN_LENGTH[chain]
                 && compared[chain] == CYCLES - CHAIN_LENGTH[chain];
            $display("scan: chain %0d on %s length %4d, first known bit at cycle %4d, %4d bits compared, %0d mismatched, %0d unknown  %s",
                     chain, CHAIN_CLOCK[chain], CHAIN_LENGTH[chain], arrival[chain], compared[chain],
                     mismatches[chain], unknowns[chain], ok ? "pass" : "FAIL");
            if (!ok) failures++;
        end

        if (failures == 0) begin
            $display("SCAN SHIFT PASS");
            $finish;
        end else begin
            $display("SCAN SHIFT FAIL (%0d of %0d chains)", failures, CHAINS);
            $fatal(1, "scan shift failed");
        end
    end

    initial begin
        #(SHIFT_NS * (CYCLES + 100));
        $display("SCAN SHIFT FAIL (watchdog)");
        $fatal(1, "scan shift watchdog");
    end

endmodule
