// ============================================================================
// ring_bridge.v
// Toggle handshake between the ring and the core
// ============================================================================

module ring_bridge (
    // ring domain
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_rst_n_pin,

    // core domain
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        core_rst_n_pin,

    input  wire        test_mode,

    // ring node side
    input  wire        acc_req,
    input  wire        acc_write,
    input  wire [7:0]  acc_addr,
    input  wire [15:0] acc_wdata,
    output wire        acc_ack,
    output wire        acc_performed,
    output wire [15:0] acc_rdata,
    output wire        core_in_reset,

    // register file side
    output wire        reg_req,
    output wire        reg_write,
    output wire [7:0]  reg_addr,
    output wire [15:0] reg_wdata,
    input  wire        reg_performed,
    input  wire [15:0] reg_rdata
);

    reg        req_toggle;
    reg        ack_delayed;
    reg        ack_seen;
    wire       ack_synced;

    reg        req_delayed;
    reg        req_seen;
    reg        ack_toggle;
    wire       req_synced;

    // Read data and the performed flag have no reset, so a reset never moves
    // them while the ring side samples them.
    reg        held_performed;
    reg [15:0] held_rdata;

    // ========================================================================
    // Resets
    // ========================================================================

    // Each reset enters the other domain through a synchronizer for assertion
    // as well as release, so it never cuts a register access or an answer at
    // a clock edge of that domain.
    wire core_rst_ring_n;
    wire ring_rst_core_n;

    sync_reset u_core_reset_ring (
        .clk       (ring_clk),
        .rst_n_in  (core_rst_n_pin),
        .test_mode (test_mode),
        .rst_n_out (core_rst_ring_n)
    );

    sync_reset u_ring_reset_core (
        .clk       (clk),
        .rst_n_in  (ring_rst_n_pin),
        .test_mode (test_mode),
        .rst_n_out (ring_rst_core_n)
    );

    // Either reset clears both toggles, so the halves restart in step.
    wire ring_half_rst_n = ring_rst_n & core_rst_ring_n;
    wire core_half_rst_n = core_rst_n & ring_rst_core_n;

    assign core_in_reset = ~core_rst_ring_n;

    // ========================================================================
    // Ring half
    // ========================================================================

    always @(posedge ring_clk or negedge ring_half_rst_n) begin
        if (!ring_half_rst_n) begin
            req_toggle <= 1'b0;
        end else if (acc_req) begin
            req_toggle <= ~req_toggle;
        end
    end

    sync_cell u_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_half_rst_n),
        .d     (ack_toggle),
        .q     (ack_synced)
    );

    // A toggle is taken one stage after the synchronizer. A reset from the
    // other domain, which can move the toggle at the same time, then always
    // clears this half first.
    always @(posedge ring_clk or negedge ring_half_rst_n) begin
        if (!ring_half_rst_n) begin
            ack_delayed <= 1'b0;
            ack_seen    <= 1'b0;
        end else begin
            ack_delayed <= ack_synced;
            ack_seen    <= ack_delayed;
        end
    end

    assign acc_ack = ack_delayed ^ ack_seen;

    // ========================================================================
    // Core half
    // ========================================================================

    sync_cell u_req_sync (
        .clk   (clk),
        .rst_n (core_half_rst_n),
        .d     (req_toggle),
        .q     (req_synced)
    );

    always @(posedge clk or negedge core_half_rst_n) begin
        if (!core_half_rst_n) begin
            req_delayed <= 1'b0;
            req_seen    <= 1'b0;
        end else begin
            req_delayed <= req_synced;
            req_seen    <= req_delayed;
        end
    end

    assign reg_req   = req_delayed ^ req_seen;
    assign reg_write = acc_write;
    assign reg_addr  = acc_addr;
    assign reg_wdata = acc_wdata;

    always @(posedge clk) begin
        if (reg_req) begin
            held_performed <= reg_performed;
            held_rdata     <= reg_rdata;
        end
    end

    always @(posedge clk or negedge core_half_rst_n) begin
        if (!core_half_rst_n) begin
            ack_toggle <= 1'b0;
        end else if (reg_req) begin
            ack_toggle <= ~ack_toggle;
        end
    end

    assign acc_performed = held_performed;
    assign acc_rdata     = held_rdata;

endmodule
