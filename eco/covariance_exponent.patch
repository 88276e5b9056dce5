Release 4.1: the covariance exponent is sized from the largest energy that a port's vectors can
bring to a diagonal entry of the occasion, so that the store keeps the noise floor of strong
interference and the factor stays positive definite. make low-power-source applies this patch to
a copy of release 4.0's sources. Ports, registers and every cycle figure stay as in release 4.0;
the ID register reads 0x1CE0_0103.

The despreader sums |r|^2 of each port over each subband's vectors and keeps the largest sum
(three stages after the residual word, behind clock gates of their own). The sequencer adds it
into the occasion's sum a cycle after it accepts the symbol, held at 2^30 - 1, and the exponent is
the sum's bit length less 14. Every entry then stays below 2^14 + 36, so the store cannot saturate.
The reference model follows, and the bench's leak scene divides the weak port by 64 instead of 22,
so that its diagonal still rounds to zero at the finer exponent and the factor still saturates.

diff --git a/model/ice_model.sv b/model/ice_model.sv
index 8b69b8e..ecc3bb1 100644
--- a/model/ice_model.sv
+++ b/model/ice_model.sv
@@ -14,6 +14,7 @@ package ice_model;
   localparam int ENTRIES = 136;
   localparam int BEATS_PER_RE = 8;
   localparam int BEATS_PER_SYMBOL = SUBCARRIERS * BEATS_PER_RE;
+  localparam int ENERGY_TOP = (1 << 30) - 1;
 
   // Settings registers as the host wrote them
   typedef struct {
@@ -251,6 +252,7 @@ package ice_model;
     int im[GROUPS][PORTS];
     int peak[SUBBANDS];
     int bits[SUBBANDS];
+    int energy[SUBBANDS];
     bit saturated;
   endclass
 
@@ -293,6 +295,18 @@ package ice_model;
       end
     end
     for (int b = 0; b < SUBBANDS; b++) r.bits[b] = bit_length(r.peak[b]);
+
+    // Largest sum of |r|^2 over a port's vectors in each subband
+    for (int b = 0; b < SUBBANDS; b++) begin
+      r.energy[b] = 0;
+      for (int p = 0; p < PORTS; p++) begin
+        int sum = 0;
+        for (int g = b * GROUPS_PER_SUBBAND; g < (b + 1) * GROUPS_PER_SUBBAND; g++) begin
+          sum += r.re[g][p] * r.re[g][p] + r.im[g][p] * r.im[g][p];
+        end
+        if (sum > r.energy[b]) r.energy[b] = sum;
+      end
+    end
     return r;
   endfunction
 
@@ -301,6 +315,7 @@ package ice_model;
     int re[SUBBANDS][ENTRIES];
     int im[SUBBANDS][ENTRIES];
     int exponent[SUBBANDS];
+    int energy_sum[SUBBANDS];
     int symbols;
     bit saturated;
 
@@ -309,6 +324,7 @@ package ice_model;
       saturated = 0;
       for (int b = 0; b < SUBBANDS; b++) begin
         exponent[b] = 0;
+        energy_sum[b] = 0;
         for (int e = 0; e < ENTRIES; e++) begin
           re[b][e] = 0;
           im[b][e] = 0;
@@ -319,16 +335,14 @@ package ice_model;
     function void add_symbol(ice_residuals r);
       int rescale[SUBBANDS];
       for (int b = 0; b < SUBBANDS; b++) begin
-        int own = 2 * r.bits[b] - 7;
+        int own;
+        if (symbols == 0) energy_sum[b] = r.energy[b];
+        else energy_sum[b] = energy_sum[b] + r.energy[b];
+        if (energy_sum[b] > ENERGY_TOP) energy_sum[b] = ENERGY_TOP;
+        own = bit_length(energy_sum[b]) - 14;
         if (own < 0) own = 0;
-        if (symbols == 0) begin
-          exponent[b] = own;
-          rescale[b] = 0;
-        end else begin
-          int raised = own > exponent[b] ? own : exponent[b];
-          rescale[b] = raised - exponent[b];
-          exponent[b] = raised;
-        end
+        rescale[b] = (symbols == 0) ? 0 : own - exponent[b];
+        exponent[b] = own;
       end
       for (int g = 0; g < GROUPS; g++) begin
         int b = g / GROUPS_PER_SUBBAND;
diff --git a/rtl/ice_ctrl.sv b/rtl/ice_ctrl.sv
index a3bf97c..784ac3a 100644
--- a/rtl/ice_ctrl.sv
+++ b/rtl/ice_ctrl.sv
@@ -5,6 +5,7 @@ module ice_ctrl
 (
   input  logic                     clk,
   input  logic                     rst_n,
+  input  logic                     test_en,
 
   // occasion settings copy
   input  logic [SUBBANDS-1:0]      occ_active,
@@ -15,7 +16,7 @@ module ice_ctrl
   input  logic                     sym_done_bank,
   input  logic                     sym_done_first,
   input  logic                     sym_done_final,
-  input  logic [SUBBANDS-1:0][3:0] sym_done_bits,
+  input  logic [SUBBANDS-1:0][27:0] sym_done_energy,
 
   // covariance pass
   output logic                     pass_start,
@@ -64,8 +65,6 @@ module ice_ctrl
   logic                       request_bank_q;
   logic                       request_first_q;
   logic                       request_final_q;
-  logic [SUBBANDS-1:0][4:0]   request_exp_q;
-  logic [SUBBANDS-1:0][4:0]   request_rescale_q;
   logic [SUBBANDS-1:0]        request_active_q;
   logic [2:0]                 request_wht_shift_q;
 
@@ -82,16 +81,11 @@ module ice_ctrl
   logic                       accept;
   logic                       drain_ready;
   logic                       validate;
-  logic [SUBBANDS-1:0][4:0]   symbol_exp;
-  logic [SUBBANDS-1:0][4:0]   raised_exp;
-  logic [SUBBANDS-1:0][4:0]   rise;
-
-  // Derive the symbol's exponent and the rise over the occasion's exponent
-  for (genvar b = 0; b < SUBBANDS; b++) begin : g_exponent
-    assign symbol_exp[b] = (sym_done_bits[b] >= 4'd4) ? {sym_done_bits[b], 1'b0} - 5'd7 : 5'd0;
-    assign raised_exp[b] = (sym_done_first || symbol_exp[b] > request_exp_q[b]) ? symbol_exp[b] : request_exp_q[b];
-    assign rise[b] = sym_done_first ? 5'd0 : raised_exp[b] - request_exp_q[b];
-  end
+  logic                       energy_load_q;
+  logic                       energy_clk;
+  logic [SUBBANDS-1:0][30:0]  energy_next;
+  logic [SUBBANDS-1:0][29:0]  energy_sum_q;
+  logic [SUBBANDS-1:0][4:0]   sum_exp;
 
   // Drop a symbol whose bank is still to be read, or that finds a request waiting
   assign pass_running = (state_q == PASS_START) || (state_q == PASS_RUN);
@@ -105,19 +99,60 @@ module ice_ctrl
   // Keep the factor only if no symbol has come to overwrite it
   assign validate = (state_q == FACTOR_RUN) && factor_done && !request_valid_q && !accept;
 
-  // Queue the pass request; the request exponent is also the occasion's exponent
+  // Queue the pass request
   always_ff @(posedge clk) begin
     if (accept) begin
       request_bank_q <= sym_done_bank;
       request_first_q <= sym_done_first;
       request_final_q <= sym_done_final;
-      request_exp_q <= raised_exp;
-      request_rescale_q <= rise;
       request_active_q <= occ_active;
       request_wht_shift_q <= occ_wht_shift;
     end
   end
 
+  // Add the symbol's energy into the occasion's sum a cycle after the accept, when the
+  // despreader's last subband has left its pipeline. The sum holds at its top.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      energy_load_q <= 1'b0;
+    end else begin
+      energy_load_q <= accept;
+    end
+  end
+
+  ice_clock_gate u_energy_gate (
+    .clk       (clk),
+    .enable    (energy_load_q || !rst_n),
+    .test_en   (test_en),
+    .gated_clk (energy_clk)
+  );
+
+  for (genvar b = 0; b < SUBBANDS; b++) begin : g_energy
+    assign energy_next[b] = (request_first_q ? 31'd0 : 31'(energy_sum_q[b])) + 31'(sym_done_energy[b]);
+  end
+
+  always_ff @(posedge energy_clk) begin
+    for (int b = 0; b < SUBBANDS; b++) begin
+      energy_sum_q[b] <= energy_next[b][30] ? {30{1'b1}} : energy_next[b][29:0];
+    end
+  end
+
+  for (genvar b = 0; b < SUBBANDS; b++) begin : g_exponent
+    logic [4:0] sum_length;
+
+    // Size the exponent 14 bits below the sum's bit length
+    always_comb begin
+      sum_length = 5'd0;
+      for (int i = 0; i < 30; i++) begin
+        if (energy_sum_q[b][i]) begin
+          sum_length = 5'(i + 1);
+        end
+      end
+    end
+
+    assign sum_exp[b] = (sum_length > 5'd14) ? sum_length - 5'd14 : 5'd0;
+  end
+
   // Sequence the pass and the factor
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -183,8 +218,10 @@ module ice_ctrl
       pass_bank <= request_bank_q;
       pass_first <= request_first_q;
       pass_final_q <= request_final_q;
-      pass_exp <= request_exp_q;
-      pass_rescale <= request_rescale_q;
+      pass_exp <= sum_exp;
+      for (int b = 0; b < SUBBANDS; b++) begin
+        pass_rescale[b] <= request_first_q ? 5'd0 : sum_exp[b] - pass_exp[b];
+      end
       pass_active_q <= request_active_q;
       pass_wht_shift_q <= request_wht_shift_q;
     end
diff --git a/rtl/ice_despread.sv b/rtl/ice_despread.sv
index fff97f7..6b7aad4 100644
--- a/rtl/ice_despread.sv
+++ b/rtl/ice_despread.sv
@@ -37,7 +37,7 @@ module ice_despread
   output logic                 sym_done_bank,
   output logic                 sym_done_first,
   output logic                 sym_done_final,
-  output logic [3:0][3:0]      sym_done_bits,
+  output logic [3:0][27:0]     sym_done_energy,
 
   output logic                 ev_sat_res
 );
@@ -64,17 +64,6 @@ module ice_despread
     return {remainder, re[3:0]};
   endfunction
 
-  function automatic logic [3:0] bit_length(input logic [11:0] value);
-    logic [3:0] length;
-    length = 4'd0;
-    for (int i = 0; i < RES_BITS; i++) begin
-      if (value[i]) begin
-        length = 4'(i + 1);
-      end
-    end
-    return length;
-  endfunction
-
   // Place the beat on the comb and in its group
   logic [1:0] comb_offset;
   logic [5:0] position;
@@ -117,6 +106,9 @@ module ice_despread
   logic round_valid;
   logic [2:0] round_pair;
   logic stored_valid;
+  logic energy_valid;
+  logic energy_close;
+  logic peak_valid;
 
   // An abort while a finished symbol drains leaves the pipeline to that symbol
   assign kill = sym_abort && !good;
@@ -129,6 +121,8 @@ module ice_despread
       total_valid <= 1'b0;
       round_valid <= 1'b0;
       stored_valid <= 1'b0;
+      energy_valid <= 1'b0;
+      peak_valid <= 1'b0;
       res_wr_valid <= 1'b0;
     end else begin
       in_valid <= despread_beat;
@@ -137,6 +131,8 @@ module ice_despread
       total_valid <= sum_valid && sum_close && !kill;
       round_valid <= total_valid && !kill;
       stored_valid <= round_valid && !kill;
+      energy_valid <= stored_valid;
+      peak_valid <= energy_valid && energy_close;
       res_wr_valid <= round_valid && round_pair == LAST_PAIR && !kill;
     end
   end
@@ -400,29 +396,127 @@ module ice_despread
     end
   end
 
-  // Track the subband peak as the union of magnitudes, which has the same bit length
-  logic [3:0][11:0] stored_values;
-  logic [11:0]      magnitudes;
-  logic [11:0]      peak;
-  logic [11:0]      peak_next;
+  // Square each port of the stored pair
+  logic [3:0][11:0]  stored_values;
+  logic              square_clk;
+  logic [1:0][23:0]  energy;
+  logic [2:0]        energy_pair;
+  logic              energy_open;
+  logic [1:0]        energy_subband;
 
   assign stored_values = res_wr_data[VEC_BITS-1 -: PAIR_BITS];
 
-  always_comb begin
-    magnitudes = 12'd0;
-    for (int v = 0; v < 4; v++) begin
-      magnitudes = magnitudes | (stored_values[v][11] ? -stored_values[v] : stored_values[v]);
+  ice_clock_gate u_square_gate (
+    .clk       (clk),
+    .enable    (stored_valid || !rst_n),
+    .test_en   (test_en),
+    .gated_clk (square_clk)
+  );
+
+  for (genvar j = 0; j < 2; j++) begin : g_square
+    logic signed [11:0] part_re;
+    logic signed [11:0] part_im;
+    logic signed [23:0] square_re;
+    logic signed [23:0] square_im;
+
+    assign part_re = stored_values[2*j];
+    assign part_im = stored_values[2*j+1];
+    assign square_re = 24'(part_re) * 24'(part_re);
+    assign square_im = 24'(part_im) * 24'(part_im);
+
+    always_ff @(posedge square_clk) begin
+      energy[j] <= 24'(square_re) + 24'(square_im);
     end
   end
 
-  assign peak_next = (subband_group == 5'd0 && stored_pair == 3'd0) ? magnitudes : peak | magnitudes;
+  always_ff @(posedge square_clk) begin
+    energy_pair <= stored_pair;
+    energy_open <= subband_group == 5'd0;
+    energy_close <= subband_group == LAST_SUBBAND_GROUP;
+    energy_subband <= subband;
+  end
 
-  always_ff @(posedge gated_clk) begin
-    if (stored_valid) begin
-      peak <= peak_next;
-      if (stored_pair == LAST_PAIR && subband_group == LAST_SUBBAND_GROUP) begin
-        sym_done_bits[subband] <= bit_length(peak_next);
-      end
+  // Add each port's energy over the subband's groups, one clock per pair
+  logic [PAIRS-1:0]            port_clk;
+  // Each pair has a clock of its own
+  /* verilator lint_off MULTIDRIVEN */
+  logic [PAIRS-1:0][1:0][27:0] port_sum;
+  /* verilator lint_on MULTIDRIVEN */
+  logic [1:0][27:0]            port_total;
+  logic                        close_clk;
+  logic [1:0][27:0]            close_total;
+  logic [2:0]                  close_pair;
+  logic [1:0]                  close_subband;
+
+  for (genvar p = 0; p < PAIRS; p++) begin : g_port_sum
+    ice_clock_gate u_clock_gate (
+      .clk       (clk),
+      .enable    ((energy_valid && energy_pair == 3'(p)) || !rst_n),
+      .test_en   (test_en),
+      .gated_clk (port_clk[p])
+    );
+
+    always_ff @(posedge port_clk[p]) begin
+      port_sum[p] <= port_total;
+    end
+  end
+
+  for (genvar j = 0; j < 2; j++) begin : g_port_total
+    assign port_total[j] = (energy_open ? 28'd0 : port_sum[energy_pair][j]) + 28'(energy[j]);
+  end
+
+  ice_clock_gate u_close_gate (
+    .clk       (clk),
+    .enable    ((energy_valid && energy_close) || !rst_n),
+    .test_en   (test_en),
+    .gated_clk (close_clk)
+  );
+
+  always_ff @(posedge close_clk) begin
+    close_total <= port_total;
+    close_pair <= energy_pair;
+    close_subband <= energy_subband;
+  end
+
+  // Keep the largest port sum of each subband
+  logic              peak_clk;
+  logic [27:0]       pair_peak;
+  logic [27:0]       subband_peak;
+  logic [27:0]       subband_peak_next;
+
+  assign pair_peak = (close_total[1] > close_total[0]) ? close_total[1] : close_total[0];
+  assign subband_peak_next = (close_pair == 3'd0 || pair_peak > subband_peak) ? pair_peak : subband_peak;
+
+  ice_clock_gate u_peak_gate (
+    .clk       (clk),
+    .enable    (peak_valid || !rst_n),
+    .test_en   (test_en),
+    .gated_clk (peak_clk)
+  );
+
+  always_ff @(posedge peak_clk) begin
+    subband_peak <= subband_peak_next;
+  end
+
+  // Each subband has a clock of its own
+  /* verilator lint_off MULTIDRIVEN */
+  logic [3:0][27:0]  subband_energy;
+  /* verilator lint_on MULTIDRIVEN */
+
+  assign sym_done_energy = subband_energy;
+
+  for (genvar b = 0; b < 4; b++) begin : g_energy_out
+    logic out_clk;
+
+    ice_clock_gate u_clock_gate (
+      .clk       (clk),
+      .enable    ((peak_valid && close_pair == LAST_PAIR && close_subband == 2'(b)) || !rst_n),
+      .test_en   (test_en),
+      .gated_clk (out_clk)
+    );
+
+    always_ff @(posedge out_clk) begin
+      subband_energy[b] <= subband_peak_next;
     end
   end
 
diff --git a/rtl/ice_pkg.sv b/rtl/ice_pkg.sv
index 96e4499..e53a1be 100644
--- a/rtl/ice_pkg.sv
+++ b/rtl/ice_pkg.sv
@@ -53,6 +53,6 @@ package ice_pkg;
   localparam logic [7:0] REG_EST_INACTIVE = 8'h18;
   localparam logic [7:0] REG_PASS_CYCLES = 8'h19;
 
-  localparam logic [31:0] ID_VALUE = 32'h1CE0_0102;
+  localparam logic [31:0] ID_VALUE = 32'h1CE0_0103;
 
 endpackage
diff --git a/rtl/silkworm_ice.sv b/rtl/silkworm_ice.sv
index d39d2c0..120ac33 100644
--- a/rtl/silkworm_ice.sv
+++ b/rtl/silkworm_ice.sv
@@ -120,7 +120,7 @@ module silkworm_ice
   logic                     sym_done_bank;
   logic                     sym_done_first;
   logic                     sym_done_final;
-  logic [3:0][3:0]          sym_done_bits;
+  logic [3:0][27:0]         sym_done_energy;
 
   // residual reads
   logic                     vec_req;
@@ -377,7 +377,7 @@ module silkworm_ice
     .sym_done_bank  (sym_done_bank),
     .sym_done_first (sym_done_first),
     .sym_done_final (sym_done_final),
-    .sym_done_bits  (sym_done_bits),
+    .sym_done_energy (sym_done_energy),
     .ev_sat_res     (ev_sat_res)
   );
 
@@ -401,13 +401,14 @@ module silkworm_ice
   ice_ctrl u_ctrl (
     .clk              (clk),
     .rst_n            (core_reset_n),
+    .test_en          (scan_mode),
     .occ_active       (occ_active),
     .occ_wht_shift    (occ_wht_shift),
     .sym_done         (sym_done),
     .sym_done_bank    (sym_done_bank),
     .sym_done_first   (sym_done_first),
     .sym_done_final   (sym_done_final),
-    .sym_done_bits    (sym_done_bits),
+    .sym_done_energy  (sym_done_energy),
     .pass_start       (pass_start),
     .pass_bank        (pass_bank),
     .pass_first       (pass_first),
diff --git a/tb/ice_tb_pkg.sv b/tb/ice_tb_pkg.sv
index 5a13e43..6b17b96 100644
--- a/tb/ice_tb_pkg.sv
+++ b/tb/ice_tb_pkg.sv
@@ -31,7 +31,7 @@ package ice_tb_pkg;
   localparam bit [7:0] REG_EST_INACTIVE = 8'h18;
   localparam bit [7:0] REG_PASS_CYCLES = 8'h19;
 
-  localparam bit [31:0] ID_VALUE = 32'h1CE0_0102;
+  localparam bit [31:0] ID_VALUE = 32'h1CE0_0103;
 
   // Event counters stop here
   localparam int COUNTER_TOP = 65535;
@@ -334,8 +334,8 @@ package ice_tb_pkg;
             real l_im = gain * (real'(seq.re[n]) * phase_im + real'(seq.im[n]) * phase_re);
             sym.re[strong_port] = clamp16(l_re);
             sym.im[strong_port] = clamp16(l_im);
-            sym.re[weak_port] = clamp16(l_re / 22.0);
-            sym.im[weak_port] = clamp16(l_im / 22.0);
+            sym.re[weak_port] = clamp16(l_re / 64.0);
+            sym.im[weak_port] = clamp16(l_im / 64.0);
           end else begin
             sym.re[strong_port] = 0;
             sym.im[strong_port] = 0;
diff --git a/tests/regs_tb.sv b/tests/regs_tb.sv
index e8a06f7..1abb128 100644
--- a/tests/regs_tb.sv
+++ b/tests/regs_tb.sv
@@ -16,7 +16,7 @@ module regs_tb;
   localparam logic [7:0] REG_EXPONENT = 8'h12;
   localparam logic [7:0] REG_SYM_DROP = 8'h13;
   localparam logic [7:0] REG_PASS_CYCLES = 8'h19;
-  localparam logic [31:0] ID_VALUE = 32'h1CE0_0102;
+  localparam logic [31:0] ID_VALUE = 32'h1CE0_0103;
   localparam logic [31:0] STATUS_VALUE = 32'h0000_00A3;
   localparam logic [31:0] EXPONENT_VALUE = 32'h1105_0C1F;
   localparam logic [15:0] PASS_VALUE = 16'd9248;
diff --git a/tests/xcheck_tb.sv b/tests/xcheck_tb.sv
index 1195ebd..3592dff 100644
--- a/tests/xcheck_tb.sv
+++ b/tests/xcheck_tb.sv
@@ -10,7 +10,7 @@ module xcheck_tb;
   localparam int WAIT_LIMIT = 200;
   localparam logic [7:0] REG_ID = 8'h00;
   localparam logic [7:0] REG_SCALE = 8'h0A;
-  localparam logic [31:0] ID_VALUE = 32'h1CE0_0102;
+  localparam logic [31:0] ID_VALUE = 32'h1CE0_0103;
 
   logic        clk = 1'b0;
   logic        cfg_clk = 1'b0;
