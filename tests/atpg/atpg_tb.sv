// ============================================================================
// atpg_tb.sv
// Applies the stuck-at or transition scan patterns to a netlist
// ============================================================================

`timescale 1ns/1ps

module atpg_tb;

    `include "atpg_bench.svh"
`ifdef ATPG_CHECK
    `include "atpg_checks.svh"
`endif

    localparam int REPORT_LIMIT = 20;

    // ========================================================================
    // Design
    // ========================================================================

    logic [PI_BITS-1:0] pi_value    = SHIFT_PI;
    wire  [PO_BITS-1:0] po_value;
    wire  [CHAINS-1:0]  so_value;
    // A pulsed reset port is the inverse of its clock_drive bit.
    logic [ROOTS-1:0]   clock_drive = '0;

`ifdef ATPG_CHECK
    // The netlist copy holds every planted fault behind one bit of atpg_plant.
    logic [CHECKS-1:0] plant_value = '0;
    `define ATPG_EXTRA_PORTS , .atpg_plant(plant_value)
`else
    `define ATPG_EXTRA_PORTS
`endif

    `ATPG_DUT

    // ========================================================================
    // Vectors
    // ========================================================================

    logic [CHAINS-1:0]  load_mem    [PATTERNS * LONGEST];
    logic [CHAINS-1:0]  expect_mem  [PATTERNS * LONGEST];
    logic [CHAINS-1:0]  care_mem    [PATTERNS * LONGEST];
    logic [PI_BITS-1:0] pi_mem      [PATTERNS];
    logic [PO_BITS-1:0] po_mem      [PATTERNS];
    logic [PO_BITS-1:0] po_care_mem [PATTERNS];
    logic [7:0]         clock_mem   [PATTERNS];

    // The folder of the vectors comes as +vectors=DIR.
    initial begin
        string folder;
        if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "no +vectors=DIR given");
        $readmemh({folder, "/atpg_load.hex"}, load_mem);
        $readmemh({folder, "/atpg_expect.hex"}, expect_mem);
        $readmemh({folder, "/atpg_care.hex"}, care_mem);
        $readmemh({folder, "/atpg_pi.hex"}, pi_mem);
        $readmemh({folder, "/atpg_po.hex"}, po_mem);
        $readmemh({folder, "/atpg_po_care.hex"}, po_care_mem);
        $readmemh({folder, "/atpg_clock.hex"}, clock_mem);
        if ($isunknown(clock_mem[PATTERNS - 1]) || $isunknown(load_mem[PATTERNS * LONGEST - 1]))
            $fatal(1, "vectors in %s are short", folder);
    end

    // ========================================================================
    // Cycles
    // ========================================================================

    // Every cycle: inputs at 0 ns, strobe at a quarter period, clock rise at
    // half the period and fall at the start of the next cycle.
    longint compared   = 0;
    longint mismatches = 0;

    task automatic report(string what, int pattern, int cycle, int bit_index, logic seen, logic expected);
        if (mismatches <= REPORT_LIMIT)
            $display("atpg: pattern %0d %s cycle %0d bit %0d: seen %b, expected %b", pattern, what, cycle, bit_index,
                     seen, expected);
    endtask

    // Loads pattern load_pattern (none when negative) while pattern
    // unload_pattern's state is shifted out and compared.
    task automatic shift(int load_pattern, int unload_pattern);
        for (int cycle = 0; cycle < LONGEST; cycle++) begin
            logic [PI_BITS-1:0] inputs;
            inputs = SHIFT_PI;
            for (int chain = 0; chain < CHAINS; chain++)
                inputs[SCAN_IN_BIT[chain]] = load_pattern >= 0 ? load_mem[load_pattern * LONGEST + cycle][chain] : 1'b0;
            pi_value = inputs;
            #(SHIFT_NS / 4);
            if (unload_pattern >= 0) begin
                int index;
                index = unload_pattern * LONGEST + cycle;
                for (int chain = 0; chain < CHAINS; chain++) begin
                    if (!care_mem[index][chain]) continue;
                    compared++;
                    if (so_value[chain] !== expect_mem[index][chain]) begin
                        mismatches++;
                        report($sformatf("unload chain %0d", chain), unload_pattern, cycle, chain, so_value[chain],
                               expect_mem[index][chain]);
                    end
                end
            end
            #(SHIFT_NS / 4);
            clock_drive = SHIFT_CLOCKS;
            #(SHIFT_NS / 2);
            clock_drive = '0;
        end
    endtask

    task automatic capture(int pattern);
        int root;
        root = clock_mem[pattern];
        if (root == 0) return;
        pi_value = pi_mem[pattern];
`ifdef ATPG_LAUNCH_NS
        // Launch and capture pulses one functional period apart, after a
        // slow cycle with scan_en low. Outputs are not strobed.
        #(SHIFT_NS);
        repeat (2) begin
            #(`ATPG_LAUNCH_NS / 2);
            clock_drive[root - 1] = 1'b1;
            #(`ATPG_LAUNCH_NS / 2);
            clock_drive = '0;
        end
`else
        #(SHIFT_NS / 4);
        for (int bit_index = 0; bit_index < PO_BITS; bit_index++) begin
            if (!po_care_mem[pattern][bit_index]) continue;
            compared++;
            if (po_value[bit_index] !== po_mem[pattern][bit_index]) begin
                mismatches++;
                report("output", pattern, 0, bit_index, po_value[bit_index], po_mem[pattern][bit_index]);
            end
        end
        #(SHIFT_NS / 4);
        clock_drive[root - 1] = 1'b1;
        #(SHIFT_NS / 2);
        clock_drive = '0;
`endif
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

`ifndef ATPG_CHECK
    initial begin
        #1;
        $display("atpg: %0d patterns of %0d shift cycles at %0.1f ns", PATTERNS, LONGEST, SHIFT_NS);
        for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
            shift(pattern < PATTERNS ? pattern : -1, pattern - 1);
            if (pattern < PATTERNS) capture(pattern);
            // With +first_fail the run ends after the first pattern that mismatches.
            if (mismatches > 0 && $test$plusargs("first_fail")) break;
            if (pattern % 100 == 0) $display("atpg: pattern %0d, %0d bits compared, %0d mismatched", pattern, compared, mismatches);
        end
        $display("atpg: %0d bits compared, %0d mismatched", compared, mismatches);
        if (mismatches == 0 && compared > 0) begin
            $display("ATPG PATTERNS PASS");
            $finish;
        end
        $display("ATPG PATTERNS FAIL");
        $fatal(1, "pattern mismatch");
    end
`else
    // Each planted fault is present from the load of the pattern that is to
    // catch it to the end of that pattern's unload.
    // The chain test runs first with no fault planted and must match, so
    // that a start without unknown values cannot pass every fault as caught.
    initial begin
        int caught = 0;
        #1;
        shift(0, -1);
        capture(0);
        shift(-1, 0);
        $display("atpg: chain test with no fault planted: %0d mismatches", mismatches);
        if (mismatches != 0) begin
            $display("ATPG CHECK FAIL");
            $fatal(1, "the chain test mismatched with no fault planted");
        end
`ifdef ATPG_LAUNCH_NS
        // Transition plants act only around a pulse, so each drawn pattern
        // must first match with nothing planted.
        for (int index = 0; index < CHECKS; index++) begin
            shift(CHECK_PATTERN[index], -1);
            capture(CHECK_PATTERN[index]);
            shift(-1, CHECK_PATTERN[index]);
        end
        $display("atpg: %0d drawn patterns with no fault planted: %0d mismatches", CHECKS, mismatches);
        if (mismatches != 0) begin
            $display("ATPG CHECK FAIL");
            $fatal(1, "a drawn pattern mismatched with no fault planted");
        end
`endif
        for (int index = 0; index < CHECKS; index++) begin
            int pattern;
            longint previous;
            pattern = CHECK_PATTERN[index];
            previous  = mismatches;
            if (pattern == 0) plant_value[index] = 1'b1;
            shift(pattern, -1);
            if (pattern != 0) plant_value[index] = 1'b1;
            capture(pattern);
            shift(-1, pattern);
            plant_value[index] = 1'b0;
            $display("atpg: planted fault %0d on pattern %0d: %0d mismatches %s", index, pattern, mismatches - previous,
                     mismatches > previous ? "caught" : "MISSED");
            if (mismatches > previous) caught++;
        end
        $display("atpg: %0d of %0d planted faults caught", caught, CHECKS);
        if (caught == CHECKS && CHECKS > 0) begin
            $display("ATPG CHECK PASS");
            $finish;
        end
        $display("ATPG CHECK FAIL");
        $fatal(1, "planted fault missed");
    end
`endif

endmodule
