// ============================================================================
// accum.v
// Profile rotation, strongest lag and bank update
// ============================================================================

module accum (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         corr_start,
    input  wire         find_only,
    input  wire         period_first,
    input  wire [3:0]   log2n,

    // stream from the correlator
    input  wire         corr_valid,
    input  wire         corr_ref,
    input  wire         corr_last,
    input  wire [10:0]  corr_lag,
    input  wire [20:0]  corr_i,
    input  wire [20:0]  corr_q,
    output wire         corr_ready,

    // profile banks
    output wire [7:0]   pm_req,
    output wire [7:0]   pm_write,
    output wire [63:0]  pm_addr,
    output wire [383:0] pm_wdata,
    input  wire [383:0] pm_rdata,
    input  wire [7:0]   pm_rvalid,

    output reg  [10:0]  best_lag,
    output reg          accum_done,
    output reg          sat_event
);

    // ========================================================================
    // Stream handshake
    // ========================================================================

    // step counts the micro-rotation pairs after the first, finish marks the
    // cycle in which the rotated value is written
    reg  [2:0]  step;
    reg         finish;
    reg         ref_busy;
    reg         last_pending;
    reg         mag_valid;
    reg  [10:0] lag_reg;

    wire        busy;
    wire        take;
    wire        start;

    assign busy = step != 3'd0;

    // A find-only frame only tracks the strongest lag and takes a value
    // every cycle.
    assign corr_ready = find_only | ~busy;

    assign take  = corr_valid & corr_ready;
    assign start = take & ~find_only;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step     <= 3'd0;
            finish   <= 1'b0;
            ref_busy <= 1'b0;
        end else if (corr_start) begin
            step     <= 3'd0;
            finish   <= 1'b0;
            ref_busy <= 1'b0;
        end else begin
            if (start)
                step <= 3'd1;
            else if (step == 3'd6)
                step <= 3'd0;
            else if (busy)
                step <= step + 3'd1;

            finish <= step == 3'd6;

            if (start)
                ref_busy <= corr_ref;
        end
    end

    always @(posedge clk) begin
        if (take)
            lag_reg <= corr_lag;
    end

    // ========================================================================
    // CORDIC, two micro-rotations per cycle
    // ========================================================================

    reg  [22:0] x_reg;
    reg  [22:0] y_reg;
    reg  [13:0] dirs;
    reg         flip;

    // first pair of a value, straight from the port
    wire        in_flip;
    wire        q_zero;
    wire        in_dir;
    wire        vector;
    wire        negate;

    assign in_flip = corr_ref ? corr_i[20] : flip;
    assign q_zero  = corr_q == 21'd0;
    assign in_dir  = in_flip ? (corr_q[20] | q_zero) : ~corr_q[20];
    assign vector  = busy ? ref_busy : corr_ref;
    assign negate  = ~busy & in_flip;

    // first micro-rotation, shift 2 * step
    wire [22:0] x_in;
    wire [22:0] y_in;
    wire [22:0] x_reg_shift;
    wire [22:0] y_reg_shift;
    wire [22:0] x_base;
    wire [22:0] y_base;
    wire [22:0] x_shift;
    wire [22:0] y_shift;
    wire        dir_a;
    wire        x_a_neg;
    wire        y_a_neg;
    wire [22:0] x_a;
    wire [22:0] y_a;

    assign x_in        = {{2{corr_i[20]}}, corr_i};
    assign y_in        = {{2{corr_q[20]}}, corr_q};
    assign x_reg_shift = $signed(x_reg) >>> {step, 1'b0};
    assign y_reg_shift = $signed(y_reg) >>> {step, 1'b0};

    assign x_base  = busy ? x_reg : x_in;
    assign y_base  = busy ? y_reg : y_in;
    assign x_shift = busy ? x_reg_shift : x_in;
    assign y_shift = busy ? y_reg_shift : y_in;

    assign dir_a   = vector ? (busy ? ~y_reg[22] : in_dir) : dirs[0];
    assign x_a_neg = negate ^ ~dir_a;
    assign y_a_neg = negate ^ dir_a;

    // The flip negation of a new value is folded into the adders as ones'
    // complement plus carry. This lets the cycle that takes a value also do
    // its first two micro-rotations.
    assign x_a = (x_base ^ {23{negate}}) + (y_shift ^ {23{x_a_neg}}) + negate + x_a_neg;
    assign y_a = (y_base ^ {23{negate}}) + (x_shift ^ {23{y_a_neg}}) + negate + y_a_neg;

    // second micro-rotation, shift 2 * step + 1
    wire [22:0] x_a_shift;
    wire [22:0] y_a_shift;
    wire        dir_b;
    wire        x_b_neg;
    wire [22:0] x_b;
    wire [22:0] y_b;

    assign x_a_shift = $signed(x_a) >>> {step, 1'b1};
    assign y_a_shift = $signed(y_a) >>> {step, 1'b1};

    assign dir_b   = vector ? ~y_a[22] : dirs[1];
    assign x_b_neg = ~dir_b;

    assign x_b = x_a + (y_a_shift ^ {23{x_b_neg}}) + x_b_neg;
    assign y_b = y_a + (x_a_shift ^ {23{dir_b}}) + dir_b;

    // The direction register turns by two places per cycle, seven times per
    // value, so rotation leaves it as it was and vectoring fills it in order.
    always @(posedge clk) begin
        if (start | busy) begin
            x_reg <= x_b;
            y_reg <= y_b;
            dirs  <= {dir_b, dir_a, dirs[13:2]};
        end

        if (start & corr_ref)
            flip <= corr_i[20];
    end

    // ========================================================================
    // Strongest lag
    // ========================================================================

    reg  [20:0] mag_reg;
    reg  [20:0] best_mag;
    reg  [10:0] best_run;

    wire [20:0] abs_i;
    wire [20:0] abs_q;
    wire [20:0] mag_i_major;
    wire [20:0] mag_q_major;
    wire        i_major;
    wire        better;

    assign abs_i = corr_i[20] ? -corr_i : corr_i;
    assign abs_q = corr_q[20] ? -corr_q : corr_q;

    assign mag_i_major = abs_i + (abs_q >> 1);
    assign mag_q_major = abs_q + (abs_i >> 1);
    assign i_major     = abs_i >= abs_q;

    // equal magnitudes go to the lower lag
    assign better = {mag_reg, ~lag_reg} > {best_mag, ~best_run};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mag_valid <= 1'b0;
        else
            mag_valid <= take & ~corr_ref & ~corr_start;
    end

    always @(posedge clk) begin
        if (take)
            mag_reg <= i_major ? mag_i_major : mag_q_major;
    end

    // Starting from magnitude 0 at lag 2047 lets an all-zero frame end on
    // lag 0.
    always @(posedge clk) begin
        if (corr_start) begin
            best_mag <= 21'd0;
            best_run <= 11'h7FF;
        end else if (mag_valid & better) begin
            best_mag <= mag_reg;
            best_run <= lag_reg;
        end
    end

    // ========================================================================
    // Bank read-modify-write
    // ========================================================================

    // The read is issued at step 4 so that its data returns in the finish
    // cycle, when the rotated value is in x_reg and y_reg. Only one value is
    // in the banks at a time, so a write never overtakes a read of its word.
    wire        bank_read;
    wire        bank_write;
    wire [7:0]  bank_select;

    assign bank_read   = (step == 3'd4) & ~ref_busy & ~period_first;
    assign bank_write  = finish & ~ref_busy & (period_first | (|pm_rvalid));
    assign bank_select = 8'd1 << lag_reg[2:0];

    // Only the bank that was read returns rvalid. The old word is therefore
    // an AND-OR over the banks, and it is zero in a first frame, which reads
    // nothing.
    reg  [47:0] old_word;
    integer     bank;

    always @(*) begin
        old_word = 48'd0;
        for (bank = 0; bank < 8; bank = bank + 1)
            old_word = old_word | (pm_rdata[48 * bank +: 48] & {48{pm_rvalid[bank]}});
    end

    // scale and add
    wire [2:0]  scale_shift;
    wire [22:0] quarter_x;
    wire [22:0] quarter_y;
    wire [22:0] scaled_x;
    wire [22:0] scaled_y;
    wire [23:0] old_i;
    wire [23:0] old_q;
    wire [24:0] sum_i;
    wire [24:0] sum_q;
    wire        clip_i;
    wire        clip_q;
    wire [23:0] new_i;
    wire [23:0] new_q;

    // shift P - 2, with P clamped to 4 to 10 as the period register does
    assign scale_shift = (log2n < 4'd4) ? 3'd0 : (log2n > 4'd10) ? 3'd6 : log2n[2:0] - 3'd4;
    assign quarter_x   = $signed(x_reg) >>> 2;
    assign quarter_y   = $signed(y_reg) >>> 2;
    assign scaled_x    = $signed(quarter_x) >>> scale_shift;
    assign scaled_y    = $signed(quarter_y) >>> scale_shift;

    assign old_i = old_word[47:24];
    assign old_q = old_word[23:0];

    assign sum_i = {old_i[23], old_i} + {{2{scaled_x[22]}}, scaled_x};
    assign sum_q = {old_q[23], old_q} + {{2{scaled_y[22]}}, scaled_y};

    assign clip_i = sum_i[24] ^ sum_i[23];
    assign clip_q = sum_q[24] ^ sum_q[23];

    assign new_i = clip_i ? {sum_i[24], {23{~sum_i[24]}}} : sum_i[23:0];
    assign new_q = clip_q ? {sum_q[24], {23{~sum_q[24]}}} : sum_q[23:0];

    assign pm_req   = bank_select & {8{bank_read | bank_write}};
    assign pm_write = {8{bank_write}};
    assign pm_addr  = {8{lag_reg[10:3]}};
    assign pm_wdata = {8{new_i, new_q}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sat_event <= 1'b0;
        else
            sat_event <= bank_write & (clip_i | clip_q);
    end

    // ========================================================================
    // End of frame
    // ========================================================================

    wire drained;

    assign drained = ~mag_valid & ~busy & ~finish;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_pending <= 1'b0;
            accum_done   <= 1'b0;
            best_lag     <= 11'd0;
        end else if (corr_start) begin
            last_pending <= 1'b0;
            accum_done   <= 1'b0;
        end else begin
            accum_done <= last_pending & drained;

            if (take & corr_last)
                last_pending <= 1'b1;
            else if (drained)
                last_pending <= 1'b0;

            if (last_pending & drained)
                best_lag <= best_run;
        end
    end

endmodule
