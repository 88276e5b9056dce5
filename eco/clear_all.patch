Release 1.2: a write to CTRL with bit 1 set clears all six event counters in one cycle, and the ID
register reads 0x1CE0_0102. make metal-source applies this patch to a copy that already has release
1.1's patch.

diff --git a/rtl/ice_pkg.sv b/rtl/ice_pkg.sv
--- a/rtl/ice_pkg.sv
+++ b/rtl/ice_pkg.sv
@@ -53,6 +53,6 @@
   localparam logic [7:0] REG_EST_INACTIVE = 8'h18;
   localparam logic [7:0] REG_PASS_CYCLES = 8'h19;
 
-  localparam logic [31:0] ID_VALUE = 32'h1CE0_0101;
+  localparam logic [31:0] ID_VALUE = 32'h1CE0_0102;
 
 endpackage
diff --git a/rtl/ice_regs.sv b/rtl/ice_regs.sv
--- a/rtl/ice_regs.sv
+++ b/rtl/ice_regs.sv
@@ -60,6 +60,7 @@
                                                           REG_FRAME_ERR, REG_SYM_DROP};
 
   logic                         write;
+  logic                         clear_all;
   logic [3:0]                   flag_clear;
   logic [3:0]                   flags_q;
   logic [COUNTERS-1:0]          count_event;
@@ -144,10 +145,12 @@
   // Count events, stopping at the top
   assign count_event = {ev_est_inactive, ev_est_drop, ev_overrun, ev_occ_abort, ev_frame_err, ev_sym_drop};
 
-  // Clear a counter by writing to it. An event in the cycle of the clear counts as the first of
-  // the new interval, so that no event is lost.
+  // Clear a counter by writing to it, or all six at once by writing CTRL with bit 1 set. An event
+  // in the cycle of the clear counts as the first of the new interval, so that no event is lost.
+  assign clear_all = write && acc_addr == REG_CTRL && acc_wdata[1];
+
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
-    assign count_clear[i] = write && acc_addr == COUNTER_ADDRESS[i];
+    assign count_clear[i] = (write && acc_addr == COUNTER_ADDRESS[i]) || clear_all;
 
     always_ff @(posedge clk) begin
       if (!rst_n) begin
