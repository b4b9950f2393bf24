// ============================================================================
// ref_mem.v
// Reference samples in two 512x16 SRAMs
// ============================================================================

module ref_mem (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // write from the registers, sample index 0 to 1021
    input  wire        wr_en,
    input  wire [9:0]  wr_addr,
    input  wire [15:0] wr_data,

    // read from the MER unit
    input  wire        rd_en,
    input  wire [8:0]  rd_addr_even,
    input  wire [8:0]  rd_addr_odd,
    output wire [15:0] rd_even,
    output wire [15:0] rd_odd,
    output wire        rd_valid,

    // self-test, both SRAMs together
    input  wire        test_en,
    input  wire [8:0]  test_addr,
    input  wire        test_req,
    input  wire        test_write,
    input  wire [7:0]  test_data,
    input  wire        test_data_high,
    output wire [1:0]  test_fail
);

    // A read takes the port even if a write arrives with it.
    wire        func_write = wr_en & ~rd_en;
    wire        write_even = func_write & ~wr_addr[0];
    wire        write_odd  = func_write & wr_addr[0];

    // Background B4 follows bit 3 of the bit index, the upper byte.
    wire [15:0] test_word  = {test_data ^ {8{test_data_high}}, test_data};

    wire        req_even   = test_en ? test_req : (rd_en | write_even);
    wire        req_odd    = test_en ? test_req : (rd_en | write_odd);
    wire        write      = test_en ? test_write : ~rd_en;
    wire [8:0]  addr_even  = test_en ? test_addr : (rd_en ? rd_addr_even : wr_addr[9:1]);
    wire [8:0]  addr_odd   = test_en ? test_addr : (rd_en ? rd_addr_odd : wr_addr[9:1]);
    wire [15:0] wdata      = test_en ? test_word : wr_data;

    // even samples
    sram_512x16 u_ram0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .req       (req_even),
        .write     (write),
        .addr      (addr_even),
        .wdata     (wdata),
        .rdata     (rd_even),
        .rvalid    (rd_valid),
        .test_en   (test_en),
        .test_fail (test_fail[0])
    );

    // Odd samples. Both read together, so u_ram0 gives the valid.
    sram_512x16 u_ram1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .req       (req_odd),
        .write     (write),
        .addr      (addr_odd),
        .wdata     (wdata),
        .rdata     (rd_odd),
        .rvalid    (),
        .test_en   (test_en),
        .test_fail (test_fail[1])
    );

endmodule
