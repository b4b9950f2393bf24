// ============================================================================
// profile_mem.v
// Eight profile banks with accumulate and cancel ports
// ============================================================================

module profile_mem (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         select_b,

    // port a, accumulation
    input  wire [7:0]   a_req,
    input  wire [7:0]   a_write,
    input  wire [63:0]  a_addr,
    input  wire [383:0] a_wdata,

    // port b, cancellation
    input  wire [7:0]   b_req,
    input  wire [7:0]   b_write,
    input  wire [63:0]  b_addr,
    input  wire [383:0] b_wdata,

    output wire [383:0] rdata,
    output wire [7:0]   rvalid,

    // self-test through the macros' test ports, all banks together
    input  wire         test_en,
    input  wire         test_req,
    input  wire         test_write,
    input  wire [7:0]   test_addr,
    input  wire [7:0]   test_data,
    output wire [7:0]   test_fail
);

    // ========================================================================
    // Port select
    // ========================================================================

    wire [7:0]   req;
    wire [7:0]   write;
    wire [63:0]  addr;
    wire [383:0] wdata;

    assign req   = select_b ? b_req   : a_req;
    assign write = select_b ? b_write : a_write;
    assign addr  = select_b ? b_addr  : a_addr;
    assign wdata = select_b ? b_wdata : a_wdata;

    // ========================================================================
    // Banks, lag mod 8
    // ========================================================================

    sram_256x48 #(.TEST_CLOCK(1)) u_ram0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .req        (req[0]),
        .write      (write[0]),
        .addr       (addr[7:0]),
        .wdata      (wdata[47:0]),
        .rdata      (rdata[47:0]),
        .rvalid     (rvalid[0]),
        .test_en    (test_en),
        .test_req   (test_req),
        .test_write (test_write),
        .test_addr  (test_addr),
        .test_data  (test_data)
    );

    sram_256x48 #(.TEST_CLOCK(1)) u_ram1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .req        (req[1]),
        .write      (write[1]),
        .addr       (addr[15:8]),
        .wdata      (wdata[95:48]),
        .rdata      (rdata[95:48]),
        .rvalid     (rvalid[1]),
        .test_en    (test_en),
        .test_req   (test_req),
        .test_write (test_write),
        .test_addr  (test_addr),
        .test_data  (test_data)
    );

    sram_256x48 #(.TEST_CLOCK(1)) u_ram2 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .req        (req[2]),
        .write      (write[2]),
        .addr       (addr[23:16]),
        .wdata      (wdata[143:96]),
        .rdata      (rdata[143:96]),
        .rvalid     (rvalid[2]),
        .test_en    (test_en),
        .test_req   (test_req),
        .test_write (test_write),
        .test_addr  (test_addr),
        .test_data  (test_data)
    );

    sram_256x48 #(.TEST_CLOCK(1)) u_ram3 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .req        (req[3]),
        .write      (write[3]),
        .addr       (addr[31:24]),
        .wdata      (wdata[191:144]),
        .rdata      (rdata[191:144]),
        .rvalid     (rvalid[3]),
        .test_en    (test_en),
        .test_req   (test_req),
        .test_write (test_write),
        .test_addr  (test_addr),
        .test_data  (test_data)
    );

    sram_256x48 #(.TEST_CLOCK(1)) u_ram4 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .req        (req[4]),
        .write      (write[4]),
        .addr       (addr[39:32]),
        .wdata      (wdata[239:192]),
        .rdata      (rdata[239:192]),
        .rvalid     (rvalid[4]),
        .test_en    (test_en),
        .test_req   (test_req),
        .test_write (test_write),
        .test_addr  (test_addr),
        .test_data  (test_data)
    );

    sram_256x48 #(.TEST_CLOCK(1)) u_ram5 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .req        (req[5]),
        .write      (write[5]),
        .addr       (addr[47:40]),
        .wdata      (wdata[287:240]),
        .rdata      (rdata[287:240]),
        .rvalid     (rvalid[5]),
        .test_en    (test_en),
        .test_req   (test_req),
        .test_write (test_write),
        .test_addr  (test_addr),
        .test_data  (test_data)
    );

    sram_256x48 #(.TEST_CLOCK(1)) u_ram6 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .req        (req[6]),
        .write      (write[6]),
        .addr       (addr[55:48]),
        .wdata      (wdata[335:288]),
        .rdata      (rdata[335:288]),
        .rvalid     (rvalid[6]),
        .test_en    (test_en),
        .test_req   (test_req),
        .test_write (test_write),
        .test_addr  (test_addr),
        .test_data  (test_data)
    );

    sram_256x48 #(.TEST_CLOCK(1)) u_ram7 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .req        (req[7]),
        .write      (write[7]),
        .addr       (addr[63:56]),
        .wdata      (wdata[383:336]),
        .rdata      (rdata[383:336]),
        .rvalid     (rvalid[7]),
        .test_en    (test_en),
        .test_req   (test_req),
        .test_write (test_write),
        .test_addr  (test_addr),
        .test_data  (test_data)
    );

    // ========================================================================
    // Self-test compare
    // ========================================================================

    // A test port read returns two cycles after the request, when the data
    // lines carry the read's polarity again. Bit i of a bank holds line
    // i mod 8, so the six bits of a line are checked together: all ones
    // where the line is 1, none where it is 0. This takes about half the
    // cells of a compare bit by bit.
    genvar bank;
    genvar line;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : check
            wire [47:0] word = rdata[48*bank +: 48];
            wire [7:0]  line_fail;

            for (line = 0; line < 8; line = line + 1) begin : column
                wire [5:0] bits = {word[line + 40], word[line + 32], word[line + 24],
                                   word[line + 16], word[line + 8], word[line]};

                assign line_fail[line] = test_data[line] ? ~&bits : |bits;
            end

            assign test_fail[bank] = test_en & rvalid[bank] & (|line_fail);
        end
    endgenerate

endmodule
