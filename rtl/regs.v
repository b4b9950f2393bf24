// ============================================================================
// regs.v
// Register file behind the ring
// ============================================================================

module regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // access from the bridge
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [7:0]   reg_addr,
    input  wire [15:0]  reg_wdata,
    output wire         reg_performed,
    output wire [15:0]  reg_rdata,

    // status
    input  wire         frame_busy,
    input  wire         cancel_busy,
    input  wire         mer_busy,
    input  wire [15:0]  skipped,
    input  wire [15:0]  period_index,
    input  wire [10:0]  last_lag,

    // memory self-test
    output wire         mbist_start,
    input  wire         mbist_running,
    input  wire         mbist_done,
    input  wire [15:0]  mbist_fail,

    // settings
    output reg          cfg_enable,
    output reg          cfg_ref_ready,
    output reg  [3:0]   cfg_log2n,
    output reg  [4:0]   cfg_max_paths,
    output wire [23:0]  cfg_threshold,
    output reg  [8:0]   cfg_pn_taps,
    output reg  [8:0]   cfg_pn_seed,
    output wire [443:0] cfg_template,

    // reference write
    output wire         ref_wr_en,
    output wire [9:0]   ref_wr_addr,
    output reg  [15:0]  ref_wr_data
);

    localparam TAPS = 37;

    localparam [7:0] ADDR_VERSION    = 8'h00;
    localparam [7:0] ADDR_CTRL       = 8'h01;
    localparam [7:0] ADDR_PERIOD     = 8'h02;
    localparam [7:0] ADDR_MAX_PATHS  = 8'h03;
    localparam [7:0] ADDR_THRESH_LO  = 8'h04;
    localparam [7:0] ADDR_THRESH_HI  = 8'h05;
    localparam [7:0] ADDR_PN_TAPS    = 8'h06;
    localparam [7:0] ADDR_PN_SEED    = 8'h07;
    localparam [7:0] ADDR_STATUS     = 8'h08;
    localparam [7:0] ADDR_SKIPPED    = 8'h09;
    localparam [7:0] ADDR_PERIODS    = 8'h0A;
    localparam [7:0] ADDR_LAST_LAG   = 8'h0B;
    localparam [7:0] ADDR_MBIST      = 8'h0C;
    localparam [7:0] ADDR_MBIST_FAIL = 8'h0D;
    localparam [7:0] ADDR_TEMPLATE   = 8'h20;
    localparam [7:0] ADDR_REF_ADDR   = 8'h50;
    localparam [7:0] ADDR_REF_DATA   = 8'h51;

    localparam [15:0] VERSION        = 16'h0A01;
    localparam [9:0]  REF_LAST       = 10'd1021;

    // raised-cosine taps at reset
    function [11:0] tap_reset;
        input integer k;
        begin
            case (k)
                0:       tap_reset = 12'd2047;
                1:       tap_reset = 12'd1302;
                3:       tap_reset = -12'd432;
                5:       tap_reset = 12'd257;
                7:       tap_reset = -12'd181;
                9:       tap_reset = 12'd138;
                11:      tap_reset = -12'd110;
                13:      tap_reset = 12'd91;
                15:      tap_reset = -12'd76;
                17:      tap_reset = 12'd64;
                19:      tap_reset = -12'd55;
                21:      tap_reset = 12'd48;
                23:      tap_reset = -12'd41;
                25:      tap_reset = 12'd35;
                27:      tap_reset = -12'd31;
                29:      tap_reset = 12'd26;
                31:      tap_reset = -12'd23;
                33:      tap_reset = 12'd20;
                35:      tap_reset = -12'd17;
                default: tap_reset = 12'd0;
            endcase
        end
    endfunction

    reg  [15:0] thresh_lo;
    reg  [7:0]  thresh_hi;
    reg  [9:0]  ref_addr;
    reg         ref_pending;

    // ========================================================================
    // Decode
    // ========================================================================

    wire [5:0] template_index  = reg_addr[5:0] - ADDR_TEMPLATE[5:0];
    wire       template_hit    = (reg_addr >= ADDR_TEMPLATE) & (reg_addr < ADDR_TEMPLATE + TAPS);

    wire       write           = reg_req & reg_write;
    wire       ctrl_hit        = (reg_addr == ADDR_CTRL);
    wire       ref_data_hit    = (reg_addr == ADDR_REF_DATA);
    wire       start_hit       = (reg_addr == ADDR_MBIST) & reg_wdata[0];

    // While the self-test runs, the analyzer stays disabled and the
    // reference SRAMs belong to the test.
    wire       template_refuse = template_hit & cancel_busy;
    wire       ref_data_refuse = ref_data_hit & (mer_busy | mbist_running);
    wire       ctrl_refuse     = ctrl_hit & mbist_running;
    wire       start_refuse    = start_hit & (mbist_running | cfg_enable | frame_busy);
    wire       refuse          = reg_write & (template_refuse | ref_data_refuse | ctrl_refuse | start_refuse);

    wire       template_write  = write & template_hit & ~cancel_busy;
    wire       ref_data_write  = write & ref_data_hit & ~mer_busy & ~mbist_running;
    wire       ctrl_write      = write & ctrl_hit & ~mbist_running;

    assign mbist_start = write & start_hit & ~mbist_running & ~cfg_enable & ~frame_busy;

    assign reg_performed = ~refuse;

    // ========================================================================
    // Clock gate
    // ========================================================================

    // Every register here changes only with a ring write or in the cycle
    // after a REF_DATA write, so the clock runs in those cycles and in reset.
    // The reset term lets a simulation whose reset is low from time zero,
    // with no falling edge, still load the reset values.
    wire regs_active = write | ref_pending | ~rst_n;
    wire regs_clk;

    clock_gate u_cg (
        .clk     (clk),
        .enable  (regs_active),
        .scan_en (scan_en),
        .gclk    (regs_clk)
    );

    // ========================================================================
    // Settings
    // ========================================================================

    always @(posedge regs_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable <= 1'b0;
        end else if (ctrl_write) begin
            cfg_enable <= reg_wdata[0];
        end
    end

    always @(posedge regs_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ref_ready <= 1'b0;
        end else if (ctrl_write) begin
            cfg_ref_ready <= reg_wdata[1];
        end else if (ref_data_write | mbist_start) begin
            cfg_ref_ready <= 1'b0;
        end
    end

    // PERIOD and MAX_PATHS store their field clamped. Bits above the field
    // are ignored before the clamp.
    always @(posedge regs_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_log2n <= 4'd4;
        end else if (write & (reg_addr == ADDR_PERIOD)) begin
            if (reg_wdata[3:0] < 4'd4)
                cfg_log2n <= 4'd4;
            else if (reg_wdata[3:0] > 4'd10)
                cfg_log2n <= 4'd10;
            else
                cfg_log2n <= reg_wdata[3:0];
        end
    end

    always @(posedge regs_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_max_paths <= 5'd16;
        end else if (write & (reg_addr == ADDR_MAX_PATHS)) begin
            if (reg_wdata[4:0] == 5'd0)
                cfg_max_paths <= 5'd1;
            else if (reg_wdata[4:0] > 5'd16)
                cfg_max_paths <= 5'd16;
            else
                cfg_max_paths <= reg_wdata[4:0];
        end
    end

    always @(posedge regs_clk or negedge rst_n) begin
        if (!rst_n) begin
            thresh_lo <= 16'd0;
        end else if (write & (reg_addr == ADDR_THRESH_LO)) begin
            thresh_lo <= reg_wdata;
        end
    end

    always @(posedge regs_clk or negedge rst_n) begin
        if (!rst_n) begin
            thresh_hi <= 8'd0;
        end else if (write & (reg_addr == ADDR_THRESH_HI)) begin
            thresh_hi <= reg_wdata[7:0];
        end
    end

    assign cfg_threshold = {thresh_hi, thresh_lo};

    always @(posedge regs_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_pn_taps <= 9'h011;
        end else if (write & (reg_addr == ADDR_PN_TAPS)) begin
            cfg_pn_taps <= reg_wdata[8:0];
        end
    end

    always @(posedge regs_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_pn_seed <= 9'h1FF;
        end else if (write & (reg_addr == ADDR_PN_SEED)) begin
            cfg_pn_seed <= reg_wdata[8:0];
        end
    end

    // ========================================================================
    // Template taps
    // ========================================================================

    genvar k;
    generate
        for (k = 0; k < TAPS; k = k + 1) begin : tap
            localparam [5:0] INDEX = k;
            reg [11:0] value;

            always @(posedge regs_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= tap_reset(k);
                end else if (template_write & (template_index == INDEX)) begin
                    value <= reg_wdata[11:0];
                end
            end

            assign cfg_template[12*k +: 12] = value;
        end
    endgenerate

    // ========================================================================
    // Reference load
    // ========================================================================

    // The sample is written one cycle after the ring access, and REF_ADDR
    // moves on in that cycle. A ring access never follows that closely, so
    // the delay cannot be seen.
    always @(posedge regs_clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_pending <= 1'b0;
        end else begin
            ref_pending <= ref_data_write;
        end
    end

    always @(posedge regs_clk) begin
        if (ref_data_write) begin
            ref_wr_data <= reg_wdata;
        end
    end

    always @(posedge regs_clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_addr <= 10'd0;
        end else if (write & (reg_addr == ADDR_REF_ADDR)) begin
            ref_addr <= reg_wdata[9:0];
        end else if (ref_pending) begin
            if (ref_addr >= REF_LAST)
                ref_addr <= 10'd0;
            else
                ref_addr <= ref_addr + 10'd1;
        end
    end

    assign ref_wr_en   = ref_pending & (ref_addr <= REF_LAST);
    assign ref_wr_addr = ref_addr;

    // ========================================================================
    // Read data
    // ========================================================================

    reg [11:0] template_read;
    reg [15:0] read_value;
    integer    i;

    always @(*) begin
        template_read = 12'd0;
        for (i = 0; i < TAPS; i = i + 1) begin
            if (template_index == i[5:0])
                template_read = cfg_template[12*i +: 12];
        end
    end

    always @(*) begin
        case (reg_addr)
            ADDR_VERSION:    read_value = VERSION;
            ADDR_CTRL:       read_value = {14'd0, cfg_ref_ready, cfg_enable};
            ADDR_PERIOD:     read_value = {12'd0, cfg_log2n};
            ADDR_MAX_PATHS:  read_value = {11'd0, cfg_max_paths};
            ADDR_THRESH_LO:  read_value = thresh_lo;
            ADDR_THRESH_HI:  read_value = {8'd0, thresh_hi};
            ADDR_PN_TAPS:    read_value = {7'd0, cfg_pn_taps};
            ADDR_PN_SEED:    read_value = {7'd0, cfg_pn_seed};
            ADDR_STATUS:     read_value = {14'd0, cfg_ref_ready, frame_busy};
            ADDR_SKIPPED:    read_value = skipped;
            ADDR_PERIODS:    read_value = period_index;
            ADDR_LAST_LAG:   read_value = {5'd0, last_lag};
            ADDR_MBIST:      read_value = {13'd0, |mbist_fail, mbist_done, mbist_running};
            ADDR_MBIST_FAIL: read_value = mbist_fail;
            ADDR_REF_ADDR:   read_value = {6'd0, ref_addr};
            default:         read_value = template_hit ? {4'd0, template_read} : 16'd0;
        endcase
    end

    // STATUS bit 2 is built from kit cells so that its net survives
    // synthesis. A metal-only change later drives status_spare from a spare
    // flip-flop in place of the tie.
    wire status_spare;
    wire status_select = (reg_addr == ADDR_STATUS);
    wire status_bit;

    sg13g2_tielo u_status_spare_tie (
        .L_LO (status_spare)
    );

    sg13g2_and2_1 u_status_spare_gate (
        .A (status_spare),
        .B (status_select),
        .X (status_bit)
    );

    assign reg_rdata = read_value | {13'd0, status_bit, 2'd0};

endmodule
