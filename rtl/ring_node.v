// ============================================================================
// ring_node.v
// Ring port, pass-through and held packet
// ============================================================================

module ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst_n,

    // ring ports
    input  wire        ring_in_valid,
    input  wire        ring_in_sop,
    input  wire [15:0] ring_in_data,
    output reg         ring_out_valid,
    output reg         ring_out_sop,
    output reg  [15:0] ring_out_data,

    // access to the bridge
    output reg         acc_req,
    output wire        acc_write,
    output wire [7:0]  acc_addr,
    output wire [15:0] acc_wdata,
    input  wire        acc_ack,
    input  wire        acc_performed,
    input  wire [15:0] acc_rdata,
    input  wire        core_in_reset
);

    localparam [5:0] NODE = 6'd5;

    localparam [2:0] IDLE     = 3'd0;
    localparam [2:0] SECOND   = 3'd1;
    localparam [2:0] REQUEST  = 3'd2;
    localparam [2:0] ANSWERED = 3'd3;
    localparam [2:0] EMIT     = 3'd4;

    reg        in_valid;
    reg        in_sop;
    reg [15:0] in_data;

    reg [2:0]  state;
    reg        held_done;

    // Held fields have no reset, so a reset never moves them while the core
    // samples them.
    reg        held_write;
    reg [7:0]  held_addr;
    reg [15:0] held_data;
    reg [15:0] read_data;

    // ========================================================================
    // Port registers
    // ========================================================================

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            in_valid <= 1'b0;
            in_sop   <= 1'b0;
            in_data  <= 16'd0;
        end else begin
            in_valid <= ring_in_valid;
            in_sop   <= ring_in_sop;
            in_data  <= ring_in_data;
        end
    end

    // ========================================================================
    // Take, request and answer
    // ========================================================================

    wire for_node = in_valid & in_sop & (in_data[13:8] == NODE) & ~in_data[14];
    wire take     = for_node & (state == IDLE) & ~core_in_reset;
    wire answer   = (state == REQUEST) & acc_ack;

    // The held packet goes into the output slots of two idle input words.
    // The second slot belongs to the word now at the pin, so ring_in_valid
    // feeds this decision as well as its port register. The 25 ns input
    // budget leaves ample time for the gate.
    wire emit = (state == ANSWERED) & ~in_valid & ~ring_in_valid;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (take)
                        state <= SECOND;
                end
                SECOND: begin
                    state <= REQUEST;
                end
                REQUEST: begin
                    if (acc_ack | core_in_reset)
                        state <= ANSWERED;
                end
                ANSWERED: begin
                    if (emit)
                        state <= EMIT;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            acc_req <= 1'b0;
        end else begin
            acc_req <= (state == SECOND);
        end
    end

    // Done comes only from a performed answer. A core reset clears it until
    // the first word has left.
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            held_done <= 1'b0;
        end else if (take) begin
            held_done <= 1'b0;
        end else if (answer) begin
            held_done <= acc_performed & ~core_in_reset;
        end else if (core_in_reset & (state == ANSWERED)) begin
            held_done <= 1'b0;
        end
    end

    // held packet
    always @(posedge ring_clk) begin
        if (take) begin
            held_write <= in_data[15];
            held_addr  <= in_data[7:0];
        end
        if (state == SECOND) begin
            held_data <= in_data;
        end
        if (answer) begin
            read_data <= acc_rdata;
        end
    end

    assign acc_write = held_write;
    assign acc_addr  = held_addr;
    assign acc_wdata = held_data;

    // ========================================================================
    // Output registers
    // ========================================================================

    wire       return_read = held_done & ~held_write;
    wire       pass_valid  = in_valid & ~take & (state != SECOND);

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_sop   <= 1'b0;
            ring_out_data  <= 16'd0;
        end else if (emit) begin
            ring_out_valid <= 1'b1;
            ring_out_sop   <= 1'b1;
            ring_out_data  <= {held_write, held_done & ~core_in_reset, NODE, held_addr};
        end else if (state == EMIT) begin
            ring_out_valid <= 1'b1;
            ring_out_sop   <= 1'b0;
            ring_out_data  <= return_read ? read_data : held_data;
        end else begin
            ring_out_valid <= pass_valid;
            ring_out_sop   <= in_sop;
            ring_out_data  <= in_data;
        end
    end

endmodule
