// ============================================================================
// mer.v
// Header rebuild from the path list and MER sums
// ============================================================================

module mer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         mer_start,

    // path list from the cancellation engine
    input  wire [4:0]   path_count,
    input  wire [943:0] path_list,

    // capture window, latency 4
    output reg          cap_rd_en,
    output reg  [10:0]  cap_rd_addr,
    input  wire [47:0]  cap_rd_data,
    input  wire         cap_rd_valid,

    // reference, latency 3
    output reg          ref_rd_en,
    output reg  [8:0]   ref_rd_addr_even,
    output reg  [8:0]   ref_rd_addr_odd,
    input  wire [15:0]  ref_rd_even,
    input  wire [15:0]  ref_rd_odd,
    input  wire         ref_rd_valid,

    // sums
    output reg          mer_done,
    output reg  [33:0]  pxx,
    output reg  [41:0]  pss,
    output reg  [38:0]  cre,
    output reg  [38:0]  cim
);

    // Every sample pair takes a slot of 16 cycles whatever the path count.
    // Reads for path p go out in slot cycle p, and the sums of a pair use
    // one shared multiplier over the next slot.
    localparam [9:0]  LAST_PAIR     = 10'd510;
    localparam [9:0]  LAST_SLOT     = 10'd512;
    localparam [3:0]  AMP_CYCLE     = 4'd4;
    localparam [3:0]  DATA_CYCLE    = 4'd5;
    localparam [3:0]  PRODUCT_CYCLE = 4'd6;
    localparam [11:0] INDEX_OFFSET  = 12'd1533;

    localparam [1:0]  SUM_PXX       = 2'd0;
    localparam [1:0]  SUM_PSS       = 2'd1;
    localparam [1:0]  SUM_CRE       = 2'd2;

    reg         running;
    reg  [9:0]  slot;
    reg  [3:0]  slot_cycle;

    reg  [11:0] index_sum;
    reg         index_odd;
    reg         index_valid;

    reg  signed [15:0] amp_i;
    reg  signed [15:0] amp_q;
    reg                amp_odd;

    reg  signed [15:0] s_ie;
    reg  signed [15:0] s_qe;
    reg  signed [15:0] s_io;
    reg  signed [15:0] s_qo;
    reg  [47:0]        x_word;

    reg                sum_active;
    reg                sum_valid;
    reg  [1:0]         sum_kind;
    reg  signed [23:0] half_low;
    reg  signed [23:0] half_high;

    integer i;
    integer j;

    // ========================================================================
    // Slot counters
    // ========================================================================

    wire finish = running & (slot == LAST_SLOT) & (slot_cycle == PRODUCT_CYCLE);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running    <= 1'b0;
            slot       <= 10'd0;
            slot_cycle <= 4'd0;
        end else if (mer_start) begin
            running    <= (path_count != 5'd0);
            slot       <= 10'd0;
            slot_cycle <= 4'd0;
        end else if (running) begin
            slot_cycle <= slot_cycle + 4'd1;
            if (slot_cycle == 4'd15)
                slot <= slot + 10'd1;
            if (finish)
                running <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mer_done <= 1'b0;
        end else begin
            mer_done <= (mer_start & (path_count == 5'd0)) | finish;
        end
    end

    // ========================================================================
    // Reference addresses
    // ========================================================================

    // For pair j (n = n0 + 2j) and lag l, the first sample uses
    // m = (n - l) mod 1022 = 2 * (a mod 511) + (l & 1) with
    // a = n0/2 + j - ceil(l/2). The offset 3 * 511 keeps a positive.
    reg [10:0] read_lag;

    always @(*) begin
        read_lag = 11'd0;
        for (i = 0; i < 16; i = i + 1) begin
            if (slot_cycle == i[3:0])
                read_lag = path_list[59*i+48 +: 11];
        end
    end

    wire [9:0] window_base = path_list[58:49];
    wire       read_issue  = running & (slot <= LAST_PAIR) & ({1'b0, slot_cycle} < path_count);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index_valid <= 1'b0;
        end else begin
            index_valid <= read_issue;
        end
    end

    always @(posedge clk) begin
        index_sum <= {2'd0, slot} + {2'd0, window_base} + INDEX_OFFSET
                     - {2'd0, read_lag[10:1]} - {11'd0, read_lag[0]};
        index_odd <= read_lag[0];
    end

    // fold modulo 511
    wire [9:0] folded     = {7'd0, index_sum[11:9]} + {1'b0, index_sum[8:0]};
    wire [8:0] folded_sub = folded[8:0] - 9'd511;
    wire [8:0] ref_index  = (folded >= 10'd511) ? folded_sub : folded[8:0];
    wire [8:0] ref_next   = (ref_index == 9'd510) ? 9'd0 : ref_index + 9'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_rd_en        <= 1'b0;
            ref_rd_addr_even <= 9'd0;
            ref_rd_addr_odd  <= 9'd0;
        end else begin
            ref_rd_en        <= index_valid;
            ref_rd_addr_odd  <= ref_index;
            ref_rd_addr_even <= index_odd ? ref_next : ref_index;
        end
    end

    // ========================================================================
    // Capture window reads
    // ========================================================================

    // The word of pair j is read in slot j + 1, so it arrives together with
    // the rebuilt samples of that pair.
    wire pair_slot = running & (slot != 10'd0) & (slot < LAST_SLOT);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_rd_en   <= 1'b0;
            cap_rd_addr <= 11'd0;
        end else if (mer_start) begin
            cap_rd_en   <= 1'b0;
            cap_rd_addr <= {1'b0, window_base};
        end else begin
            cap_rd_en <= pair_slot & (slot_cycle == 4'd0);
            if (cap_rd_en)
                cap_rd_addr <= cap_rd_addr + 11'd1;
        end
    end

    always @(posedge clk) begin
        if (cap_rd_valid & running) begin
            x_word <= cap_rd_data;
        end
    end

    // ========================================================================
    // Rebuild
    // ========================================================================

    // Amplitudes are picked one cycle ahead of the reference data.
    wire [3:0] amp_path = slot_cycle - AMP_CYCLE;

    reg [15:0] amp_i_pick;
    reg [15:0] amp_q_pick;
    reg        amp_odd_pick;

    always @(*) begin
        amp_i_pick   = 16'd0;
        amp_q_pick   = 16'd0;
        amp_odd_pick = 1'b0;
        for (j = 0; j < 16; j = j + 1) begin
            if (amp_path == j[3:0]) begin
                amp_i_pick   = path_list[59*j+32 +: 16];
                amp_q_pick   = path_list[59*j+8 +: 16];
                amp_odd_pick = path_list[59*j+48];
            end
        end
    end

    always @(posedge clk) begin
        amp_i   <= amp_i_pick;
        amp_q   <= amp_q_pick;
        amp_odd <= amp_odd_pick;
    end

    // odd lags swap the two reads
    wire signed [15:0] ref_first  = amp_odd ? ref_rd_odd  : ref_rd_even;
    wire signed [15:0] ref_second = amp_odd ? ref_rd_even : ref_rd_odd;
    wire               first_path = (slot_cycle == DATA_CYCLE);

    wire signed [15:0] rebuilt_ie;
    wire signed [15:0] rebuilt_qe;
    wire signed [15:0] rebuilt_io;
    wire signed [15:0] rebuilt_qo;

    mer_rebuild u_rebuild_ie (
        .clk       (clk),
        .enable    (ref_rd_valid),
        .clear     (first_path),
        .amplitude (amp_i),
        .reference (ref_first),
        .sample    (rebuilt_ie)
    );

    mer_rebuild u_rebuild_qe (
        .clk       (clk),
        .enable    (ref_rd_valid),
        .clear     (first_path),
        .amplitude (amp_q),
        .reference (ref_first),
        .sample    (rebuilt_qe)
    );

    mer_rebuild u_rebuild_io (
        .clk       (clk),
        .enable    (ref_rd_valid),
        .clear     (first_path),
        .amplitude (amp_i),
        .reference (ref_second),
        .sample    (rebuilt_io)
    );

    mer_rebuild u_rebuild_qo (
        .clk       (clk),
        .enable    (ref_rd_valid),
        .clear     (first_path),
        .amplitude (amp_q),
        .reference (ref_second),
        .sample    (rebuilt_qo)
    );

    // The sums of a pair are complete in slot cycle 5 of the next slot, the
    // cycle before the next pair's first path clears them.
    wire pair_ready = pair_slot & (slot_cycle == DATA_CYCLE);

    always @(posedge clk) begin
        if (pair_ready) begin
            s_ie <= rebuilt_ie;
            s_qe <= rebuilt_qe;
            s_io <= rebuilt_io;
            s_qo <= rebuilt_qo;
        end
    end

    // ========================================================================
    // Power and cross sums
    // ========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_active <= 1'b0;
        end else if (mer_start) begin
            sum_active <= 1'b0;
        end else if (running & (slot_cycle == DATA_CYCLE)) begin
            sum_active <= pair_ready;
        end
    end

    // product order within a pair
    //   0-3    x * x        Pxx    Ie, Qe, Io, Qo
    //   4-7    s * s        Pss
    //   8-11   s * x        Cre
    //   12-15  s * cross    Cim    Qe, -Ie, Qo, -Io
    wire [3:0] product = slot_cycle - PRODUCT_CYCLE;

    wire signed [15:0] x_ie = {{4{x_word[47]}}, x_word[47:36]};
    wire signed [15:0] x_qe = {{4{x_word[35]}}, x_word[35:24]};
    wire signed [15:0] x_io = {{4{x_word[23]}}, x_word[23:12]};
    wire signed [15:0] x_qo = {{4{x_word[11]}}, x_word[11:0]};

    reg  signed [15:0] x_pick;
    reg  signed [15:0] s_pick;
    reg  signed [15:0] cross_pick;
    reg  signed [15:0] operand_a;
    reg  signed [15:0] operand_b;

    always @(*) begin
        case (product[1:0])
            2'd0: begin
                x_pick     = x_ie;
                s_pick     = s_ie;
                cross_pick = x_qe;
            end
            2'd1: begin
                x_pick     = x_qe;
                s_pick     = s_qe;
                cross_pick = -x_ie;
            end
            2'd2: begin
                x_pick     = x_io;
                s_pick     = s_io;
                cross_pick = x_qo;
            end
            default: begin
                x_pick     = x_qo;
                s_pick     = s_qo;
                cross_pick = -x_io;
            end
        endcase
    end

    always @(*) begin
        case (product[3:2])
            SUM_PXX: begin
                operand_a = x_pick;
                operand_b = x_pick;
            end
            SUM_PSS: begin
                operand_a = s_pick;
                operand_b = s_pick;
            end
            SUM_CRE: begin
                operand_a = s_pick;
                operand_b = x_pick;
            end
            default: begin
                operand_a = s_pick;
                operand_b = cross_pick;
            end
        endcase
    end

    // The product is formed as two 16x8 halves in one stage and added into
    // its sum in the next.
    always @(posedge clk) begin
        if (sum_active) begin
            half_low  <= operand_a * $signed({1'b0, operand_b[7:0]});
            half_high <= operand_a * $signed(operand_b[15:8]);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_kind  <= SUM_PXX;
        end else begin
            sum_valid <= sum_active;
            sum_kind  <= product[3:2];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pxx <= 34'd0;
            pss <= 42'd0;
            cre <= 39'd0;
            cim <= 39'd0;
        end else if (mer_start) begin
            pxx <= 34'd0;
            pss <= 42'd0;
            cre <= 39'd0;
            cim <= 39'd0;
        end else if (sum_valid) begin
            case (sum_kind)
                SUM_PXX: pxx <= pxx + {{10{half_low[23]}}, half_low} + {{2{half_high[23]}}, half_high, 8'd0};
                SUM_PSS: pss <= pss + {{18{half_low[23]}}, half_low} + {{10{half_high[23]}}, half_high, 8'd0};
                SUM_CRE: cre <= cre + {{15{half_low[23]}}, half_low} + {{7{half_high[23]}}, half_high, 8'd0};
                default: cim <= cim + {{15{half_low[23]}}, half_low} + {{7{half_high[23]}}, half_high, 8'd0};
            endcase
        end
    end

endmodule
