// ============================================================================
// corr_ctrl.v
// Correlator pass sequencer, chip generator and drain
// ============================================================================

module corr_ctrl #(
    parameter LANES = 32
) (
    input  wire              clk,
    input  wire              rst_n,

    input  wire              corr_start,
    input  wire [10:0]       ref_lag,
    input  wire [8:0]        pn_taps,
    input  wire [8:0]        pn_seed,

    // capture memory reads
    output reg               rd_en,
    output reg  [10:0]       rd_addr,
    input  wire [47:0]       rd_data,
    input  wire              rd_valid,

    // lane control
    output wire              lane_shift,
    output wire [47:0]       lane_word,
    output reg  [LANES/4-1:0] lane_sign,
    output reg  [LANES/4-1:0] lane_clear,
    output reg  [LANES/4-1:0] lane_add,
    output reg               lane_capture,
    output reg  [5:0]        shadow_sel,
    input  wire [20:0]       shadow_i,
    input  wire [20:0]       shadow_q,

    // stream to accumulation
    output reg               corr_valid,
    output reg               corr_ref,
    output reg               corr_last,
    output reg  [10:0]       corr_lag,
    output reg  [20:0]       corr_i,
    output reg  [20:0]       corr_q,
    input  wire              corr_ready
);

    // LANES must be 16, 32 or 64, so that the lane index is a field of the lag.
    localparam GROUPS     = LANES / 4;
    localparam LANE_BITS  = (LANES > 32) ? 6 : (LANES > 16) ? 5 : 4;
    localparam GROUP_BITS = 11 - LANE_BITS;

    localparam integer LOAD_COUNT = LANES / 2;
    localparam integer PASS_COUNT = LANES / 2 + 510;
    localparam integer LANE_LAST  = LANES - 1;

    localparam [9:0] LOAD_ITEMS = LOAD_COUNT[9:0];
    localparam [9:0] PASS_ITEMS = PASS_COUNT[9:0];
    localparam [5:0] LAST_LANE  = LANE_LAST[5:0];

    // ========================================================================
    // Frame start
    // ========================================================================

    reg [10:0] ref_lag_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ref_lag_q <= 11'd0;
        else if (corr_start)
            ref_lag_q <= ref_lag;
    end

    wire [GROUP_BITS-1:0] ref_group = ref_lag_q[10:LANE_BITS];

    // ========================================================================
    // Read issue
    // ========================================================================

    // A pass is PASS_ITEMS reads, one a cycle. Items below LOAD_ITEMS load
    // the delay line, and item LOAD_ITEMS + k adds chip k for k = 0..509.
    // Chip 510 needs no new word, so its add rides on item 0 of the next
    // pass. The last pass gets one extra item (the tail) for it instead.

    reg                  issue_run;
    reg [GROUP_BITS-1:0] issue_pass;
    reg [9:0]            item;
    reg [8:0]            chip;

    reg [3:0]            pipe_add;
    reg [3:0]            pipe_clear;
    reg [3:0]            pipe_sign;
    reg [4:0]            pipe_last;

    reg                  drain_run;

    wire [GROUP_BITS-1:0] issue_group = ref_group + issue_pass;
    wire [10:0]           word_base   = {1'b0, issue_group, {(LANE_BITS-1){1'b0}}};

    wire last_pass  = &issue_pass;
    wire pass_end   = item == PASS_ITEMS - 10'd1;
    wire tail       = item == PASS_ITEMS;
    wire chip_item  = item >= LOAD_ITEMS;
    wire final_add  = (item == 10'd0 && issue_pass != {GROUP_BITS{1'b0}}) || tail;

    // The final add is followed by the capture, which overwrites the shadow.
    // Hold it back while the previous pass is still draining.
    wire capture_busy = drain_run | (|pipe_last) | lane_capture;
    wire issue_go     = issue_run & ~(final_add & capture_busy);

    wire [8:0] chip_next = {^(chip & pn_taps), chip[8:1]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_run  <= 1'b0;
            issue_pass <= {GROUP_BITS{1'b0}};
            item       <= 10'd0;
            chip       <= 9'd0;
        end else if (corr_start) begin
            issue_run  <= 1'b1;
            issue_pass <= {GROUP_BITS{1'b0}};
            item       <= 10'd0;
            chip       <= pn_seed;
        end else if (issue_go) begin
            if (tail) begin
                issue_run <= 1'b0;
            end else if (pass_end & ~last_pass) begin
                item       <= 10'd0;
                issue_pass <= issue_pass + 1'b1;
            end else begin
                item <= item + 10'd1;
            end

            if (item == 10'd0)
                chip <= pn_seed;
            else if (chip_item)
                chip <= chip_next;
        end
    end

    // read request and item flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en      <= 1'b0;
            pipe_add   <= 4'd0;
            pipe_clear <= 4'd0;
            pipe_sign  <= 4'd0;
            pipe_last  <= 5'd0;
        end else begin
            rd_en      <= issue_go;
            pipe_add   <= {pipe_add[2:0], issue_go & (chip_item | final_add)};
            pipe_clear <= {pipe_clear[2:0], issue_go & (item == LOAD_ITEMS)};
            pipe_sign  <= {pipe_sign[2:0], chip[0]};
            pipe_last  <= {pipe_last[3:0], issue_go & final_add};
        end
    end

    always @(posedge clk) begin
        rd_addr <= word_base + {1'b0, item};
    end

    // ========================================================================
    // Lane control
    // ========================================================================

    // The word arrives four cycles after its read. The flags meet it there
    // in one register copy per group of four lanes, placed with its group,
    // so synthesis must keep the copies apart. MER reads also raise rd_valid,
    // but the lane clock is stopped while they run.
    assign lane_shift = rd_valid;
    assign lane_word  = rd_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_add     <= {GROUPS{1'b0}};
            lane_clear   <= {GROUPS{1'b0}};
            lane_sign    <= {GROUPS{1'b0}};
            lane_capture <= 1'b0;
        end else begin
            lane_add     <= {GROUPS{pipe_add[3]}};
            lane_clear   <= {GROUPS{pipe_clear[3]}};
            lane_sign    <= {GROUPS{pipe_sign[3]}};
            lane_capture <= pipe_last[4];
        end
    end

    // ========================================================================
    // Drain
    // ========================================================================

    reg                  drain_ref;
    reg [GROUP_BITS-1:0] drain_pass;

    wire [GROUP_BITS-1:0] drain_group = ref_group + drain_pass;

    wire lane_end = shadow_sel == LAST_LANE;
    wire take     = drain_run & (~corr_valid | corr_ready);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_run  <= 1'b0;
            drain_ref  <= 1'b0;
            drain_pass <= {GROUP_BITS{1'b0}};
            shadow_sel <= 6'd0;
        end else if (corr_start) begin
            drain_run  <= 1'b0;
            drain_ref  <= 1'b1;
            drain_pass <= {GROUP_BITS{1'b0}};
            shadow_sel <= ref_lag[5:0] & LAST_LANE;
        end else if (lane_capture) begin
            drain_run <= 1'b1;
        end else if (take) begin
            if (drain_ref) begin
                drain_ref  <= 1'b0;
                shadow_sel <= 6'd0;
            end else if (lane_end) begin
                drain_run  <= 1'b0;
                drain_pass <= drain_pass + 1'b1;
                shadow_sel <= 6'd0;
            end else begin
                shadow_sel <= shadow_sel + 6'd1;
            end
        end
    end

    // output register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_valid <= 1'b0;
            corr_ref   <= 1'b0;
            corr_last  <= 1'b0;
        end else if (take) begin
            corr_valid <= 1'b1;
            corr_ref   <= drain_ref;
            corr_last  <= ~drain_ref & lane_end & (&drain_pass);
        end else if (corr_ready) begin
            corr_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            corr_lag <= drain_ref ? ref_lag_q : {drain_group, shadow_sel[LANE_BITS-1:0]};
            corr_i   <= shadow_i;
            corr_q   <= shadow_q;
        end
    end

endmodule
