// ============================================================================
// silent_tb.sv
// Testbench of a silent period at THRESHOLD 1
// ============================================================================

`timescale 1ns/1ps

module sfn_echo_silent_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int     WINDOW       = 3072;
    localparam int     FRAMES       = 17;
    localparam int     WORDS        = 5;
    localparam int     POLL_DELAY   = 30000;
    localparam int     IDLE_LIMIT   = 200000;
    localparam int     QUIET_CYCLES = 20000;
    localparam longint BUDGET       = 1_000_000;
    localparam int     ACCEPT_EDGE  = 3;
    localparam int     RING_LIMIT   = 400;

    localparam real    RING_NS      = 50.0;
    localparam real    RESET_NS     = 12 * RING_NS;

    localparam logic [5:0] NODE = 6'd5;

    localparam logic [7:0] CTRL      = 8'h01;
    localparam logic [7:0] PERIOD    = 8'h02;
    localparam logic [7:0] MAX_PATHS = 8'h03;
    localparam logic [7:0] THRESH_LO = 8'h04;
    localparam logic [7:0] THRESH_HI = 8'h05;
    localparam logic [7:0] STATUS    = 8'h08;
    localparam logic [7:0] SKIPPED   = 8'h09;
    localparam logic [7:0] PERIODS   = 8'h0A;
    localparam logic [7:0] LAST_LAG  = 8'h0B;

    // ========================================================================
    // Ports and design
    // ========================================================================

    logic        clk = 0;
    logic        rst_n = 0;
    logic        smp_valid = 0;
    logic [11:0] smp_i = 0;
    logic [11:0] smp_q = 0;
    logic        smp_hdr = 0;
    logic [1:0]  smp_hdr_mode = 0;
    wire         res_valid;
    wire  [63:0] res_data;
    logic        res_ready = 0;
    logic        ring_clk = 0;
    logic        ring_rst_n = 0;
    logic        ring_in_valid = 0;
    logic        ring_in_sop = 0;
    logic [15:0] ring_in_data = 0;
    wire         ring_out_valid;
    wire         ring_out_sop;
    wire  [15:0] ring_out_data;
    logic        scan_en = 0;
    logic        test_mode = 0;
    logic [7:0]  scan_in = 0;
    wire  [7:0]  scan_out;

    sfn_echo dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .smp_valid      (smp_valid),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .smp_hdr        (smp_hdr),
        .smp_hdr_mode   (smp_hdr_mode),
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
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Run options, clocks and failure reporting
    // ========================================================================

    int unsigned seed;
    real         clk_period = 8.51;
    longint      ring_phase_ps;
    int          errors = 0;

    longint unsigned rng_main, rng_sample, rng_ready;

    function automatic int unsigned next_random(inout longint unsigned state);
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        return state[47:16];
    endfunction

    function automatic int unsigned rand_main(input int unsigned range);
        return next_random(rng_main) % range;
    endfunction

    // A monitor that fails in every cycle would bury the first cause, so
    // the run stops at the fiftieth failure.
    function automatic void fail(input string message);
        errors++;
        $display("BENCH FAIL at %0.3f ns: silent period at THRESHOLD 1: %s", $realtime, message);
        $error("%s", message);
        if (errors >= 50) begin
            $display("BENCH FAIL (%0d errors)", errors);
            $finish;
        end
    endfunction

    function automatic void fatal(input string message);
        fail(message);
        $display("BENCH FAIL");
        $finish;
    endfunction

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 8.51;
        rng_main   = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20);
        rng_sample = 64'hD1B5_4A32_D192_ED03 ^ longint'(seed);
        rng_ready  = 64'hA076_1D64_78BD_642F ^ (longint'(seed) << 7);

        // The state is stepped directly, because Verilator loses some calls
        // of void'(rand_main(2)) and the ring phase would then differ from
        // that of a four-state run.
        for (int i = 0; i < 4; i++)
            void'(next_random(rng_main));

        // Ring edges fall on 2 ps past a multiple of 5 ps and core edges on
        // multiples of 5 ps, so the two clocks never share an instant.
        ring_phase_ps = 5 * longint'(rand_main(9000)) + 2;

        fork
            forever #(clk_period / 2.0) clk = ~clk;
            begin
                #(ring_phase_ps / 1000.0);
                forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
            end
            begin
                #(BUDGET * clk_period);
                fatal($sformatf("watchdog: run still going after %0d cycles", BUDGET));
            end
        join_none

        $display("run silent, seed %0d, clk %0.3f ns, ring phase %0d ps", seed, clk_period, ring_phase_ps);
        run_silent();
    end

    // ========================================================================
    // Domain state
    // ========================================================================

    longint cycle = 0;
    int     core_high = 0;
    int     ring_high = 0;
    int     core_reset_edges = 0;
    int     ring_reset_edges = 0;
    bit     core_check = 0;
    bit     ring_check = 0;

    // Outputs are judged from the third edge of each clock in reset on,
    // because a gate-level run starts from a random state and the reset
    // synchronizers settle only at clock edges.
    always @(posedge clk) begin
        cycle = cycle + 1;
        core_high = rst_n ? (core_high < 1000000 ? core_high + 1 : core_high) : 0;
        if (!rst_n) begin
            core_reset_edges++;
            core_check = core_check || core_reset_edges >= 3;
        end
    end

    always @(posedge ring_clk) begin
        ring_high = ring_rst_n ? (ring_high < 1000000 ? ring_high + 1 : ring_high) : 0;
        if (!ring_rst_n) begin
            ring_reset_edges++;
            ring_check = ring_check || ring_reset_edges >= 3;
        end
    end

    function automatic bit core_in_reset();
        return !rst_n || core_high < ACCEPT_EDGE;
    endfunction

    // ========================================================================
    // Ring driver and monitor
    // ========================================================================

    typedef struct packed {
        logic        valid;
        logic        sop;
        logic [15:0] data;
    } ring_word_t;

    ring_word_t  ring_tx [$];
    bit          answer_due = 0;
    int          answer_state = 0;
    logic [15:0] answer_w0;
    logic [15:0] answer_w1;

    // A word accepted at the third ring edge can leave at the fourth.
    function automatic void ring_monitor();
        if (!ring_check)
            return;
        if ($isunknown(ring_out_valid)
                || (ring_out_valid === 1'b1 && ($isunknown(ring_out_sop) || $isunknown(ring_out_data)))) begin
            fail("X on ring_out_valid, ring_out_sop or ring_out_data");
            return;
        end
        if (!ring_rst_n || ring_high < ACCEPT_EDGE + 1) begin
            if (ring_out_valid)
                fail("ring_out_valid high while the ring node is in reset");
            return;
        end
        if (ring_out_valid) begin
            if (ring_out_sop && answer_due && answer_state == 0) begin
                answer_w0    = ring_out_data;
                answer_state = 1;
            end else if (!ring_out_sop && answer_state == 1) begin
                answer_w1    = ring_out_data;
                answer_state = 2;
                answer_due   = 0;
            end else
                fail($sformatf("ring word %h (sop %b) leaves with no packet of ours outstanding",
                               ring_out_data, ring_out_sop));
        end else if (answer_state == 1) begin
            fail("packet from the node cut short after its first word");
            answer_state = 0;
        end
    endfunction

    function automatic void ring_driver();
        ring_word_t w;
        w = (ring_tx.size() > 0) ? ring_tx.pop_front() : '0;
        ring_in_valid = w.valid;
        ring_in_sop   = w.sop;
        ring_in_data  = w.data;
    endfunction

    always @(negedge ring_clk) begin
        ring_monitor();
        ring_driver();
    end

    function automatic logic [15:0] header(input bit write, input logic [7:0] addr);
        return {write, 1'b0, NODE, addr};
    endfunction

    task automatic ring_packet(input logic [15:0] w0, input logic [15:0] w1,
                               output logic [15:0] r0, output logic [15:0] r1);
        int waited;
        @(posedge ring_clk);
        answer_due   = 1;
        answer_state = 0;
        ring_tx.push_back('{1'b1, 1'b1, w0});
        ring_tx.push_back('{1'b1, 1'b0, w1});
        waited = 0;
        while (answer_state != 2) begin
            @(posedge ring_clk);
            if (++waited > RING_LIMIT)
                fatal($sformatf("ring packet %h %h not back after %0d ring cycles", w0, w1, RING_LIMIT));
        end
        r0 = answer_w0;
        r1 = answer_w1;
        if (r0[15] != w0[15] || r0[13:0] != w0[13:0])
            fail($sformatf("packet %h came back with header %h", w0, r0));
        else if (!r0[14])
            fail($sformatf("packet %h %h came back with done clear", w0, w1));
    endtask

    task automatic reg_write(input logic [7:0] addr, input logic [15:0] data);
        logic [15:0] r0, r1;
        ring_packet(header(1, addr), data, r0, r1);
        if (r1 != data)
            fail($sformatf("write %02h = %h came back with data %h", addr, data, r1));
    endtask

    task automatic reg_read(input logic [7:0] addr, output logic [15:0] data);
        logic [15:0] r0;
        ring_packet(header(0, addr), 16'(rand_main(65536)), r0, data);
    endtask

    task automatic reg_check(input logic [7:0] addr, input logic [15:0] expected, input string what);
        logic [15:0] value;
        reg_read(addr, value);
        if (value !== expected)
            fail($sformatf("register %02h (%s) reads %h, expected %h", addr, what, value, expected));
    endtask

    // ========================================================================
    // Sample driver
    // ========================================================================

    bit     sampling = 0;
    bit     full_rate = 1;
    bit     half_toggle = 0;
    bit     window_active = 0;
    int     window_index;
    int     windows_queued = 0;
    int     windows_started = 0;
    int     windows_done = 0;
    longint window_end_cycle;

    // Window and filler samples are all zero. Filler is valid and carries
    // no marker.
    function automatic void sample_driver();
        bit slot;
        smp_i        = 0;
        smp_q        = 0;
        smp_hdr      = 0;
        smp_hdr_mode = 0;
        if (!sampling) begin
            smp_valid = 0;
            return;
        end

        if (!window_active && windows_queued > windows_started) begin
            window_active = 1;
            window_index  = 0;
            windows_started++;
            full_rate   = next_random(rng_sample) % 2;
            half_toggle = 0;
        end
        half_toggle = !half_toggle;
        slot = full_rate || half_toggle;
        smp_valid = slot;
        if (!slot || !window_active)
            return;

        if (window_index == 0) begin
            smp_hdr      = 1;
            smp_hdr_mode = 2;
        end
        if (++window_index == WINDOW) begin
            window_active = 0;
            windows_done++;
            window_end_cycle = cycle + 1;
        end
    endfunction

    // ========================================================================
    // Result monitor
    // ========================================================================

    bit          res_hold = 0;
    logic [63:0] res_hold_data;
    int          words_taken = 0;
    longint      header_cycle = -1;

    function automatic void check_header(input logic [63:0] w);
        if (w[47:40] != 0 || w[23:0] != 0)
            fail($sformatf("K %0d first_mag %06h, expected K 0 first_mag 0", w[47:40], w[23:0]));
        if (w[63:48] != 0)
            fail($sformatf("header period number %0d, expected 0", w[63:48]));
        if (w[39:33] != 0 || w[31:28] != 0)
            fail($sformatf("header bits 39:33 %h and 31:28 %h, expected 0", w[39:33], w[31:28]));
        if (w[32] != 0)
            fail("header REF_READY 1, expected 0 with no reference loaded");
        if (w[27:24] != 4)
            fail($sformatf("header P %0d, expected 4", w[27:24]));
    endfunction

    function automatic void take_word(input logic [63:0] w);
        string name [WORDS] = '{"header", "Pxx", "Pss", "Cre", "Cim"};
        if (windows_done < FRAMES)
            fail($sformatf("result word %h before the window of the period's last frame", w));
        if (words_taken == 0) begin
            header_cycle = cycle + 1;
            check_header(w);
        end else if (words_taken < WORDS) begin
            if (w != 0)
                fail($sformatf("result word %0d (%s for K 0) is %h, expected 0", words_taken, name[words_taken], w));
        end else if (words_taken == WORDS)
            fail($sformatf("result word %0d (%h) beyond the %0d expected", words_taken, w, WORDS));
        words_taken++;
    endfunction

    // A word is taken at the rising edge after a falling edge that sees it
    // valid and drives res_ready high.
    function automatic void result_monitor();
        bit ready, in_reset;
        in_reset = core_in_reset();
        if (core_check) begin
            if ($isunknown(res_valid) || (res_valid === 1'b1 && $isunknown(res_data)))
                fail("X on res_valid or res_data");
            else if (in_reset && res_valid)
                fail("res_valid high while the core is in reset");
            else if (!in_reset && res_hold && !(res_valid && res_data == res_hold_data))
                fail($sformatf("result word %h dropped or changed before it was taken (valid %b data %h)",
                               res_hold_data, res_valid, res_data));
        end
        ready = core_check && !in_reset && (next_random(rng_ready) % 4 != 0);
        res_ready = ready;
        if (core_check && !in_reset && res_valid === 1'b1 && ready)
            take_word(res_data);
        res_hold = core_check && !in_reset && res_valid === 1'b1 && !ready;
        res_hold_data = res_data;
    endfunction

    always @(negedge clk) begin
        result_monitor();
        sample_driver();
    end

    // ========================================================================
    // Frame helpers
    // ========================================================================

    task automatic wait_cycle(input longint target);
        while (cycle < target)
            #(32.0 * clk_period);
    endtask

    task automatic send_window(input int frame);
        logic [15:0] status;
        windows_queued++;
        while (windows_done <= frame)
            #(32.0 * clk_period);
        reg_read(STATUS, status);
        if (!status[0])
            fail($sformatf("frame %0d: STATUS.BUSY low right after its window, the marker was not taken", frame));
    endtask

    task automatic wait_idle(input int frame);
        logic [15:0] status;
        longint from;
        from = window_end_cycle + POLL_DELAY;
        wait_cycle(from);
        forever begin
            reg_read(STATUS, status);
            if (!status[0])
                break;
            if (cycle > from + IDLE_LIMIT)
                fatal($sformatf("frame %0d still in progress %0d cycles after its window",
                                frame, cycle - window_end_cycle));
        end
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    task automatic run_silent();
        longint quiet_from;

        // resets
        #(RESET_NS + 0.001);
        rst_n      = 1;
        ring_rst_n = 1;
        while (core_high < ACCEPT_EDGE + 2 || ring_high < ACCEPT_EDGE + 2)
            #(RING_NS);

        // setup
        reg_check(PERIOD, 16'h0004, "PERIOD at reset");
        reg_check(MAX_PATHS, 16'h0010, "MAX_PATHS at reset");
        reg_write(THRESH_LO, 16'h0001);
        reg_write(THRESH_HI, 16'h0000);
        reg_check(THRESH_LO, 16'h0001, "THRESH_LO");
        reg_check(THRESH_HI, 16'h0000, "THRESH_HI");
        reg_write(CTRL, 16'h0001);
        reg_check(CTRL, 16'h0001, "CTRL with ENABLE and no REF_READY");
        reg_check(STATUS, 16'h0000, "STATUS before the first marker");

        // find-only frame and one period
        sampling = 1;
        for (int f = 0; f < FRAMES; f++) begin
            send_window(f);
            wait_idle(f);
        end

        // No further word may follow the last one.
        quiet_from = (header_cycle >= 0) ? header_cycle : cycle;
        wait_cycle(quiet_from + QUIET_CYCLES);
        if (words_taken != WORDS)
            fail($sformatf("%0d result words, expected %0d", words_taken, WORDS));
        reg_check(PERIODS, 16'h0001, "PERIODS after the period");
        reg_check(STATUS, 16'h0000, "STATUS after the period");
        reg_check(SKIPPED, 16'h0000, "SKIPPED");
        reg_check(LAST_LAG, 16'h0000, "LAST_LAG of an all-zero window");
        $display("silent period ended at cycle %0d, header at cycle %0d", cycle, header_cycle);

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    endtask

endmodule
