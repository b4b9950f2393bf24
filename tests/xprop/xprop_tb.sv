// ============================================================================
// xprop_tb.sv
// Control outputs known after reset, from an unknown start
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam real CLK_NS        = 7.40;
    localparam real RING_NS       = 50.0;
    localparam int  RESET_CYCLES  = 8;
    localparam int  SYNC_DEPTH    = 2;
    localparam int  CORE_CYCLES   = 4000;
    localparam int  READY_LOW     = 16;
    localparam int  ANSWER_CYCLES = 40;
    localparam int  REPORT_LIMIT  = 10;

    localparam logic [5:0] NODE = 6'd5;

    // Registers read over the ring and their reset values
    localparam int          READS            = 6;
    localparam logic [7:0]  READ_ADDR  [READS] = '{8'h00, 8'h02, 8'h03, 8'h07, 8'h06, 8'h00};
    localparam logic [15:0] READ_VALUE [READS] = '{16'h0A01, 16'h0004, 16'h0010, 16'h01FF, 16'h0011, 16'h0A01};

    // ========================================================================
    // Design
    // ========================================================================

    logic        clk           = 1'b0;
    logic        ring_clk      = 1'b0;
    logic        rst_n         = 1'b0;
    logic        ring_rst_n    = 1'b0;
    logic        res_ready     = 1'b0;
    logic        ring_in_valid = 1'b0;
    logic        ring_in_sop   = 1'b0;
    logic [15:0] ring_in_data  = '0;
    wire         res_valid;
    wire  [63:0] res_data;
    wire         ring_out_valid;
    wire         ring_out_sop;
    wire  [15:0] ring_out_data;
    wire  [7:0]  scan_out;

    sfn_echo dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .smp_valid      (1'b0),
        .smp_i          (12'd0),
        .smp_q          (12'd0),
        .smp_hdr        (1'b0),
        .smp_hdr_mode   (2'd0),
        .res_valid      (res_valid),
        .res_data       (res_data),
        .res_ready      (res_ready),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_sop    (ring_in_sop),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_sop   (ring_out_sop),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // Clocks from time 0, ring clock 3 ns behind
    always #(CLK_NS / 2) clk = ~clk;
    initial begin
        #3;
        forever #(RING_NS / 2) ring_clk = ~ring_clk;
    end

    // ========================================================================
    // Reset
    // ========================================================================

    logic core_checked = 1'b0;
    logic ring_checked = 1'b0;
    int   failures     = 0;

    initial begin
        #(RESET_CYCLES * RING_NS + 7.0);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        $display("xprop: resets released at %0.1f ns", $realtime);
    end

    initial begin
        @(posedge rst_n);
        repeat (SYNC_DEPTH) @(posedge clk);
        @(negedge clk);
        core_checked = 1'b1;
    end

    initial begin
        @(posedge ring_rst_n);
        repeat (SYNC_DEPTH) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_checked = 1'b1;
    end

    // ========================================================================
    // Output checks
    // ========================================================================

    localparam int    OUTPUTS = 11;
    localparam string OUTPUT_NAME [OUTPUTS] = '{"res_valid", "ring_out_valid", "ring_out_sop",
        "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]",
        "scan_out[6]", "scan_out[7]"};

    int  core_samples = 0;
    int  ring_samples = 0;
    int  unknowns     = 0;
    int  unknown_count [OUTPUTS];
    real first_unknown [OUTPUTS];

    task automatic check_known(int index, logic value);
        if (!$isunknown(value)) return;
        if (unknown_count[index] == 0) first_unknown[index] = $realtime;
        unknown_count[index]++;
        unknowns++;
        if (unknowns <= REPORT_LIMIT)
            $display("xprop: %s is %b at %0.1f ns", OUTPUT_NAME[index], value, $realtime);
    endtask

    always @(negedge clk) if (core_checked) begin
        core_samples++;
        check_known(0, res_valid);
        for (int chain = 0; chain < 7; chain++) check_known(3 + chain, scan_out[chain]);
    end

    always @(negedge ring_clk) if (ring_checked) begin
        ring_samples++;
        check_known(1, ring_out_valid);
        check_known(2, ring_out_sop);
        check_known(10, scan_out[7]);
    end

    // ========================================================================
    // Result handshake
    // ========================================================================

    // res_ready stays low for a while after reset, where a held word must
    // already be known, and then follows a pseudo-random sequence.
    logic [15:0] ready_lfsr = 16'hB5C3;
    int          ready_count = 0;

    always @(negedge clk) if (core_checked) begin
        ready_count++;
        ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
        res_ready  = ready_count > READY_LOW && ready_lfsr[0];
    end

    // ========================================================================
    // Ring reads
    // ========================================================================

    logic [15:0] answer_header;
    logic [15:0] answer_data;
    logic        answered  = 1'b0;
    logic        in_header = 1'b0;

    always @(negedge ring_clk) if (ring_checked) begin
        if (ring_out_valid === 1'b1 && ring_out_sop === 1'b1) begin
            answer_header = ring_out_data;
            in_header     = 1'b1;
        end else if (in_header) begin
            answer_data = ring_out_data;
            answered    = 1'b1;
            in_header   = 1'b0;
        end
    end

    task automatic send_read(logic [7:0] address);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_sop   = 1'b1;
        ring_in_data  = {1'b0, 1'b0, NODE, address};
        @(negedge ring_clk);
        ring_in_sop   = 1'b0;
        ring_in_data  = 16'h0000;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
    endtask

    // The first read is sent while the end of the core reset may still be
    // crossing into the ring domain, so it may come back unperformed.
    int performed = 0;

    task automatic ring_read(int index);
        int waited;
        answered = 1'b0;
        send_read(READ_ADDR[index]);
        for (waited = 0; waited < ANSWER_CYCLES && !answered; waited++) @(negedge ring_clk);
        if (!answered) begin
            $display("xprop: read %0d of 0x%02h not answered in %0d ring cycles", index, READ_ADDR[index], ANSWER_CYCLES);
            failures++;
        end else if (answer_header[14] === 1'b1) begin
            performed++;
            if (answer_header !== {1'b0, 1'b1, NODE, READ_ADDR[index]} || answer_data !== READ_VALUE[index]) begin
                $display("xprop: read %0d of 0x%02h returned %h %h, expected %h %h", index, READ_ADDR[index],
                         answer_header, answer_data, {1'b0, 1'b1, NODE, READ_ADDR[index]}, READ_VALUE[index]);
                failures++;
            end
        end else if (index > 0 || answer_header !== {1'b0, 1'b0, NODE, READ_ADDR[index]}) begin
            $display("xprop: read %0d of 0x%02h came back %h %h unperformed", index, READ_ADDR[index], answer_header, answer_data);
            failures++;
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        int core_cycles;

        wait (ring_checked && core_checked);
        for (int index = 0; index < READS; index++) begin
            ring_read(index);
            repeat (20 * index) @(negedge ring_clk);
        end

        core_cycles = int'($realtime / CLK_NS);
        if (core_cycles < CORE_CYCLES) repeat (CORE_CYCLES - core_cycles) @(negedge clk);

        $display("xprop: %0d clk and %0d ring_clk cycles checked, %0d of %0d reads performed",
                 core_samples, ring_samples, performed, READS);
        foreach (OUTPUT_NAME[index])
            if (unknown_count[index] == 0)
                $display("xprop: %s known in every cycle", OUTPUT_NAME[index]);
            else
                $display("xprop: %s unknown in %0d cycles, first at %0.1f ns", OUTPUT_NAME[index],
                         unknown_count[index], first_unknown[index]);
        if (unknowns > 0) failures++;
        if (core_samples < CORE_CYCLES - 100) begin
            $display("xprop: only %0d clk cycles checked", core_samples);
            failures++;
        end

        if (failures == 0) begin
            $display("XPROP PASS");
            $finish;
        end else begin
            $display("XPROP FAIL");
            $fatal(1, "xprop failed");
        end
    end

    initial begin
        #(CLK_NS * CORE_CYCLES * 2);
        $display("XPROP FAIL (watchdog)");
        $fatal(1, "xprop watchdog");
    end

endmodule
