// ============================================================================
// mbist.v
// Memory self-test controller, March C-
// ============================================================================

module mbist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // start and status
    input  wire        start,
    output reg         running,
    output reg         done,
    output reg  [15:0] fail,

    // operation to the memories under test
    output reg         first_pass,
    output wire [2:0]  bank,
    output reg  [8:0]  addr,
    output reg         req,
    output reg         ref_req,
    output reg         write,
    output reg  [7:0]  data,
    output reg  [2:0]  data_high,

    // compare results
    input  wire [5:0]  capture_fail,
    input  wire [7:0]  profile_fail,
    input  wire [1:0]  ref_fail
);

    localparam [2:0] LAST_ELEMENT    = 3'd5;
    localparam [2:0] LAST_BACKGROUND = 3'd6;
    localparam [2:0] LAST_PASS       = 3'd5;

    reg [2:0] pass;
    reg [2:0] background;
    reg [2:0] element;
    reg       phase;
    reg       tail;

    // ========================================================================
    // Clock gate
    // ========================================================================

    wire active = running | start | ~rst_n;
    wire gclk;

    clock_gate u_cg (
        .clk     (clk),
        .enable  (active),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // ========================================================================
    // Sequence
    // ========================================================================

    // Elements 3 and 4 run down, the others up. Element 0 writes in every
    // cycle, the others take two cycles an address, the read first. Every
    // element ends with two empty cycles (tail).
    wire [8:0] last_addr      = (pass == 3'd0) ? 9'd511 : 9'd255;
    wire       down           = (element == 3'd3) | (element == 3'd4);
    wire       step           = (element == 3'd0) | phase;
    wire       array_end      = down ? (addr == 9'd0) : (addr == last_addr);
    wire       element_end    = tail & phase;
    wire       background_end = element_end & (element == LAST_ELEMENT);
    wire       pass_end       = background_end & (background == LAST_BACKGROUND);
    wire       test_end       = pass_end & (pass == LAST_PASS);

    reg        next_running;
    reg [2:0]  next_pass;
    reg [2:0]  next_background;
    reg [2:0]  next_element;
    reg [8:0]  next_addr;
    reg        next_phase;
    reg        next_tail;

    always @(*) begin
        next_running    = running;
        next_pass       = pass;
        next_background = background;
        next_element    = element;
        next_addr       = addr;
        next_phase      = phase;
        next_tail       = tail;

        if (start) begin
            next_running    = 1'b1;
            next_pass       = 3'd0;
            next_background = 3'd0;
            next_element    = 3'd0;
            next_addr       = 9'd0;
            next_phase      = 1'b0;
            next_tail       = 1'b0;
        end else if (running) begin
            if (element_end) begin
                next_tail    = 1'b0;
                next_phase   = 1'b0;
                next_element = background_end ? 3'd0 : element + 3'd1;
                if (background_end)
                    next_background = pass_end ? 3'd0 : background + 3'd1;
                if (pass_end)
                    next_pass = pass + 3'd1;
                if (test_end)
                    next_running = 1'b0;
                next_addr = (next_element == 3'd3 || next_element == 3'd4) ? last_addr : 9'd0;
            end else if (tail) begin
                next_phase = 1'b1;
            end else if (step & array_end) begin
                next_tail  = 1'b1;
                next_phase = 1'b0;
            end else if (step) begin
                next_addr  = down ? addr - 9'd1 : addr + 9'd1;
                next_phase = 1'b0;
            end else begin
                next_phase = 1'b1;
            end
        end
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            running    <= 1'b0;
            pass       <= 3'd0;
            background <= 3'd0;
            element    <= 3'd0;
            addr       <= 9'd0;
            phase      <= 1'b0;
            tail       <= 1'b0;
        end else begin
            running    <= next_running;
            pass       <= next_pass;
            background <= next_background;
            element    <= next_element;
            addr       <= next_addr;
            phase      <= next_phase;
            tail       <= next_tail;
        end
    end

    assign bank = pass;

    // ========================================================================
    // Operation outputs
    // ========================================================================

    // The outputs are registered from the next state, so every line leaves
    // the controller from a flip-flop and matches the state of its cycle.
    // Write is low in empty cycles and when idle, so that the profile banks'
    // test ports see no write strobe, which the macro charges on every clock.
    // The data polarity alternates in every cycle of an element with reads,
    // also in its empty cycles, so the lines carry the polarity of a read
    // again two cycles later and its complement three cycles later.
    wire next_operation = next_running & ~next_tail & ~((next_element == LAST_ELEMENT) & next_phase);
    wire next_write     = (next_element == 3'd0) | next_phase;
    wire next_polarity  = (next_element != 3'd0) & (next_element[0] ^ ~next_phase);

    reg [7:0] next_data;
    integer   bit_index;

    // background k of 1 to 3 on bit index bit k - 1
    always @(*) begin
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
            next_data[bit_index] = next_polarity
                                 ^ (((next_background == 3'd1) & bit_index[0])
                                  | ((next_background == 3'd2) & bit_index[1])
                                  | ((next_background == 3'd3) & bit_index[2]));
        end
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            first_pass <= 1'b0;
            req        <= 1'b0;
            ref_req    <= 1'b0;
            write      <= 1'b0;
            data       <= 8'd0;
            data_high  <= 3'd0;
        end else begin
            first_pass <= next_running & (next_pass == 3'd0);
            req        <= next_operation & ~next_addr[8];
            ref_req    <= next_operation & (next_pass == 3'd0);
            write      <= next_operation & next_write;
            data       <= next_data;
            data_high  <= {next_background == 3'd6, next_background == 3'd5, next_background == 3'd4};
        end
    end

    // ========================================================================
    // Result
    // ========================================================================

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            fail <= 16'd0;
        end else if (start) begin
            done <= 1'b0;
            fail <= 16'd0;
        end else if (running) begin
            done <= test_end;
            fail <= fail | {ref_fail, profile_fail, capture_fail};
        end
    end

endmodule
