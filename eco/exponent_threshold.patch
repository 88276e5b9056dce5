Release 4.2: the covariance exponent takes the smallest E at which the occasion's energy sum D(b)
stays below (2^15 - 37) * 2^E, one bit finer than release 4.1's bit length of D(b) less 14 in
nearly every occasion. Every entry then stays below 2^15 - 1 with its 36 LSB of rounding, so the
store still cannot saturate within an occasion, and the diagonal of strong interference keeps
twice the resolution. make low-power-source applies this patch after eco/covariance_exponent.patch.
Ports, registers and every cycle figure stay as in release 4.1; the ID register reads 0x1CE0_0104.

--- a/model/ice_model.sv
+++ b/model/ice_model.sv
@@ -15,6 +15,7 @@
   localparam int BEATS_PER_RE = 8;
   localparam int BEATS_PER_SYMBOL = SUBCARRIERS * BEATS_PER_RE;
   localparam int ENERGY_TOP = (1 << 30) - 1;
+  localparam int ENERGY_STEP = (1 << 15) - 37;
 
   // Settings registers as the host wrote them
   typedef struct {
@@ -339,8 +340,9 @@
         if (symbols == 0) energy_sum[b] = r.energy[b];
         else energy_sum[b] = energy_sum[b] + r.energy[b];
         if (energy_sum[b] > ENERGY_TOP) energy_sum[b] = ENERGY_TOP;
-        own = bit_length(energy_sum[b]) - 14;
-        if (own < 0) own = 0;
+        // Take the smallest exponent that keeps the sum below (2^15 - 37) * 2^E
+        own = 0;
+        while (own < 16 && energy_sum[b] >= (ENERGY_STEP << own)) own++;
         rescale[b] = (symbols == 0) ? 0 : own - exponent[b];
         exponent[b] = own;
       end
--- a/rtl/ice_ctrl.sv
+++ b/rtl/ice_ctrl.sv
@@ -137,20 +137,30 @@
     end
   end
 
+  // Take the smallest exponent e that keeps the sum below (2^15 - 37) * 2^e. An entry then stays
+  // below 2^15 - 1 with its 36 LSB of rounding, so the store cannot saturate within an occasion.
+  localparam logic [29:0] ENERGY_STEP = 30'd32731;
+
   for (genvar b = 0; b < SUBBANDS; b++) begin : g_exponent
-    logic [4:0] sum_length;
+    logic [15:0] reached;
+    logic [4:0]  steps;
+
+    // Compare the sum with every threshold
+    for (genvar e = 0; e < 16; e++) begin : g_threshold
+      assign reached[e] = energy_sum_q[b] >= (ENERGY_STEP << e);
+    end
 
-    // Size the exponent 14 bits below the sum's bit length
+    // Count the thresholds reached
     always_comb begin
-      sum_length = 5'd0;
-      for (int i = 0; i < 30; i++) begin
-        if (energy_sum_q[b][i]) begin
-          sum_length = 5'(i + 1);
+      steps = 5'd0;
+      for (int e = 0; e < 16; e++) begin
+        if (reached[e]) begin
+          steps = 5'(e + 1);
         end
       end
     end
 
-    assign sum_exp[b] = (sum_length > 5'd14) ? sum_length - 5'd14 : 5'd0;
+    assign sum_exp[b] = steps;
   end
 
   // Sequence the pass and the factor
--- a/rtl/ice_pkg.sv
+++ b/rtl/ice_pkg.sv
@@ -53,6 +53,6 @@
   localparam logic [7:0] REG_EST_INACTIVE = 8'h18;
   localparam logic [7:0] REG_PASS_CYCLES = 8'h19;
 
-  localparam logic [31:0] ID_VALUE = 32'h1CE0_0103;
+  localparam logic [31:0] ID_VALUE = 32'h1CE0_0104;
 
 endpackage
--- a/tb/ice_tb_pkg.sv
+++ b/tb/ice_tb_pkg.sv
@@ -31,7 +31,7 @@
   localparam bit [7:0] REG_EST_INACTIVE = 8'h18;
   localparam bit [7:0] REG_PASS_CYCLES = 8'h19;
 
-  localparam bit [31:0] ID_VALUE = 32'h1CE0_0103;
+  localparam bit [31:0] ID_VALUE = 32'h1CE0_0104;
 
   // Event counters stop here
   localparam int COUNTER_TOP = 65535;
--- a/tests/regs_tb.sv
+++ b/tests/regs_tb.sv
@@ -16,7 +16,7 @@
   localparam logic [7:0] REG_EXPONENT = 8'h12;
   localparam logic [7:0] REG_SYM_DROP = 8'h13;
   localparam logic [7:0] REG_PASS_CYCLES = 8'h19;
-  localparam logic [31:0] ID_VALUE = 32'h1CE0_0103;
+  localparam logic [31:0] ID_VALUE = 32'h1CE0_0104;
   localparam logic [31:0] STATUS_VALUE = 32'h0000_00A3;
   localparam logic [31:0] EXPONENT_VALUE = 32'h1105_0C1F;
   localparam logic [15:0] PASS_VALUE = 16'd9248;
--- a/tests/xcheck_tb.sv
+++ b/tests/xcheck_tb.sv
@@ -10,7 +10,7 @@
   localparam int WAIT_LIMIT = 200;
   localparam logic [7:0] REG_ID = 8'h00;
   localparam logic [7:0] REG_SCALE = 8'h0A;
-  localparam logic [31:0] ID_VALUE = 32'h1CE0_0103;
+  localparam logic [31:0] ID_VALUE = 32'h1CE0_0104;
 
   logic        clk = 1'b0;
   logic        cfg_clk = 1'b0;
