// ============================================================================
// sfn_echo.v
// SFN echo analyzer, top level
// ============================================================================

module sfn_echo #(
    parameter LANES = 32
) (
    // core clock and reset
    input  wire        clk,
    input  wire        rst_n,

    // samples from the demodulator
    input  wire        smp_valid,
    input  wire [11:0] smp_i,
    input  wire [11:0] smp_q,
    input  wire        smp_hdr,
    input  wire [1:0]  smp_hdr_mode,

    // result stream
    output wire        res_valid,
    output wire [63:0] res_data,
    input  wire        res_ready,

    // register ring
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_valid,
    input  wire        ring_in_sop,
    input  wire [15:0] ring_in_data,
    output wire        ring_out_valid,
    output wire        ring_out_sop,
    output wire [15:0] ring_out_data,

    // test
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam GROUPS   = LANES / 4;
    localparam TAPS     = 37;
    localparam PATHS    = 16;
    localparam PATH_BITS = 59;

    // ========================================================================
    // Resets and clock gates
    // ========================================================================

    wire core_rst_n;
    wire ring_side_rst_n;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_side_rst_n)
    );

    wire corr_busy;
    wire cancel_busy;
    wire mer_busy;
    wire lanes_clk;
    wire corr_ctrl_clk;
    wire accum_clk;
    wire cancel_clk;
    wire mer_clk;

    clock_gate u_cg_lanes (
        .clk     (clk),
        .enable  (corr_busy),
        .scan_en (scan_en),
        .gclk    (lanes_clk)
    );

    // The pass sequencer and the accumulate unit stand still outside
    // correlation, from the edge after accum_done to corr_start.
    wire corr_ctrl_run = corr_busy | ~core_rst_n;

    clock_gate u_cg_corr_ctrl (
        .clk     (clk),
        .enable  (corr_ctrl_run),
        .scan_en (scan_en),
        .gclk    (corr_ctrl_clk)
    );

    clock_gate u_cg_accum (
        .clk     (clk),
        .enable  (corr_ctrl_run),
        .scan_en (scan_en),
        .gclk    (accum_clk)
    );

    clock_gate u_cg_cancel (
        .clk     (clk),
        .enable  (cancel_busy),
        .scan_en (scan_en),
        .gclk    (cancel_clk)
    );

    clock_gate u_cg_mer (
        .clk     (clk),
        .enable  (mer_busy),
        .scan_en (scan_en),
        .gclk    (mer_clk)
    );

    // Chains are stitched in the layout.
    assign scan_out = 8'd0;

    // ========================================================================
    // Register ring
    // ========================================================================

    wire        ring_req;
    wire        ring_write;
    wire [7:0]  ring_addr;
    wire [15:0] ring_wdata;
    wire        ring_ack;
    wire        ring_performed;
    wire [15:0] ring_rdata;
    wire        core_in_reset;

    wire        reg_req;
    wire        reg_write;
    wire [7:0]  reg_addr;
    wire [15:0] reg_wdata;
    wire        reg_performed;
    wire [15:0] reg_rdata;

    ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_side_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_sop    (ring_in_sop),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_sop   (ring_out_sop),
        .ring_out_data  (ring_out_data),
        .acc_req        (ring_req),
        .acc_write      (ring_write),
        .acc_addr       (ring_addr),
        .acc_wdata      (ring_wdata),
        .acc_ack        (ring_ack),
        .acc_performed  (ring_performed),
        .acc_rdata      (ring_rdata),
        .core_in_reset  (core_in_reset)
    );

    ring_bridge u_ring_bridge (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_side_rst_n),
        .ring_rst_n_pin  (ring_rst_n),
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .core_rst_n_pin  (rst_n),
        .test_mode       (test_mode),
        .acc_req         (ring_req),
        .acc_write       (ring_write),
        .acc_addr        (ring_addr),
        .acc_wdata       (ring_wdata),
        .acc_ack         (ring_ack),
        .acc_performed   (ring_performed),
        .acc_rdata       (ring_rdata),
        .core_in_reset   (core_in_reset),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_performed   (reg_performed),
        .reg_rdata       (reg_rdata)
    );

    // ========================================================================
    // Registers and frame control
    // ========================================================================

    wire                 cfg_enable;
    wire                 cfg_ref_ready;
    wire [3:0]           cfg_log2n;
    wire [4:0]           cfg_max_paths;
    wire [23:0]          cfg_threshold;
    wire [8:0]           cfg_pn_taps;
    wire [8:0]           cfg_pn_seed;
    wire [TAPS*12-1:0]   cfg_template;
    wire                 ref_wr_en;
    wire [9:0]           ref_wr_addr;
    wire [15:0]          ref_wr_data;

    wire                 frame_busy;
    wire [15:0]          skipped;
    wire [15:0]          period_index;
    wire [10:0]          best_lag;

    wire                 work_find_only;
    wire                 work_period_first;
    wire [3:0]           work_log2n;
    wire [4:0]           work_max_paths;
    wire [23:0]          work_threshold;
    wire [8:0]           work_pn_taps;
    wire [8:0]           work_pn_seed;

    wire                 mbist_start;
    wire                 mbist_running;
    wire                 mbist_done;
    wire [15:0]          mbist_fail;

    wire                 pn945_marker;
    wire                 frame_start;
    wire                 window_done;
    wire                 capture_arm;
    wire                 corr_start;
    wire                 accum_done;
    wire                 cancel_start;
    wire                 cancel_done;
    wire                 mer_start;
    wire                 mer_done;
    wire                 result_start;
    wire                 result_done;
    wire                 period_start;

    regs u_regs (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_performed  (reg_performed),
        .reg_rdata      (reg_rdata),
        .frame_busy     (frame_busy),
        .cancel_busy    (cancel_busy),
        .mer_busy       (mer_busy),
        .skipped        (skipped),
        .period_index   (period_index),
        .last_lag       (best_lag),
        .mbist_start    (mbist_start),
        .mbist_running  (mbist_running),
        .mbist_done     (mbist_done),
        .mbist_fail     (mbist_fail),
        .cfg_enable     (cfg_enable),
        .cfg_ref_ready  (cfg_ref_ready),
        .cfg_log2n      (cfg_log2n),
        .cfg_max_paths  (cfg_max_paths),
        .cfg_threshold  (cfg_threshold),
        .cfg_pn_taps    (cfg_pn_taps),
        .cfg_pn_seed    (cfg_pn_seed),
        .cfg_template   (cfg_template),
        .ref_wr_en      (ref_wr_en),
        .ref_wr_addr    (ref_wr_addr),
        .ref_wr_data    (ref_wr_data)
    );

    frame_ctrl u_frame_ctrl (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .cfg_enable        (cfg_enable),
        .cfg_log2n         (cfg_log2n),
        .cfg_max_paths     (cfg_max_paths),
        .cfg_threshold     (cfg_threshold),
        .cfg_pn_taps       (cfg_pn_taps),
        .cfg_pn_seed       (cfg_pn_seed),
        .pn945_marker      (pn945_marker),
        .frame_start       (frame_start),
        .window_done       (window_done),
        .accum_done        (accum_done),
        .cancel_done       (cancel_done),
        .mer_done          (mer_done),
        .result_done       (result_done),
        .capture_arm       (capture_arm),
        .corr_start        (corr_start),
        .cancel_start      (cancel_start),
        .mer_start         (mer_start),
        .result_start      (result_start),
        .period_start      (period_start),
        .frame_busy        (frame_busy),
        .corr_busy         (corr_busy),
        .cancel_busy       (cancel_busy),
        .mer_busy          (mer_busy),
        .work_find_only    (work_find_only),
        .work_period_first (work_period_first),
        .work_log2n        (work_log2n),
        .work_max_paths    (work_max_paths),
        .work_threshold    (work_threshold),
        .work_pn_taps      (work_pn_taps),
        .work_pn_seed      (work_pn_seed),
        .skipped           (skipped),
        .period_index      (period_index)
    );

    // ========================================================================
    // Memory self-test
    // ========================================================================

    wire        mbist_first;
    wire [2:0]  mbist_bank;
    wire [8:0]  mbist_addr;
    wire        mbist_req;
    wire        mbist_ref_req;
    wire        mbist_write;
    wire [7:0]  mbist_data;
    wire [2:0]  mbist_data_high;
    wire [5:0]  capture_fail;
    wire [7:0]  profile_fail;
    wire [1:0]  ref_fail;

    mbist u_mbist (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .start        (mbist_start),
        .running      (mbist_running),
        .done         (mbist_done),
        .fail         (mbist_fail),
        .first_pass   (mbist_first),
        .bank         (mbist_bank),
        .addr         (mbist_addr),
        .req          (mbist_req),
        .ref_req      (mbist_ref_req),
        .write        (mbist_write),
        .data         (mbist_data),
        .data_high    (mbist_data_high),
        .capture_fail (capture_fail),
        .profile_fail (profile_fail),
        .ref_fail     (ref_fail)
    );

    // ========================================================================
    // Capture
    // ========================================================================

    wire        cap_wr_en;
    wire [10:0] cap_wr_addr;
    wire [47:0] cap_wr_data;
    wire        corr_rd_en;
    wire [10:0] corr_rd_addr;
    wire        mer_cap_rd_en;
    wire [10:0] mer_cap_rd_addr;
    wire [47:0] cap_rd_data;
    wire        cap_rd_valid;

    capture u_capture (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .smp_valid    (smp_valid),
        .smp_i        (smp_i),
        .smp_q        (smp_q),
        .smp_hdr      (smp_hdr),
        .smp_hdr_mode (smp_hdr_mode),
        .arm          (capture_arm),
        .pn945_marker (pn945_marker),
        .frame_start  (frame_start),
        .window_done  (window_done),
        .wr_en        (cap_wr_en),
        .wr_addr      (cap_wr_addr),
        .wr_data      (cap_wr_data)
    );

    capture_mem u_capture_mem (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .wr_en          (cap_wr_en),
        .wr_addr        (cap_wr_addr),
        .wr_data        (cap_wr_data),
        .corr_rd_en     (corr_rd_en),
        .corr_rd_addr   (corr_rd_addr),
        .mer_rd_en      (mer_cap_rd_en),
        .mer_rd_addr    (mer_cap_rd_addr),
        .rd_data        (cap_rd_data),
        .rd_valid       (cap_rd_valid),
        .test_run       (mbist_running),
        .test_bank      (mbist_bank),
        .test_addr      (mbist_addr[7:0]),
        .test_req       (mbist_req),
        .test_write     (mbist_write),
        .test_data      (mbist_data),
        .test_data_high (mbist_data_high),
        .test_fail      (capture_fail)
    );

    // ========================================================================
    // Correlator
    // ========================================================================

    wire              lane_shift;
    wire [47:0]       lane_word;
    wire [GROUPS-1:0] lane_sign;
    wire [GROUPS-1:0] lane_clear;
    wire [GROUPS-1:0] lane_add;
    wire              lane_capture;
    wire [5:0]        shadow_sel;
    wire [20:0]       shadow_i;
    wire [20:0]       shadow_q;

    wire              corr_valid;
    wire              corr_ref;
    wire              corr_last;
    wire [10:0]       corr_lag;
    wire [20:0]       corr_i;
    wire [20:0]       corr_q;
    wire              corr_ready;

    corr_ctrl #(
        .LANES (LANES)
    ) u_corr_ctrl (
        .clk          (corr_ctrl_clk),
        .rst_n        (core_rst_n),
        .corr_start   (corr_start),
        .ref_lag      (best_lag),
        .pn_taps      (work_pn_taps),
        .pn_seed      (work_pn_seed),
        .rd_en        (corr_rd_en),
        .rd_addr      (corr_rd_addr),
        .rd_data      (cap_rd_data),
        .rd_valid     (cap_rd_valid),
        .lane_shift   (lane_shift),
        .lane_word    (lane_word),
        .lane_sign    (lane_sign),
        .lane_clear   (lane_clear),
        .lane_add     (lane_add),
        .lane_capture (lane_capture),
        .shadow_sel   (shadow_sel),
        .shadow_i     (shadow_i),
        .shadow_q     (shadow_q),
        .corr_valid   (corr_valid),
        .corr_ref     (corr_ref),
        .corr_last    (corr_last),
        .corr_lag     (corr_lag),
        .corr_i       (corr_i),
        .corr_q       (corr_q),
        .corr_ready   (corr_ready)
    );

    corr_array #(
        .LANES (LANES)
    ) u_corr_array (
        .clk          (lanes_clk),
        .lane_shift   (lane_shift),
        .lane_word    (lane_word),
        .lane_sign    (lane_sign),
        .lane_clear   (lane_clear),
        .lane_add     (lane_add),
        .lane_capture (lane_capture),
        .shadow_sel   (shadow_sel),
        .shadow_i     (shadow_i),
        .shadow_q     (shadow_q)
    );

    // ========================================================================
    // Accumulation and profile banks
    // ========================================================================

    wire [7:0]     acc_pm_req;
    wire [7:0]     acc_pm_write;
    wire [8*8-1:0] acc_pm_addr;
    wire [8*48-1:0] acc_pm_wdata;
    wire [7:0]     can_pm_req;
    wire [7:0]     can_pm_write;
    wire [8*8-1:0] can_pm_addr;
    wire [8*48-1:0] can_pm_wdata;
    wire [8*48-1:0] pm_rdata;
    wire [7:0]     pm_rvalid;
    wire           sat_event;

    accum u_accum (
        .clk           (accum_clk),
        .rst_n         (core_rst_n),
        .corr_start    (corr_start),
        .find_only     (work_find_only),
        .period_first  (work_period_first),
        .log2n         (work_log2n),
        .corr_valid    (corr_valid),
        .corr_ref      (corr_ref),
        .corr_last     (corr_last),
        .corr_lag      (corr_lag),
        .corr_i        (corr_i),
        .corr_q        (corr_q),
        .corr_ready    (corr_ready),
        .pm_req        (acc_pm_req),
        .pm_write      (acc_pm_write),
        .pm_addr       (acc_pm_addr),
        .pm_wdata      (acc_pm_wdata),
        .pm_rdata      (pm_rdata),
        .pm_rvalid     (pm_rvalid),
        .best_lag      (best_lag),
        .accum_done    (accum_done),
        .sat_event     (sat_event)
    );

    profile_mem u_profile_mem (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .select_b     (cancel_busy),
        .a_req        (acc_pm_req),
        .a_write      (acc_pm_write),
        .a_addr       (acc_pm_addr),
        .a_wdata      (acc_pm_wdata),
        .b_req        (can_pm_req),
        .b_write      (can_pm_write),
        .b_addr       (can_pm_addr),
        .b_wdata      (can_pm_wdata),
        .rdata        (pm_rdata),
        .rvalid       (pm_rvalid),
        .test_en      (mbist_first),
        .test_req     (mbist_req),
        .test_write   (mbist_write),
        .test_addr    (mbist_addr[7:0]),
        .test_data    (mbist_data),
        .test_fail    (profile_fail)
    );

    // ========================================================================
    // Cancellation
    // ========================================================================

    wire [4:0]                path_count;
    wire [PATHS*PATH_BITS-1:0] path_list;
    wire [23:0]               first_mag;

    cancel u_cancel (
        .clk          (cancel_clk),
        .rst_n        (core_rst_n),
        .cancel_start (cancel_start),
        .max_paths    (work_max_paths),
        .threshold    (work_threshold),
        .template     (cfg_template),
        .pm_req       (can_pm_req),
        .pm_write     (can_pm_write),
        .pm_addr      (can_pm_addr),
        .pm_wdata     (can_pm_wdata),
        .pm_rdata     (pm_rdata),
        .pm_rvalid    (pm_rvalid),
        .cancel_done  (cancel_done),
        .path_count   (path_count),
        .path_list    (path_list),
        .first_mag    (first_mag)
    );

    // ========================================================================
    // MER and reference
    // ========================================================================

    wire        ref_rd_en;
    wire [8:0]  ref_rd_addr_even;
    wire [8:0]  ref_rd_addr_odd;
    wire [15:0] ref_rd_even;
    wire [15:0] ref_rd_odd;
    wire        ref_rd_valid;
    wire [33:0] mer_pxx;
    wire [41:0] mer_pss;
    wire [38:0] mer_cre;
    wire [38:0] mer_cim;

    ref_mem u_ref_mem (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .wr_en          (ref_wr_en),
        .wr_addr        (ref_wr_addr),
        .wr_data        (ref_wr_data),
        .rd_en          (ref_rd_en),
        .rd_addr_even   (ref_rd_addr_even),
        .rd_addr_odd    (ref_rd_addr_odd),
        .rd_even        (ref_rd_even),
        .rd_odd         (ref_rd_odd),
        .rd_valid       (ref_rd_valid),
        .test_en        (mbist_first),
        .test_addr      (mbist_addr),
        .test_req       (mbist_ref_req),
        .test_write     (mbist_write),
        .test_data      (mbist_data),
        .test_data_high (mbist_data_high[0]),
        .test_fail      (ref_fail)
    );

    mer u_mer (
        .clk          (mer_clk),
        .rst_n        (core_rst_n),
        .mer_start    (mer_start),
        .path_count   (path_count),
        .path_list    (path_list),
        .cap_rd_en    (mer_cap_rd_en),
        .cap_rd_addr  (mer_cap_rd_addr),
        .cap_rd_data  (cap_rd_data),
        .cap_rd_valid (cap_rd_valid),
        .ref_rd_en    (ref_rd_en),
        .ref_rd_addr_even (ref_rd_addr_even),
        .ref_rd_addr_odd  (ref_rd_addr_odd),
        .ref_rd_even  (ref_rd_even),
        .ref_rd_odd   (ref_rd_odd),
        .ref_rd_valid (ref_rd_valid),
        .mer_done     (mer_done),
        .pxx          (mer_pxx),
        .pss          (mer_pss),
        .cre          (mer_cre),
        .cim          (mer_cim)
    );

    // ========================================================================
    // Result stream
    // ========================================================================

    result_out u_result_out (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .result_start (result_start),
        .period_index (period_index),
        .path_count   (path_count),
        .ref_ready    (cfg_ref_ready),
        .log2n        (work_log2n),
        .first_mag    (first_mag),
        .path_list    (path_list),
        .pxx          (mer_pxx),
        .pss          (mer_pss),
        .cre          (mer_cre),
        .cim          (mer_cim),
        .res_valid    (res_valid),
        .res_data     (res_data),
        .res_ready    (res_ready),
        .result_done  (result_done)
    );

    // ========================================================================
    // Gating plan
    // ========================================================================

    // The accumulate clock passes every edge in reset and otherwise only the
    // edges from the one that ends the corr_start cycle to the one that ends
    // the accum_done cycle. So the first edge after the release and the first
    // edge after accum_done must each end a corr_start cycle. The reset is
    // taken as sampled, because the release edge itself is gated in reset
    // and the released level can reach this clock in the same time step.
    // Both checks are off while scan_en opens the gate on every edge.
    assert property (@(posedge accum_clk) disable iff (scan_en) core_rst_n && !$past(core_rst_n) |-> corr_start)
        else $error("accumulate clock ran after the core reset before corr_start");
    assert property (@(posedge accum_clk) disable iff (scan_en) core_rst_n && $past(core_rst_n) && $past(accum_done) |-> corr_start)
        else $error("accumulate clock ran after accum_done before corr_start");

endmodule
