// ============================================================================
// frame_ctrl.v
// Frame and period sequencer
// ============================================================================

module frame_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // configuration
    input  wire        cfg_enable,
    input  wire [3:0]  cfg_log2n,
    input  wire [4:0]  cfg_max_paths,
    input  wire [23:0] cfg_threshold,
    input  wire [8:0]  cfg_pn_taps,
    input  wire [8:0]  cfg_pn_seed,

    // unit events
    input  wire        pn945_marker,
    input  wire        frame_start,
    input  wire        window_done,
    input  wire        accum_done,
    input  wire        cancel_done,
    input  wire        mer_done,
    input  wire        result_done,

    // starts and busy levels
    output wire        capture_arm,
    output reg         corr_start,
    output reg         cancel_start,
    output reg         mer_start,
    output reg         result_start,
    output wire        period_start,
    output reg         frame_busy,
    output reg         corr_busy,
    output reg         cancel_busy,
    output reg         mer_busy,

    // working copies for the frame
    output reg         work_find_only,
    output reg         work_period_first,
    output reg  [3:0]  work_log2n,
    output reg  [4:0]  work_max_paths,
    output reg  [23:0] work_threshold,
    output reg  [8:0]  work_pn_taps,
    output reg  [8:0]  work_pn_seed,

    // counters
    output reg  [15:0] skipped,
    output reg  [15:0] period_index
);

    // ========================================================================
    // Frame start
    // ========================================================================

    // find_pending is set while the analyzer is disabled, so the first frame
    // after ENABLE only finds its strongest lag.
    reg       find_pending;
    reg [9:0] frame_index;

    assign capture_arm  = cfg_enable & ~frame_busy;
    assign period_start = frame_start & ~find_pending & (frame_index == 10'd0);

    wire load_work = (frame_start & find_pending) | period_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            find_pending <= 1'b1;
        else if (~cfg_enable)
            find_pending <= 1'b1;
        else if (frame_start)
            find_pending <= 1'b0;
    end

    // The working copies load only at a frame start. The clock also runs in
    // reset, so that they take their reset values.
    wire work_clk;

    clock_gate u_cg_work (
        .clk     (clk),
        .enable  (frame_start | ~rst_n),
        .scan_en (scan_en),
        .gclk    (work_clk)
    );

    always @(posedge work_clk or negedge rst_n) begin
        if (!rst_n) begin
            work_find_only    <= 1'b0;
            work_period_first <= 1'b0;
        end else if (frame_start) begin
            work_find_only    <= find_pending;
            work_period_first <= period_start;
        end
    end

    always @(posedge work_clk or negedge rst_n) begin
        if (!rst_n) begin
            work_log2n     <= 4'd4;
            work_max_paths <= 5'd16;
            work_threshold <= 24'd0;
            work_pn_taps   <= 9'h011;
            work_pn_seed   <= 9'h1FF;
        end else if (load_work) begin
            work_log2n     <= cfg_log2n;
            work_max_paths <= cfg_max_paths;
            work_threshold <= cfg_threshold;
            work_pn_taps   <= cfg_pn_taps;
            work_pn_seed   <= cfg_pn_seed;
        end
    end

    // ========================================================================
    // Skipped markers
    // ========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            skipped <= 16'd0;
        else if (pn945_marker & ~frame_start & cfg_enable & ~(&skipped))
            skipped <= skipped + 16'd1;
    end

    // ========================================================================
    // Frame steps
    // ========================================================================

    wire [10:0] period_frames = 11'd1 << work_log2n;
    wire        period_last   = ({1'b0, frame_index} + 11'd1) == period_frames;

    wire period_end = accum_done & ~work_find_only & period_last;
    wire frame_end  = (accum_done & ~period_end) | result_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_start   <= 1'b0;
            cancel_start <= 1'b0;
            mer_start    <= 1'b0;
            result_start <= 1'b0;
        end else begin
            corr_start   <= window_done;
            cancel_start <= period_end;
            mer_start    <= cancel_done;
            result_start <= mer_done;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frame_busy <= 1'b0;
        else if (frame_start)
            frame_busy <= 1'b1;
        else if (frame_end)
            frame_busy <= 1'b0;
    end

    // Each busy level rises with its start pulse, so the clock gate passes
    // the edge that ends the start cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_busy   <= 1'b0;
            cancel_busy <= 1'b0;
            mer_busy    <= 1'b0;
        end else begin
            if (window_done)
                corr_busy <= 1'b1;
            else if (accum_done)
                corr_busy <= 1'b0;

            if (period_end)
                cancel_busy <= 1'b1;
            else if (cancel_done)
                cancel_busy <= 1'b0;

            if (cancel_done)
                mer_busy <= 1'b1;
            else if (mer_done)
                mer_busy <= 1'b0;
        end
    end

    // ========================================================================
    // Frame and period counters
    // ========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frame_index <= 10'd0;
        else if (frame_start & find_pending)
            frame_index <= 10'd0;
        else if (period_end)
            frame_index <= 10'd0;
        else if (accum_done & ~work_find_only)
            frame_index <= frame_index + 10'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            period_index <= 16'd0;
        else if (result_done)
            period_index <= period_index + 16'd1;
    end

    // ========================================================================
    // Gating plan
    // ========================================================================

    // The busy levels enable the clock gates of the lanes, the cancellation
    // engine and the MER unit. Each rises only with its start pulse, is high
    // in that cycle, and falls in the cycle after its unit's done pulse.
    assert property (@(posedge clk) disable iff (!rst_n) $rose(corr_busy) |-> corr_start)
        else $error("corr_busy rose without corr_start");
    assert property (@(posedge clk) disable iff (!rst_n) corr_start |-> corr_busy)
        else $error("corr_busy low with corr_start");
    assert property (@(posedge clk) disable iff (!rst_n) accum_done |=> !corr_busy)
        else $error("corr_busy still high in the cycle after accum_done");
    assert property (@(posedge clk) disable iff (!rst_n) $fell(corr_busy) |-> $past(accum_done))
        else $error("corr_busy fell without accum_done");

    assert property (@(posedge clk) disable iff (!rst_n) $rose(cancel_busy) |-> cancel_start)
        else $error("cancel_busy rose without cancel_start");
    assert property (@(posedge clk) disable iff (!rst_n) cancel_start |-> cancel_busy)
        else $error("cancel_busy low with cancel_start");
    assert property (@(posedge clk) disable iff (!rst_n) cancel_done |=> !cancel_busy)
        else $error("cancel_busy still high in the cycle after cancel_done");
    assert property (@(posedge clk) disable iff (!rst_n) $fell(cancel_busy) |-> $past(cancel_done))
        else $error("cancel_busy fell without cancel_done");

    assert property (@(posedge clk) disable iff (!rst_n) $rose(mer_busy) |-> mer_start)
        else $error("mer_busy rose without mer_start");
    assert property (@(posedge clk) disable iff (!rst_n) mer_start |-> mer_busy)
        else $error("mer_busy low with mer_start");
    assert property (@(posedge clk) disable iff (!rst_n) mer_done |=> !mer_busy)
        else $error("mer_busy still high in the cycle after mer_done");
    assert property (@(posedge clk) disable iff (!rst_n) $fell(mer_busy) |-> $past(mer_done))
        else $error("mer_busy fell without mer_done");

endmodule
