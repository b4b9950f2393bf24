// ============================================================================
// sram_models.sv
// SRAM macro models with injectable cell faults
// ============================================================================

`ifndef SRAM_MODELS_SV
`define SRAM_MODELS_SV

`timescale 1ns/1ps

`include "tb/mem_fault_pkg.sv"

// ============================================================================
// Common core
// ============================================================================

// With no fault on this instance the core behaves as the kit's functional
// model: the test port takes over every input and the clock with A_BIST_EN,
// writes go through the bit mask, a read with a write returns the new word,
// and A_DOUT holds until the next read.
module sram_fault_core #(
    parameter int ADDR_BITS = 8,
    parameter int DATA_BITS = 48
) (
    input  wire                 A_CLK,
    input  wire                 A_MEN,
    input  wire                 A_WEN,
    input  wire                 A_REN,
    input  wire [ADDR_BITS-1:0] A_ADDR,
    input  wire [DATA_BITS-1:0] A_DIN,
    input  wire                 A_DLY,
    output wire [DATA_BITS-1:0] A_DOUT,
    input  wire [DATA_BITS-1:0] A_BM,
    input  wire                 A_BIST_CLK,
    input  wire                 A_BIST_EN,
    input  wire                 A_BIST_MEN,
    input  wire                 A_BIST_WEN,
    input  wire                 A_BIST_REN,
    input  wire [ADDR_BITS-1:0] A_BIST_ADDR,
    input  wire [DATA_BITS-1:0] A_BIST_DIN,
    input  wire [DATA_BITS-1:0] A_BIST_BM
);

    import mem_fault_pkg::*;

    localparam int WORDS = 1 << ADDR_BITS;

    typedef logic [DATA_BITS-1:0] word_t;

    // ========================================================================
    // Port selection
    // ========================================================================

    // A pin fault holds one bit of A_BM, A_BIST_BM or A_BIST_EN: each bit
    // is kept where its keep bit is 1 and set where its set bit is 1.
    logic [DATA_BITS-1:0] bm_keep = '1, bm_set = '0, bist_bm_keep = '1, bist_bm_set = '0;
    logic                 select_keep = 1'b1, select_set = 1'b0;

    wire                 select     = (A_BIST_EN & select_keep) | select_set;
    wire [DATA_BITS-1:0] port_bm    = (A_BM & bm_keep) | bm_set;
    wire [DATA_BITS-1:0] port_bist_bm = (A_BIST_BM & bist_bm_keep) | bist_bm_set;

    wire [ADDR_BITS-1:0] address = (select == 1'b1) ? A_BIST_ADDR : A_ADDR;
    wire [DATA_BITS-1:0] data_in = (select == 1'b1) ? A_BIST_DIN  : A_DIN;
    wire [DATA_BITS-1:0] mask    = (select == 1'b1) ? port_bist_bm : port_bm;
    wire                 enable  = (select == 1'b1) ? A_BIST_MEN  : A_MEN;
    wire                 write   = (select == 1'b1) ? A_BIST_WEN  : A_WEN;
    wire                 read    = (select == 1'b1) ? A_BIST_REN  : A_REN;
    wire                 clock   = (select == 1'b1) ? A_BIST_CLK  : A_CLK;

    // ========================================================================
    // Array and output
    // ========================================================================

    reg [DATA_BITS-1:0] memory [0:WORDS-1];
    reg [DATA_BITS-1:0] data_out;

    assign A_DOUT = data_out;

    function automatic word_t merged(input word_t old_word, input word_t new_data, input word_t bits);
        return (old_word & ~bits) | (new_data & bits);
    endfunction

    // ========================================================================
    // Fault selection
    // ========================================================================

    string name;
    int    seen_serial = -1;
    bit    targeted    = 1'b0;

    initial begin
        name = $sformatf("%m");
        macro_names.push_back(name);
    end

    function automatic void refresh_fault();
        bit pin_here;
        seen_serial = fault_serial;
        targeted = fault_kind != FAULT_NONE && fault_kind != FAULT_PIN && name_matches(name, fault_target)
                && fault_address < WORDS && fault_bit < DATA_BITS
                && (fault_kind != FAULT_COUPLING || (aggressor_address < WORDS && aggressor_bit < DATA_BITS))
                && (fault_kind != FAULT_ADDRESS || aggressor_address < WORDS);
        pin_here = fault_kind == FAULT_PIN && name_matches(name, fault_target) && fault_bit < DATA_BITS;
        bm_keep      = '1;
        bm_set       = '0;
        bist_bm_keep = '1;
        bist_bm_set  = '0;
        select_keep  = 1'b1;
        select_set   = 1'b0;
        if (pin_here && fault_pin == "A_BM") begin
            bm_keep[fault_bit] = 1'b0;
            bm_set[fault_bit]  = fault_value;
        end else if (pin_here && fault_pin == "A_BIST_BM") begin
            bist_bm_keep[fault_bit] = 1'b0;
            bist_bm_set[fault_bit]  = fault_value;
        end else if (pin_here && fault_pin == "A_BIST_EN" && fault_bit == 0) begin
            select_keep = 1'b0;
            select_set  = fault_value;
        end
    endfunction

    // A pin fault acts from the moment it is set, before any clock edge.
    always @(fault_serial)
        refresh_fault();

    // A pin fault counts an event at each edge of either clock at which it
    // changes what the macro sees.
    always @(posedge A_CLK or posedge A_BIST_CLK)
        if (select !== A_BIST_EN || port_bm !== A_BM || port_bist_bm !== A_BIST_BM)
            fault_events++;

    // ========================================================================
    // Faulty access
    // ========================================================================

    function automatic int decoded(input logic [ADDR_BITS-1:0] at);
        if (fault_kind == FAULT_ADDRESS && int'(at) == fault_address) begin
            fault_events++;
            return aggressor_address;
        end
        return int'(at);
    endfunction

    function automatic bit aggressor_moves(input word_t old_word, input word_t new_word);
        return old_word[aggressor_bit] === ~aggressor_value && new_word[aggressor_bit] === aggressor_value;
    endfunction

    // Faults of the cells in the written word itself
    function automatic word_t cell_faults(input int at, input word_t old_word, input word_t new_word);
        word_t result;
        result = new_word;
        case (fault_kind)
            FAULT_STUCK:
                if (at == fault_address && result[fault_bit] !== fault_value) begin
                    result[fault_bit] = fault_value;
                    fault_events++;
                end
            FAULT_TRANSITION:
                if (at == fault_address && old_word[fault_bit] === ~fault_value
                        && result[fault_bit] === fault_value) begin
                    result[fault_bit] = old_word[fault_bit];
                    fault_events++;
                end
            FAULT_COUPLING:
                if (at == aggressor_address && at == fault_address) begin
                    if (coupling_kind == COUPLE_STATE) begin
                        if (result[aggressor_bit] === aggressor_value && result[fault_bit] !== fault_value) begin
                            result[fault_bit] = fault_value;
                            fault_events++;
                        end
                    end else if (aggressor_moves(old_word, new_word)) begin
                        result[fault_bit] = (coupling_kind == COUPLE_INVERSION) ? ~result[fault_bit] : fault_value;
                        fault_events++;
                    end
                end
            default: ;
        endcase
        return result;
    endfunction

    // The victim in another word, after a write to the aggressor's word
    task automatic couple_other_word(input int at, input word_t old_word, input word_t new_word);
        word_t victim;
        if (fault_kind != FAULT_COUPLING || at != aggressor_address || at == fault_address)
            return;
        victim = memory[fault_address];
        if (coupling_kind == COUPLE_STATE) begin
            if (new_word[aggressor_bit] !== aggressor_value || victim[fault_bit] === fault_value)
                return;
            victim[fault_bit] = fault_value;
        end else if (aggressor_moves(old_word, new_word))
            victim[fault_bit] = (coupling_kind == COUPLE_INVERSION) ? ~victim[fault_bit] : fault_value;
        else
            return;
        memory[fault_address] <= victim;
        fault_events++;
    endtask

    // What a read of a word returns
    function automatic word_t seen_word(input int at, input word_t stored);
        word_t result;
        logic  aggressor;
        result = stored;
        if (at != fault_address)
            return result;
        if (fault_kind == FAULT_STUCK && result[fault_bit] !== fault_value) begin
            result[fault_bit] = fault_value;
            fault_events++;
        end
        if (fault_kind == FAULT_COUPLING && coupling_kind == COUPLE_STATE) begin
            aggressor = (aggressor_address == at) ? stored[aggressor_bit] : memory[aggressor_address][aggressor_bit];
            if (aggressor === aggressor_value && result[fault_bit] !== fault_value) begin
                result[fault_bit] = fault_value;
                fault_events++;
            end
        end
        return result;
    endfunction

    task automatic faulty_access();
        int    at;
        word_t old_word, new_word;
        if (!(enable == 1'b1 && (write == 1'b1 || read == 1'b1)))
            return;
        at = decoded(address);
        old_word = memory[at];
        if (write == 1'b1) begin
            new_word = cell_faults(at, old_word, merged(old_word, data_in, mask));
            memory[at] <= new_word;
            couple_other_word(at, old_word, new_word);
            if (read == 1'b1)
                data_out <= seen_word(at, new_word);
        end else
            data_out <= seen_word(at, old_word);
    endtask

    // ========================================================================
    // Clocked access
    // ========================================================================

    always @(posedge clock) begin
        if (seen_serial != fault_serial)
            refresh_fault();
        if (targeted)
            faulty_access();
        else if (enable == 1'b1 && write == 1'b1) begin
            memory[address] <= merged(memory[address], data_in, mask);
            if (read == 1'b1)
                data_out <= merged(memory[address], data_in, mask);
        end else if (enable == 1'b1 && read == 1'b1)
            data_out <= memory[address];
    end

endmodule

// ============================================================================
// Macros
// ============================================================================

module RM_IHPSG13_1P_256x48_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [47:0] A_DIN,
    input  wire        A_DLY,
    output wire [47:0] A_DOUT,
    input  wire [47:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [47:0] A_BIST_DIN,
    input  wire [47:0] A_BIST_BM
);

    sram_fault_core #(.ADDR_BITS(8), .DATA_BITS(48)) u_core (.*);

endmodule

module RM_IHPSG13_1P_512x16_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [15:0] A_DIN,
    input  wire        A_DLY,
    output wire [15:0] A_DOUT,
    input  wire [15:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [15:0] A_BIST_DIN,
    input  wire [15:0] A_BIST_BM
);

    sram_fault_core #(.ADDR_BITS(9), .DATA_BITS(16)) u_core (.*);

endmodule

`endif
