// ============================================================================
// mem_fault_pkg.sv
// Fault settings common to the bench and the SRAM models
// ============================================================================

`ifndef MEM_FAULT_PKG_SV
`define MEM_FAULT_PKG_SV

package mem_fault_pkg;

    // ========================================================================
    // Fault kinds
    // ========================================================================

    typedef enum int {
        FAULT_NONE       = 0,
        FAULT_STUCK      = 1,
        FAULT_TRANSITION = 2,
        FAULT_COUPLING   = 3,
        FAULT_ADDRESS    = 4,
        FAULT_PIN        = 5
    } fault_kind_t;

    typedef enum int {
        COUPLE_INVERSION  = 0,
        COUPLE_IDEMPOTENT = 1,
        COUPLE_STATE      = 2
    } coupling_kind_t;

    // ========================================================================
    // Settings, written by the bench
    // ========================================================================

    // The victim cell is (fault_address, fault_bit). fault_value is the
    // stuck value, the value that a transition fault cannot reach, or the
    // value that a coupling fault forces. An address fault sends every
    // access of fault_address to the word at aggressor_address. A pin fault
    // holds input fault_pin (bit fault_bit) of the macro at fault_value,
    // as a stuck tie cell in front of it would.
    fault_kind_t    fault_kind        = FAULT_NONE;
    coupling_kind_t coupling_kind     = COUPLE_INVERSION;
    string          fault_target      = "";
    string          fault_pin         = "";
    int             fault_address     = 0;
    int             fault_bit         = 0;
    bit             fault_value       = 1'b0;
    int             aggressor_address = 0;
    int             aggressor_bit     = 0;
    bit             aggressor_value   = 1'b1;

    // Models pick up new settings only when this count moves.
    int             fault_serial      = 0;

    // ========================================================================
    // Reports, written by the models
    // ========================================================================

    string          macro_names [$];
    int             fault_events      = 0;

    // ========================================================================
    // Instance names
    // ========================================================================

    // Escaped names of a flat netlist carry a backslash and a closing space,
    // and some tools write '/' between levels.
    function automatic string plain_name(input string name);
        string result;
        result = "";
        for (int i = 0; i < name.len(); i++)
            if (name[i] == "/")
                result = {result, "."};
            else if (name[i] != "\\" && name[i] != " ")
                result = {result, string'(name[i])};
        return result;
    endfunction

    // A target such as "u_capture_mem.u_ram2" names the levels above the
    // macro. A flattened netlist may prefix the first level, as in
    // u_u_capture_mem, so the target may follow a '.' or a '_'.
    function automatic bit name_matches(input string name, input string target);
        string plain;
        int    last;
        byte   prior, next;
        plain = plain_name(name);
        if (target.len() == 0 || target.len() > plain.len())
            return 0;
        last = plain.len() - target.len();
        for (int i = 0; i <= last; i++)
            if (plain.substr(i, i + target.len() - 1) == target) begin
                prior = (i == 0) ? "." : plain[i - 1];
                next  = (i == last) ? "." : plain[i + target.len()];
                if ((prior == "." || prior == "_") && next == ".")
                    return 1;
            end
        return 0;
    endfunction

    function automatic int count_matches(input string target);
        int count;
        count = 0;
        foreach (macro_names[i])
            if (name_matches(macro_names[i], target))
                count++;
        return count;
    endfunction

    // ========================================================================
    // Bench functions
    // ========================================================================

    function automatic void clear_fault();
        fault_kind   = FAULT_NONE;
        fault_target = "";
        fault_pin    = "";
        fault_serial++;
    endfunction

    function automatic void set_pin_fault(input string target, input string pin, input int bit_index,
                                          input bit value);
        fault_kind   = FAULT_PIN;
        fault_target = target;
        fault_pin    = pin;
        fault_bit    = bit_index;
        fault_value  = value;
        fault_events = 0;
        fault_serial++;
    endfunction

    function automatic void set_fault(input fault_kind_t kind, input string target,
                                      input int address, input int bit_index, input bit value,
                                      input int aggressor_at = 0, input int aggressor_index = 0,
                                      input coupling_kind_t coupling = COUPLE_INVERSION,
                                      input bit aggressor_level = 1'b1);
        fault_kind        = kind;
        fault_target      = target;
        fault_address     = address;
        fault_bit         = bit_index;
        fault_value       = value;
        aggressor_address = aggressor_at;
        aggressor_bit     = aggressor_index;
        coupling_kind     = coupling;
        aggressor_value   = aggressor_level;
        fault_events      = 0;
        fault_serial++;
    endfunction

endpackage

`endif
