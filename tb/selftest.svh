// ============================================================================
// selftest.svh
// Memory self-test run of the sfn_echo testbench
// ============================================================================

    // ========================================================================
    // Self-test registers and figures
    // ========================================================================

    localparam logic [7:0] MBIST      = 8'h0C;
    localparam logic [7:0] MBIST_FAIL = 8'h0D;

    localparam logic [15:0] MBIST_RUNNING = 16'h0001;
    localparam logic [15:0] MBIST_DONE    = 16'h0002;
    localparam logic [15:0] MBIST_FAILED  = 16'h0004;

    localparam longint MBIST_CYCLES = 138489;
    localparam longint RING_PS      = 50000;
    localparam int     MEMORIES     = 16;

    // The levels above each macro, in the order of the MBIST_FAIL bits
    function automatic string memory_target(input int index);
        if (index < 6)
            return $sformatf("u_capture_mem.u_ram%0d", index);
        if (index < 14)
            return $sformatf("u_profile_mem.u_ram%0d", index - 6);
        return $sformatf("u_ref_mem.u_ram%0d", index - 14);
    endfunction

    // ========================================================================
    // Fault models in use
    // ========================================================================

    // A bench built with the kit's SRAM models would run every fault as a
    // good memory, so the run refuses to start without the own models.
    task automatic selftest_models();
        string names;
        names = "";
        foreach (mem_fault_pkg::macro_names[i])
            names = {names, " ", mem_fault_pkg::plain_name(mem_fault_pkg::macro_names[i])};
        if (mem_fault_pkg::macro_names.size() != MEMORIES)
            fatal($sformatf("bench error: %0d SRAM fault models report, expected %0d (the kit's models are built in?):%s",
                            mem_fault_pkg::macro_names.size(), MEMORIES, names));
        for (int m = 0; m < MEMORIES; m++)
            if (mem_fault_pkg::count_matches(memory_target(m)) != 1)
                fatal($sformatf("bench error: %0d SRAM models match %s:%s",
                                mem_fault_pkg::count_matches(memory_target(m)), memory_target(m), names));
    endtask

    // ========================================================================
    // Start and end of one test
    // ========================================================================

    longint selftest_edge;
    longint selftest_edge_ps;
    int     selftest_round_trip;
    int     selftest_runs = 0;
    longint done_early_bound = 0;
    longint done_late_bound  = 0;

    // The start must be performed. selftest_edge is the ring edge that
    // samples its second word.
    task automatic selftest_start(input string what);
        int          id, state;
        logic [15:0] r0, r1;
        @(posedge ring_clk);
        id = ring_queue(header(1, MBIST), 16'h0001);
        ring_wait(id, state, r0, r1);
        if (state != EMITTED || !r0[14])
            fail($sformatf("self-test start (%s) not performed: header %h, state %0d", what, r0, state));
        selftest_edge       = pkt_in_edge[id] + 1;
        selftest_edge_ps    = ring_edge_ps[int'(selftest_edge % 64)];
        selftest_round_trip = int'(pkt_edge[id] - pkt_in_edge[id]);
        ring_forget(id);
        selftest_runs++;
        reg_model[MBIST]      = MBIST_RUNNING;
        reg_model[MBIST_FAIL] = 16'h0000;
        reg_model[CTRL][1]    = 1'b0;
        reg_model[STATUS][1]  = 1'b0;
    endtask

    // Read whose first word is sampled at ring edge first_edge
    task automatic read_at_edge(input longint first_edge, input logic [7:0] addr, output logic [15:0] value);
        int          id, state;
        logic [15:0] r0, r1;
        wait_until(selftest_edge_ps + (first_edge - 1 - selftest_edge) * RING_PS + 1000);
        if (ring_edge != first_edge - 1 || ring_tx.size() != 0 || held_id >= 0)
            fatal($sformatf("bench error: read for ring edge %0d queued at edge %0d with the ring busy",
                            first_edge, ring_edge));
        id = ring_queue(header(0, addr), 16'(rand_main(65536)));
        ring_wait(id, state, r0, r1);
        if (pkt_in_edge[id] != first_edge)
            fatal($sformatf("bench error: read sampled at ring edge %0d, planned for %0d", pkt_in_edge[id], first_edge));
        if (state != EMITTED || !r0[14])
            fail($sformatf("read %02h came back as %h (state %0d)", addr, r0, state));
        value = r1;
        ring_forget(id);
    endtask

    // The documents give FAIL at the end of a test only. While a test with
    // a fault runs, FAIL may already read 1.
    function automatic bit running_value(input logic [15:0] value, input bit faulty);
        return value === MBIST_RUNNING || (faulty && value === (MBIST_RUNNING | MBIST_FAILED));
    endfunction

    task automatic check_running(input bit faulty, input string what);
        logic [15:0] value;
        reg_read(MBIST, value);
        if (!running_value(value, faulty))
            fail($sformatf("MBIST reads %h %s, expected RUNNING%s", value, what, faulty ? " with any FAIL" : " alone"));
    endtask

    // Every access is taken the same number of core edges after the ring
    // edge that samples its second word, so a read k ring cycles after the
    // start is performed floor(d) or ceil(d) core cycles after it, with
    // d = k * 50 ns / period. A read with ceil(d) below MBIST_CYCLES must
    // see the test running, one with floor(d) at or above it must see DONE.
    // The reads nearest to the end fall on alternate sides in turn.
    task automatic selftest_finish(input logic [15:0] fail_bits, input string what);
        longint      before_k, after_k, low, high;
        longint      offsets [2];
        int          spacing;
        logic [15:0] value, ended;

        ended = MBIST_DONE | (fail_bits != 0 ? MBIST_FAILED : 16'h0000);
        spacing  = selftest_round_trip + 4;
        before_k = ((MBIST_CYCLES - 1) * clk_ps) / RING_PS;
        after_k  = (MBIST_CYCLES * clk_ps + RING_PS - 1) / RING_PS;
        if (selftest_runs % 2 == 1)
            offsets = '{before_k, before_k + spacing};
        else
            offsets = '{after_k - spacing, after_k};

        foreach (offsets[i]) begin
            read_at_edge(selftest_edge + offsets[i] - 1, MBIST, value);
            low  = offsets[i] * RING_PS / clk_ps;
            high = (offsets[i] * RING_PS + clk_ps - 1) / clk_ps;
            if (high < MBIST_CYCLES && !running_value(value, fail_bits != 0))
                fail($sformatf("MBIST reads %h %0d to %0d cycles after the start (%s), expected RUNNING",
                               value, low, high, what));
            if (low >= MBIST_CYCLES && value !== ended)
                fail($sformatf("MBIST reads %h %0d to %0d cycles after the start (%s), expected %h",
                               value, low, high, what, ended));
            if (offsets[i] == before_k)
                done_early_bound = low + 1;
            if (offsets[i] == after_k)
                done_late_bound = high;
        end

        reg_model[MBIST]      = ended;
        reg_model[MBIST_FAIL] = fail_bits;
        reg_check(MBIST, ended, {"(after the self-test, ", what, ")"});
        reg_check(MBIST_FAIL, fail_bits, {"(failing memories, ", what, ")"});
        $display("self-test %0d (%s): started at ring edge %0d, round trip %0d, MBIST_FAIL %h",
                 selftest_runs, what, selftest_edge, selftest_round_trip, fail_bits);
    endtask

    // One whole test, good or with the fault that is set
    task automatic selftest_run(input int memory, input string what);
        logic [15:0] fail_bits;
        fail_bits = (memory < 0) ? 16'h0000 : 16'(1) << memory;
        selftest_start(what);
        check_running(memory >= 0, {"just after the start, ", what});
        selftest_finish(fail_bits, what);
    endtask

    // A test that is ended by a core reset once MBIST_FAIL shows the
    // faulty memory, which must be the only one. The reset must clear both
    // registers and stop the test, so the next start is accepted.
    task automatic selftest_cut(input int memory, input string what);
        logic [15:0] value;
        longint      limit;
        selftest_start(what);
        limit = cycle + MBIST_CYCLES;
        do begin
            reg_read(MBIST_FAIL, value);
            if (cycle > limit)
                fatal($sformatf("MBIST_FAIL still reads 0 at the end of a test with a %s", what));
        end while (value == 16'h0000);
        if (value !== 16'(1) << memory)
            fail($sformatf("MBIST_FAIL reads %h with a %s, expected %h", value, what, 16'(1) << memory));
        check_running(1, {"after the fault is flagged, ", what});
        $display("self-test %0d (%s): started at ring edge %0d, MBIST_FAIL %h after %0d cycles, cut by a core reset",
                 selftest_runs, what, selftest_edge, value, (now_ps() - selftest_edge_ps) / clk_ps);

        core_reset_at(now_ps() + 1000);
        wait_active();
        model_reset();
        reg_check(MBIST, 16'h0000, {"(after a core reset during a test, ", what, ")"});
        reg_check(MBIST_FAIL, 16'h0000, {"(after a core reset during a test, ", what, ")"});
    endtask

    task automatic selftest_fault(input int memory, input bit whole, input mem_fault_pkg::fault_kind_t kind,
                                  input string what, input int address, input int bit_index, input bit value,
                                  input int aggressor_at = 0, input int aggressor_index = 0,
                                  input mem_fault_pkg::coupling_kind_t coupling = mem_fault_pkg::COUPLE_INVERSION,
                                  input bit aggressor_level = 1'b1);
        string name;
        name = {what, " in ", memory_target(memory)};
        mem_fault_pkg::set_fault(kind, memory_target(memory), address, bit_index, value,
                                 aggressor_at, aggressor_index, coupling, aggressor_level);
        if (whole)
            selftest_run(memory, name);
        else
            selftest_cut(memory, name);
        if (mem_fault_pkg::fault_events == 0)
            fail({"bench error: the ", name, " never acted"});
        mem_fault_pkg::clear_fault();
    endtask

    // ========================================================================
    // Steps
    // ========================================================================

    // Refused starts change nothing, and a write with bit 0 clear is
    // performed and changes nothing.
    task automatic selftest_refused_start(input string what);
        bit done;
        reg_write_try(MBIST, 16'h0001, done);
        if (done)
            fail({"self-test start performed ", what});
        reg_check(MBIST, reg_model[MBIST], {"(refused start ", what, ")"});
        reg_check(MBIST_FAIL, reg_model[MBIST_FAIL], {"(refused start ", what, ")"});
        reg_check(CTRL, reg_model[CTRL], {"(refused start ", what, ")"});
    endtask

    task automatic selftest_before();
        reg_check(MBIST, 16'h0000, "(reset value)");
        reg_check(MBIST_FAIL, 16'h0000, "(reset value)");

        reg_write(CTRL, 16'h0003);
        selftest_refused_start("with ENABLE set");
        reg_write(MBIST, 16'hFFFE);
        reg_write(MBIST_FAIL, 16'hFFFF);
        reg_check(MBIST, 16'h0000, "(write with START clear)");
        reg_check(MBIST_FAIL, 16'h0000, "(write to a read-only register)");
        reg_check(CTRL, 16'h0003, "(write with START clear)");

        // REF_READY stays set, so the start is seen to clear it.
        reg_write(CTRL, 16'h0002);
    endtask

    // The good test, with every other access of the conflict table
    // during it. PN945 markers arrive on every filler sample and must be
    // ignored, or a capture would write into a bank under test.
    task automatic selftest_good();
        bit          done;
        logic [15:0] address;
        selftest_start("good memories");
        check_running(0, "just after the start");
        reg_check(CTRL, 16'h0000, "(REF_READY after the start)");
        reg_check(STATUS, 16'h0000, "(REF_READY after the start)");
        filler_markers = 2;

        selftest_refused_start("while the test runs");
        reg_write(MBIST, 16'hFFFE);
        reg_write_try(CTRL, 16'h0003, done);
        if (done)
            fail("CTRL write performed while the self-test runs");
        reg_write(REF_ADDR, 16'd700);
        address = reg_model[REF_ADDR];
        reg_write_try(REF_DATA, 16'h5A5A, done);
        if (done)
            fail("REF_DATA write performed while the self-test runs");
        reg_check(REF_ADDR, address, "(refused REF_DATA write)");
        reg_write(THRESH_LO, 16'h2468);
        check_all_registers("(during the self-test)", 0);

        selftest_finish(16'h0000, "good memories");
        filler_markers = 1;
    endtask

    // A find-only frame of the image case after the tests. Its strongest
    // lag is the case's first path lag (model notes of the case).
    task automatic selftest_function();
        bit          done;
        longint      idle;
        logic [15:0] lag;
        reg_write(CTRL, 16'h0002);
        reg_check(CTRL, 16'h0002, "(CTRL write after the self-test)");
        reg_write(REF_ADDR, 16'd40);
        reg_write(REF_DATA, 16'h1234);
        reg_check(REF_ADDR, 16'd41, "(REF_DATA write after the self-test)");
        reg_check(CTRL, 16'h0000, "(REF_DATA write after the self-test)");

        reg_write(CTRL, 16'h0001);
        rate = RATE_FULL;
        send_frame(0);
        reg_write(CTRL, 16'h0000);
        selftest_refused_start("while a frame is in progress");
        wait_idle(idle);
        lag = 16'(expect_mem[1][58:48]);
        reg_check(LAST_LAG, lag, "(find-only frame after the self-test)");
        reg_check(SKIPPED, 16'h0000, "(markers during the self-test)");
    endtask

    // ========================================================================
    // selftest run
    // ========================================================================

    task automatic test_selftest();
        load_case("image");
        power_on_reset();
        selftest_models();
        ring_noise     = 1;
        sample_noise   = 1;
        filler_markers = 1;
        rate           = RATE_HALF;

        selftest_before();
        selftest_good();

        // The fault in the last capture bank runs to the end. The others end
        // at their flag, which their low addresses bring early.
        selftest_fault(5, 1, mem_fault_pkg::FAULT_ADDRESS, "address decoder fault", 8'h33, 0, 1'b0, 8'hCC);
        selftest_fault(0, 0, mem_fault_pkg::FAULT_STUCK, "stuck-at 1 cell", 8'h0A, 17, 1'b1);
        check_all_registers("(after a core reset during the self-test)", 0);
        selftest_fault(11, 0, mem_fault_pkg::FAULT_TRANSITION, "falling transition fault", 8'h12, 41, 1'b0);
        // Bits 3 and 12 of a profile word follow data lines 3 and 4, which
        // differ in backgrounds B1 to B3.
        selftest_fault(7, 0, mem_fault_pkg::FAULT_COUPLING, "idempotent coupling fault within a word", 8'h07, 3, 1'b1,
                       8'h07, 12, mem_fault_pkg::COUPLE_IDEMPOTENT, 1'b1);
        selftest_fault(14, 0, mem_fault_pkg::FAULT_STUCK, "stuck-at 0 cell", 9'h013, 9, 1'b0);
        selftest_fault(15, 0, mem_fault_pkg::FAULT_TRANSITION, "rising transition fault", 9'h0A5, 2, 1'b1);
        selftest_fault(14, 0, mem_fault_pkg::FAULT_COUPLING, "state coupling fault between words", 9'h0FF, 11, 1'b0,
                       9'h100, 5, mem_fault_pkg::COUPLE_STATE, 1'b1);
        selftest_fault(15, 0, mem_fault_pkg::FAULT_ADDRESS, "address decoder fault", 9'h1FE, 0, 1'b0, 9'h002);

        $display("DONE checked against the start: after %0d cycles at the earliest and %0d at the latest (specified %0d)",
                 done_early_bound, done_late_bound, MBIST_CYCLES);
        if (done_early_bound == 0 || done_late_bound == 0)
            fail("bench error: the reads nearest to the end of the test missed one side");
        selftest_function();
    endtask
