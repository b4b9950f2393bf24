// ============================================================================
// bist_port_check.sv
// Self-test operations at the profile banks' test ports
// ============================================================================

module bist_port_check (
    input  wire       clk,
    input  wire       rst_n,

    // controller state
    input  wire       start,
    input  wire       running,
    input  wire       done,
    input  wire [2:0] pass,
    input  wire [2:0] element,
    input  wire       phase,
    input  wire       tail,
    input  wire [8:0] addr,

    // macro pins, bank 0 in bit 0
    input  wire [7:0] bist_en,
    input  wire [7:0] bist_men,
    input  wire [7:0] bist_wen,
    input  wire [7:0] bist_ren
);

    // five reads and five writes an address in each background
    localparam int ADDRESSES   = 256;
    localparam int BACKGROUNDS = 7;
    localparam int OPERATIONS  = 5 * ADDRESSES * BACKGROUNDS;

    // ========================================================================
    // Operation of the cycle
    // ========================================================================

    // March C- as {w0} {r0,w1} {r1,w0} {r0,w1} {r1,w0} {r0}, with the first
    // operation of an element in phase 0 and the second in phase 1. The
    // profile banks take part in the first pass only, below address 256.
    wire operation   = running & ~tail;
    wire march_read  = operation & ~phase & (element != 3'd0);
    wire march_write = operation & (phase ? (element != 3'd0 && element != 3'd5) : (element == 3'd0));
    wire bank_turn   = (pass == 3'd0) & ~addr[8];

    wire [7:0] reads  = {8{march_read & bank_turn}};
    wire [7:0] writes = {8{march_write & bank_turn}};

    // The request and write lines are shared with the other memories and
    // follow the operations of every pass. The macro takes its test pins
    // only with A_BIST_EN, and an access only with A_BIST_MEN, so the lines
    // are checked where the port is selected, and the write enable against
    // the element's operation alone.
    wire [7:0] selected     = {8{running & (pass == 3'd0)}};
    wire [7:0] write_lines  = {8{march_write}};
    wire [7:0] request      = bist_en & bist_men;
    wire [7:0] read_enable  = bist_en & bist_ren;
    wire [7:0] write_enable = bist_en & bist_wen;

    // ========================================================================
    // Port controls
    // ========================================================================

    bit failed = 1'b0;

    assert property (@(posedge clk) disable iff (!rst_n) bist_en == selected)
        else begin
            $error("test port selected outside the first pass, banks %b", $sampled(bist_en ^ selected));
            failed = 1'b1;
        end
    assert property (@(posedge clk) disable iff (!rst_n) (read_enable & write_enable) == 8'h00)
        else begin
            $error("test port read and write enable together, banks %b, element %0d phase %0d",
                   $sampled(read_enable & write_enable), $sampled(element), $sampled(phase));
            failed = 1'b1;
        end
    assert property (@(posedge clk) disable iff (!rst_n) (read_enable & ~reads) == 8'h00)
        else begin
            $error("test port read enable outside a March read, banks %b, element %0d phase %0d",
                   $sampled(read_enable & ~reads), $sampled(element), $sampled(phase));
            failed = 1'b1;
        end
    assert property (@(posedge clk) disable iff (!rst_n) (write_enable & ~write_lines) == 8'h00)
        else begin
            $error("test port write enable outside a March write, banks %b, element %0d phase %0d",
                   $sampled(write_enable & ~write_lines), $sampled(element), $sampled(phase));
            failed = 1'b1;
        end
    assert property (@(posedge clk) disable iff (!rst_n) (request & ~(reads | writes)) == 8'h00)
        else begin
            $error("test port request outside a March operation, banks %b", $sampled(request & ~(reads | writes)));
            failed = 1'b1;
        end
    assert property (@(posedge clk) disable iff (!rst_n) (reads & ~(request & read_enable)) == 8'h00)
        else begin
            $error("March read missing at the test port, banks %b", $sampled(reads & ~(request & read_enable)));
            failed = 1'b1;
        end
    assert property (@(posedge clk) disable iff (!rst_n) (writes & ~(request & write_enable)) == 8'h00)
        else begin
            $error("March write missing at the test port, banks %b", $sampled(writes & ~(request & write_enable)));
            failed = 1'b1;
        end

    // A broken control repeats in every operation of the test, so the run
    // ends after the first failing cycle to keep the log short.
    always @(negedge clk)
        if (failed)
            $fatal(1, "test port check stopped the run");

    // ========================================================================
    // Operations of a whole test
    // ========================================================================

    int read_count;
    int write_count;
    bit done_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_count  <= 0;
            write_count <= 0;
            done_q      <= 1'b0;
        end else begin
            done_q <= done;
            if (start) begin
                read_count  <= 0;
                write_count <= 0;
            end else begin
                read_count  <= read_count + int'(&(request & read_enable & ~write_enable));
                write_count <= write_count + int'(&(request & write_enable & ~read_enable));
            end

            if (done & ~done_q) begin
                if (read_count != OPERATIONS || write_count != OPERATIONS)
                    $error("test port check: %0d reads and %0d writes at every profile bank, expected %0d of each",
                           read_count, write_count, OPERATIONS);
                else
                    $display("test port check: %0d reads and %0d writes at every profile bank", read_count, write_count);
            end
        end
    end

endmodule

// ============================================================================
// Binding
// ============================================================================

`define PROFILE_PINS(pin) { \
    u_profile_mem.u_ram7.u_macro.pin, u_profile_mem.u_ram6.u_macro.pin, \
    u_profile_mem.u_ram5.u_macro.pin, u_profile_mem.u_ram4.u_macro.pin, \
    u_profile_mem.u_ram3.u_macro.pin, u_profile_mem.u_ram2.u_macro.pin, \
    u_profile_mem.u_ram1.u_macro.pin, u_profile_mem.u_ram0.u_macro.pin}

bind sfn_echo bist_port_check u_bist_port_check (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .start    (mbist_start),
    .running  (mbist_running),
    .done     (mbist_done),
    .pass     (u_mbist.pass),
    .element  (u_mbist.element),
    .phase    (u_mbist.phase),
    .tail     (u_mbist.tail),
    .addr     (mbist_addr),
    .bist_en  (`PROFILE_PINS(A_BIST_EN)),
    .bist_men (`PROFILE_PINS(A_BIST_MEN)),
    .bist_wen (`PROFILE_PINS(A_BIST_WEN)),
    .bist_ren (`PROFILE_PINS(A_BIST_REN))
);

`undef PROFILE_PINS
