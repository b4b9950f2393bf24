// ============================================================================
// result_out.v
// Result word stream of one period
// ============================================================================

module result_out (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         result_start,

    // header fields
    input  wire [15:0]  period_index,
    input  wire [4:0]   path_count,
    input  wire         ref_ready,
    input  wire [3:0]   log2n,
    input  wire [23:0]  first_mag,

    // path list and MER sums, stable while the words go out
    input  wire [943:0] path_list,
    input  wire [33:0]  pxx,
    input  wire [41:0]  pss,
    input  wire [38:0]  cre,
    input  wire [38:0]  cim,

    // stream
    output reg          res_valid,
    output reg  [63:0]  res_data,
    input  wire         res_ready,
    output reg          result_done
);

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] PATHS = 2'd1;
    localparam [1:0] SUMS  = 2'd2;
    localparam [1:0] LAST  = 2'd3;

    reg [1:0] phase;
    reg [3:0] item;

    // ========================================================================
    // Next word
    // ========================================================================

    wire [63:0] header = {period_index,
                          3'd0, path_count,
                          7'd0, ref_ready,
                          4'd0, log2n,
                          first_mag};

    reg  [58:0] path_entry;
    reg  [63:0] sum_word;
    integer     p;

    always @(*) begin
        path_entry = 59'd0;
        for (p = 0; p < 16; p = p + 1) begin
            if (item == p[3:0])
                path_entry = path_list[59*p +: 59];
        end
    end

    wire [63:0] path_word = {1'b0, item, path_entry};

    always @(*) begin
        case (item[1:0])
            2'd0:    sum_word = {30'd0, pxx};
            2'd1:    sum_word = {22'd0, pss};
            2'd2:    sum_word = {{25{cre[38]}}, cre};
            default: sum_word = {{25{cim[38]}}, cim};
        endcase
    end

    wire last_path = ({1'b0, item} == path_count - 5'd1);

    // ========================================================================
    // Output register
    // ========================================================================

    // res_ready enables the output register with no flop in between, so a
    // word moves in every cycle in which valid and ready are both high.
    wire load = ~res_valid | res_ready;

    // Idle with no valid word and no done pulse, every register holds, so
    // the clock runs only from the start pulse to the cycle after done, and
    // in reset.
    wire stream_active = result_start | (phase != IDLE) | res_valid | result_done | ~rst_n;
    wire stream_clk;

    clock_gate u_cg (
        .clk     (clk),
        .enable  (stream_active),
        .scan_en (scan_en),
        .gclk    (stream_clk)
    );

    always @(posedge stream_clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid   <= 1'b0;
            res_data    <= 64'd0;
            phase       <= IDLE;
            item        <= 4'd0;
            result_done <= 1'b0;
        end else begin
            result_done <= 1'b0;
            if (result_start) begin
                res_valid <= 1'b1;
                res_data  <= header;
                item      <= 4'd0;
                if (path_count == 5'd0)
                    phase <= SUMS;
                else
                    phase <= PATHS;
            end else if (load) begin
                case (phase)
                    PATHS: begin
                        res_valid <= 1'b1;
                        res_data  <= path_word;
                        if (last_path) begin
                            phase <= SUMS;
                            item  <= 4'd0;
                        end else begin
                            item <= item + 4'd1;
                        end
                    end
                    SUMS: begin
                        res_valid <= 1'b1;
                        res_data  <= sum_word;
                        item      <= item + 4'd1;
                        if (item[1:0] == 2'd3)
                            phase <= LAST;
                    end
                    LAST: begin
                        res_valid   <= 1'b0;
                        phase       <= IDLE;
                        result_done <= 1'b1;
                    end
                    default: begin
                        res_valid <= 1'b0;
                    end
                endcase
            end
        end
    end

endmodule
