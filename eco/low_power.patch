Release 4.0, the low-power revision: each macro clock pin and each register bank that loads rarely
gets a clock gate of its own. make low-power-source applies this patch to a copy of release 1.2's
sources. Function, ports, registers, ID and every cycle figure stay as in release 1.2.

Each residual macro's clk opens with its chip enable, and each register file's rclk and wclk with
its read and write enable, through a strong gate (ice_macro_clock_gate), because the register banks'
gate is too weak to drive a macro clock pin. The register banks below move behind an ice_clock_gate
each, opened by their load condition: the despreader's products, sums, accumulators of each port
pair, final sums and residual word, each entry of the whitened stream FIFO and of the estimate
buffer, each stage of the estimate channel, the residual store's write buffer and read registers,
the covariance store's write data and read words, and the factor engine's write data. Every gate is
open in scan mode and while the core reset is asserted, as the existing gates are. The estimate
channel's stages and the write data of both stores used to load in every cycle. They now load only
with a valid beat or a write, so between loads they hold values that no reader takes.

diff --git a/rtl/ice_cholesky.sv b/rtl/ice_cholesky.sv
--- a/rtl/ice_cholesky.sv
+++ b/rtl/ice_cholesky.sv
@@ -6,6 +6,7 @@ module ice_cholesky
   input  logic                      clk,
   input  logic                      gated_clk,
   input  logic                      rst_n,
+  input  logic                      test_en,
 
   input  logic                      factor_start,
   input  logic [SUBBANDS-1:0]       fac_active,
@@ -20,7 +21,10 @@ module ice_cholesky
   input  logic [1:0][63:0]          rd_data,
   output logic [1:0]                wr_en,
   output logic [1:0][8:0]           wr_addr,
+  // Each channel has a clock of its own
+  /* verilator lint_off MULTIDRIVEN */
   output logic [1:0][63:0]          wr_data,
+  /* verilator lint_on MULTIDRIVEN */
   output logic [1:0][1:0]           wr_mask,
 
   // lane operands for the next slot, and lane results
@@ -150,6 +154,7 @@ module ice_cholesky
   logic                            scale_writes;
   logic                            update_writes;
   logic                            diag_writes;
+  logic [1:0]                      write_clk;
 
   // sequencer step
   logic [1:0]                      following_band;
@@ -498,11 +503,24 @@ module ice_cholesky
     rd_addr[0] <= diag_go ? diag_word : next_word;
     rd_addr[1] <= next_word + 9'd1;
     wr_addr <= wr_addr_next;
-    wr_data <= wr_data_next;
     wr_mask <= wr_mask_next;
     wr_band_q <= diag_writes ? diag_band_q[DIAG_STAGES - 2] : op_band_q[UPDATE_WRITE];
   end
 
+  // Clock each channel's write data only with its write
+  for (genvar channel = 0; channel < 2; channel++) begin : g_write
+    ice_clock_gate u_clock_gate (
+      .clk       (clk),
+      .enable    (wr_en_next[channel] || !rst_n),
+      .test_en   (test_en),
+      .gated_clk (write_clk[channel])
+    );
+
+    always_ff @(posedge write_clk[channel]) begin
+      wr_data[channel] <= wr_data_next[channel];
+    end
+  end
+
   // Pick the two entries of a pair from the read words
   assign stage3_entry[0] = op_entry_q[3][0] ? rd_data[0][63:32] : rd_data[0][31:0];
   assign stage3_entry[1] = op_entry_q[3][0] ? rd_data[1][31:0] : rd_data[0][63:32];
diff --git a/rtl/ice_cov_ram.sv b/rtl/ice_cov_ram.sv
--- a/rtl/ice_cov_ram.sv
+++ b/rtl/ice_cov_ram.sv
@@ -2,6 +2,8 @@
 
 module ice_cov_ram (
   input  logic        clk,
+  input  logic        rst_n,
+  input  logic        test_en,
   input  logic        rd_en,
   input  logic [6:0]  rd_addr,
   output logic [63:0] rd_data,
@@ -11,9 +13,27 @@ module ice_cov_ram (
   input  logic [63:0] wr_mask
 );
 
+  logic read_clk;
+  logic write_clk;
+
+  // Clock each port of the macro only in cycles with an access on it
+  ice_macro_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (rd_en || !rst_n),
+    .test_en   (test_en),
+    .gated_clk (read_clk)
+  );
+
+  ice_macro_clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (wr_en || !rst_n),
+    .test_en   (test_en),
+    .gated_clk (write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
-    .wclk      (clk),
+    .rclk      (read_clk),
+    .wclk      (write_clk),
     .ren_in    (rd_en),
     .wen_in    (wr_en),
     .raddr_in  (rd_addr),
diff --git a/rtl/ice_cov_store.sv b/rtl/ice_cov_store.sv
--- a/rtl/ice_cov_store.sv
+++ b/rtl/ice_cov_store.sv
@@ -5,6 +5,7 @@ module ice_cov_store
 (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             test_en,
   input  logic             store_owner,
 
   // covariance engine port
@@ -47,8 +48,11 @@ module ice_cov_store
   logic [CHANNELS-1:0][6:0]        wr_low_q;
   logic [CHANNELS-1:0][6:0]        rd_row;
   logic [CHANNELS-1:0][6:0]        wr_row;
+  // Each channel has a clock of its own
+  /* verilator lint_off MULTIDRIVEN */
   logic [CHANNELS-1:0][63:0]       wr_data_q;
   logic [CHANNELS-1:0][1:0]        wr_mask_q;
+  /* verilator lint_on MULTIDRIVEN */
 
   logic [MACROS-1:0][CHANNELS-1:0] rd_hit;
   logic [MACROS-1:0][CHANNELS-1:0] wr_hit;
@@ -62,7 +66,12 @@ module ice_cov_store
 
   logic [CHANNELS-1:0]             rd_en_out_q;
   logic [CHANNELS-1:0][MACROS-1:0] rd_macro_out_q;
+  // Each channel has a clock of its own
+  /* verilator lint_off MULTIDRIVEN */
   logic [CHANNELS-1:0][63:0]       rd_word_q;
+  /* verilator lint_on MULTIDRIVEN */
+  logic [CHANNELS-1:0]             write_clk;
+  logic [CHANNELS-1:0]             word_clk;
 
   // Find the macro of a global word, one-hot; 4 is 1 modulo 3, so the base-4 digits sum to the residue
   function automatic logic [2:0] macro_of(input logic [8:0] word);
@@ -111,8 +120,21 @@ module ice_cov_store
       rd_low_q[channel] <= rd_addr[channel][6:0];
       wr_low_q[channel] <= wr_addr[channel][6:0];
     end
-    wr_data_q <= store_owner ? fac_wr_data : cov_wr_data;
-    wr_mask_q <= store_owner ? fac_wr_mask : cov_wr_mask;
+  end
+
+  // Take each channel's write data only with its write
+  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_write
+    ice_clock_gate u_clock_gate (
+      .clk       (clk),
+      .enable    (wr_en[channel] || !rst_n),
+      .test_en   (test_en),
+      .gated_clk (write_clk[channel])
+    );
+
+    always_ff @(posedge write_clk[channel]) begin
+      wr_data_q[channel] <= store_owner ? fac_wr_data[channel] : cov_wr_data[channel];
+      wr_mask_q[channel] <= store_owner ? fac_wr_mask[channel] : cov_wr_mask[channel];
+    end
   end
 
   // Divide by three beside the steering
@@ -142,6 +164,8 @@ module ice_cov_store
 
   ice_cov_ram u_ram_0 (
     .clk     (clk),
+    .rst_n   (rst_n),
+    .test_en (test_en),
     .rd_en   (ram_rd_en[0]),
     .rd_addr (ram_rd_addr[0]),
     .rd_data (ram_rd_data[0]),
@@ -153,6 +177,8 @@ module ice_cov_store
 
   ice_cov_ram u_ram_1 (
     .clk     (clk),
+    .rst_n   (rst_n),
+    .test_en (test_en),
     .rd_en   (ram_rd_en[1]),
     .rd_addr (ram_rd_addr[1]),
     .rd_data (ram_rd_data[1]),
@@ -164,6 +190,8 @@ module ice_cov_store
 
   ice_cov_ram u_ram_2 (
     .clk     (clk),
+    .rst_n   (rst_n),
+    .test_en (test_en),
     .rd_en   (ram_rd_en[2]),
     .rd_addr (ram_rd_addr[2]),
     .rd_data (ram_rd_data[2]),
@@ -190,13 +218,18 @@ module ice_cov_store
   // Register each channel's word from its macro
   // Select ahead of the register, so that the read data stage carries the select and the
   // wire from the column, as long as the stages around it.
-  always_ff @(posedge clk) begin
-    for (int channel = 0; channel < CHANNELS; channel++) begin
-      if (rd_en_out_q[channel]) begin
-        rd_word_q[channel] <= ({64{rd_macro_out_q[channel][0]}} & ram_rd_data[0])
-                            | ({64{rd_macro_out_q[channel][1]}} & ram_rd_data[1])
-                            | ({64{rd_macro_out_q[channel][2]}} & ram_rd_data[2]);
-      end
+  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_word
+    ice_clock_gate u_clock_gate (
+      .clk       (clk),
+      .enable    (rd_en_out_q[channel] || !rst_n),
+      .test_en   (test_en),
+      .gated_clk (word_clk[channel])
+    );
+
+    always_ff @(posedge word_clk[channel]) begin
+      rd_word_q[channel] <= ({64{rd_macro_out_q[channel][0]}} & ram_rd_data[0])
+                          | ({64{rd_macro_out_q[channel][1]}} & ram_rd_data[1])
+                          | ({64{rd_macro_out_q[channel][2]}} & ram_rd_data[2]);
     end
   end
 
diff --git a/rtl/ice_despread.sv b/rtl/ice_despread.sv
--- a/rtl/ice_despread.sv
+++ b/rtl/ice_despread.sv
@@ -192,6 +192,42 @@ module ice_despread
   logic             total_flush;
   logic [4:0]       group_shift;
 
+  // Clock the products, the sums and each pair's accumulators only when they load
+  logic             product_clk;
+  logic             sum_clk;
+  logic [PAIRS-1:0] pair_clk;
+  logic             final_clk;
+
+  ice_clock_gate u_product_gate (
+    .clk       (clk),
+    .enable    (in_valid || !rst_n),
+    .test_en   (test_en),
+    .gated_clk (product_clk)
+  );
+
+  ice_clock_gate u_sum_gate (
+    .clk       (clk),
+    .enable    (product_valid || !rst_n),
+    .test_en   (test_en),
+    .gated_clk (sum_clk)
+  );
+
+  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
+    ice_clock_gate u_clock_gate (
+      .clk       (clk),
+      .enable    ((sum_valid && sum_pair == 3'(p)) || !rst_n),
+      .test_en   (test_en),
+      .gated_clk (pair_clk[p])
+    );
+  end
+
+  ice_clock_gate u_final_gate (
+    .clk       (clk),
+    .enable    ((sum_valid && sum_close) || !rst_n),
+    .test_en   (test_en),
+    .gated_clk (final_clk)
+  );
+
   for (genvar j = 0; j < 2; j++) begin : g_port
     logic signed [11:0]          sample_re;
     logic signed [11:0]          sample_im;
@@ -207,8 +243,11 @@ module ice_despread
     logic [33:0]                 base_im;
     logic [33:0]                 total_re;
     logic [33:0]                 total_im;
+    // Each pair has a clock of its own
+    /* verilator lint_off MULTIDRIVEN */
     logic [PAIRS-1:0][33:0]      acc_re;
     logic [PAIRS-1:0][33:0]      acc_im;
+    /* verilator lint_on MULTIDRIVEN */
     logic [33:0]                 final_re;
     logic [33:0]                 final_im;
 
@@ -217,40 +256,37 @@ module ice_despread
     assign x_re = in_data[32*j +: 16];
     assign x_im = in_data[32*j+16 +: 16];
 
-    always_ff @(posedge gated_clk) begin
-      if (in_valid) begin
-        product_rr <= 28'(sample_re) * 28'(x_re);
-        product_ii <= 28'(sample_im) * 28'(x_im);
-        product_ri <= 28'(sample_re) * 28'(x_im);
-        product_ir <= 28'(sample_im) * 28'(x_re);
-      end
+    always_ff @(posedge product_clk) begin
+      product_rr <= 28'(sample_re) * 28'(x_re);
+      product_ii <= 28'(sample_im) * 28'(x_im);
+      product_ri <= 28'(sample_re) * 28'(x_im);
+      product_ir <= 28'(sample_im) * 28'(x_re);
     end
 
     // Add the product parts and fetch the running sum beside them
-    always_ff @(posedge gated_clk) begin
-      if (product_valid) begin
-        sum_re <= 29'(product_rr) + 29'(product_ii);
-        sum_im <= 29'(product_ri) - 29'(product_ir);
-        base_re <= product_open ? 34'd0 : acc_re[product_pair];
-        base_im <= product_open ? 34'd0 : acc_im[product_pair];
-      end
+    always_ff @(posedge sum_clk) begin
+      sum_re <= 29'(product_rr) + 29'(product_ii);
+      sum_im <= 29'(product_ri) - 29'(product_ir);
+      base_re <= product_open ? 34'd0 : acc_re[product_pair];
+      base_im <= product_open ? 34'd0 : acc_im[product_pair];
     end
 
     // Accumulate, and hold the group's final sums for rounding
     assign total_re = base_re + 34'(sum_re);
     assign total_im = base_im + 34'(sum_im);
 
-    always_ff @(posedge gated_clk) begin
-      if (sum_valid) begin
-        acc_re[sum_pair] <= total_re;
-        acc_im[sum_pair] <= total_im;
-      end
-      if (sum_valid && sum_close) begin
-        final_re <= total_re;
-        final_im <= total_im;
+    for (genvar p = 0; p < PAIRS; p++) begin : g_acc
+      always_ff @(posedge pair_clk[p]) begin
+        acc_re[p] <= total_re;
+        acc_im[p] <= total_im;
       end
     end
 
+    always_ff @(posedge final_clk) begin
+      final_re <= total_re;
+      final_im <= total_im;
+    end
+
     assign total[2*j] = final_re;
     assign total[2*j+1] = final_im;
   end
@@ -330,12 +366,18 @@ module ice_despread
 
   // Collect the group's residual word, port pair 0 ending lowest
   logic [2:0] stored_pair;
+  logic       word_clk;
 
-  always_ff @(posedge gated_clk) begin
-    if (round_valid) begin
-      res_wr_data <= {rounded, res_wr_data[VEC_BITS-1:PAIR_BITS]};
-      stored_pair <= round_pair;
-    end
+  ice_clock_gate u_word_gate (
+    .clk       (clk),
+    .enable    (round_valid || !rst_n),
+    .test_en   (test_en),
+    .gated_clk (word_clk)
+  );
+
+  always_ff @(posedge word_clk) begin
+    res_wr_data <= {rounded, res_wr_data[VEC_BITS-1:PAIR_BITS]};
+    stored_pair <= round_pair;
   end
 
   // Count the groups written
diff --git a/rtl/ice_est_rx.sv b/rtl/ice_est_rx.sv
--- a/rtl/ice_est_rx.sv
+++ b/rtl/ice_est_rx.sv
@@ -4,6 +4,7 @@ module ice_est_rx (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        rst_port_n,
+  input  logic        test_en,
 
   // estimate stream
   input  logic [63:0] est_tdata,
@@ -44,10 +45,13 @@ module ice_est_rx (
   logic [1:0]         subband;
 
   // skid buffer
+  // Each entry has a clock of its own
+  /* verilator lint_off MULTIDRIVEN */
   logic [DEPTH-1:0][63:0] fifo_data_q;
   logic [DEPTH-1:0][2:0]  fifo_index_q;
   logic [DEPTH-1:0]       fifo_commit_q;
   logic [DEPTH-1:0][1:0]  fifo_subband_q;
+  /* verilator lint_on MULTIDRIVEN */
   logic [1:0]             write_q;
   logic [1:0]             read_q;
   logic [2:0]             count_fifo_q;
@@ -55,6 +59,7 @@ module ice_est_rx (
   logic                   push;
   logic                   pop;
   logic                   credit_q;
+  logic [DEPTH-1:0]       entry_clk;
 
   // channel stages along the south edge, forward and back
   logic [STAGES-1:0]        forward_valid_q;
@@ -64,6 +69,8 @@ module ice_est_rx (
   logic [STAGES-1:0][1:0]   forward_subband_q;
   logic [STAGES-1:0]        back_free_q;
   logic [STAGES-1:0]        back_open_q;
+  logic [STAGES-1:0]        stage_load;
+  logic [STAGES-1:0]        stage_clk;
 
   // Sample the stream
   always_ff @(posedge clk) begin
@@ -143,12 +150,20 @@ module ice_est_rx (
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (push) begin
-      fifo_data_q[write_q] <= in_data_q;
-      fifo_index_q[write_q] <= count_q[2:0];
-      fifo_commit_q[write_q] <= commit;
-      fifo_subband_q[write_q] <= subband;
+  // Clock each entry only when a beat is pushed into it
+  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
+    ice_clock_gate u_clock_gate (
+      .clk       (clk),
+      .enable    ((push && write_q == 2'(e)) || !rst_n),
+      .test_en   (test_en),
+      .gated_clk (entry_clk[e])
+    );
+
+    always_ff @(posedge entry_clk[e]) begin
+      fifo_data_q[e] <= in_data_q;
+      fifo_index_q[e] <= count_q[2:0];
+      fifo_commit_q[e] <= commit;
+      fifo_subband_q[e] <= subband;
     end
   end
 
@@ -177,11 +192,33 @@ module ice_est_rx (
     end
   end
 
-  always_ff @(posedge clk) begin
-    forward_data_q <= {forward_data_q[STAGES-2:0], fifo_data_q[read_q]};
-    forward_index_q <= {forward_index_q[STAGES-2:0], fifo_index_q[read_q]};
-    forward_commit_q <= {forward_commit_q[STAGES-2:0], fifo_commit_q[read_q]};
-    forward_subband_q <= {forward_subband_q[STAGES-2:0], fifo_subband_q[read_q]};
+  // Clock each stage only when a beat moves into it. The factor engine takes a beat only while it is
+  // valid, so a stage can hold an old one.
+  assign stage_load = {forward_valid_q[STAGES-2:0], pop};
+
+  for (genvar s = 0; s < STAGES; s++) begin : g_stage
+    ice_clock_gate u_clock_gate (
+      .clk       (clk),
+      .enable    (stage_load[s] || !rst_n),
+      .test_en   (test_en),
+      .gated_clk (stage_clk[s])
+    );
+  end
+
+  always_ff @(posedge stage_clk[0]) begin
+    forward_data_q[0] <= fifo_data_q[read_q];
+    forward_index_q[0] <= fifo_index_q[read_q];
+    forward_commit_q[0] <= fifo_commit_q[read_q];
+    forward_subband_q[0] <= fifo_subband_q[read_q];
+  end
+
+  for (genvar s = 1; s < STAGES; s++) begin : g_forward
+    always_ff @(posedge stage_clk[s]) begin
+      forward_data_q[s] <= forward_data_q[s-1];
+      forward_index_q[s] <= forward_index_q[s-1];
+      forward_commit_q[s] <= forward_commit_q[s-1];
+      forward_subband_q[s] <= forward_subband_q[s-1];
+    end
   end
 
   assign est_beat_valid = forward_valid_q[STAGES-1];
diff --git a/rtl/ice_factor.sv b/rtl/ice_factor.sv
--- a/rtl/ice_factor.sv
+++ b/rtl/ice_factor.sv
@@ -116,6 +116,7 @@ module ice_factor
     .clk                    (clk),
     .gated_clk              (gated_clk),
     .rst_n                  (rst_n),
+    .test_en                (test_en),
     .factor_start           (factor_start),
     .fac_active             (fac_active),
     .factor_busy            (factor_busy),
diff --git a/rtl/ice_macro_clock_gate.sv b/rtl/ice_macro_clock_gate.sv
new file mode 100644
--- /dev/null
+++ b/rtl/ice_macro_clock_gate.sv
@@ -0,0 +1,18 @@
+// Macro clock gate
+
+module ice_macro_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_en,
+  output logic gated_clk
+);
+
+  // Use the strong gate, since the weak one is too slow into a macro's clock pin
+  ICGx8DC_ASAP7_75t_L u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_en),
+    .GCLK (gated_clk)
+  );
+
+endmodule
diff --git a/rtl/ice_res_ram.sv b/rtl/ice_res_ram.sv
--- a/rtl/ice_res_ram.sv
+++ b/rtl/ice_res_ram.sv
@@ -2,6 +2,8 @@
 
 module ice_res_ram (
   input  logic         clk,
+  input  logic         rst_n,
+  input  logic         test_en,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -11,9 +13,19 @@ module ice_res_ram (
 
   logic         read_q;
   logic [127:0] macro_data;
+  logic         macro_clk;
+  logic         data_clk;
+
+  // Clock the macro only in cycles with an access
+  ice_macro_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (ce || !rst_n),
+    .test_en   (test_en),
+    .gated_clk (macro_clk)
+  );
 
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -24,9 +36,17 @@ module ice_res_ram (
   // Register the read next to the macro and hold it until the next read
   always_ff @(posedge clk) begin
     read_q <= ce && !we;
-    if (read_q) begin
-      rd_data <= macro_data;
-    end
+  end
+
+  ice_clock_gate u_data_gate (
+    .clk       (clk),
+    .enable    (read_q || !rst_n),
+    .test_en   (test_en),
+    .gated_clk (data_clk)
+  );
+
+  always_ff @(posedge data_clk) begin
+    rd_data <= macro_data;
   end
 
 endmodule
diff --git a/rtl/ice_res_store.sv b/rtl/ice_res_store.sv
--- a/rtl/ice_res_store.sv
+++ b/rtl/ice_res_store.sv
@@ -5,6 +5,7 @@ module ice_res_store
 (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic                test_en,
 
   // despreader writes
   input  logic                res_wr_valid,
@@ -29,6 +30,7 @@ module ice_res_store
 
   logic                ram_ce;
   logic [7:0]          ram_addr;
+  logic                write_clk;
 
   // Bank B starts at word 128, so the bank is the top address bit
   if (BANK_B_BASE != 128) begin : g_bank_check
@@ -36,11 +38,16 @@ module ice_res_store
   end
 
   // Buffer the residual write
-  always_ff @(posedge clk) begin
-    if (res_wr_valid) begin
-      write_addr_q <= {res_wr_bank, res_wr_index};
-      write_data_q <= res_wr_data;
-    end
+  ice_clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (res_wr_valid || !rst_n),
+    .test_en   (test_en),
+    .gated_clk (write_clk)
+  );
+
+  always_ff @(posedge write_clk) begin
+    write_addr_q <= {res_wr_bank, res_wr_index};
+    write_data_q <= res_wr_data;
   end
 
   // Hold the vector request
@@ -71,6 +78,8 @@ module ice_res_store
 
   ice_res_ram u_ram_0 (
     .clk     (clk),
+    .rst_n   (rst_n),
+    .test_en (test_en),
     .ce      (ram_ce),
     .we      (write_pending_q),
     .addr    (ram_addr),
@@ -80,6 +89,8 @@ module ice_res_store
 
   ice_res_ram u_ram_1 (
     .clk     (clk),
+    .rst_n   (rst_n),
+    .test_en (test_en),
     .ce      (ram_ce),
     .we      (write_pending_q),
     .addr    (ram_addr),
@@ -89,6 +100,8 @@ module ice_res_store
 
   ice_res_ram u_ram_2 (
     .clk     (clk),
+    .rst_n   (rst_n),
+    .test_en (test_en),
     .ce      (ram_ce),
     .we      (write_pending_q),
     .addr    (ram_addr),
diff --git a/rtl/ice_wht_tx.sv b/rtl/ice_wht_tx.sv
--- a/rtl/ice_wht_tx.sv
+++ b/rtl/ice_wht_tx.sv
@@ -4,6 +4,7 @@ module ice_wht_tx (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        rst_port_n,
+  input  logic        test_en,
 
   // channel from the whitener
   input  logic        wht_beat_valid,
@@ -26,7 +27,10 @@ module ice_wht_tx (
   localparam int DEPTH = 16;
   localparam int BEATS = 8;
 
+  // Each entry has a clock of its own
+  /* verilator lint_off MULTIDRIVEN */
   logic [DEPTH-1:0][67:0] fifo_q;
+  /* verilator lint_on MULTIDRIVEN */
   logic [3:0]             write_q;
   logic [3:0]             read_q;
   logic [4:0]             stored_q;
@@ -34,6 +38,7 @@ module ice_wht_tx (
   logic [4:0]             reserved_next;
   logic                   leave;
   logic                   load;
+  logic [DEPTH-1:0]       entry_clk;
 
   // Send a beat when the output register is free or its beat leaves
   assign leave = wht_tvalid && wht_tready;
@@ -69,10 +74,21 @@ module ice_wht_tx (
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (wht_beat_valid) begin
-      fifo_q[write_q] <= {wht_beat_user, wht_beat_last, wht_beat_data};
+  // Clock each entry only when a beat is written to it
+  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
+    ice_clock_gate u_clock_gate (
+      .clk       (clk),
+      .enable    ((wht_beat_valid && write_q == 4'(e)) || !rst_n),
+      .test_en   (test_en),
+      .gated_clk (entry_clk[e])
+    );
+
+    always_ff @(posedge entry_clk[e]) begin
+      fifo_q[e] <= {wht_beat_user, wht_beat_last, wht_beat_data};
     end
+  end
+
+  always_ff @(posedge clk) begin
     if (load) begin
       wht_tdata <= fifo_q[read_q][63:0];
     end
diff --git a/rtl/silkworm_ice.sv b/rtl/silkworm_ice.sv
--- a/rtl/silkworm_ice.sv
+++ b/rtl/silkworm_ice.sv
@@ -385,6 +385,7 @@ module silkworm_ice
   ice_res_store u_res_store (
     .clk          (clk),
     .rst_n        (core_reset_n),
+    .test_en      (scan_mode),
     .res_wr_valid (res_wr_valid),
     .res_wr_bank  (res_wr_bank),
     .res_wr_index (res_wr_index),
@@ -465,6 +466,7 @@ module silkworm_ice
   ice_cov_store u_cov_store (
     .clk         (clk),
     .rst_n       (core_reset_n),
+    .test_en     (scan_mode),
     .store_owner (store_owner),
     .cov_rd_en   (cov_rd_en),
     .cov_rd_addr (cov_rd_addr),
@@ -487,6 +489,7 @@ module silkworm_ice
     .clk              (clk),
     .rst_n            (core_reset_n),
     .rst_port_n       (core_port_reset_n),
+    .test_en          (scan_mode),
     .est_tdata        (est_tdata),
     .est_tvalid       (est_tvalid),
     .est_tready       (est_tready),
@@ -545,6 +548,7 @@ module silkworm_ice
     .clk            (clk),
     .rst_n          (core_reset_n),
     .rst_port_n     (core_port_reset_n),
+    .test_en        (scan_mode),
     .wht_beat_valid (wht_beat_valid),
     .wht_beat_data  (wht_beat_data),
     .wht_beat_last  (wht_beat_last),
