// ============================================================================
// sram_512x16.v
// Registered wrapper of one 512x16 single-port SRAM
// ============================================================================

module sram_512x16 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        req,
    input  wire        write,
    input  wire [8:0]  addr,
    input  wire [15:0] wdata,
    output reg  [15:0] rdata,
    output reg         rvalid,

    // self-test compare
    input  wire        test_en,
    output wire        test_fail
);

    // macro input registers
    reg        men_q;
    reg        wen_q;
    reg        ren_q;
    reg [8:0]  addr_q;
    reg [15:0] din_q;
    reg        read_q;

    wire [15:0] dout;

    // ========================================================================
    // Clock gate
    // ========================================================================

    // The registers and the macro take a clock only while a request is
    // taken, a read is in flight, the self-test runs or the reset is
    // asserted. The macro samples address and data only with men_q, which
    // follows a cycle with req, so their held values are never used outside
    // the self-test, and its output holds between accesses without a clock.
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

    // output register at the pins
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            read_q <= 1'b0;
            rvalid <= 1'b0;
        end else begin
            read_q <= men_q & ren_q;
            rvalid <= read_q;
        end
    end

    always @(posedge gclk) begin
        if (read_q)
            rdata <= dout;
    end

    // ========================================================================
    // Self-test compare
    // ========================================================================

    // A word returns three cycles after its read. The data register then
    // holds the data of the second cycle after the read, in which the
    // self-test lines carry the read's polarity again, so it is the expected
    // word.
    assign test_fail = test_en & rvalid & (rdata != din_q);

    RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
        .A_CLK       (gclk),
        .A_MEN       (men_q),
        .A_WEN       (wen_q),
        .A_REN       (ren_q),
        .A_ADDR      (addr_q),
        .A_DIN       (din_q),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({16{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (16'd0),
        .A_BIST_BM   (16'd0)
    );

endmodule
