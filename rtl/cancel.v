// ============================================================================
// cancel.v
// Cancellation engine control, path list and bank requests
// ============================================================================

module cancel (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cancel_start,
    input  wire [4:0]   max_paths,
    input  wire [23:0]  threshold,
    input  wire [443:0] template,

    // profile banks
    output reg  [7:0]   pm_req,
    output reg  [7:0]   pm_write,
    output reg  [63:0]  pm_addr,
    output wire [383:0] pm_wdata,
    input  wire [383:0] pm_rdata,
    input  wire [7:0]   pm_rvalid,

    output reg          cancel_done,
    output reg  [4:0]   path_count,
    output wire [943:0] path_list,
    output reg  [23:0]  first_mag
);

    localparam [2:0] IDLE     = 3'd0;
    localparam [2:0] DECOUPLE = 3'd1;
    localparam [2:0] TEST     = 3'd2;
    localparam [2:0] SEARCH   = 3'd3;
    localparam [2:0] SUBTRACT = 3'd4;

    // last count of each phase
    localparam [10:0] DECOUPLE_END = 11'd1031;
    localparam [10:0] SEARCH_END   = 11'd261;
    localparam [10:0] SUBTRACT_END = 11'd27;

    // Every read has a fixed latency of three cycles, so the valids are not
    // needed.
    wire unused_rvalid = |pm_rvalid;

    // ========================================================================
    // Phase control
    // ========================================================================

    reg  [2:0]  state;
    reg  [10:0] count;

    wire        decoupling;
    wire        searching;
    wire        subtracting;
    wire        decide;
    wire        record;
    wire        count_full;

    assign decoupling  = state == DECOUPLE;
    assign searching   = state == SEARCH;
    assign subtracting = state == SUBTRACT;
    assign decide      = subtracting & (count == 11'd0);
    assign record      = subtracting & (count == 11'd5);
    assign count_full  = path_count >= max_paths;

    // Candidate and stop term keep their names for revision B. The stop term
    // acts in the first cycle of the subtraction, before any request.
    reg  [23:0] cand_mag;
    reg  [10:0] cand_lag;
    wire        stop_term;

    assign stop_term = cand_mag < threshold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            count       <= 11'd0;
            cancel_done <= 1'b0;
        end else if (cancel_start) begin
            state       <= DECOUPLE;
            count       <= 11'd0;
            cancel_done <= 1'b0;
        end else begin
            case (state)
                DECOUPLE: begin
                    count <= count + 11'd1;
                    if (count == DECOUPLE_END)
                        state <= TEST;
                end
                TEST: begin
                    count <= 11'd0;
                    if (count_full) begin
                        state       <= IDLE;
                        cancel_done <= 1'b1;
                    end else begin
                        state <= SEARCH;
                    end
                end
                SEARCH: begin
                    if (count == SEARCH_END) begin
                        state <= SUBTRACT;
                        count <= 11'd0;
                    end else begin
                        count <= count + 11'd1;
                    end
                end
                SUBTRACT: begin
                    count <= count + 11'd1;
                    if (decide & stop_term) begin
                        state       <= IDLE;
                        cancel_done <= 1'b1;
                    end else if (count == SUBTRACT_END) begin
                        state <= TEST;
                    end
                end
                default: begin
                    count       <= 11'd0;
                    cancel_done <= 1'b0;
                end
            endcase
        end
    end

    // ========================================================================
    // Search
    // ========================================================================

    // address a requested at count a + 1, its maximum ready at count a + 6
    wire [23:0] word_mag;
    wire [2:0]  word_bank;
    wire [7:0]  word_addr;
    wire        word_valid;

    cancel_search u_search (
        .clk       (clk),
        .rdata     (pm_rdata),
        .word_mag  (word_mag),
        .word_bank (word_bank)
    );

    assign word_addr  = count[7:0] - 8'd6;
    assign word_valid = searching & (count >= 11'd6);

    // ties go to the earlier address, the lower lag
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_mag <= 24'd0;
            cand_lag <= 11'd0;
        end else if (state == TEST) begin
            cand_mag <= 24'd0;
            cand_lag <= 11'd0;
        end else if (word_valid && word_mag > cand_mag) begin
            cand_mag <= word_mag;
            cand_lag <= {word_addr, word_bank};
        end
    end

    // ========================================================================
    // Decoupling and candidate capture
    // ========================================================================

    // pair L read at count L + 1 and captured at count L + 4, candidate word
    // captured at count 4 of the subtraction
    wire [2:0]  lower_bank;
    wire        capture;
    wire [47:0] path_word;
    wire [24:0] lower_i;
    wire [24:0] lower_q;
    wire [24:0] upper_i;
    wire [24:0] upper_q;

    assign lower_bank = decoupling ? count[2:0] + 3'd4 : cand_lag[2:0];
    assign capture    = decoupling | (subtracting & (count == 11'd4));

    cancel_decouple u_decouple (
        .clk        (clk),
        .rdata      (pm_rdata),
        .lower_bank (lower_bank),
        .capture    (capture),
        .lower_word (path_word),
        .lower_i    (lower_i),
        .lower_q    (lower_q),
        .upper_i    (upper_i),
        .upper_q    (upper_q)
    );

    // ========================================================================
    // Path list
    // ========================================================================

    reg  [58:0] path_entry [0:15];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            path_count <= 5'd0;
            first_mag  <= 24'd0;
        end else if (cancel_start) begin
            path_count <= 5'd0;
            first_mag  <= 24'd0;
        end else if (record) begin
            path_count <= path_count + 5'd1;
            if (path_count == 5'd0)
                first_mag <= cand_mag;
        end
    end

    genvar path;
    generate
        for (path = 0; path < 16; path = path + 1) begin : paths
            localparam [4:0] INDEX = path;

            always @(posedge clk) begin
                if (record && path_count == INDEX)
                    path_entry[path] <= {cand_lag, path_word};
            end

            assign path_list[59 * path +: 59] = path_entry[path];
        end
    endgenerate

    // ========================================================================
    // Subtraction
    // ========================================================================

    // Slot s is read at count s + 4, multiplied at counts s + 5 and s + 6
    // and written at count s + 7. A bank reads in every other cycle and
    // writes three cycles after each read, so the lane still sees the read
    // data at the wrapper output when the write leaves.
    wire [4:0]  multiply_slot;
    wire        hold_load;
    reg  [7:0]  held;

    assign multiply_slot = count[4:0] - 5'd5;
    assign hold_load     = decoupling | (subtracting & ~count[0]);

    cancel_subtract u_subtract (
        .clk         (clk),
        .template    (template),
        .slot        (multiply_slot),
        .swap        (cand_lag[0]),
        .decouple    (decoupling),
        .hold_load   (hold_load),
        .amplitude_i (path_word[47:32]),
        .amplitude_q (path_word[23:8]),
        .lower_i     (lower_i),
        .lower_q     (lower_q),
        .upper_i     (upper_i),
        .upper_q     (upper_q),
        .held        (held),
        .rdata       (pm_rdata),
        .wdata       (pm_wdata)
    );

    // ========================================================================
    // Bank operations
    // ========================================================================

    // Each cycle holds up to four operations per bank parity: two writes
    // (plus and minus side) and two reads. Their lags differ in bits 2:0,
    // so every bank takes at most one of them.

    // subtraction, slot count - 6 written and slot count - 3 read
    wire [4:0]  write_slot;
    wire [4:0]  read_slot;
    wire        write_active;
    wire        read_active;
    wire [5:0]  write_even_k;
    wire [5:0]  write_odd_k;
    wire [5:0]  read_even_k;
    wire [5:0]  read_odd_k;

    assign write_slot   = count[4:0] - 5'd6;
    assign read_slot    = count[4:0] - 5'd3;
    assign write_active = subtracting & (count >= 11'd6);
    assign read_active  = subtracting & (count >= 11'd3);
    assign write_even_k = {write_slot ^ 5'd1, 1'b0};
    assign write_odd_k  = {write_slot[4:1], write_slot[0] ^ write_slot[1], 1'b1};
    assign read_even_k  = {read_slot ^ 5'd1, 1'b0};
    assign read_odd_k   = {read_slot[4:1], read_slot[0] ^ read_slot[1], 1'b1};

    // decoupling, pair count read and pair count - 5 written
    wire [10:0] pair_write_lag;
    wire [10:0] pair_partner_lag;
    wire [10:0] read_partner_lag;
    wire        pair_read;
    wire        pair_write;

    assign pair_write_lag   = count - 11'd5;
    assign pair_partner_lag = count + 11'd1017;
    assign read_partner_lag = count + 11'd1022;
    assign pair_read        = decoupling & (count <= 11'd1025);
    assign pair_write       = decoupling & (count >= 11'd5) & (count <= 11'd1030);

    // search, all banks at address count
    wire        search_read;

    assign search_read = searching & (count <= 11'd255);

    // per parity, operations 0 to 3: write plus, write minus, read plus,
    // read minus
    wire [87:0] op_lag;
    wire [7:0]  op_valid;
    wire [7:0]  op_write;
    wire [7:0]  op_held;

    genvar parity;
    generate
        for (parity = 0; parity < 2; parity = parity + 1) begin : parities
            localparam [0:0] PARITY = parity;

            // The even group (lag - candidate even) takes taps 2, 0, 6, 4 and
            // so on. In its odd slots 2b + 1 the plus side takes the fresh tap
            // 4b and the minus side the held tap 4(b - 1).
            wire        even_group;
            wire [5:0]  write_plus_k;
            wire [5:0]  write_minus_k;
            wire [5:0]  read_plus_k;
            wire [5:0]  read_minus_k;
            wire        write_second;
            wire        read_second;
            wire        write_plus_ok;
            wire        write_minus_ok;
            wire        read_plus_ok;
            wire        read_minus_ok;
            wire [11:0] write_plus_lag;
            wire [11:0] write_minus_lag;
            wire [11:0] read_plus_lag;
            wire [11:0] read_minus_lag;

            assign even_group    = cand_lag[0] == PARITY;
            assign write_second  = even_group & write_slot[0];
            assign read_second   = even_group & read_slot[0];
            assign write_plus_k  = even_group ? write_even_k : write_odd_k;
            assign read_plus_k   = even_group ? read_even_k : read_odd_k;
            assign write_minus_k = write_second ? write_even_k - 6'd4 : write_plus_k;
            assign read_minus_k  = read_second ? read_even_k - 6'd4 : read_plus_k;

            assign write_plus_ok  = write_plus_k <= 6'd36;
            assign read_plus_ok   = read_plus_k <= 6'd36;
            assign write_minus_ok = write_second ? (write_even_k >= 6'd8 && write_even_k <= 6'd40) : write_plus_ok;
            assign read_minus_ok  = read_second ? (read_even_k >= 6'd8 && read_even_k <= 6'd40) : read_plus_ok;

            // bit 11 set marks a lag below 0 or above 2,047
            assign write_plus_lag  = {1'b0, cand_lag} + {6'd0, write_plus_k};
            assign write_minus_lag = {1'b0, cand_lag} - {6'd0, write_minus_k};
            assign read_plus_lag   = decide ? {1'b0, cand_lag} : {1'b0, cand_lag} + {6'd0, read_plus_k};
            assign read_minus_lag  = {1'b0, cand_lag} - {6'd0, read_minus_k};

            // write plus
            assign op_lag[44 * parity +: 11] = decoupling ? pair_write_lag :
                                               searching ? {count[7:0], 2'd0, PARITY} :
                                               write_plus_lag[10:0];
            assign op_valid[4 * parity]      = (pair_write & (count[0] != PARITY)) |
                                               search_read |
                                               (write_active & write_plus_ok & ~write_plus_lag[11]);
            assign op_write[4 * parity]      = decoupling | subtracting;
            assign op_held[4 * parity]       = 1'b0;

            // write minus
            assign op_lag[44 * parity + 11 +: 11] = decoupling ? pair_partner_lag :
                                                    searching ? {count[7:0], 2'd1, PARITY} :
                                                    write_minus_lag[10:0];
            assign op_valid[4 * parity + 1]       = (pair_write & (count[0] != PARITY)) |
                                                    search_read |
                                                    (write_active & write_minus_ok & ~write_minus_lag[11]);
            assign op_write[4 * parity + 1]       = decoupling | subtracting;
            assign op_held[4 * parity + 1]        = decoupling | write_second;

            // read plus, also the candidate word
            assign op_lag[44 * parity + 22 +: 11] = decoupling ? count :
                                                    searching ? {count[7:0], 2'd2, PARITY} :
                                                    read_plus_lag[10:0];
            assign op_valid[4 * parity + 2]       = (pair_read & (count[0] == PARITY)) |
                                                    search_read |
                                                    (decide & ~stop_term & even_group) |
                                                    (read_active & read_plus_ok & ~read_plus_lag[11]);
            assign op_write[4 * parity + 2]       = 1'b0;
            assign op_held[4 * parity + 2]        = 1'b0;

            // read minus
            assign op_lag[44 * parity + 33 +: 11] = decoupling ? read_partner_lag :
                                                    searching ? {count[7:0], 2'd3, PARITY} :
                                                    read_minus_lag[10:0];
            assign op_valid[4 * parity + 3]       = (pair_read & (count[0] == PARITY)) |
                                                    search_read |
                                                    (read_active & read_minus_ok & ~read_minus_lag[11]);
            assign op_write[4 * parity + 3]       = 1'b0;
            assign op_held[4 * parity + 3]        = 1'b0;
        end
    endgenerate

    // ========================================================================
    // Bank requests
    // ========================================================================

    wire [7:0]  next_req;
    wire [7:0]  next_write;
    wire [7:0]  next_held;
    wire [63:0] next_addr;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : banks
            localparam [2:0] BANK   = bank;
            localparam       PARITY = bank % 2;

            wire [3:0] hit;
            wire [7:0] addr_0;
            wire [7:0] addr_1;
            wire [7:0] addr_2;
            wire [7:0] addr_3;

            assign hit[0] = op_valid[4 * PARITY] & (op_lag[44 * PARITY +: 3] == BANK);
            assign hit[1] = op_valid[4 * PARITY + 1] & (op_lag[44 * PARITY + 11 +: 3] == BANK);
            assign hit[2] = op_valid[4 * PARITY + 2] & (op_lag[44 * PARITY + 22 +: 3] == BANK);
            assign hit[3] = op_valid[4 * PARITY + 3] & (op_lag[44 * PARITY + 33 +: 3] == BANK);

            assign addr_0 = op_lag[44 * PARITY + 3 +: 8] & {8{hit[0]}};
            assign addr_1 = op_lag[44 * PARITY + 14 +: 8] & {8{hit[1]}};
            assign addr_2 = op_lag[44 * PARITY + 25 +: 8] & {8{hit[2]}};
            assign addr_3 = op_lag[44 * PARITY + 36 +: 8] & {8{hit[3]}};

            assign next_req[bank]          = |hit;
            assign next_write[bank]        = |(hit & op_write[4 * PARITY +: 4]);
            assign next_held[bank]         = |(hit & op_held[4 * PARITY +: 4]);
            assign next_addr[8 * bank +: 8] = addr_0 | addr_1 | addr_2 | addr_3;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pm_req   <= 8'd0;
            pm_write <= 8'd0;
        end else begin
            pm_req   <= next_req;
            pm_write <= next_write;
        end
    end

    always @(posedge clk) begin
        pm_addr <= next_addr;
        held    <= next_held;
    end

endmodule
