// ============================================================================
// capture.v
// Sample port registers and header window capture
// ============================================================================

module capture (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        smp_valid,
    input  wire [11:0] smp_i,
    input  wire [11:0] smp_q,
    input  wire        smp_hdr,
    input  wire [1:0]  smp_hdr_mode,

    input  wire        arm,
    output wire        pn945_marker,
    output wire        frame_start,
    output reg         window_done,

    output wire        wr_en,
    output wire [10:0] wr_addr,
    output wire [47:0] wr_data
);

    // ========================================================================
    // Port registers
    // ========================================================================

    reg        in_valid;
    reg [11:0] in_i;
    reg [11:0] in_q;
    reg        in_hdr;
    reg [1:0]  in_mode;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= smp_valid;
    end

    // Marker and mode are read only with a valid sample, so they need no reset.
    always @(posedge clk) begin
        in_i    <= smp_i;
        in_q    <= smp_q;
        in_hdr  <= smp_hdr;
        in_mode <= smp_hdr_mode;
    end

    // ========================================================================
    // Marker
    // ========================================================================

    reg capturing;

    assign pn945_marker = in_valid & in_hdr & (in_mode == 2'd2);
    assign frame_start  = pn945_marker & arm & ~capturing;

    // ========================================================================
    // Window
    // ========================================================================

    // count is the index of the next sample. An even sample waits in
    // even_sample until its odd partner completes the word.
    reg [11:0] count;
    reg [23:0] even_sample;

    wire last_sample = count == 12'd3071;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capturing <= 1'b0;
            count     <= 12'd0;
        end else if (frame_start) begin
            capturing <= 1'b1;
            count     <= 12'd1;
        end else if (capturing & in_valid) begin
            count <= count + 12'd1;
            if (last_sample)
                capturing <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (frame_start | (capturing & in_valid & ~count[0]))
            even_sample <= {in_i, in_q};
    end

    // The write goes straight to the SRAM wrapper, whose own registers
    // take it.
    assign wr_en   = capturing & in_valid & count[0];
    assign wr_addr = count[11:1];
    assign wr_data = {even_sample, in_i, in_q};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window_done <= 1'b0;
        else
            window_done <= wr_en & last_sample;
    end

endmodule
