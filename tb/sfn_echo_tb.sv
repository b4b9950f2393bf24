// ============================================================================
// sfn_echo_tb.sv
// Self-checking top-level testbench of sfn_echo
// ============================================================================

`timescale 1ns/1ps

module sfn_echo_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int WINDOW       = 3072;
    localparam int MAX_FRAMES   = 40;
    localparam int MAX_WORDS    = 4096;
    localparam int MAX_SETUP    = 4096;
    localparam int REAL_CYCLES  = 73437;
    localparam int REAL_SAMPLES = 9450;
    localparam int FRAME_LIMIT  = 73400;
    localparam int REF_LENGTH   = 1022;

    // Correlation alone takes 64 passes of at least 511 cycles, so STATUS
    // is polled only from this many cycles after the window is complete.
    localparam int POLL_DELAY   = 30000;

    localparam real    RING_NS  = 50.0;
    localparam real    SHIFT_NS = 40.0;
    localparam longint RESET_PS = 400000;

    localparam logic [5:0] NODE = 6'd5;

    // A word on ring_in in one cycle is on ring_out two cycles later, so it
    // is launched at the rising edge after the one that samples it.
    localparam int PASS_EDGES = 1;

    localparam logic [7:0] VERSION   = 8'h00;
    localparam logic [7:0] CTRL      = 8'h01;
    localparam logic [7:0] PERIOD    = 8'h02;
    localparam logic [7:0] MAX_PATHS = 8'h03;
    localparam logic [7:0] THRESH_LO = 8'h04;
    localparam logic [7:0] THRESH_HI = 8'h05;
    localparam logic [7:0] PN_TAPS   = 8'h06;
    localparam logic [7:0] PN_SEED   = 8'h07;
    localparam logic [7:0] STATUS    = 8'h08;
    localparam logic [7:0] SKIPPED   = 8'h09;
    localparam logic [7:0] PERIODS   = 8'h0A;
    localparam logic [7:0] LAST_LAG  = 8'h0B;
    localparam logic [7:0] TEMPLATE  = 8'h20;
    localparam logic [7:0] REF_ADDR  = 8'h50;
    localparam logic [7:0] REF_DATA  = 8'h51;

    // packet states
    localparam int SENT    = 0;
    localparam int TAKEN   = 1;
    localparam int PASSED  = 2;
    localparam int EMITTED = 3;
    localparam int DROPPED = 4;
    localparam int IGNORED = 5;

    // sample rates
    localparam int RATE_OFF    = 0;
    localparam int RATE_REAL   = 1;
    localparam int RATE_FULL   = 2;
    localparam int RATE_HALF   = 3;
    localparam int RATE_RANDOM = 4;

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

    string       test_name;
    string       revision;
    bit          revision_b = 0;
    int unsigned seed;
    real         clk_period = 8.51;
    bit          clk_held = 0;
    bit          shift_clocks = 0;
    bit          clk_off_grid = 0;
    bit          ring_off_grid = 0;
    longint      clk_ps;
    longint      ring_phase_ps;
    int          errors = 0;

    longint unsigned rng_main, rng_sample, rng_ready, rng_ring;

    function automatic int unsigned next_random(inout longint unsigned state);
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        return state[47:16];
    endfunction

    function automatic int unsigned rand_main(input int unsigned range);
        return next_random(rng_main) % range;
    endfunction

    function automatic void fail(input string message);
        errors++;
        $display("BENCH FAIL at %0.3f ns (test %s): %s", $realtime, test_name, message);
        $error("%s", message);
    endfunction

    task automatic finish_run();
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    endtask

    function automatic void fatal(input string message);
        fail(message);
        $display("BENCH FAIL");
        $finish;
    endfunction

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 8.51;
        if (!$value$plusargs("revision=%s", revision))
            revision = "A";
        if (revision == "B")
            revision_b = 1;
        else if (revision != "A")
            fatal({"unknown revision ", revision});
        clk_ps = longint'(clk_period * 1000.0);
        rng_main   = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20);
        rng_sample = 64'hD1B5_4A32_D192_ED03 ^ longint'(seed);
        rng_ready  = 64'hA076_1D64_78BD_642F ^ (longint'(seed) << 7);
        rng_ring   = 64'hE703_7ED1_A0B4_28DB ^ (longint'(seed) << 33);
        repeat (4) void'(rand_main(2));

        // Ring edges fall on 2 ps past a multiple of 5 ps and core edges on
        // multiples of 5 ps, so the two clocks never share an instant.
        ring_phase_ps = 5 * longint'(rand_main(9000)) + 2;

        // Each clock leaves the shift period at the next edge of its own
        // grid, so the time arithmetic of later steps holds again.
        fork
            forever begin
                if (shift_clocks) begin
                    #(SHIFT_NS / 2.0);
                    clk_off_grid = 1;
                end else if (clk_off_grid) begin
                    wait_until(grid_edge(0, clk_ps / 2, !clk));
                    clk_off_grid = 0;
                end else
                    #(clk_period / 2.0);
                if (clk || !clk_held)
                    clk = ~clk;
            end
            begin
                #(ring_phase_ps / 1000.0);
                forever begin
                    if (shift_clocks) begin
                        #(SHIFT_NS / 2.0);
                        ring_off_grid = 1;
                    end else if (ring_off_grid) begin
                        wait_until(grid_edge(ring_phase_ps, longint'(RING_NS * 500.0), !ring_clk));
                        ring_off_grid = 0;
                    end else
                        #(RING_NS / 2.0);
                    ring_clk = ~ring_clk;
                end
            end
        join_none
        run_selected();
    end

    // ========================================================================
    // Time helpers
    // ========================================================================

    // The sign-off build rounds $realtime to whole nanoseconds inside this
    // cast, so the time is taken into a real variable first.
    function automatic longint now_ps();
        real now_ns;
        now_ns = $realtime;
        return longint'(now_ns * 1000.0);
    endfunction

    // Asynchronous events go on 1 ps past a multiple of 5 ps, away from
    // every clock edge.
    function automatic longint event_time(input longint t);
        longint r;
        r = t % 5;
        return (r <= 1) ? t + (1 - r) : t + (6 - r);
    endfunction

    task automatic wait_until(input longint t);
        longint d;
        d = t - now_ps();
        if (d > 0)
            #(d / 1000.0);
    endtask

    // Time of the first edge on a grid of half periods from origin that lies
    // at least half a period ahead and drives the clock to the given level.
    // Odd half periods from the origin are rising edges.
    function automatic longint grid_edge(input longint origin, input longint half, input bit level);
        longint k;
        k = (now_ps() - origin) / half + 2;
        if (k[0] != level)
            k++;
        return origin + k * half;
    endfunction

    // ========================================================================
    // Domain state
    // ========================================================================

    longint cycle = 0;
    longint ring_edge = 0;
    int     core_high = 0;
    int     ring_high = 0;
    int     accept_min = 3;

    bit     core_check = 0;
    bit     ring_check = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        core_high = rst_n ? (core_high < 1000000 ? core_high + 1 : core_high) : 0;
    end

    function automatic bit core_active();
        return rst_n && core_high >= accept_min;
    endfunction

    // ========================================================================
    // Case files
    // ========================================================================

    logic [31:0] case_mem   [0:15];
    logic [23:0] setup_mem  [0:MAX_SETUP-1];
    logic [23:0] window_mem [0:MAX_FRAMES*WINDOW-1];
    logic [63:0] expect_mem [0:MAX_WORDS-1];

    string  case_name = "";
    int     case_frames;
    int     case_words;
    int     case_p;
    int     case_periods;
    int     case_last_frame;
    int     setup_count;
    logic [63:0] sat_frames;

    function automatic bit file_exists(input string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0)
            return 0;
        $fclose(fd);
        return 1;
    endfunction

    task automatic load_case(input string name);
        string dir;
        string files [4];
        dir = {"tests/cases/", name, "/"};
        files = '{"case.hex", "setup.hex", "window.hex", revision_b ? "expect_b.hex" : "expect.hex"};
        foreach (files[i])
            if (!file_exists({dir, files[i]}))
                fatal({"case file missing: ", dir, files[i]});
        foreach (case_mem[i])
            case_mem[i] = 0;
        foreach (setup_mem[i])
            setup_mem[i] = 24'hFFFFFF;
        $readmemh({dir, "case.hex"}, case_mem);
        $readmemh({dir, "setup.hex"}, setup_mem);
        $readmemh({dir, "window.hex"}, window_mem);
        $readmemh({dir, files[3]}, expect_mem);
        case_name       = name;
        case_frames     = case_mem[0];
        case_words      = revision_b ? case_mem[5] : case_mem[1];
        case_p          = case_mem[2];
        case_periods    = case_mem[3];
        case_last_frame = (case_mem[4] != 0) ? case_mem[4] : case_frames - 1;
        sat_frames      = {case_mem[7], case_mem[6]};
        if (case_frames < 2 || case_frames > MAX_FRAMES || case_words < 5 || case_words > MAX_WORDS
                || case_p < 4 || case_p > 10 || case_last_frame >= case_frames)
            fatal($sformatf("case %s: bad case.hex (%0d frames, %0d words, P %0d, stop %0d)",
                            name, case_frames, case_words, case_p, case_mem[4]));
        setup_count = 0;
        while (setup_count < MAX_SETUP && setup_mem[setup_count] !== 24'hFFFFFF)
            setup_count++;
        if (setup_count == 0 || setup_count == MAX_SETUP
                || setup_mem[setup_count-1][23:16] != CTRL || !setup_mem[setup_count-1][0])
            fatal($sformatf("case %s: setup.hex must end with a CTRL write that sets ENABLE", name));
        $display("case %s: %0d frames, %0d result words of revision %s, P %0d, %0d setup writes",
                 name, case_frames, case_words, revision, case_p, setup_count);
    endtask

    // ========================================================================
    // Register model
    // ========================================================================

    localparam int TAP_RESET [37] = '{
        2047, 1302, 0, -432, 0, 257, 0, -181, 0, 138, 0, -110, 0, 91, 0, -76,
        0, 64, 0, -55, 0, 48, 0, -41, 0, 35, 0, -31, 0, 26, 0, -23, 0, 20, 0,
        -17, 0 };

    logic [15:0] reg_model [0:255];
    logic [15:0] ref_model [0:REF_LENGTH-1];

    function automatic logic [15:0] reset_value(input logic [7:0] addr);
        logic [11:0] tap;
        case (addr)
            VERSION:   return 16'h0A01;
            PERIOD:    return 16'h0004;
            MAX_PATHS: return 16'h0010;
            PN_TAPS:   return 16'h0011;
            PN_SEED:   return 16'h01FF;
            default:
                if (addr >= TEMPLATE && addr <= TEMPLATE + 36) begin
                    tap = 12'(TAP_RESET[addr - TEMPLATE]);
                    return {4'b0, tap};
                end else
                    return 16'h0000;
        endcase
    endfunction

    function automatic bit writable(input logic [7:0] addr);
        return (addr >= CTRL && addr <= PN_SEED)
            || (addr >= TEMPLATE && addr <= TEMPLATE + 36)
            || addr == REF_ADDR;
    endfunction

    function automatic logic [15:0] stored_value(input logic [7:0] addr, input logic [15:0] data);
        case (addr)
            CTRL:      return {14'b0, data[1:0]};
            PERIOD:    return (data[3:0] < 4) ? 16'd4 : (data[3:0] > 10) ? 16'd10 : {12'b0, data[3:0]};
            MAX_PATHS: return (data[4:0] == 0) ? 16'd1 : (data[4:0] > 16) ? 16'd16 : {11'b0, data[4:0]};
            THRESH_LO: return data;
            THRESH_HI: return {8'b0, data[7:0]};
            PN_TAPS:   return {7'b0, data[8:0]};
            PN_SEED:   return {7'b0, data[8:0]};
            REF_ADDR:  return {6'b0, data[9:0]};
            default:   return {4'b0, data[11:0]};
        endcase
    endfunction

    // The saturation flag of revision B (STATUS bit 2) goes into the model
    // when BUSY falls after a frame that the case marks as saturating.
    bit flag_pending = 0;

    function automatic void model_reset();
        for (int a = 0; a < 256; a++)
            reg_model[a] = reset_value(8'(a));
        flag_pending = 0;
    endfunction

    function automatic bit period_first(input int frame);
        return frame >= 1 && (frame - 1) % (1 << case_p) == 0;
    endfunction

    // Performed write, as the interface description defines it
    function automatic void model_write(input logic [7:0] addr, input logic [15:0] data);
        int index;
        if (addr == REF_DATA) begin
            index = reg_model[REF_ADDR];
            if (index < REF_LENGTH)
                ref_model[index] = data;
            reg_model[REF_ADDR] = (index >= REF_LENGTH - 1) ? 16'd0 : 16'(index + 1);
            reg_model[CTRL][1]  = 1'b0;
            reg_model[STATUS][1] = 1'b0;
        end else if (writable(addr)) begin
            reg_model[addr] = stored_value(addr, data);
            if (addr == CTRL)
                reg_model[STATUS][1] = data[1];
        end
    endfunction

    // ========================================================================
    // Ring driver and monitor
    // ========================================================================

    typedef struct packed {
        logic        valid;
        logic        sop;
        logic [15:0] data;
        int          id;
        bit          node_packet;
    } ring_word_t;

    ring_word_t  ring_tx [$];
    bit          ring_noise = 0;

    // input words by the edge that samples them
    ring_word_t  in_word   [64];
    longint      in_edge   [64];

    int          pkt_state [int];
    logic [15:0] pkt_w0    [int];
    logic [15:0] pkt_w1    [int];
    logic [15:0] pkt_r0    [int];
    logic [15:0] pkt_r1    [int];
    longint      pkt_edge  [int];
    longint      pkt_in_edge [int];
    bit          pkt_first_passed [int];
    int          outstanding [$];
    int          next_id = 1;

    initial
        foreach (in_edge[i])
            in_edge[i] = -1;

    longint      ring_edge_ps [64];

    int          held_id = -1;
    int          emit_state = 0;
    logic [15:0] emit_w0;
    longint      emit_edge;

    function automatic void resolve(input int id, input int state);
        pkt_state[id] = state;
        foreach (outstanding[i])
            if (outstanding[i] == id) begin
                outstanding.delete(i);
                break;
            end
    endfunction

    always @(posedge ring_clk) begin
        int slot;
        ring_edge = ring_edge + 1;
        ring_edge_ps[int'(ring_edge % 64)] = now_ps();
        ring_high = ring_rst_n ? (ring_high < 1000000 ? ring_high + 1 : ring_high) : 0;
        if (!ring_rst_n) begin
            while (outstanding.size() > 0) begin
                pkt_state[outstanding[0]] = DROPPED;
                void'(outstanding.pop_front());
            end
            held_id = -1;
            emit_state = 0;
        end
        slot = int'(ring_edge % 64);
        if (in_edge[slot] == ring_edge && in_word[slot].valid && in_word[slot].id > 0) begin
            if (ring_high < accept_min) begin
                if (pkt_state[in_word[slot].id] == SENT)
                    resolve(in_word[slot].id, IGNORED);
            end else if (in_word[slot].sop) begin
                outstanding.push_back(in_word[slot].id);
                pkt_in_edge[in_word[slot].id] = ring_edge;
            end
        end
    end

    function automatic void ring_monitor();
        logic        out_valid, out_sop;
        logic [15:0] out_data;
        ring_word_t  w;
        int          slot;
        bit          same;

        out_valid = ring_out_valid;
        out_sop   = ring_out_sop;
        out_data  = ring_out_data;
        if (!ring_check)
            return;
        if ($isunknown(out_valid) || (out_valid === 1'b1 && ($isunknown(out_sop) || $isunknown(out_data)))) begin
            fail("X on ring_out_valid, ring_out_sop or ring_out_data");
            return;
        end
        if (!ring_rst_n || ring_high < accept_min + PASS_EDGES) begin
            if (out_valid)
                fail("ring_out_valid high while the ring node is in reset or ignoring its input");
            emit_state = 0;
            return;
        end

        slot = int'((ring_edge - PASS_EDGES) % 64);
        w = (in_edge[slot] == ring_edge - PASS_EDGES) ? in_word[slot] : '0;
        same = out_valid && out_sop == w.sop && out_data == w.data;

        if (w.valid && w.id > 0 && pkt_state[w.id] == IGNORED)
            w.valid = 0;

        if (w.valid && !w.node_packet) begin
            if (!same)
                fail($sformatf("ring word %h (sop %b) not passed on exactly two cycles later (out valid %b sop %b data %h)",
                               w.data, w.sop, out_valid, out_sop, out_data));
            if (emit_state != 0)
                fail("held packet met a passing word");
            emit_state = 0;
            if (!w.sop && w.id > 0)
                resolve(w.id, PASSED);
        end else if (w.valid) begin
            if (same && emit_state == 0) begin
                if (w.sop)
                    pkt_first_passed[w.id] = 1;
                else if (pkt_first_passed.exists(w.id)) begin
                    pkt_first_passed.delete(w.id);
                    resolve(w.id, PASSED);
                end else
                    fail("second word of a packet for node 5 passed on after its first word was taken");
            end else begin
                if (out_valid)
                    fail($sformatf("output slot of a taken packet is not empty (out sop %b data %h)", out_sop, out_data));
                if (emit_state != 0)
                    fail("held packet met an arriving word");
                emit_state = 0;
                if (w.sop) begin
                    if (held_id >= 0)
                        fail($sformatf("node took packet %h while it held packet %h", w.data, pkt_w0[held_id]));
                    held_id = w.id;
                    pkt_state[w.id] = TAKEN;
                end else if (held_id != w.id)
                    fail("second word of a packet for node 5 taken after its first word was passed on");
            end
        end else if (out_valid) begin
            if (emit_state == 0) begin
                if (!out_sop)
                    fail($sformatf("ring word %h without sop leaves from an idle slot", out_data));
                else if (held_id < 0)
                    fail($sformatf("packet %h leaves the node although none is held", out_data));
                else begin
                    emit_w0    = out_data;
                    emit_edge  = ring_edge;
                    emit_state = 1;
                end
            end else begin
                emit_state = 0;
                if (out_sop)
                    fail("second word of a packet from the node has sop set");
                else begin
                    if (emit_w0[15] != pkt_w0[held_id][15] || emit_w0[13:0] != pkt_w0[held_id][13:0])
                        fail($sformatf("packet from the node has header %h, expected %h with any done bit",
                                       emit_w0, pkt_w0[held_id]));
                    if ((!emit_w0[14] || pkt_w0[held_id][15]) && out_data != pkt_w1[held_id])
                        fail($sformatf("second word %h changed to %h although no read was performed",
                                       pkt_w1[held_id], out_data));
                    pkt_r0[held_id]   = emit_w0;
                    pkt_r1[held_id]   = out_data;
                    pkt_edge[held_id] = emit_edge;
                    resolve(held_id, EMITTED);
                    held_id = -1;
                end
            end
        end else if (emit_state != 0) begin
            fail("packet from the node cut short after its first word");
            emit_state = 0;
        end
    endfunction

    function automatic void ring_driver();
        ring_word_t w;
        int slot;
        if (ring_tx.size() > 0)
            w = ring_tx.pop_front();
        else
            w = '0;
        ring_in_valid = w.valid;
        if (w.valid || !ring_noise) begin
            ring_in_sop  = w.sop;
            ring_in_data = w.data;
        end else begin
            ring_in_sop  = next_random(rng_ring) % 2;
            ring_in_data = 16'(next_random(rng_ring));
        end
        slot = int'((ring_edge + 1) % 64);
        in_word[slot] = w;
        in_edge[slot] = ring_edge + 1;
    endfunction

    always @(negedge ring_clk) begin
        ring_monitor();
        ring_driver();
    end

    function automatic int ring_queue(input logic [15:0] w0, input logic [15:0] w1);
        int id;
        id = next_id++;
        pkt_state[id] = SENT;
        pkt_w0[id] = w0;
        pkt_w1[id] = w1;
        ring_tx.push_back('{1'b1, 1'b1, w0, id, w0[13:8] == NODE && !w0[14]});
        ring_tx.push_back('{1'b1, 1'b0, w1, id, w0[13:8] == NODE && !w0[14]});
        return id;
    endfunction

    function automatic void ring_queue_idle(input int count);
        repeat (count)
            ring_tx.push_back('0);
    endfunction

    task automatic ring_wait(input int id, output int state, output logic [15:0] r0,
                             output logic [15:0] r1, input int limit = 400);
        int waited;
        waited = 0;
        while (pkt_state[id] == SENT || pkt_state[id] == TAKEN) begin
            @(posedge ring_clk);
            if (++waited > limit)
                fatal($sformatf("ring packet %h %h not back after %0d ring cycles", pkt_w0[id], pkt_w1[id], limit));
        end
        state = pkt_state[id];
        r0 = (state == EMITTED) ? pkt_r0[id] : pkt_w0[id];
        r1 = (state == EMITTED) ? pkt_r1[id] : pkt_w1[id];
    endtask

    function automatic void ring_forget(input int id);
        pkt_state.delete(id);
        pkt_w0.delete(id);
        pkt_w1.delete(id);
        pkt_r0.delete(id);
        pkt_r1.delete(id);
        pkt_edge.delete(id);
        pkt_in_edge.delete(id);
    endfunction

    task automatic ring_packet(input logic [15:0] w0, input logic [15:0] w1, output int state,
                               output logic [15:0] r0, output logic [15:0] r1);
        int id;
        @(posedge ring_clk);
        id = ring_queue(w0, w1);
        ring_wait(id, state, r0, r1);
        ring_forget(id);
    endtask

    function automatic logic [15:0] header(input bit write, input logic [7:0] addr);
        return {write, 1'b0, NODE, addr};
    endfunction

    // Write that may be refused, leaves the model alone
    task automatic reg_write_try(input logic [7:0] addr, input logic [15:0] data, output bit done);
        int state;
        logic [15:0] r0, r1;
        ring_packet(header(1, addr), data, state, r0, r1);
        if (state != EMITTED)
            fail($sformatf("write %02h: packet for node 5 was not taken (state %0d)", addr, state));
        done = r0[14];
    endtask

    task automatic reg_write(input logic [7:0] addr, input logic [15:0] data);
        bit done;
        reg_write_try(addr, data, done);
        if (!done)
            fail($sformatf("write %02h = %h came back with done clear", addr, data));
        model_write(addr, data);
    endtask

    task automatic reg_read(input logic [7:0] addr, output logic [15:0] data);
        int state;
        logic [15:0] r0, r1, filler;
        filler = 16'(rand_main(65536));
        ring_packet(header(0, addr), filler, state, r0, r1);
        if (state != EMITTED)
            fail($sformatf("read %02h: packet for node 5 was not taken (state %0d)", addr, state));
        else if (!r0[14])
            fail($sformatf("read %02h came back with done clear", addr));
        data = r1;
    endtask

    task automatic reg_check(input logic [7:0] addr, input logic [15:0] expected, input string what = "");
        logic [15:0] value;
        reg_read(addr, value);
        if (value !== expected)
            fail($sformatf("register %02h reads %h, expected %h %s", addr, value, expected, what));
    endtask

    task automatic check_all_registers(input string what, input bit skip_last_lag);
        for (int a = 0; a < 256; a++)
            if (a != LAST_LAG || !skip_last_lag)
                reg_check(8'(a), reg_model[a], what);
    endtask

    task automatic apply_setup(input bit enable);
        for (int i = 0; i < setup_count - (enable ? 0 : 1); i++)
            reg_write(setup_mem[i][23:16], setup_mem[i][15:0]);
    endtask

    // ========================================================================
    // Sample driver
    // ========================================================================

    int          rate = RATE_OFF;
    bit          sample_noise = 0;
    int          frame_queue [$];
    bit          window_active = 0;
    int          window_frame;
    int          window_index;
    int          window_pn945_at = -1;
    int          window_other_at = -1;
    int          filler_markers = 0;
    int          markers_after_release = 0;
    bit          markers_in_reset = 0;
    longint      marker_cycle [$];
    longint      window_end_cycle [$];
    int          windows_started = 0;
    int          windows_done = 0;
    int          pn945_filler = 0;
    int          pn945_forced = 0;
    longint      single_marker_at = -1;
    int unsigned real_phase;
    int          real_count;
    bit          half_toggle = 0;

    function automatic void drive_sample(input bit valid, input logic [23:0] iq, input bit hdr, input logic [1:0] mode);
        smp_valid    = valid;
        smp_i        = iq[23:12];
        smp_q        = iq[11:0];
        smp_hdr      = hdr;
        smp_hdr_mode = mode;
    endfunction

    function automatic void sample_driver();
        bit   slot;
        int   r;
        logic [23:0] iq;

        iq = 24'(next_random(rng_sample));

        // markers around a core reset
        if (!rst_n && markers_in_reset) begin
            drive_sample(1, iq, 1, 2);
            return;
        end
        if (rst_n && core_high + 1 <= markers_after_release) begin
            drive_sample(1, iq, 1, 2);
            pn945_forced++;
            return;
        end

        case (rate)
            RATE_REAL: begin
                real_phase += REAL_SAMPLES;
                slot = real_phase >= REAL_CYCLES;
                if (slot)
                    real_phase -= REAL_CYCLES;
            end
            RATE_FULL:   slot = 1;
            RATE_HALF:   begin half_toggle = !half_toggle; slot = half_toggle; end
            RATE_RANDOM: slot = (next_random(rng_sample) % 8) < 5;
            default:     slot = 0;
        endcase

        if (!slot) begin
            if (sample_noise)
                drive_sample(0, iq, next_random(rng_sample) % 2, 2'(next_random(rng_sample)));
            else
                smp_valid = 0;
            return;
        end

        if (!window_active && frame_queue.size() > 0 && (rate != RATE_REAL || real_count % REAL_SAMPLES == 0)) begin
            window_active = 1;
            window_frame  = frame_queue.pop_front();
            window_index  = 0;
        end
        if (rate == RATE_REAL)
            real_count++;

        if (window_active) begin
            r = window_frame * WINDOW + window_index;
            if (window_index == 0) begin
                drive_sample(1, window_mem[r], 1, 2);
                marker_cycle.push_back(cycle + 1);
                windows_started++;
            end else if (window_index == window_pn945_at)
                drive_sample(1, window_mem[r], 1, 2);
            else if (window_index == window_other_at)
                drive_sample(1, window_mem[r], 1, 2'(next_random(rng_sample) % 2));
            else
                drive_sample(1, window_mem[r], 0, 2'(next_random(rng_sample)));
            if (++window_index == WINDOW) begin
                window_active = 0;
                window_end_cycle.push_back(cycle + 1);
                windows_done++;
            end
            return;
        end

        // filler between windows
        if (cycle + 1 == single_marker_at) begin
            drive_sample(1, iq, 1, 2);
            return;
        end
        case (filler_markers)
            1: begin
                r = next_random(rng_sample) % 64;
                drive_sample(1, iq, r == 0, 2'(r == 0 ? next_random(rng_sample) % 2 : 0));
            end
            2: begin
                drive_sample(1, iq, 1, 2);
                pn945_filler++;
            end
            3: begin
                r = next_random(rng_sample) % 3;
                drive_sample(1, iq, 1, r == 2 ? 2'd3 : 2'(r));
            end
            default:
                drive_sample(1, iq, 0, sample_noise ? 2'd2 : 2'd0);
        endcase
    endfunction

    // ========================================================================
    // Result stream monitor
    // ========================================================================

    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_LIMIT  = 2;

    int          ready_mode = READY_ALWAYS;
    int          ready_limit;
    int unsigned ready_percent = 100;
    int          ready_stall = 0;
    int          ready_span = 0;
    bit          res_hold = 0;
    logic [63:0] res_hold_data;
    int          res_taken = 0;
    longint      res_last_cycle;
    bit          expect_on = 0;
    int          expect_next;
    int          expect_end;
    logic [63:0] captured [$];

    // stream parser
    int          stream_pos = 0;
    int          stream_k;
    logic [23:0] stream_first_mag;
    int          periods_seen = 0;
    longint      period_end_cycle;

    function automatic logic [23:0] abs24(input logic [23:0] v);
        return v[23] ? (~v + 24'd1) : v;
    endfunction

    function automatic logic [23:0] mag24(input logic [23:0] i, input logic [23:0] q);
        logic [23:0] a, b;
        a = abs24(i);
        b = abs24(q);
        return (a >= b) ? a + (b >> 1) : b + (a >> 1);
    endfunction

    function automatic string word_name(input int pos, input int k);
        if (pos == 0)
            return "header";
        if (pos <= k)
            return $sformatf("path %0d", pos - 1);
        case (pos - k)
            1: return "Pxx";
            2: return "Pss";
            3: return "Cre";
            default: return "Cim";
        endcase
    endfunction

    function automatic void parse_word(input logic [63:0] w);
        int pos;
        pos = stream_pos;
        if (pos == 0) begin
            stream_k = w[47:40];
            stream_first_mag = w[23:0];
            if (w[39:33] != 0 || w[31:28] != 0 || stream_k > 16 || w[27:24] < 4 || w[27:24] > 10)
                fail($sformatf("malformed header word %h", w));
            if (stream_k > 16)
                stream_k = 16;
            if (stream_k == 0 && w[23:0] != 0)
                fail("header with no path has a nonzero first_mag");
        end else if (pos <= stream_k) begin
            if (w[63] || w[62:59] != pos - 1)
                fail($sformatf("malformed path word %0d: %h", pos - 1, w));
            if (pos == 1 && mag24(w[47:24], w[23:0]) != stream_first_mag)
                fail($sformatf("first_mag %h differs from the magnitude %h of path 0",
                               stream_first_mag, mag24(w[47:24], w[23:0])));
        end else begin
            case (pos - stream_k)
                1: if (w[63:34] != 0) fail($sformatf("Pxx word has bits above 33: %h", w));
                2: if (w[63:42] != 0) fail($sformatf("Pss word has bits above 41: %h", w));
                default:
                    if (w[63:38] != {26{w[38]}})
                        fail($sformatf("%s word is not a sign-extended 39-bit value: %h", word_name(pos, stream_k), w));
            endcase
            if (stream_k == 0 && w != 0)
                fail("MER sums of a period with no path are not 0");
        end
        if (pos == stream_k + 4) begin
            stream_pos = 0;
            periods_seen++;
            period_end_cycle = cycle + 1;
        end else
            stream_pos = pos + 1;
    endfunction

    function automatic void take_word(input logic [63:0] w);
        string name;
        name = word_name(stream_pos, stream_k);
        res_taken++;
        res_last_cycle = cycle + 1;
        captured.push_back(w);
        if (expect_on) begin
            if (expect_next >= expect_end)
                fail($sformatf("result word %h beyond the %0d expected words", w, expect_end));
            else if (w !== expect_mem[expect_next])
                fail($sformatf("result word %0d (%s): got %h, expected %h",
                               expect_next, name, w, expect_mem[expect_next]));
            expect_next++;
        end
        parse_word(w);
    endfunction

    function automatic bit choose_ready();
        case (ready_mode)
            READY_RANDOM: begin
                if (ready_span == 0) begin
                    ready_span = 16 + next_random(rng_ready) % 512;
                    case (next_random(rng_ready) % 5)
                        0: ready_percent = 10;
                        1: ready_percent = 50;
                        2: ready_percent = 90;
                        3: ready_percent = 100;
                        default: ready_percent = 70;
                    endcase
                end
                ready_span--;
                if (ready_stall > 0) begin
                    ready_stall--;
                    return 0;
                end
                if (next_random(rng_ready) % 1000 == 0)
                    ready_stall = 1 + next_random(rng_ready) % 600;
                return (next_random(rng_ready) % 100) < ready_percent;
            end
            READY_LIMIT:
                return res_taken < ready_limit;
            default:
                return 1;
        endcase
    endfunction

    function automatic void result_monitor();
        bit ready, in_reset;
        in_reset = !core_active();
        if (core_check) begin
            if ($isunknown(res_valid) || (res_valid === 1'b1 && $isunknown(res_data)))
                fail("X on res_valid or res_data");
            else if (in_reset && res_valid)
                fail("res_valid high while the core is in reset");
            else if (!in_reset && res_hold && !(res_valid && res_data == res_hold_data))
                fail($sformatf("result word %h dropped or changed before it was taken (valid %b data %h)",
                               res_hold_data, res_valid, res_data));
        end
        if (in_reset)
            stream_pos = 0;
        ready = choose_ready();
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
    // Resets
    // ========================================================================

    // Both ports low from time 0, released together after ten ring cycles
    task automatic power_on_reset();
        longint t;
        rst_n = 0;
        ring_rst_n = 0;
        t = event_time(longint'(10 * RING_NS * 1000.0));
        wait_until(t);
        core_check = 1;
        ring_check = 1;
        rst_n = 1;
        ring_rst_n = 1;
        wait_active();
        model_reset();
    endtask

    task automatic wait_active();
        while (core_high < accept_min + 2 || ring_high < accept_min + 2)
            #(RING_NS);
    endtask

    // Pulses of exactly the minimum length, asserted at time t
    task automatic core_reset_at(input longint t);
        wait_until(event_time(t));
        rst_n = 0;
        wait_until(event_time(t) + RESET_PS);
        rst_n = 1;
    endtask

    task automatic ring_reset_at(input longint t);
        wait_until(event_time(t));
        ring_rst_n = 0;
        wait_until(event_time(t) + RESET_PS);
        ring_rst_n = 1;
    endtask

    task automatic both_reset_at(input longint t);
        wait_until(event_time(t));
        rst_n = 0;
        ring_rst_n = 0;
        wait_until(event_time(t) + RESET_PS);
        rst_n = 1;
        ring_rst_n = 1;
    endtask

    // ========================================================================
    // Scan shift
    // ========================================================================

    // Shift with test_mode, random chain data and both clocks at 40 ns, then
    // both resets with test_mode low. The monitors rest from the shift until
    // the reset, because in a netlist the chains drive the outputs and leave
    // every register at random. scan_out is not checked, because the RTL ties
    // it to 0 and a netlist carries chain data there.
    task automatic scan_shift(input int cycles, input string what);
        longint t;
        core_check = 0;
        ring_check = 0;
        test_mode = 1;
        accept_min = 1;
        shift_clocks = 1;
        fork
            repeat (2) @(negedge clk);
            repeat (2) @(negedge ring_clk);
        join
        @(negedge clk);
        scan_en = 1;
        fork
            repeat (cycles) begin
                scan_in[6:0] = 7'(rand_main(128));
                @(negedge clk);
            end
            repeat (cycles) begin
                @(negedge ring_clk);
                scan_in[7] = 1'(rand_main(2));
            end
        join
        @(negedge clk);
        scan_en = 0;
        scan_in = 0;
        shift_clocks = 0;

        // Later steps turn cycle numbers into times, so the count goes on
        // from the edges that the free-running clock would have given.
        wait (!clk_off_grid && !ring_off_grid);
        @(negedge clk);
        cycle = now_ps() / clk_ps;

        test_mode = 0;
        accept_min = 3;
        t = now_ps() + 100000;
        fork
            both_reset_at(t);
            begin
                wait_until(event_time(t) + 20000);
                core_check = 1;
                ring_check = 1;
            end
        join
        wait_active();
        model_reset();
        check_all_registers(what, 0);
    endtask

    // ========================================================================
    // Frame helpers
    // ========================================================================

    // Returns just after the rising edge that brings cycle to target.
    task automatic wait_cycle(input longint target);
        if (cycle < target)
            wait_until((target - 1) * clk_ps + clk_ps / 2 + 1);
        while (cycle < target)
            @(posedge clk);
    endtask

    task automatic wait_cycles(input longint n);
        wait_cycle(cycle + n);
    endtask

    // Slow conditions are polled every 32 cycles to keep the scheduler idle.
    task automatic poll_delay();
        #(32.0 * clk_period);
    endtask

    task automatic send_frame(input int frame);
        int started;
        started = windows_done;
        frame_queue.push_back(frame);
        while (windows_done <= started)
            poll_delay();
        if (period_first(frame))
            reg_model[STATUS][2] = 1'b0;
        flag_pending = revision_b && sat_frames[frame];
    endtask

    longint busy_read_cycle;

    // Polls STATUS from POLL_DELAY cycles after the last window until BUSY
    // is low, and returns the cycle in which that read came back.
    task automatic wait_idle(output longint idle_cycle, input longint limit = 400000);
        logic [15:0] status;
        longint from;
        from = window_end_cycle[$] + POLL_DELAY;
        wait_cycle(from);
        busy_read_cycle = -1;
        forever begin
            reg_read(STATUS, status);
            if (!status[0])
                break;
            busy_read_cycle = cycle;
            if (cycle > from + limit)
                fatal($sformatf("frame still in progress %0d cycles after its window", cycle - window_end_cycle[$]));
        end
        idle_cycle = cycle;
        if (flag_pending)
            reg_model[STATUS][2] = 1'b1;
        flag_pending = 0;
    endtask

    task automatic wait_words(input int count, input longint limit = 400000);
        longint deadline;
        deadline = cycle + limit;
        while (res_taken < count) begin
            if (cycle > deadline)
                fatal($sformatf("%0d of %0d result words arrived", res_taken, count));
            wait_cycles(64);
        end
    endtask

    task automatic expect_words(input int first, input int last);
        expect_on   = 1;
        expect_next = first;
        expect_end  = last;
    endtask

    task automatic check_expect_done();
        if (expect_next != expect_end)
            fail($sformatf("%0d result words arrived, %0d expected", expect_next, expect_end));
    endtask

    // Runs frames first to last at a fast rate, one marker after the
    // previous frame has ended.
    task automatic run_frames(input int first, input int last);
        longint idle;
        for (int f = first; f <= last; f++) begin
            send_frame(f);
            wait_idle(idle);
        end
    endtask

    // ========================================================================
    // MER as section 3.5 of the specification defines it
    // ========================================================================

    function automatic longint sat16(input longint v);
        return (v > 32767) ? 32767 : (v < -32768) ? -32768 : v;
    endfunction

    function automatic void compute_mer(input int frame, input logic [63:0] paths [$],
                                        output logic [63:0] pxx, output logic [63:0] pss,
                                        output logic [63:0] cre, output logic [63:0] cim);
        longint sum_xx, sum_ss, sum_re, sum_im, acc_i, acc_q, s_i, s_q, x_i, x_q, r;
        int     lag [16];
        longint amp_i [16], amp_q [16];
        int     n0, m;
        logic [23:0] x;
        sum_xx = 0; sum_ss = 0; sum_re = 0; sum_im = 0;
        if (paths.size() == 0) begin
            pxx = 0; pss = 0; cre = 0; cim = 0;
            return;
        end
        foreach (paths[p]) begin
            lag[p]   = paths[p][58:48];
            amp_i[p] = longint'($signed(paths[p][47:32]));
            amp_q[p] = longint'($signed(paths[p][23:8]));
        end
        n0 = lag[0] & ~1;
        for (int n = n0; n < n0 + REF_LENGTH; n++) begin
            acc_i = 0;
            acc_q = 0;
            foreach (paths[p]) begin
                m = (n - lag[p] + 2 * REF_LENGTH) % REF_LENGTH;
                r = longint'($signed(ref_model[m]));
                acc_i += amp_i[p] * r;
                acc_q += amp_q[p] * r;
            end
            s_i = sat16(acc_i >>> 15);
            s_q = sat16(acc_q >>> 15);
            x   = window_mem[frame * WINDOW + n];
            x_i = longint'($signed(x[23:12]));
            x_q = longint'($signed(x[11:0]));
            sum_xx += x_i * x_i + x_q * x_q;
            sum_ss += s_i * s_i + s_q * s_q;
            sum_re += x_i * s_i + x_q * s_q;
            sum_im += x_q * s_i - x_i * s_q;
        end
        pxx = sum_xx;
        pss = sum_ss;
        cre = sum_re;
        cim = sum_im;
    endfunction

    function automatic logic [8:0] pn_advance(input logic [8:0] state, input logic [8:0] taps, input int steps);
        repeat (steps)
            state = {^(state & taps), state[8:1]};
        return state;
    endfunction

    // ========================================================================
    // Common start of a run that plays a case
    // ========================================================================

    task automatic start_case(input string name, input int sample_rate);
        load_case(name);
        power_on_reset();
        ring_noise   = 1;
        sample_noise = 1;
        filler_markers = 1;
        rate = sample_rate;
        apply_setup(1);
        res_taken = 0;
        captured.delete();
        expect_words(0, case_words);
    endtask

    task automatic finish_case();
        logic [15:0] value;
        check_expect_done();
        reg_check(PERIODS, 16'(case_periods), "(completed periods)");
        reg_read(STATUS, value);
        if (value[0])
            fail("STATUS.BUSY still set after the last result word");
    endtask

    // ========================================================================
    // Shared steps
    // ========================================================================

    // Returns at the last ring rising edge before time t
    task automatic last_ring_edge_before(input longint t);
        wait_until(t - longint'(RING_NS * 1000.0) + 3);
        @(posedge ring_clk);
    endtask

    // Time of the n-th core rising edge after time t
    function automatic longint core_edge_after(input longint t, input int n);
        longint first;
        first = ((t - clk_ps / 2) / clk_ps + 1) * clk_ps + clk_ps / 2;
        return first + (n - 1) * clk_ps;
    endfunction

    // Time of the first core falling edge after time t
    function automatic longint core_fall_after(input longint t);
        return (t / clk_ps + 1) * clk_ps;
    endfunction

    function automatic logic [15:0] other_node_header();
        logic [5:0] node;
        node = 6'(rand_main(64));
        if (node == NODE)
            node = 6'd9;
        return {1'(rand_main(2)), 1'(rand_main(2)), node, 8'(rand_main(256))};
    endfunction

    // Outcome of a write that a reset may have cut: returns whether it was
    // performed as far as the ports can tell.
    function automatic bit write_outcome(input int state, input logic [15:0] r0, input string what);
        case (state)
            EMITTED: return r0[14];
            PASSED:  return 0;
            IGNORED: return 0;
            default: begin
                fail($sformatf("%s: unexpected packet state %0d", what, state));
                return 0;
            end
        endcase
    endfunction

    function automatic void judge_flag(input logic [15:0] value, input string what);
        if (value[2] === reg_model[STATUS][2])
            return;
        if (revision_b)
            fail($sformatf("STATUS bit 2 (saturation flag) reads %b %s, expected %b", value[2], what, reg_model[STATUS][2]));
        else
            fail({"reserved STATUS bit 2 set ", what});
    endfunction

    task automatic expect_idle_status(input string what);
        logic [15:0] value;
        reg_read(STATUS, value);
        if (value[0])
            fail({"STATUS.BUSY set ", what});
        judge_flag(value, what);
    endtask

    // Any time, BUSY aside
    task automatic check_flag(input string what);
        logic [15:0] value;
        reg_read(STATUS, value);
        judge_flag(value, what);
    endtask

    // Skipped PN945 markers on every filler sample while correlation runs
    task automatic skip_burst(inout int skipped);
        int earlier;
        earlier = pn945_filler;
        filler_markers = 2;
        wait_cycle(window_end_cycle[$] + POLL_DELAY - 1000);
        filler_markers = 1;
        skipped += pn945_filler - earlier;
    endtask

    task automatic check_skipped(input int skipped);
        reg_check(SKIPPED, skipped > 65535 ? 16'hFFFF : 16'(skipped), "(skipped markers)");
    endtask

    // Reads of SKIPPED, each with one skipped marker placed a step later
    // relative to the packet. The acknowledge crosses two ring flops before
    // the node can send, so a marker taken at or after the ring edge two
    // before the packet leaves is never in the value it carries back.
    task automatic skipped_read_sweep(inout int skipped);
        int          id, state, round_trip, steps, late;
        logic [15:0] r0, r1;
        longint      target, marker_ps, answer_ps;

        @(posedge ring_clk);
        id = ring_queue(header(0, VERSION), 16'h0000);
        ring_wait(id, state, r0, r1);
        round_trip = int'(pkt_edge[id] - pkt_in_edge[id]);
        ring_forget(id);
        steps = int'((round_trip + 2) * RING_NS * 1000.0 / clk_ps);
        late = 0;

        for (int d = 0; d <= steps; d++) begin
            @(posedge ring_clk);
            target = now_ps() + longint'(RING_NS * 1000.0) + d * clk_ps;
            single_marker_at = (target - clk_ps / 2 + clk_ps - 1) / clk_ps + 1;
            marker_ps = (single_marker_at - 1) * clk_ps + clk_ps / 2;
            id = ring_queue(header(0, SKIPPED), 16'h0000);
            ring_wait(id, state, r0, r1);
            answer_ps = ring_edge_ps[int'((pkt_edge[id] - 2) % 64)];
            wait_cycle(single_marker_at + 1);
            single_marker_at = -1;
            if (state != EMITTED || !r0[14])
                fail($sformatf("SKIPPED read at step %0d came back as %h (state %0d)", d, r0, state));
            else if (r1 != 16'(skipped) && r1 != 16'(skipped + 1))
                fail($sformatf("SKIPPED reads %0d around a marker, expected %0d or %0d", r1, skipped, skipped + 1));
            else if (r1 == 16'(skipped + 1) && marker_ps >= answer_ps)
                fail($sformatf("SKIPPED read counts a marker taken %0d ps after the latest time its access can have been performed",
                               marker_ps - answer_ps));
            else if (r1 == 16'(skipped) && marker_ps >= answer_ps)
                late++;
            ring_forget(id);
            skipped++;
        end
        $display("SKIPPED sweep: %0d reads, round trip %0d ring cycles, %0d markers too late for their read",
                 steps + 1, round_trip, late);
        if (late == 0)
            fail("bench error: no marker of the SKIPPED sweep fell after the access");
        check_skipped(skipped);
    endtask

    // ========================================================================
    // workload
    // ========================================================================

    task automatic test_workload();
        longint idle, correlate, correlate_worst, correlate_low, frame_cycles;
        load_case("workload");
        power_on_reset();
        apply_setup(1);
        res_taken = 0;
        expect_words(0, case_words);

        real_phase = REAL_CYCLES - REAL_SAMPLES;
        real_count = 0;
        for (int f = 0; f <= case_last_frame; f++)
            frame_queue.push_back(f);
        rate = RATE_REAL;

        correlate_worst = 0;
        for (int f = 0; f < case_last_frame; f++) begin
            while (windows_done <= f)
                poll_delay();
            wait_idle(idle);
            correlate = idle - window_end_cycle[f];
            if (correlate > correlate_worst) begin
                correlate_worst = correlate;
                correlate_low = busy_read_cycle - window_end_cycle[f];
            end
            if (idle >= marker_cycle[f] + REAL_CYCLES)
                fail($sformatf("frame %0d still in progress when the next marker is due", f));
        end
        wait_words(case_words);
        wait_cycles(100);
        rate = RATE_OFF;

        for (int f = 1; f <= case_last_frame; f++)
            if (marker_cycle[f] - marker_cycle[f-1] != REAL_CYCLES)
                fail($sformatf("markers %0d and %0d are %0d cycles apart", f - 1, f, marker_cycle[f] - marker_cycle[f-1]));

        frame_cycles = res_last_cycle - marker_cycle[case_last_frame];
        $display("FIGURE frame_cycles %0d", frame_cycles);
        $display("FIGURE correlate_cycles %0d", correlate_worst);
        $display("correlation of the worst frame ended %0d to %0d cycles after its window", correlate_low, correlate_worst);
        if (frame_cycles > FRAME_LIMIT)
            fail($sformatf("frame_cycles %0d exceeds %0d", frame_cycles, FRAME_LIMIT));
        finish_case();
        check_skipped(0);
    endtask

    // ========================================================================
    // backpressure
    // ========================================================================

    // Refused writes at the period end: a TEMPLATE write while the
    // cancellation engine runs, a REF_DATA write while the MER unit runs
    task automatic refused_writes();
        logic [7:0]  tap;
        logic [15:0] value, other, address;
        bit          done;
        longint      limit;

        tap   = TEMPLATE + 8'd3;
        value = reg_model[tap];
        other = {4'b0, ~value[11:0]};
        limit = window_end_cycle[$] + 60000;
        wait_cycle(window_end_cycle[$] + 32000);

        // Writes of the value it already holds are harmless either way.
        do begin
            reg_write_try(tap, value, done);
            if (res_taken > 0 || cycle > limit) begin
                fail("no TEMPLATE write refused before the result stream");
                return;
            end
        end while (done);
        $display("TEMPLATE write refused at cycle %0d", cycle);

        reg_write_try(tap, other, done);
        if (done) begin
            fail("TEMPLATE write performed while the cancellation engine runs");
            model_write(tap, other);
        end
        reg_check(tap, reg_model[tap], "(refused TEMPLATE write)");

        do begin
            reg_write_try(tap, value, done);
            if (res_taken > 0 || cycle > limit) begin
                fail("TEMPLATE writes still refused when the result stream starts");
                return;
            end
        end while (!done);
        $display("TEMPLATE write performed again at cycle %0d", cycle);

        address = reg_model[REF_ADDR];
        reg_write_try(REF_DATA, 16'h7FFF, done);
        if (done) begin
            fail("REF_DATA write performed while the MER unit runs");
            model_write(REF_DATA, 16'h7FFF);
        end
        reg_check(REF_ADDR, address, "(refused REF_DATA write)");
        reg_check(CTRL, reg_model[CTRL], "(REF_READY after a refused REF_DATA write)");
    endtask

    task automatic test_backpressure();
        longint idle;
        start_case("workload", RATE_RANDOM);
        ready_mode = READY_RANDOM;
        for (int f = 0; f < case_last_frame; f++) begin
            send_frame(f);
            wait_idle(idle);
        end
        send_frame(case_last_frame);
        refused_writes();
        wait_idle(idle);
        wait_words(case_words);
        finish_case();
    endtask

    // ========================================================================
    // ring
    // ========================================================================

    task automatic ring_register_tests();
        logic [15:0] values [$];
        logic [7:0]  addr;

        for (int a = 0; a < 256; a++)
            if (writable(8'(a)) && a != CTRL)
                repeat (2) begin
                    reg_write(8'(a), 16'(rand_main(65536)));
                    reg_check(8'(a), reg_model[a], "(read back)");
                end

        values = '{0, 1, 2, 3, 4, 5, 9, 10, 11, 15, 16'hFFFF, 16'hFFFA, 16'hFFFB};
        foreach (values[i]) begin
            reg_write(PERIOD, values[i]);
            reg_check(PERIOD, reg_model[PERIOD], $sformatf("(PERIOD written %h)", values[i]));
        end
        values = '{0, 1, 2, 15, 16, 17, 31, 16'hFFFF, 16'hFFF0};
        foreach (values[i]) begin
            reg_write(MAX_PATHS, values[i]);
            reg_check(MAX_PATHS, reg_model[MAX_PATHS], $sformatf("(MAX_PATHS written %h)", values[i]));
        end

        // REF_READY and the reference address
        reg_write(CTRL, 16'hFFFC);
        reg_check(CTRL, 16'h0000);
        reg_check(STATUS, 16'h0000);
        reg_write(CTRL, 16'h0002);
        reg_check(CTRL, 16'h0002);
        reg_check(STATUS, 16'h0002);
        reg_write(REF_ADDR, 16'd1020);
        reg_write(REF_DATA, 16'h1234);
        reg_check(REF_ADDR, 16'd1021);
        reg_check(CTRL, 16'h0000, "(REF_READY after a REF_DATA write)");
        reg_check(STATUS, 16'h0000);
        reg_write(CTRL, 16'h0003);
        reg_write(REF_DATA, 16'h4321);
        reg_check(REF_ADDR, 16'd0, "(after index 1021)");
        reg_check(CTRL, 16'h0001, "(ENABLE kept, REF_READY cleared)");
        reg_write(CTRL, 16'h0000);
        values = '{16'd1022, 16'd1023, 16'hFFFF, 16'd500};
        foreach (values[i]) begin
            reg_write(REF_ADDR, values[i]);
            reg_write(REF_DATA, 16'(rand_main(65536)));
            reg_check(REF_ADDR, reg_model[REF_ADDR], $sformatf("(REF_DATA written at %h)", values[i]));
        end
        reg_check(REF_DATA, 16'h0000);

        // read-only and unused addresses take writes and change nothing;
        // MBIST starts the memory self-test and has a run of its own
        values = '{VERSION, STATUS, SKIPPED, PERIODS, LAST_LAG, 8'h0D, 8'h0E, 8'h1F, 8'h45, 8'h4F, 8'h52, 8'hFF};
        foreach (values[i])
            reg_write(values[i][7:0], 16'(rand_main(65536)) | 16'h8001);
        repeat (16) begin
            addr = 8'(rand_main(256));
            if (writable(addr) || addr == REF_DATA || addr <= 8'h0C)
                continue;
            reg_write(addr, 16'(rand_main(65536)));
        end
        check_all_registers("(after the write tests)", 0);
    endtask

    // Packets for other nodes and packets with done set, back to back and
    // with gaps, each checked by the monitor at exactly two cycles
    task automatic ring_pass_traffic(input int packets);
        int          ids [$];
        int          state, gap;
        logic [15:0] w0, r0, r1;
        @(posedge ring_clk);
        repeat (packets) begin
            w0 = other_node_header();
            if (rand_main(4) == 0)
                w0 = {1'(rand_main(2)), 1'b1, NODE, 8'(rand_main(256))};
            ids.push_back(ring_queue(w0, 16'(rand_main(65536))));
            gap = rand_main(8);
            ring_queue_idle(gap < 4 ? 0 : gap - 3);
        end
        foreach (ids[i]) begin
            ring_wait(ids[i], state, r0, r1, 4000);
            if (state != PASSED)
                fail($sformatf("packet %h not passed on (state %0d)", pkt_w0[ids[i]], state));
            ring_forget(ids[i]);
        end
    endtask

    // A packet for node 5 right behind a held one is passed on untouched.
    task automatic ring_second_packet();
        int          held, second, state;
        logic [15:0] r0, r1;
        for (int gap = 0; gap < 2; gap++) begin
            @(posedge ring_clk);
            held = ring_queue(header(0, VERSION), 16'hBEEF);
            ring_queue_idle(gap);
            second = ring_queue(header(1, THRESH_LO), 16'h1357 + 16'(gap));
            ring_wait(second, state, r0, r1);
            if (state != PASSED)
                fail($sformatf("second packet for node 5 not passed on while one is held (state %0d)", state));
            ring_wait(held, state, r0, r1);
            if (state != EMITTED || !r0[14] || r1 != 16'h0A01)
                fail($sformatf("held read of VERSION came back as %h %h (state %0d)", r0, r1, state));
            ring_forget(held);
            ring_forget(second);
            reg_check(THRESH_LO, reg_model[THRESH_LO], "(write passed on while another packet was held)");
        end
    endtask

    // A held packet waits for two idle input cycles and then leaves at once.
    task automatic ring_hold_until_idle();
        int          held, state, last;
        int          traffic [$];
        logic [15:0] r0, r1;
        @(posedge ring_clk);
        held = ring_queue(header(0, PN_SEED), 16'h0000);
        repeat (14) begin
            traffic.push_back(ring_queue(other_node_header(), 16'(rand_main(65536))));
            ring_queue_idle(1);
        end
        ring_wait(held, state, r0, r1);
        if (state != EMITTED || !r0[14] || r1 != reg_model[PN_SEED])
            fail($sformatf("held read of PN_SEED came back as %h %h (state %0d)", r0, r1, state));
        last = traffic[$];
        if (pkt_edge[held] != pkt_in_edge[last] + 2 + PASS_EDGES)
            fail($sformatf("held packet left at ring edge %0d, the input was idle from edge %0d on",
                           pkt_edge[held], pkt_in_edge[last] + 2));
        foreach (traffic[i]) begin
            ring_wait(traffic[i], state, r0, r1);
            if (state != PASSED)
                fail("packet for another node not passed on while a packet was held");
            ring_forget(traffic[i]);
        end
        ring_forget(held);
    endtask

    task automatic test_ring();
        logic [15:0] value;
        power_on_reset();
        ring_noise = 1;
        sample_noise = 1;
        rate = RATE_RANDOM;
        filler_markers = 1;

        check_all_registers("(after reset)", 0);
        ring_register_tests();

        core_reset_at(now_ps() + 1000);
        wait_active();
        wait_cycles(200);
        model_reset();
        check_all_registers("(after a core reset)", 0);

        ring_pass_traffic(300);
        ring_second_packet();
        ring_hold_until_idle();
        ring_pass_traffic(40);
        reg_check(VERSION, 16'h0A01);
    endtask

    // ========================================================================
    // resets
    // ========================================================================

    // Puts a packet for another node on the two ring edges that follow a
    // release at time t, and an access for node 5 on the next two.
    task automatic ring_after_release(input longint t, input logic [15:0] w0, input logic [15:0] w1,
                                      output int ignored, output int access);
        last_ring_edge_before(t);
        ignored = ring_queue(other_node_header(), 16'h0F0F);
        access  = ring_queue(w0, w1);
    endtask

    task automatic witnesses();
        reg_write(THRESH_HI, 16'h005A);
        reg_write(MAX_PATHS, 16'h0007);
        reg_write(PN_TAPS, 16'h0121);
        reg_write(PN_SEED, 16'h0155);
        reg_write(TEMPLATE + 8'd7, 16'h0ABC);
        reg_write(CTRL, 16'h0002);
    endtask

    task automatic check_witnesses(input string what);
        foreach (reg_model[a])
            if (a == THRESH_HI || a == MAX_PATHS || a == PN_TAPS || a == PN_SEED || a == TEMPLATE + 7 || a == CTRL)
                reg_check(8'(a), reg_model[a], what);
    endtask

    // Both resets from a random start state, then each alone, all at the
    // minimum length, with traffic on both sides
    task automatic resets_minimum();
        longint t;
        int     ignored, access, state, ids [$];
        logic [15:0] r0, r1;

        // random start: no reset, random inputs on every port
        rst_n = 1;
        ring_rst_n = 1;
        rate = RATE_RANDOM;
        sample_noise = 1;
        filler_markers = 2;
        ready_mode = READY_RANDOM;
        ring_noise = 1;
        repeat (20 + rand_main(40))
            ring_tx.push_back('{1'(rand_main(2)), 1'(rand_main(2)), 16'(rand_main(65536)), 0, 1'b0});

        t = now_ps() + 200000 + longint'(rand_main(2000)) * 1000;
        wait_until(t - 1000);
        ring_tx.delete();
        fork
            both_reset_at(t);
            begin
                wait_until(event_time(t) + 20000);
                core_check = 1;
                ring_check = 1;
                filler_markers = 1;
                ready_mode = READY_ALWAYS;
                markers_after_release = 3;
            end
            ring_after_release(event_time(t) + RESET_PS, header(1, THRESH_LO), 16'h2222, ignored, access);
        join
        wait_active();
        markers_after_release = 0;
        model_reset();
        ring_wait(ignored, state, r0, r1);
        if (state != IGNORED)
            fail("ring word in the two cycles after a ring reset was not ignored");
        ring_wait(access, state, r0, r1);
        if (write_outcome(state, r0, "write after both resets"))
            model_write(THRESH_LO, 16'h2222);
        ring_forget(ignored);
        ring_forget(access);
        wait_cycles(100);
        check_all_registers("(after both resets from a random start)", 0);

        // core reset alone, during ring traffic
        witnesses();
        reg_write(THRESH_LO, 16'h1111);
        t = now_ps() + 300000;
        fork
            core_reset_at(t);
            begin
                wait_until(event_time(t) + 5000);
                markers_in_reset = 1;
                @(posedge ring_clk);
                ids.push_back(ring_queue(other_node_header(), 16'h5555));
                ids.push_back(ring_queue(header(0, PERIOD), 16'hCAFE));
                ids.push_back(ring_queue(other_node_header(), 16'hAAAA));
                wait_until(event_time(t) + RESET_PS - 1000);
                markers_in_reset = 0;
                markers_after_release = 3;
                last_ring_edge_before(core_edge_after(event_time(t) + RESET_PS, 2));
                access = ring_queue(header(1, THRESH_LO), 16'h3333);
            end
        join
        wait_active();
        wait_cycles(100);
        markers_after_release = 0;
        model_reset();
        foreach (ids[i]) begin
            ring_wait(ids[i], state, r0, r1);
            if (pkt_w0[ids[i]][13:8] == NODE && ((state == EMITTED && r0[14]) || state > EMITTED))
                fail($sformatf("read during a core reset came back with done set or was lost (state %0d)", state));
            else if (pkt_w0[ids[i]][13:8] != NODE && state != PASSED)
                fail("packet for another node lost during a core reset");
            ring_forget(ids[i]);
        end
        ids.delete();
        ring_wait(access, state, r0, r1);
        if (write_outcome(state, r0, "write as a core reset ends"))
            model_write(THRESH_LO, 16'h3333);
        ring_forget(access);
        expect_idle_status("after markers around a core reset");
        check_all_registers("(after a core reset alone)", 0);

        // ring reset alone, with a packet held
        witnesses();
        reg_write(THRESH_LO, 16'h3C3C);
        @(posedge ring_clk);
        ids.push_back(ring_queue(header(1, THRESH_LO), 16'hC3C3));
        t = now_ps() + 3 * 50000 + 10000;
        fork
            ring_reset_at(t);
            ring_after_release(event_time(t) + RESET_PS, header(0, MAX_PATHS), 16'h0000, ignored, access);
        join
        wait_active();
        ring_wait(ignored, state, r0, r1);
        if (state != IGNORED)
            fail("ring word in the two cycles after a ring reset was not ignored");
        ring_wait(access, state, r0, r1);
        if (state != EMITTED || !r0[14] || r1 != reg_model[MAX_PATHS])
            fail($sformatf("read in the first cycle after a ring reset came back as %h %h (state %0d)", r0, r1, state));
        ring_forget(ignored);
        ring_forget(access);
        ring_wait(ids[0], state, r0, r1);
        if (state == EMITTED && !r0[14])
            fail("write came back with done clear across a ring reset");
        if (state == EMITTED || state == DROPPED) begin
            reg_read(THRESH_LO, r1);
            if (r1 != 16'h3C3C && r1 != 16'hC3C3)
                fail($sformatf("THRESH_LO holds %h after a ring reset cut a write of C3C3 over 3C3C", r1));
            if (state == EMITTED && r1 != 16'hC3C3)
                fail("write came back with done set but was not performed");
            reg_model[THRESH_LO] = r1;
        end else
            fail($sformatf("write held at a ring reset ended in state %0d", state));
        ring_forget(ids[0]);
        ids.delete();
        check_all_registers("(after a ring reset alone)", 0);

        // both together during traffic
        witnesses();
        @(posedge ring_clk);
        ids.push_back(ring_queue(header(1, THRESH_HI), 16'h00A5));
        ids.push_back(ring_queue(other_node_header(), 16'h1234));
        both_reset_at(now_ps() + 60000);
        wait_active();
        foreach (ids[i]) begin
            ring_wait(ids[i], state, r0, r1);
            ring_forget(ids[i]);
        end
        ids.delete();
        model_reset();
        check_all_registers("(after both resets during traffic)", 0);
    endtask

    // Scan test mode: both resets follow their ports directly.
    task automatic resets_test_mode();
        int          passing, state;
        logic [15:0] r0, r1;
        longint      t;
        test_mode = 1;
        accept_min = 1;
        wait_cycles(10);
        t = now_ps() + 100000;
        fork
            both_reset_at(t);
            begin
                last_ring_edge_before(event_time(t) + RESET_PS);
                passing = ring_queue(other_node_header(), 16'h6789);
            end
        join
        wait_active();
        ring_wait(passing, state, r0, r1);
        if (state != PASSED)
            fail("with test_mode a ring word right after the reset port rises was not passed on");
        ring_forget(passing);
        model_reset();
        wait_cycles(20);
        reg_check(VERSION, 16'h0A01, "(test_mode)");
        scan_shift(64, "(after a scan shift and leaving test_mode)");
    endtask

    // Each reset asserted in every core cycle of a ring transfer
    task automatic resets_sweep(input bit ring_side, input bit write);
        longint      t0, t;
        longint      assert_edge;
        int          id, state, first, last;
        logic [15:0] old_value, new_value, value, r0, r1;
        int          round_trip;

        // round trip of an undisturbed read
        @(posedge ring_clk);
        id = ring_queue(header(0, VERSION), 16'h0000);
        ring_wait(id, state, r0, r1);
        round_trip = int'(pkt_edge[id] - pkt_in_edge[id]);
        ring_forget(id);
        first = -14;
        last  = int'((round_trip + 3) * RING_NS * 1000.0 / clk_ps);
        $display("sweep of the %s reset over %s transfers: round trip %0d ring cycles, offsets %0d to %0d",
                 ring_side ? "ring" : "core", write ? "write" : "read", round_trip, first, last);

        if (ring_side)
            witnesses();
        for (int d = first; d <= last; d++) begin
            old_value = (d % 2 != 0) ? 16'h5A5A : 16'hA5A5;
            new_value = ~old_value;
            reg_write(THRESH_LO, old_value);
            if (!ring_side)
                reg_write(MAX_PATHS, 16'h0003);

            // Four idle words ahead of the packet leave room for negative offsets.
            @(posedge ring_clk);
            ring_queue_idle(4);
            if (write)
                id = ring_queue(header(1, THRESH_LO), new_value);
            else
                id = ring_queue(header(0, THRESH_LO), 16'h0000);
            t0 = now_ps() + longint'(RING_NS * 500.0) + 4 * longint'(RING_NS * 1000.0);
            t  = event_time(t0 + d * clk_ps + (d & 3));
            wait_until(t);
            assert_edge = ring_edge;
            if (ring_side)
                ring_reset_at(t);
            else
                core_reset_at(t);
            wait_active();
            if (!ring_side)
                repeat (8) @(posedge ring_clk);
            ring_wait(id, state, r0, r1);

            if (ring_side) begin
                if (state == PASSED || (state == EMITTED && !r0[14]))
                    fail($sformatf("offset %0d: packet cut by a ring reset came back unperformed (state %0d)", d, state));
                reg_read(THRESH_LO, value);
                if (write) begin
                    if (value != old_value && value != new_value)
                        fail($sformatf("offset %0d: THRESH_LO holds %h after a ring reset cut a write of %h over %h",
                                       d, value, new_value, old_value));
                    if (state == EMITTED && value != new_value)
                        fail($sformatf("offset %0d: write came back with done set but was not performed", d));
                    if (state == IGNORED && value != old_value)
                        fail($sformatf("offset %0d: write ignored by the node was performed", d));
                end else begin
                    if (value != old_value)
                        fail($sformatf("offset %0d: read cut by a ring reset changed THRESH_LO to %h", d, value));
                    if (state == EMITTED && r1 != old_value)
                        fail($sformatf("offset %0d: read across a ring reset returned %h, expected %h", d, r1, old_value));
                end
                reg_model[THRESH_LO] = value;
                if (d % 8 == 0)
                    check_witnesses($sformatf("(ring reset at offset %0d)", d));
            end else begin
                if (state == DROPPED || state == IGNORED)
                    fail($sformatf("offset %0d: packet lost by a core reset (state %0d)", d, state));
                if (state == EMITTED && r0[14]) begin
                    if (pkt_edge[id] > assert_edge + 3)
                        fail($sformatf("offset %0d: packet sent with done set %0d ring cycles after the core reset",
                                       d, pkt_edge[id] - assert_edge));
                    if (!write && r1 != old_value)
                        fail($sformatf("offset %0d: read across a core reset returned %h, expected %h", d, r1, old_value));
                end
                model_reset();
                reg_check(THRESH_LO, 16'h0000, $sformatf("(access cut by a core reset at offset %0d)", d));
                reg_check(MAX_PATHS, 16'h0010, $sformatf("(core reset at offset %0d)", d));
            end
            ring_forget(id);
        end
    endtask

    // Resets in mid-traffic with the image case, each followed by accesses
    // right after it, and a full period at the end
    task automatic resets_traffic();
        longint      t, release_time, idle, fall;
        int          ids [$];
        int          access, ignored, state;
        logic [15:0] r0, r1, value;

        load_case("image");
        rate = RATE_FULL;
        filler_markers = 1;

        // core reset after the first two result words of a period
        apply_setup(1);
        res_taken = 0;
        expect_words(0, 2);
        run_frames(0, case_last_frame - 1);
        ready_mode = READY_LIMIT;
        ready_limit = 2;
        send_frame(case_last_frame);
        while (res_taken < 2)
            poll_delay();
        wait_cycles(20);
        if (!res_valid)
            fail("result stream stopped after two words although only ready was low");
        t = now_ps() + 20000;
        release_time = event_time(t) + RESET_PS;
        fork
            core_reset_at(t);
            begin
                @(posedge ring_clk);
                ids.push_back(ring_queue(header(0, PERIODS), 16'h5151));
                wait_until(release_time - 1000);
                markers_after_release = 3;
                last_ring_edge_before(core_edge_after(release_time, 2));
                access = ring_queue(header(1, THRESH_LO), 16'h4321);
            end
        join
        ready_mode = READY_ALWAYS;
        wait_active();
        wait_cycles(3000);
        markers_after_release = 0;
        model_reset();
        check_expect_done();
        ring_wait(ids[0], state, r0, r1);
        if (state == EMITTED && r0[14] && r1 != 16'h0000)
            fail($sformatf("PERIODS read across a core reset returned %h with done set", r1));
        ring_forget(ids[0]);
        ids.delete();
        ring_wait(access, state, r0, r1);
        if (write_outcome(state, r0, "write as a core reset ends"))
            model_write(THRESH_LO, 16'h4321);
        ring_forget(access);
        expect_idle_status("after a core reset during the result stream");
        check_all_registers("(after a core reset during the result stream)", 0);

        // core reset while frame 1 is correlated
        model_reset();
        apply_setup(1);
        send_frame(0);
        wait_idle(idle);
        send_frame(1);
        wait_cycle(window_end_cycle[$] + 10000);
        t = now_ps() + 100000;
        release_time = event_time(t) + RESET_PS;
        fork
            core_reset_at(t);
            begin
                wait_until(event_time(t) - 60000);
                @(posedge ring_clk);
                ids.push_back(ring_queue(header(0, STATUS), 16'h7777));
                wait_until(event_time(t) + 1000);
                markers_in_reset = 1;
                wait_until(release_time - 1000);
                markers_in_reset = 0;
                markers_after_release = 3;
                last_ring_edge_before(core_edge_after(release_time, 2));
                access = ring_queue(header(1, THRESH_LO), 16'h1234);
            end
        join
        wait_active();
        wait_cycles(200);
        markers_after_release = 0;
        model_reset();
        ring_wait(ids[0], state, r0, r1);
        if (state == EMITTED && r0[14] && r1 != 16'h0003)
            fail($sformatf("STATUS read across a core reset returned %h with done set", r1));
        ring_forget(ids[0]);
        ids.delete();
        ring_wait(access, state, r0, r1);
        if (write_outcome(state, r0, "write as a core reset ends"))
            model_write(THRESH_LO, 16'h1234);
        ring_forget(access);
        expect_idle_status("after a core reset during correlation");
        check_all_registers("(after a core reset during correlation)", 0);

        // full period with a ring reset between frames 5 and 6
        model_reset();
        apply_setup(1);
        res_taken = 0;
        expect_words(0, case_words);
        run_frames(0, 5);
        fall = core_fall_after(now_ps() + 1000000);
        release_time = fall + 1;
        t = release_time - RESET_PS;
        fork
            ring_reset_at(t);
            begin
                wait_until(t - 150000);
                @(posedge ring_clk);
                ids.push_back(ring_queue(header(1, THRESH_HI), {8'h00, ~reg_model[THRESH_HI][7:0]}));
            end
            ring_after_release(release_time, header(0, THRESH_HI), 16'h0000, ignored, access);
            begin
                // frame 6 carries its marker into the first core edge after the release
                wait_until(fall - clk_ps / 4);
                frame_queue.push_back(6);
            end
        join
        if (marker_cycle[$] != (core_edge_after(release_time, 1) - clk_ps / 2) / clk_ps + 1)
            fail($sformatf("bench error: marker of frame 6 on core edge %0d, not on %0d, the first after the ring reset",
                           marker_cycle[$], (core_edge_after(release_time, 1) - clk_ps / 2) / clk_ps + 1));
        while (window_active)
            poll_delay();
        ring_wait(ids[0], state, r0, r1);
        ring_wait(access, state, r0, value);
        if (state != EMITTED || !r0[14])
            fail($sformatf("read in the first cycle after a ring reset came back as %h (state %0d)", r0, state));
        if (value[7:0] != reg_model[THRESH_HI][7:0] && value[7:0] != ~reg_model[THRESH_HI][7:0])
            fail($sformatf("THRESH_HI holds %h after a ring reset cut a write", value));
        reg_model[THRESH_HI] = value;
        ring_wait(ignored, state, r0, r1);
        if (state != IGNORED)
            fail("ring word in the two cycles after a ring reset was not ignored");
        ring_forget(ids[0]);
        ring_forget(access);
        ring_forget(ignored);
        ids.delete();
        wait_idle(idle);
        check_all_registers("(after a ring reset in mid-traffic)", 1);
        run_frames(7, case_last_frame);
        wait_words(case_words);
        finish_case();
    endtask

    // ------------------------------------------------------------------------
    // Core release edge
    // ------------------------------------------------------------------------

    // Gives n rising edges of clk from a held clock and holds it low again.
    task automatic clk_edges(input int n);
        if (n <= 0)
            return;
        clk_held = 0;
        repeat (n)
            @(posedge clk);
        clk_held = 1;
        @(negedge clk);
    endtask

    // clk is held low from the end of a minimum-length core reset, so the
    // ring half leaves reset and takes a write while the core has seen only
    // edges_before edges. The core leaves reset at the second edge and takes
    // the request from the third synchronizer stage at the fifth, so the
    // write is performed at the sixth edge and not before.
    task automatic release_edge_write(input int edges_before, input logic [15:0] value);
        int          id, state;
        logic [15:0] r0, r1;
        longint      t;

        t = now_ps() + 100000;
        wait_until(event_time(t));
        rst_n = 0;
        wait_until(event_time(t) + RESET_PS);
        clk_held = 1;
        if (clk)
            @(negedge clk);
        wait_until(event_time(now_ps() + 20000));
        rst_n = 1;
        clk_edges(edges_before);

        repeat (4)
            @(posedge ring_clk);
        id = ring_queue(header(1, THRESH_LO), value);
        repeat (16)
            @(posedge ring_clk);
        if (pkt_state[id] != TAKEN)
            fail($sformatf("write after a core release with clk held: packet in state %0d, expected held",
                           pkt_state[id]));

        clk_edges(5 - edges_before);
        repeat (20)
            @(posedge ring_clk);
        if (pkt_state[id] != TAKEN)
            fail($sformatf("write answered (state %0d) after the fifth clk edge from rst_n rising, %0d before it; the core left reset early",
                           pkt_state[id], edges_before));

        clk_edges(1);
        ring_wait(id, state, r0, r1, 20);
        if (state != EMITTED || !r0[14])
            fail($sformatf("write not answered with done set after the sixth clk edge from rst_n rising (state %0d, header %h)",
                           state, r0));
        ring_forget(id);

        clk_held = 0;
        wait_active();
        model_reset();
        model_write(THRESH_LO, value);
        check_all_registers($sformatf("(after a release with %0d clk edges before the write)", edges_before), 0);
    endtask

    task automatic resets_release_edge();
        filler_markers = 0;
        rate = RATE_OFF;
        release_edge_write(0, 16'h1E1E);
        release_edge_write(1, 16'h2D2D);
        release_edge_write(2, 16'h3C3C);
    endtask

    task automatic test_resets();
        resets_minimum();
        resets_test_mode();
        rate = RATE_HALF;
        filler_markers = 1;
        resets_sweep(1, 1);
        resets_sweep(1, 0);
        resets_sweep(0, 1);
        resets_sweep(0, 0);
        model_reset();
        resets_traffic();
        scan_shift(64, "(after a scan shift that followed a period)");
        resets_release_edge();
    endtask

    // ========================================================================
    // ring_reset
    // ========================================================================

    localparam int CUT_WRITE = 0;
    localparam int CUT_READ  = 1;
    localparam int CUT_REF   = 2;

    localparam int OUTCOME_IGNORED = 0;
    localparam int OUTCOME_OLD     = 1;
    localparam int OUTCOME_NEW     = 2;
    localparam int OUTCOME_ANSWER  = 3;

    // No cut access can return one of these values, so an answer that
    // belongs to a dropped access shows as wrong data on a witness read.
    localparam logic [7:0]  CUT_WITNESS_ADDR [6] = '{THRESH_HI, MAX_PATHS, PN_TAPS, PN_SEED, PERIOD, TEMPLATE + 8'd7};
    localparam logic [15:0] CUT_WITNESS_DATA [6] = '{16'h005A, 16'h0007, 16'h0121, 16'h0155, 16'h0009, 16'h0ABC};

    int cut_outcomes [4];

    function automatic string cut_name(input int kind);
        case (kind)
            CUT_WRITE: return "THRESH_LO write";
            CUT_READ:  return "THRESH_LO read";
            default:   return "REF_DATA write";
        endcase
    endfunction

    // Longest round trip of undisturbed accesses, in ring cycles from the
    // edge that samples the first word to the edge that sends the answer
    task automatic cut_round_trip(output int longest);
        int          id, state;
        logic [15:0] r0, r1;
        longest = 0;
        for (int i = 0; i < 12; i++) begin
            @(posedge ring_clk);
            ring_queue_idle(int'(rand_main(3)));
            if (i % 2 == 0)
                id = ring_queue(header(0, VERSION), 16'h0000);
            else
                id = ring_queue(header(1, THRESH_LO), 16'(rand_main(65536)));
            ring_wait(id, state, r0, r1);
            if (state != EMITTED || !r0[14])
                fail($sformatf("undisturbed access %h came back in state %0d with header %h", pkt_w0[id], state, r0));
            else if (i % 2 == 1)
                model_write(THRESH_LO, pkt_w1[id]);
            if (pkt_edge[id] - pkt_in_edge[id] > longest)
                longest = int'(pkt_edge[id] - pkt_in_edge[id]);
            ring_forget(id);
        end
    endtask

    // One access cut by a ring reset at a core cycle offset from the first
    // core edge after its first word is driven, then the accesses after it
    task automatic ring_cut(input int kind, input int offset, input int phase, input int index);
        logic [15:0] old_value, new_value, fresh, value, control, r0, r1;
        logic [7:0]  witness;
        int          start, id, probe, state, probe_state, performed, outcome;
        longint      t_in, t;
        string       where;

        where = $sformatf("%s cut at core cycle %0d, phase %0d/6", cut_name(kind), offset, 2 * phase + 1);
        do
            old_value = 16'(rand_main(65536));
        while (old_value[15:12] == 4'h0 || old_value[15:12] == 4'hF);
        new_value = ~old_value;
        fresh     = old_value ^ 16'h0FF0;
        start     = 512 + int'(rand_main(508));

        // old value
        if (kind == CUT_REF) begin
            reg_write(CTRL, 16'h0002);
            reg_write(REF_ADDR, 16'(start));
        end else
            reg_write(THRESH_LO, old_value);

        // access, reset and the first access after it
        @(posedge ring_clk);
        case (kind)
            CUT_WRITE: id = ring_queue(header(1, THRESH_LO), new_value);
            CUT_READ:  id = ring_queue(header(0, THRESH_LO), new_value);
            default:   id = ring_queue(header(1, REF_DATA), new_value);
        endcase
        t_in = now_ps() + longint'(RING_NS * 500.0);
        t = core_edge_after(t_in, 1) + offset * clk_ps + (2 * phase + 1) * clk_ps / 6;
        witness = CUT_WITNESS_ADDR[index % 6];
        fork
            ring_reset_at(t);
            begin
                last_ring_edge_before(event_time(t) + RESET_PS);
                ring_queue_idle(2);
                probe = ring_queue(header(0, witness), 16'hFFFF);
            end
        join
        ring_wait(id, state, r0, r1);
        if (state == PASSED || (state == EMITTED && !r0[14]) || state == SENT || state == TAKEN)
            fail($sformatf("%s: packet for node 5 ended in state %0d with header %h", where, state, r0));
        if (state == EMITTED && kind == CUT_READ && r1 != old_value)
            fail($sformatf("%s: answered before the reset with %h, expected %h", where, r1, old_value));

        ring_wait(probe, probe_state, r0, r1);
        if (probe_state != EMITTED || !r0[14] || r1 != reg_model[witness])
            fail($sformatf("%s: first access after the reset, a read of %02h, came back as %h %h (state %0d), expected %h",
                           where, witness, r0, r1, probe_state, reg_model[witness]));
        ring_forget(probe);

        // old or new
        if (kind == CUT_REF) begin
            reg_read(REF_ADDR, value);
            reg_read(CTRL, control);
            performed = int'(value) - start;
            if (performed != 0 && performed != 1)
                fail($sformatf("%s: REF_ADDR moved from %0d to %0d, performed %0d times", where, start, value, performed));
            else if (control[1] != (performed == 0))
                fail($sformatf("%s: REF_ADDR moved by %0d but REF_READY reads %b, a partial write", where, performed, control[1]));
            reg_model[REF_ADDR]  = value;
            reg_model[CTRL][1]   = control[1];
            reg_model[STATUS][1] = control[1];
        end else begin
            reg_read(THRESH_LO, value);
            if (kind == CUT_READ && value != old_value)
                fail($sformatf("%s: THRESH_LO changed from %h to %h", where, old_value, value));
            else if (value != old_value && value != new_value)
                fail($sformatf("%s: THRESH_LO holds %h, neither the old %h nor the new %h", where, value, old_value, new_value));
            performed = (kind == CUT_WRITE && value == new_value) ? 1 : 0;
            reg_model[THRESH_LO] = value;
        end
        if (state == EMITTED && kind != CUT_READ && performed == 0)
            fail($sformatf("%s: answered with done set before the reset but not performed", where));
        if (state == IGNORED && performed != 0)
            fail($sformatf("%s: arrived during the reset and was ignored, but was performed", where));

        case (state)
            IGNORED: outcome = OUTCOME_IGNORED;
            EMITTED: outcome = OUTCOME_ANSWER;
            default: outcome = performed ? OUTCOME_NEW : OUTCOME_OLD;
        endcase
        cut_outcomes[outcome]++;
        ring_forget(id);

        // next access, once
        if (kind == CUT_REF) begin
            reg_write(REF_DATA, 16'(rand_main(65536)));
            reg_check(REF_ADDR, reg_model[REF_ADDR], {"(REF_DATA write after the ", where, ")"});
            reg_check(CTRL, reg_model[CTRL], {"(REF_READY after the ", where, ")"});
        end else begin
            reg_write(THRESH_LO, fresh);
            reg_check(THRESH_LO, fresh, {"(write after the ", where, ")"});
        end
    endtask

    // Every core cycle from two before the access's first word is driven to
    // the edge after its answer has left, at three phases in each cycle
    task automatic ring_cut_sweep(input int kind, input int round_trip);
        int first, last, index;
        first = -2;
        last  = int'(((round_trip + 3) * RING_NS * 1000.0 + RING_NS * 500.0) / clk_ps) + 1;
        foreach (cut_outcomes[i])
            cut_outcomes[i] = 0;
        index = 0;
        for (int offset = first; offset <= last; offset++)
            for (int phase = 0; phase < 3; phase++)
                ring_cut(kind, offset, phase, index++);
        $display("%s cut by %0d resets: %0d ignored, %0d dropped with the old value, %0d dropped with the new value, %0d answered",
                 cut_name(kind), index, cut_outcomes[OUTCOME_IGNORED], cut_outcomes[OUTCOME_OLD],
                 cut_outcomes[OUTCOME_NEW], cut_outcomes[OUTCOME_ANSWER]);
        if (cut_outcomes[OUTCOME_IGNORED] == 0 || cut_outcomes[OUTCOME_OLD] == 0 || cut_outcomes[OUTCOME_ANSWER] == 0
                || (kind != CUT_READ && cut_outcomes[OUTCOME_NEW] == 0))
            fail($sformatf("bench error: the %s sweep does not span the whole access", cut_name(kind)));
        check_all_registers({"(after the ", cut_name(kind), " sweep)"}, 0);
    endtask

    task automatic test_ring_reset();
        int round_trip;
        power_on_reset();
        ring_noise = 1;
        sample_noise = 1;
        rate = RATE_RANDOM;
        foreach (CUT_WITNESS_ADDR[i])
            reg_write(CUT_WITNESS_ADDR[i], CUT_WITNESS_DATA[i]);
        cut_round_trip(round_trip);
        $display("ring reset sweeps: round trip up to %0d ring cycles", round_trip);
        ring_cut_sweep(CUT_WRITE, round_trip);
        ring_cut_sweep(CUT_READ, round_trip);
        ring_cut_sweep(CUT_REF, round_trip);

        // A late answer for a dropped access would leave with none held.
        repeat (40)
            @(posedge ring_clk);
        check_all_registers("(after the ring reset sweeps)", 0);
    endtask

    // ========================================================================
    // markers (case edges)
    // ========================================================================

    task automatic test_markers();
        longint      idle;
        int          skipped, earlier;
        logic [15:0] enable, lag;

        load_case("edges");
        power_on_reset();
        ring_noise = 1;
        sample_noise = 1;
        filler_markers = 1;
        rate = RATE_FULL;
        apply_setup(0);
        enable = setup_mem[setup_count-1][15:0];
        skipped = 0;

        // disabled: PN945 markers on every sample
        filler_markers = 2;
        wait_cycles(400);
        filler_markers = 1;
        expect_idle_status("after markers while disabled");
        check_skipped(0);

        // enabled: find-only frame and one accumulated frame, with markers
        // inside the window and while correlation runs
        reg_write(CTRL, enable);
        window_pn945_at = 1000;
        window_other_at = 2000;
        send_frame(0);
        skipped++;
        skipped_read_sweep(skipped);
        skip_burst(skipped);
        wait_idle(idle);
        check_skipped(skipped);

        filler_markers = 3;
        wait_cycles(400);
        filler_markers = 1;
        expect_idle_status("after PN420, PN595 and mode 3 markers");
        check_skipped(skipped);

        send_frame(1);
        skipped++;
        skip_burst(skipped);
        wait_idle(idle);
        check_skipped(skipped);
        window_pn945_at = -1;
        window_other_at = -1;

        // ENABLE cleared during a capture: the frame still completes
        earlier = windows_done;
        frame_queue.push_back(2);
        while (windows_started <= earlier)
            poll_delay();
        reg_write(CTRL, enable & ~16'h0001);
        while (windows_done <= earlier)
            poll_delay();
        wait_idle(idle);
        filler_markers = 2;
        wait_cycles(400);
        filler_markers = 1;
        expect_idle_status("after markers with ENABLE cleared");
        check_skipped(skipped);

        // enabled again: a find-only frame, then the period
        reg_write(CTRL, enable);
        res_taken = 0;
        expect_words(0, case_words);
        for (int f = 0; f <= case_last_frame; f++) begin
            if (f == 3)
                window_pn945_at = 2500;
            send_frame(f);
            window_pn945_at = -1;
            if (f == 3)
                skipped++;
            if (f <= 1)
                skip_burst(skipped);
            wait_idle(idle);
            reg_read(LAST_LAG, lag);
            if (lag != 16'd2047)
                fail($sformatf("frame %0d of the edges case: LAST_LAG %0d, expected 2047", f, lag));
            if (f <= 3)
                check_skipped(skipped);
        end
        wait_words(case_words);
        finish_case();
        check_skipped(skipped);
        if (skipped <= 65535)
            fail("bench error: SKIPPED never reached saturation");
    endtask

    // ========================================================================
    // image, saturate
    // ========================================================================

    // Working-copy registers and values that the image case does not use
    localparam logic [7:0]  DETOUR_ADDR [6] = '{PERIOD, MAX_PATHS, THRESH_LO, THRESH_HI, PN_TAPS, PN_SEED};
    localparam logic [15:0] DETOUR_DATA [6] = '{16'd10, 16'd1, 16'hFFFF, 16'h00FF, 16'h0108, 16'h0033};

    // The last frame of the period runs with other settings, which go back
    // after the result stream, so a working copy that follows its register
    // changes the words.
    task automatic test_image();
        longint      idle;
        logic [15:0] saved [6];
        start_case("image", RATE_HALF);
        run_frames(0, case_last_frame - 1);
        send_frame(case_last_frame);
        foreach (DETOUR_ADDR[i]) begin
            saved[i] = reg_model[DETOUR_ADDR[i]];
            if (saved[i] == stored_value(DETOUR_ADDR[i], DETOUR_DATA[i]))
                fail($sformatf("bench error: register %02h already holds its detour value", DETOUR_ADDR[i]));
            reg_write(DETOUR_ADDR[i], DETOUR_DATA[i]);
        end
        wait_idle(idle);
        wait_words(case_words);
        foreach (DETOUR_ADDR[i]) begin
            reg_check(DETOUR_ADDR[i], reg_model[DETOUR_ADDR[i]], "(detour value)");
            reg_write(DETOUR_ADDR[i], saved[i]);
        end
        if (captured[0][47:40] != 2)
            fail($sformatf("image case recorded %0d paths, expected exactly 2", captured[0][47:40]));
        finish_case();
    endtask

    // STATUS is read after every frame and once while the first frame of
    // the weak period runs, so the flag is seen set by the clipped frames,
    // held through the result stream and cleared by the next period start.
    task automatic test_saturate();
        longint idle;
        int     set_reads, cleared_reads;
        start_case("saturate", RATE_RANDOM);
        ready_mode = READY_RANDOM;
        if (sat_frames == 0 || (sat_frames >> (1 + (1 << case_p))) != 0 || case_periods < 2)
            fatal("bench error: the saturate case must clip in its first period only");
        set_reads = 0;
        cleared_reads = 0;
        for (int f = 0; f <= case_last_frame; f++) begin
            send_frame(f);
            if (f > 1 && period_first(f)) begin
                check_flag($sformatf("after the marker of frame %0d, a period's first", f));
                cleared_reads++;
            end
            wait_idle(idle);
            check_flag($sformatf("after frame %0d", f));
            if (reg_model[STATUS][2])
                set_reads++;
        end
        wait_words(case_words);
        finish_case();
        expect_idle_status("after the weak period");
        if (revision_b && (set_reads == 0 || cleared_reads == 0))
            fail("bench error: the saturation flag was never expected set and then cleared");
    endtask

    // ========================================================================
    // ratio
    // ========================================================================

    // Revision B ends the search below 1/128 of the first path, revision A
    // goes on to THRESHOLD. Each revision has its own expected words.
    task automatic test_ratio();
        start_case("ratio", RATE_FULL);
        run_frames(0, case_last_frame);
        wait_words(case_words);
        if (expect_mem[0][47:40] >= reg_model[MAX_PATHS])
            fail("bench error: the ratio case fills MAX_PATHS");
        finish_case();
        expect_idle_status("after the ratio period");
    endtask

    // ========================================================================
    // long, with settings written during the period
    // ========================================================================

    localparam logic [15:0] TAPS_DETOUR = 16'h0011;

    task automatic test_long();
        longint      idle;
        logic [15:0] lag;
        int          lags [0:MAX_FRAMES-1];
        int          words, k, shift;
        logic [8:0]  new_seed;
        logic [15:0] taps;
        logic [63:0] paths [$];
        logic [63:0] pxx, pss, cre, cim;

        start_case("long", RATE_FULL);
        shift = 3;
        new_seed = pn_advance(reg_model[PN_SEED][8:0], reg_model[PN_TAPS][8:0], shift);
        taps = reg_model[PN_TAPS];
        if (taps == TAPS_DETOUR)
            fatal("bench error: the long case already uses the detour taps");

        // period 1, as the case gives it
        for (int f = 0; f <= case_last_frame; f++) begin
            send_frame(f);
            if (f == 10) begin
                reg_write(PERIOD, 16'd4);
                reg_write(MAX_PATHS, 16'd1);
                reg_write(THRESH_LO, 16'd0);
                reg_write(THRESH_HI, 16'd0);
                reg_write(PN_SEED, {7'b0, new_seed});
                reg_write(PN_TAPS, TAPS_DETOUR);
                check_witnesses("(written during a period)");
            end
            wait_idle(idle);
            reg_read(LAST_LAG, lag);
            lags[f] = lag;
        end
        wait_words(case_words);
        check_expect_done();

        // The detour taps would have changed every frame after frame 10,
        // so the case's words show that they were not taken mid-period.
        reg_check(PN_TAPS, TAPS_DETOUR, "(detour taps)");
        reg_write(PN_TAPS, taps);

        // The bench's own MER sums must agree with the case before they
        // are used on the next period.
        k = expect_mem[0][47:40];
        for (int p = 1; p <= k; p++)
            paths.push_back(expect_mem[p]);
        compute_mer(case_last_frame, paths, pxx, pss, cre, cim);
        if (pxx != expect_mem[k+1] || pss != expect_mem[k+2] || cre != expect_mem[k+3] || cim != expect_mem[k+4])
            fail($sformatf("bench MER sums %h %h %h %h disagree with the case (%h %h %h %h)", pxx, pss, cre, cim,
                           expect_mem[k+1], expect_mem[k+2], expect_mem[k+3], expect_mem[k+4]));

        // period 2 under the new settings: P 4, one path, threshold 0, shifted seed
        expect_on = 0;
        captured.delete();
        words = res_taken;
        for (int f = 1; f <= 16; f++) begin
            send_frame(f);
            wait_idle(idle);
            reg_read(LAST_LAG, lag);
            if (lags[f] + 2 * shift <= 2047 && lag != lags[f] + 2 * shift)
                fail($sformatf("frame %0d under the shifted seed: LAST_LAG %0d, expected %0d", f, lag, lags[f] + 2 * shift));
        end
        wait_words(words + 6);
        if (captured.size() != 6)
            fail($sformatf("period under the new settings sent %0d words, expected 6", captured.size()));
        else begin
            if (captured[0][63:48] != 16'd1 || captured[0][47:40] != 8'd1 || !captured[0][32] || captured[0][27:24] != 4'd4)
                fail($sformatf("header %h of the second period: expected period 1, K 1, REF_READY 1, P 4", captured[0]));
            paths.delete();
            paths.push_back(captured[1]);
            compute_mer(16, paths, pxx, pss, cre, cim);
            if (pxx != captured[2] || pss != captured[3] || cre != captured[4] || cim != captured[5])
                fail($sformatf("MER sums %h %h %h %h of the second period, expected %h %h %h %h",
                               captured[2], captured[3], captured[4], captured[5], pxx, pss, cre, cim));
        end
        reg_check(PERIODS, 16'd2, "(after the second period)");
        expect_idle_status("after the second period");
    endtask

`include "selftest.svh"
`include "memory_pins.svh"

    // ========================================================================
    // Run selection
    // ========================================================================

    task automatic run_selected();
        longint budget;
        case (test_name)
            "workload":     budget = 2_600_000;
            "backpressure": budget = 1_600_000;
            "resets":       budget = 3_200_000;
            "ring":         budget =   600_000;
            "ring_reset":   budget =   900_000;
            "markers":      budget = 1_800_000;
            "image":        budget = 1_400_000;
            "saturate":     budget = 1_400_000;
            "long":         budget = 3_600_000;
            "ratio":        budget = 1_000_000;
            "selftest":     budget = 1_700_000;
            "memory_pins":  budget = 2_000_000_000;
            default:        budget = 1000;
        endcase
        fork
            begin
                #(budget * clk_period);
                fatal($sformatf("watchdog: run %s still going after %0d cycles", test_name, budget));
            end
        join_none
        $display("run %s, revision %s, seed %0d, clk %0.3f ns, ring phase %0d ps",
                 test_name, revision, seed, clk_period, ring_phase_ps);
        case (test_name)
            "workload":     test_workload();
            "backpressure": test_backpressure();
            "resets":       test_resets();
            "ring":         test_ring();
            "ring_reset":   test_ring_reset();
            "markers":      test_markers();
            "image":        test_image();
            "saturate":     test_saturate();
            "long":         test_long();
            "ratio":        test_ratio();
            "selftest":     test_selftest();
            "memory_pins":  test_memory_pins();
            default:        fatal({"unknown test ", test_name});
        endcase
        finish_run();
    endtask

endmodule
