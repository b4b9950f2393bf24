// ============================================================================
// memory_pins.svh
// Memory self-test with a stuck macro input pin: the faults of the tie
// cells on the SRAMs' pins, one at a time
// ============================================================================

    // ========================================================================
    // memory_pins run
    // ========================================================================

    // +pins=FILE lists one fault a line: the tie cell, the levels above the
    // macro, the pin, its bit and the stuck value. Each is set in the macro's
    // model, the self-test is started over the ring and MBIST and MBIST_FAIL
    // are read until a memory is flagged or the test is done; a core reset
    // then ends the test. Each fault gives one line on the log, after the
    // prefix "memory_pins result: ":
    //   tie target pin bit value fail_bits done events cycles
    // A run without a fault comes first and must end with DONE and no
    // memory flagged. The bench writes no file.
    task automatic memory_pin_test(input string what, output logic [15:0] fail_bits, output bit done,
                                   output longint cycles);
        logic [15:0] status;
        longint      limit, start;
        selftest_start(what);
        start = cycle;
        limit = cycle + MBIST_CYCLES + 2000;
        done = 0;
        fail_bits = 16'h0000;
        do begin
            reg_read(MBIST_FAIL, fail_bits);
            reg_read(MBIST, status);
            done = status[1];
            if (cycle > limit)
                fatal($sformatf("MBIST still reads %h %0d cycles after the start (%s)", status, cycle - start, what));
        end while (fail_bits == 16'h0000 && !done);
        cycles = cycle - start;
        core_reset_at(now_ps() + 1000);
        wait_active();
        model_reset();
    endtask

    task automatic test_memory_pins();
        string       list_path, line, tie, target, pin;
        int          list, bit_index, value, count, fields;
        logic [15:0] fail_bits;
        bit          done;
        longint      cycles;

        if (!$value$plusargs("pins=%s", list_path))
            fatal("memory_pins: no +pins=FILE");
        list = $fopen(list_path, "r");
        if (list == 0)
            fatal({"memory_pins: cannot read ", list_path});

        load_case("image");
        power_on_reset();
        selftest_models();
        ring_noise     = 0;
        sample_noise   = 0;
        filler_markers = 0;

        memory_pin_test("no fault", fail_bits, done, cycles);
        if (!done || fail_bits != 16'h0000)
            fatal($sformatf("memory_pins: the test without a fault ends with MBIST_FAIL %h, done %0d", fail_bits, done));
        $display("memory_pins result: # run without a fault: done after %0d cycles, MBIST_FAIL %h", cycles, fail_bits);

        count = 0;
        while ($fgets(line, list) != 0) begin
            if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
                continue;
            fields = $sscanf(line, "%s %s %s %d %d", tie, target, pin, bit_index, value);
            if (fields != 5)
                fatal({"memory_pins: unreadable line: ", line});
            if (mem_fault_pkg::count_matches(target) != 1)
                fatal($sformatf("memory_pins: %0d macro models match %s", mem_fault_pkg::count_matches(target), target));
            if (pin != "A_BM" && pin != "A_BIST_BM" && pin != "A_BIST_EN")
                fatal({"memory_pins: no pin fault for ", pin});
            mem_fault_pkg::set_pin_fault(target, pin, bit_index, value[0]);
            memory_pin_test($sformatf("%s[%0d] stuck at %0d in %s", pin, bit_index, value, target),
                            fail_bits, done, cycles);
            $display("memory_pins result: %s %s %s %0d %0d %h %0d %0d %0d", tie, target, pin, bit_index, value, fail_bits,
                      done, mem_fault_pkg::fault_events, cycles);
            mem_fault_pkg::clear_fault();
            count++;
        end
        $fclose(list);
        $display("memory_pins: %0d pin faults run", count);
    endtask
