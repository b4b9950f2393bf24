// ============================================================================
// mem_model_tb.sv
// Lock-step check of the SRAM models against the kit's
// ============================================================================

`timescale 1ns/1ps

// Port list of the kit's model and the own model of one size
`define MEM_PORTS(OUT) \
    .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din), \
    .A_DLY(1'b1), .A_DOUT(OUT), .A_BM(mask), \
    .A_BIST_CLK(bist_clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men), .A_BIST_WEN(bist_wen), \
    .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din), .A_BIST_BM(bist_mask)

module mem_pair #(
    parameter int ADDR_BITS = 8,
    parameter int DATA_BITS = 48
);

    import mem_fault_pkg::*;

    localparam int WORDS = 1 << ADDR_BITS;

    typedef logic [DATA_BITS-1:0] word_t;
    typedef logic [ADDR_BITS-1:0] addr_t;

    // ========================================================================
    // Models under comparison
    // ========================================================================

    logic  clk = 0, men = 0, wen = 0, ren = 0;
    addr_t addr = 0;
    word_t din = 0, mask = 0;
    logic  bist_clk = 0, bist_en = 0, bist_men = 0, bist_wen = 0, bist_ren = 0;
    addr_t bist_addr = 0;
    word_t bist_din = 0, bist_mask = 0;

    wire [DATA_BITS-1:0] kit_out, own_out;

    generate
        if (DATA_BITS == 48) begin : g_wide
            kit_RM_IHPSG13_1P_256x48_c2_bm_bist u_kit (`MEM_PORTS(kit_out));
            RM_IHPSG13_1P_256x48_c2_bm_bist     u_own (`MEM_PORTS(own_out));
        end else begin : g_deep
            kit_RM_IHPSG13_1P_512x16_c2_bm_bist u_kit (`MEM_PORTS(kit_out));
            RM_IHPSG13_1P_512x16_c2_bm_bist     u_own (`MEM_PORTS(own_out));
        end
    endgenerate

    string own_target;

    initial
        own_target = (DATA_BITS == 48) ? "g_wide.u_own" : "g_deep.u_own";

    // ========================================================================
    // Comparison
    // ========================================================================

    int    compares = 0;
    int    mismatches = 0;
    bit    expect_same = 1;
    string phase = "";

    function automatic void compare();
        compares++;
        if (expect_same && own_out !== kit_out) begin
            mismatches++;
            if (mismatches <= 10)
                $display("MISMATCH %0dx%0d at %0t ns (%s): kit %h, own %h", WORDS, DATA_BITS, $time, phase,
                         kit_out, own_out);
        end
    endfunction

    // Inputs change 1 ns before an edge and outputs are compared 1 ns after
    // it, so no edge meets an input change.
    task automatic step_clocks(input bit functional, input bit test);
        #1;
        if (functional)
            clk = ~clk;
        if (test)
            bist_clk = ~bist_clk;
        #1 compare();
    endtask

    // One full clock pulse on the selected port
    task automatic pulse();
        if (bist_en === 1'b1) begin
            step_clocks(0, 1);
            step_clocks(0, 1);
        end else begin
            step_clocks(1, 0);
            step_clocks(1, 0);
        end
    endtask

    task automatic functional_op(input logic enable, input logic write, input logic read,
                                 input addr_t at, input word_t data, input word_t bits);
        men  = enable;
        wen  = write;
        ren  = read;
        addr = at;
        din  = data;
        mask = bits;
        pulse();
    endtask

    task automatic test_op(input logic enable, input logic write, input logic read,
                           input addr_t at, input word_t data, input word_t bits);
        bist_men  = enable;
        bist_wen  = write;
        bist_ren  = read;
        bist_addr = at;
        bist_din  = data;
        bist_mask = bits;
        pulse();
    endtask

    // The port selection changes only while both clocks are at one level,
    // because the kit's clock multiplexer would otherwise make an edge in
    // the same instant as its other inputs change.
    task automatic select_test_port(input logic value);
        if (clk !== bist_clk)
            step_clocks(0, 1);
        #1 bist_en = value;
        #1 compare();
    endtask

    // ========================================================================
    // Stimulus
    // ========================================================================

    function automatic word_t random_word();
        word_t value;
        for (int i = 0; i < DATA_BITS; i += 16)
            value = (value << 16) | word_t'($urandom_range(16'hFFFF));
        return value;
    endfunction

    function automatic word_t pattern(input int at, input int salt);
        word_t value;
        for (int i = 0; i < DATA_BITS; i++)
            value[i] = ((at * 7 + i * 3 + salt) % 5) < 2;
        return value;
    endfunction

    function automatic word_t with_unknowns(input word_t value);
        for (int i = 0; i < DATA_BITS; i++)
            if ($urandom_range(7) == 0)
                value[i] = 1'bx;
        return value;
    endfunction

    function automatic word_t random_mask();
        case ($urandom_range(9))
            0, 1, 2, 3: return '1;
            4:          return '0;
            default:    return random_word();
        endcase
    endfunction

    // Most random accesses fall on a few addresses, so reads find data.
    addr_t hot [8];

    function automatic addr_t random_address();
        if ($urandom_range(9) < 7)
            return hot[$urandom_range(7)];
        return addr_t'($urandom);
    endfunction

    function automatic logic random_control(input int percent);
        if ($urandom_range(99) == 0)
            return 1'bx;
        return $urandom_range(99) < percent;
    endfunction

    // ========================================================================
    // Directed sequences
    // ========================================================================

    task automatic directed();
        phase = "functional port, every address";
        for (int a = 0; a < WORDS; a++)
            functional_op(1, 1, 0, addr_t'(a), pattern(a, 0), '1);
        for (int a = 0; a < WORDS; a++)
            functional_op(1, 0, 1, addr_t'(a), random_word(), random_word());

        phase = "bit masks";
        for (int b = 0; b < DATA_BITS; b++) begin
            functional_op(1, 1, 0, addr_t'(b), ~pattern(b, 0), word_t'(1) << b);
            functional_op(1, 0, 1, addr_t'(b), '0, '0);
            functional_op(1, 1, 0, addr_t'(b + 1), random_word(), random_word());
            functional_op(1, 0, 1, addr_t'(b + 1), '0, '0);
        end

        phase = "write with read";
        for (int a = 0; a < 16; a++) begin
            functional_op(1, 1, 1, addr_t'(a), random_word(), random_mask());
            functional_op(1, 0, 1, addr_t'(a), '0, '0);
        end

        phase = "output held";
        functional_op(1, 0, 1, addr_t'(3), '0, '0);
        functional_op(0, 0, 0, addr_t'(4), random_word(), '1);
        functional_op(0, 1, 1, addr_t'(5), random_word(), '1);
        functional_op(1, 0, 0, addr_t'(6), random_word(), '1);
        functional_op(0, 0, 1, addr_t'(7), random_word(), '1);
        functional_op(1, 1, 0, addr_t'(3), random_word(), '1);
        functional_op(1, 0, 1, addr_t'(3), '0, '0);

        phase = "test port, every address";
        men  = 1;
        wen  = 1;
        ren  = 1;
        select_test_port(1);
        for (int a = 0; a < WORDS; a++) begin
            addr = addr_t'($urandom);
            din  = random_word();
            mask = '1;
            test_op(1, 1, 0, addr_t'(a), pattern(a, 1), '1);
            step_clocks(1, 0);
        end
        for (int a = WORDS - 1; a >= 0; a--)
            test_op(1, 0, 1, addr_t'(a), random_word(), random_word());
        for (int b = 0; b < DATA_BITS; b++) begin
            test_op(1, 1, 0, addr_t'(b), ~pattern(b, 1), word_t'(1) << b);
            test_op(1, 0, 1, addr_t'(b), '0, '0);
        end
        test_op(1, 1, 1, addr_t'(9), random_word(), random_mask());
        test_op(0, 0, 1, addr_t'(9), '0, '0);

        phase = "back to the functional port";
        select_test_port(0);
        for (int a = 0; a < WORDS; a += 3)
            functional_op(1, 0, 1, addr_t'(a), '0, '0);
    endtask

    // ========================================================================
    // Random sequences
    // ========================================================================

    task automatic random_steps(input int steps);
        bit functional, test;
        foreach (hot[i])
            hot[i] = addr_t'($urandom);
        for (int s = 0; s < steps; s++) begin
            if (clk === bist_clk && $urandom_range(19) == 0)
                select_test_port(~bist_en);
            men  = random_control(70);
            wen  = random_control(50);
            ren  = random_control(50);
            addr = random_address();
            din  = random_word();
            mask = random_mask();
            bist_men  = random_control(70);
            bist_wen  = random_control(50);
            bist_ren  = random_control(50);
            bist_addr = random_address();
            bist_din  = random_word();
            bist_mask = random_mask();
            if ($urandom_range(29) == 0) begin
                din = with_unknowns(din);
                bist_mask = with_unknowns(bist_mask);
            end
            if ($urandom_range(49) == 0) begin
                addr[$urandom_range(ADDR_BITS - 1)] = 1'bx;
                bist_addr[$urandom_range(ADDR_BITS - 1)] = 1'bx;
            end
            functional = $urandom_range(1);
            test = $urandom_range(1);
            step_clocks(functional, test);
        end
    endtask

    // ========================================================================
    // Faults on the own model
    // ========================================================================

    int fault_errors = 0;

    task automatic expect_read(input addr_t at, input word_t expected, input string what);
        functional_op(1, 0, 1, at, '0, '0);
        if (own_out !== expected) begin
            fault_errors++;
            $display("FAULT MODEL %0dx%0d, %s: read %h at %0d, expected %h", WORDS, DATA_BITS, what, own_out,
                     at, expected);
        end
    endtask

    task automatic expect_events(input string what);
        if (fault_events == 0) begin
            fault_errors++;
            $display("FAULT MODEL %0dx%0d, %s: the fault never acted", WORDS, DATA_BITS, what);
        end
        clear_fault();
    endtask

    task automatic fault_checks();
        int    victim, aggressor, bit_v, bit_a;
        word_t ones;
        expect_same = 0;
        ones   = '1;
        victim = WORDS - 3;
        aggressor = 5;
        bit_v  = DATA_BITS - 2;
        bit_a  = 3;
        select_test_port(0);
        for (int a = 0; a < WORDS; a++)
            functional_op(1, 1, 0, addr_t'(a), pattern(a, 0), '1);

        phase = "stuck-at 0";
        set_fault(FAULT_STUCK, own_target, victim, bit_v, 1'b0);
        functional_op(1, 1, 0, addr_t'(victim), ones, ones);
        expect_read(addr_t'(victim), ones & ~(word_t'(1) << bit_v), phase);
        expect_read(addr_t'(victim - 1), pattern(victim - 1, 0), "stuck-at 0, next word");
        expect_events(phase);

        phase = "transition 0 to 1";
        set_fault(FAULT_TRANSITION, own_target, victim, bit_v, 1'b1);
        functional_op(1, 1, 0, addr_t'(victim), '0, ones);
        functional_op(1, 1, 0, addr_t'(victim), ones, ones);
        expect_read(addr_t'(victim), ones & ~(word_t'(1) << bit_v), phase);
        expect_events(phase);
        set_fault(FAULT_TRANSITION, own_target, victim, bit_v, 1'b0);
        functional_op(1, 1, 0, addr_t'(victim), ones, ones);
        functional_op(1, 1, 0, addr_t'(victim), '0, ones);
        expect_read(addr_t'(victim), word_t'(1) << bit_v, "transition 1 to 0");
        expect_events("transition 1 to 0");

        phase = "inversion coupling, other word";
        set_fault(FAULT_COUPLING, own_target, victim, bit_v, 1'b0, aggressor, bit_a, COUPLE_INVERSION, 1'b1);
        functional_op(1, 1, 0, addr_t'(victim), '0, ones);
        functional_op(1, 1, 0, addr_t'(aggressor), '0, ones);
        functional_op(1, 1, 0, addr_t'(aggressor), ones, ones);
        expect_read(addr_t'(victim), word_t'(1) << bit_v, phase);
        functional_op(1, 1, 0, addr_t'(aggressor), '0, ones);
        expect_read(addr_t'(victim), word_t'(1) << bit_v, "inversion coupling, falling aggressor");
        expect_events(phase);

        phase = "idempotent coupling, one word";
        set_fault(FAULT_COUPLING, own_target, victim, bit_v, 1'b1, victim, bit_a, COUPLE_IDEMPOTENT, 1'b0);
        functional_op(1, 1, 0, addr_t'(victim), ones, ones);
        functional_op(1, 1, 0, addr_t'(victim), ~(word_t'(1) << bit_v | word_t'(1) << bit_a), ones);
        expect_read(addr_t'(victim), ~(word_t'(1) << bit_a), phase);
        expect_events(phase);

        phase = "state coupling";
        set_fault(FAULT_COUPLING, own_target, victim, bit_v, 1'b0, aggressor, bit_a, COUPLE_STATE, 1'b1);
        functional_op(1, 1, 0, addr_t'(aggressor), '0, ones);
        functional_op(1, 1, 0, addr_t'(victim), ones, ones);
        expect_read(addr_t'(victim), ones, "state coupling, aggressor 0");
        functional_op(1, 1, 0, addr_t'(aggressor), ones, ones);
        expect_read(addr_t'(victim), ones & ~(word_t'(1) << bit_v), phase);
        expect_events(phase);

        phase = "address decoder";
        set_fault(FAULT_ADDRESS, own_target, victim, 0, 1'b0, aggressor);
        functional_op(1, 1, 0, addr_t'(aggressor), pattern(1, 2), ones);
        functional_op(1, 1, 0, addr_t'(victim), pattern(2, 2), ones);
        expect_read(addr_t'(aggressor), pattern(2, 2), phase);
        expect_events(phase);

        phase = "fault through the test port";
        set_fault(FAULT_STUCK, own_target, victim, bit_v, 1'b1);
        select_test_port(1);
        test_op(1, 1, 0, addr_t'(victim), '0, ones);
        test_op(1, 0, 1, addr_t'(victim), '0, '0);
        if (own_out !== word_t'(1) << bit_v) begin
            fault_errors++;
            $display("FAULT MODEL %0dx%0d, %s: read %h", WORDS, DATA_BITS, phase, own_out);
        end
        select_test_port(0);
        expect_events(phase);
    endtask

    // ========================================================================
    // Whole check of one size
    // ========================================================================

    task automatic run(input string other_target);
        clear_fault();
        directed();
        random_steps(20000);

        // A fault on another instance must leave this one exact.
        phase = "fault set on another instance";
        set_fault(FAULT_STUCK, other_target, 2, 1, 1'b1);
        random_steps(4000);
        set_fault(FAULT_ADDRESS, other_target, 2, 0, 1'b0, 3);
        random_steps(4000);
        clear_fault();

        fault_checks();

        // Write every word again and read one, so the models agree from
        // here on.
        phase = "after the faults";
        for (int a = 0; a < WORDS; a++)
            functional_op(1, 1, 0, addr_t'(a), pattern(a, 3), '1);
        functional_op(1, 0, 1, addr_t'(0), '0, '0);
        expect_same = 1;
        for (int a = 0; a < WORDS; a++)
            functional_op(1, 0, 1, addr_t'(a), '0, '0);
        random_steps(4000);
    endtask

endmodule

module mem_model_tb;

    import mem_fault_pkg::*;

    mem_pair #(.ADDR_BITS(8), .DATA_BITS(48)) u_wide ();
    mem_pair #(.ADDR_BITS(9), .DATA_BITS(16)) u_deep ();

    initial begin
        int seed, errors;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        #1;
        if (macro_names.size() != 2 || count_matches("g_wide.u_own") != 1 || count_matches("g_deep.u_own") != 1) begin
            $display("MEM MODEL FAIL: the own models did not report as expected (%0d names)", macro_names.size());
            $error("own models missing");
            $finish;
        end
        u_wide.run("g_deep.u_own");
        u_deep.run("g_wide.u_own");
        errors = u_wide.mismatches + u_deep.mismatches + u_wide.fault_errors + u_deep.fault_errors;
        $display("lock-step: 256x48 %0d compares, %0d mismatches; 512x16 %0d compares, %0d mismatches",
                 u_wide.compares, u_wide.mismatches, u_deep.compares, u_deep.mismatches);
        $display("faults: 256x48 %0d errors, 512x16 %0d errors", u_wide.fault_errors, u_deep.fault_errors);
        if (errors == 0 && u_wide.compares > 0 && u_deep.compares > 0)
            $display("MEM MODEL PASS");
        else begin
            $display("MEM MODEL FAIL");
            $error("%0d differences", errors);
        end
        $finish;
    end

endmodule
