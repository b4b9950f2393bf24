// ============================================================================
// sram_256x48.v
// Registered wrapper of one 256x48 single-port SRAM
// ============================================================================

module sram_256x48 #(
    parameter TEST_CLOCK = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        req,
    input  wire        write,
    input  wire [7:0]  addr,
    input  wire [47:0] wdata,
    output reg  [47:0] rdata,
    output reg         rvalid,

    // macro test port
    input  wire        test_en,
    input  wire        test_req,
    input  wire        test_write,
    input  wire [7:0]  test_addr,
    input  wire [7:0]  test_data
);

    // macro input registers
    reg        men_q;
    reg        wen_q;
    reg        ren_q;
    reg [7:0]  addr_q;
    reg [47:0] din_q;
    reg        read_q;

    wire [47:0] dout;

    // ========================================================================
    // Clock gate
    // ========================================================================

    // The registers and the macro take a clock only while a request is taken,
    // a read is in flight, the test port is selected or the reset is
    // asserted. The macro samples address and data only with men_q, which
    // follows a cycle with req, so their held values are never used, and its
    // output holds between accesses without a clock. A bank whose test port
    // is used (TEST_CLOCK) takes its test clock from the same gate.
    wire active = req | men_q | read_q | rvalid | test_en | ~rst_n;
    wire gclk;

    clock_gate u_cg (
        .clk     (clk),
        .enable  (active),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // ========================================================================
    // Registers
    // ========================================================================

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            men_q <= 1'b0;
            wen_q <= 1'b0;
            ren_q <= 1'b0;
        end else begin
            men_q <= req;
            wen_q <= req & write;
            ren_q <= req & ~write;
        end
    end

    // Address and data have no reset, so a reset never moves them.
    always @(posedge gclk) begin
        addr_q <= addr;
        din_q  <= wdata;
    end

    // Output register at the pins. A test port read goes straight to the
    // macro, so its word is taken one cycle after the request.
    wire test_read = test_en & test_req & ~test_write;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            read_q <= 1'b0;
            rvalid <= 1'b0;
        end else begin
            read_q <= (men_q & ren_q) | test_read;
            rvalid <= read_q;
        end
    end

    always @(posedge gclk) begin
        if (read_q)
            rdata <= dout;
    end

    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK       (gclk),
        .A_MEN       (men_q),
        .A_WEN       (wen_q),
        .A_REN       (ren_q),
        .A_ADDR      (addr_q),
        .A_DIN       (din_q),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({48{1'b1}}),
        .A_BIST_CLK  (TEST_CLOCK ? gclk : 1'b0),
        .A_BIST_EN   (test_en),
        .A_BIST_MEN  (test_req),
        .A_BIST_WEN  (test_write),
        .A_BIST_REN  (test_req & ~test_write),
        .A_BIST_ADDR (test_addr),
        .A_BIST_DIN  ({6{test_data}}),
        .A_BIST_BM   ({48{1'b1}})
    );

endmodule
