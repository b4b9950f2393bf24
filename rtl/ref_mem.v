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
    output wire        rd_valid
);

    // A read takes the port even if a write arrives with it.
    wire       write      = wr_en & ~rd_en;
    wire       write_even = write & ~wr_addr[0];
    wire       write_odd  = write & wr_addr[0];

    wire [8:0] addr_even  = rd_en ? rd_addr_even : wr_addr[9:1];
    wire [8:0] addr_odd   = rd_en ? rd_addr_odd  : wr_addr[9:1];

    // even samples
    sram_512x16 u_ram0 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .req     (rd_en | write_even),
        .write   (~rd_en),
        .addr    (addr_even),
        .wdata   (wr_data),
        .rdata   (rd_even),
        .rvalid  (rd_valid)
    );

    // Odd samples. Both read together, so u_ram0 gives the valid.
    sram_512x16 u_ram1 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .req     (rd_en | write_odd),
        .write   (~rd_en),
        .addr    (addr_odd),
        .wdata   (wr_data),
        .rdata   (rd_odd),
        .rvalid  ()
    );

endmodule
