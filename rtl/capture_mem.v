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
    output reg         rd_valid
);

    // ========================================================================
    // Requests
    // ========================================================================

    // The correlator and the MER unit never read at the same time, and no
    // read meets a write.
    wire        rd_en   = corr_rd_en | mer_rd_en;
    wire [10:0] rd_addr = corr_rd_en ? corr_rd_addr : mer_rd_addr;

    wire [10:0] addr    = wr_en ? wr_addr : rd_addr;
    wire        req     = wr_en | rd_en;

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
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .req     (select[0]),
        .write   (wr_en),
        .addr    (addr[7:0]),
        .wdata   (wr_data),
        .rdata   (rdata0),
        .rvalid  (rvalid[0])
    );

    sram_256x48 u_ram1 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .req     (select[1]),
        .write   (wr_en),
        .addr    (addr[7:0]),
        .wdata   (wr_data),
        .rdata   (rdata1),
        .rvalid  (rvalid[1])
    );

    sram_256x48 u_ram2 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .req     (select[2]),
        .write   (wr_en),
        .addr    (addr[7:0]),
        .wdata   (wr_data),
        .rdata   (rdata2),
        .rvalid  (rvalid[2])
    );

    sram_256x48 u_ram3 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .req     (select[3]),
        .write   (wr_en),
        .addr    (addr[7:0]),
        .wdata   (wr_data),
        .rdata   (rdata3),
        .rvalid  (rvalid[3])
    );

    sram_256x48 u_ram4 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .req     (select[4]),
        .write   (wr_en),
        .addr    (addr[7:0]),
        .wdata   (wr_data),
        .rdata   (rdata4),
        .rvalid  (rvalid[4])
    );

    sram_256x48 u_ram5 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .req     (select[5]),
        .write   (wr_en),
        .addr    (addr[7:0]),
        .wdata   (wr_data),
        .rdata   (rdata5),
        .rvalid  (rvalid[5])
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

endmodule
