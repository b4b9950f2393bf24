--- a/rtl/cancel.v
+++ b/rtl/cancel.v
@@ -61,13 +61,19 @@
     assign record      = subtracting & (count == 11'd5);
     assign count_full  = path_count >= max_paths;
 
-    // Candidate and stop term keep their names for revision B. The stop term
+    // Candidate and stop term keep their names for revision B. The stop
     // acts in the first cycle of the subtraction, before any request.
     reg  [23:0] cand_mag;
     reg  [10:0] cand_lag;
     wire        stop_term;
+    wire        stop_ratio;
+    wire        stop;
 
-    assign stop_term = cand_mag < threshold;
+    // Revision B also stops below 1/128 of the first path. Before the first
+    // path first_mag is 0, so the ratio test cannot stop the search.
+    assign stop_term  = cand_mag < threshold;
+    assign stop_ratio = cand_mag[23:12] < (first_mag[23:12] >> 7);
+    assign stop       = stop_term | stop_ratio;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -104,7 +110,7 @@
                 end
                 SUBTRACT: begin
                     count <= count + 11'd1;
-                    if (decide & stop_term) begin
+                    if (decide & stop) begin
                         state       <= IDLE;
                         cancel_done <= 1'b1;
                     end else if (count == SUBTRACT_END) begin
@@ -370,7 +376,7 @@
                                                     read_plus_lag[10:0];
             assign op_valid[4 * parity + 2]       = (pair_read & (count[0] == PARITY)) |
                                                     search_read |
-                                                    (decide & ~stop_term & even_group) |
+                                                    (decide & ~stop & even_group) |
                                                     (read_active & read_plus_ok & ~read_plus_lag[11]);
             assign op_write[4 * parity + 2]       = 1'b0;
             assign op_held[4 * parity + 2]        = 1'b0;
--- a/rtl/regs.v
+++ b/rtl/regs.v
@@ -23,6 +23,8 @@
     input  wire [15:0]  skipped,
     input  wire [15:0]  period_index,
     input  wire [10:0]  last_lag,
+    input  wire         sat_event,
+    input  wire         period_start,
 
     // memory self-test
     output wire         mbist_start,
@@ -329,16 +331,21 @@
         endcase
     end
 
-    // STATUS bit 2 is built from kit cells so that its net survives
-    // synthesis. A metal-only change later drives status_spare from a spare
-    // flip-flop in place of the tie.
-    wire status_spare;
+    // STATUS bit 2 is the saturation flag of revision B. It is set by
+    // sat_event and cleared at the period start, which wins if both come in
+    // one cycle. The gate stays a kit cell, as in revision A.
+    reg  status_spare;
     wire status_select = (reg_addr == ADDR_STATUS);
     wire status_bit;
 
-    sg13g2_tielo u_status_spare_tie (
-        .L_LO (status_spare)
-    );
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            status_spare <= 1'b0;
+        else if (period_start)
+            status_spare <= 1'b0;
+        else if (sat_event)
+            status_spare <= 1'b1;
+    end
 
     sg13g2_and2_1 u_status_spare_gate (
         .A (status_spare),
--- a/rtl/sfn_echo.v
+++ b/rtl/sfn_echo.v
@@ -226,6 +226,7 @@
     wire                 result_start;
     wire                 result_done;
     wire                 period_start;
+    wire                 sat_event;
 
     regs u_regs (
         .clk            (clk),
@@ -243,6 +244,8 @@
         .skipped        (skipped),
         .period_index   (period_index),
         .last_lag       (best_lag),
+        .sat_event      (sat_event),
+        .period_start   (period_start),
         .mbist_start    (mbist_start),
         .mbist_running  (mbist_running),
         .mbist_done     (mbist_done),
@@ -471,7 +474,6 @@
     wire [8*48-1:0] can_pm_wdata;
     wire [8*48-1:0] pm_rdata;
     wire [7:0]     pm_rvalid;
-    wire           sat_event;
 
     accum u_accum (
         .clk           (accum_clk),
