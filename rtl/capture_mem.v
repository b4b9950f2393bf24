// ============================================================================
// capture_mem.v
// Capture window memory, six SRAMs and read mux
// ============================================================================

module capture_mem (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        wr_en,
    input  wire [10:0] wr_addr,
    input  wire [47:0] wr_data,

    input  wire        corr_rd_en,
    input  wire [10:0] corr_rd_addr,
    input  wire        mer_rd_en,
    input  wire [10:0] mer_rd_addr,

    output reg  [47:0] rd_data,
    output reg         rd_valid,

    // self-test, one bank at a time
    input  wire        test_run,
    input  wire [2:0]  test_bank,
    input  wire [7:0]  test_addr,
    input  wire        test_req,
    input  wire        test_write,
    input  wire [7:0]  test_data,
    input  wire [2:0]  test_data_high,
    output wire [5:0]  test_fail
);

    // ========================================================================
    // Requests
    // ========================================================================

    // The correlator and the MER unit never read at the same time, and no
    // read meets a write.
    wire        rd_en     = corr_rd_en | mer_rd_en;
    wire [10:0] rd_addr   = corr_rd_en ? corr_rd_addr : mer_rd_addr;

    wire [10:0] func_addr = wr_en ? wr_addr : rd_addr;
    wire        func_req  = wr_en | rd_en;

    // Self-test word. Backgrounds B4 to B6 follow bits 0 to 2 of the byte
    // index, one each, so a byte is the data lines inverted where the
    // selected bit of its index is 1.
    wire [5:1] byte_invert;

    assign byte_invert[1] = test_data_high[0];
    assign byte_invert[2] = test_data_high[1];
    assign byte_invert[3] = test_data_high[0] | test_data_high[1];
    assign byte_invert[4] = test_data_high[2];
    assign byte_invert[5] = test_data_high[0] | test_data_high[2];

    wire [47:0] test_word = {test_data ^ {8{byte_invert[5]}},
                             test_data ^ {8{byte_invert[4]}},
                             test_data ^ {8{byte_invert[3]}},
                             test_data ^ {8{byte_invert[2]}},
                             test_data ^ {8{byte_invert[1]}},
                             test_data};

    // shared bus of the six SRAMs
    wire [10:0] addr  = test_run ? {test_bank, test_addr} : func_addr;
    wire        req   = test_run ? test_req : func_req;
    wire        write = test_run ? test_write : wr_en;
    wire [47:0] wdata = test_run ? test_word : wr_data;

    wire [5:0] select;

    assign select[0] = req & (addr[10:8] == 3'd0);
    assign select[1] = req & (addr[10:8] == 3'd1);
    assign select[2] = req & (addr[10:8] == 3'd2);
    assign select[3] = req & (addr[10:8] == 3'd3);
    assign select[4] = req & (addr[10:8] == 3'd4);
    assign select[5] = req & (addr[10:8] == 3'd5);

    // ========================================================================
    // SRAMs
    // ========================================================================

    wire [47:0] rdata0;
    wire [47:0] rdata1;
    wire [47:0] rdata2;
    wire [47:0] rdata3;
    wire [47:0] rdata4;
    wire [47:0] rdata5;
    wire [5:0]  rvalid;

    sram_256x48 u_ram0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .req        (select[0]),
        .write      (write),
        .addr       (addr[7:0]),
        .wdata      (wdata),
        .rdata      (rdata0),
        .rvalid     (rvalid[0]),
        .test_en    (1'b0),
        .test_req   (1'b0),
        .test_write (1'b0),
        .test_addr  (8'd0),
        .test_data  (8'd0)
    );

    sram_256x48 u_ram1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .req        (select[1]),
        .write      (write),
        .addr       (addr[7:0]),
        .wdata      (wdata),
        .rdata      (rdata1),
        .rvalid     (rvalid[1]),
        .test_en    (1'b0),
        .test_req   (1'b0),
        .test_write (1'b0),
        .test_addr  (8'd0),
        .test_data  (8'd0)
    );

    sram_256x48 u_ram2 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .req        (select[2]),
        .write      (write),
        .addr       (addr[7:0]),
        .wdata      (wdata),
        .rdata      (rdata2),
        .rvalid     (rvalid[2]),
        .test_en    (1'b0),
        .test_req   (1'b0),
        .test_write (1'b0),
        .test_addr  (8'd0),
        .test_data  (8'd0)
    );

    sram_256x48 u_ram3 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .req        (select[3]),
        .write      (write),
        .addr       (addr[7:0]),
        .wdata      (wdata),
        .rdata      (rdata3),
        .rvalid     (rvalid[3]),
        .test_en    (1'b0),
        .test_req   (1'b0),
        .test_write (1'b0),
        .test_addr  (8'd0),
        .test_data  (8'd0)
    );

    sram_256x48 u_ram4 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .req        (select[4]),
        .write      (write),
        .addr       (addr[7:0]),
        .wdata      (wdata),
        .rdata      (rdata4),
        .rvalid     (rvalid[4]),
        .test_en    (1'b0),
        .test_req   (1'b0),
        .test_write (1'b0),
        .test_addr  (8'd0),
        .test_data  (8'd0)
    );

    sram_256x48 u_ram5 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .req        (select[5]),
        .write      (write),
        .addr       (addr[7:0]),
        .wdata      (wdata),
        .rdata      (rdata5),
        .rvalid     (rvalid[5]),
        .test_en    (1'b0),
        .test_req   (1'b0),
        .test_write (1'b0),
        .test_addr  (8'd0),
        .test_data  (8'd0)
    );

    // ========================================================================
    // Read mux
    // ========================================================================

    // Only the SRAM that was read raises rvalid, so it selects the word.
    wire [47:0] read_word = ({48{rvalid[0]}} & rdata0)
                          | ({48{rvalid[1]}} & rdata1)
                          | ({48{rvalid[2]}} & rdata2)
                          | ({48{rvalid[3]}} & rdata3)
                          | ({48{rvalid[4]}} & rdata4)
                          | ({48{rvalid[5]}} & rdata5);

    // The read register takes a clock while a word arrives, in the cycle
    // after, in which it returns to zero, and in reset.
    wire read_active = (|rvalid) | rd_valid | ~rst_n;
    wire read_clk;

    clock_gate u_cg_read (
        .clk     (clk),
        .enable  (read_active),
        .scan_en (scan_en),
        .gclk    (read_clk)
    );

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n)
            rd_valid <= 1'b0;
        else
            rd_valid <= |rvalid;
    end

    always @(posedge read_clk) begin
        rd_data <= read_word;
    end

    // ========================================================================
    // Self-test compare
    // ========================================================================

    // A word reaches the read register three cycles after its read. The
    // lines then carry the complement of the read's polarity, so the word is
    // compared with the inverted test word. The compare sits before the read
    // register, so the last read of the test is counted before DONE rises.
    wire mismatch = test_run & (read_word != ~test_word);

    assign test_fail = {6{mismatch}} & rvalid;

endmodule
