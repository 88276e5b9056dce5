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
diff --git a/model/ice_model.sv b/model/ice_model.sv
--- a/model/ice_model.sv
+++ b/model/ice_model.sv
@@ -629,4 +629,26 @@
     endfunction
   endclass
 
+  // Release 1.2: a write to CTRL stores bit 0, the enable, as before. With bit 1 set it also
+  // clears all six event counters in the same cycle, each of them as a write to its own address
+  // would: the events of that cycle count in the new interval. Bit 1 is not stored, so CTRL
+  // reads 0 there.
+  localparam int EVENT_COUNTERS = 6;
+  localparam int CTRL_CLEAR_ALL_BIT = 1;
+
+  function automatic int unsigned ctrl_stored(int unsigned written);
+    return written & 32'h1;
+  endfunction
+
+  function automatic bit ctrl_clears_counters(int unsigned written);
+    return written[CTRL_CLEAR_ALL_BIT];
+  endfunction
+
+  // events[k]: counter k's events since reset, up to and including the clear's cycle;
+  // in_clear_cycle[k]: those of the clear's cycle
+  function automatic void clear_all_counters(ice_counter counters[EVENT_COUNTERS], int events[EVENT_COUNTERS],
+                                             int in_clear_cycle[EVENT_COUNTERS]);
+    for (int k = 0; k < EVENT_COUNTERS; k++) counters[k].clear(events[k], in_clear_cycle[k]);
+  endfunction
+
 endpackage
diff --git a/tb/ice_tb_pkg.sv b/tb/ice_tb_pkg.sv
--- a/tb/ice_tb_pkg.sv
+++ b/tb/ice_tb_pkg.sv
@@ -31,7 +31,7 @@
   localparam bit [7:0] REG_EST_INACTIVE = 8'h18;
   localparam bit [7:0] REG_PASS_CYCLES = 8'h19;
 
-  localparam bit [31:0] ID_VALUE = 32'h1CE0_0101;
+  localparam bit [31:0] ID_VALUE = 32'h1CE0_0102;
 
   // Event counters stop here
   localparam int COUNTER_TOP = 65535;
@@ -52,11 +52,16 @@
     return address >= REG_SYM_DROP && address <= REG_EST_INACTIVE;
   endfunction
 
+  // A write to CTRL with bit 1 set clears all six counters (release 1.2)
+  function automatic bit clears_all(bit [7:0] address, bit [31:0] data);
+    return address == REG_CTRL && ctrl_clears_counters(data);
+  endfunction
+
   // Field mask of a listed register, zero for an unlisted address
   function automatic bit [31:0] field_mask(bit [7:0] address);
     case (address)
       REG_ID: return 32'hFFFF_FFFF;
-      REG_CTRL: return 32'h0000_0001;
+      REG_CTRL: return 32'h0000_0003;  // [1] clears the counters and reads 0
       REG_COMB: return 32'h0000_0001;
       REG_ZC_LEN: return 32'h0000_07FF;
       REG_ZC_SCALE: return 32'h00FF_FFFF;
@@ -99,7 +104,7 @@
   function automatic settings_t with_setting(settings_t s, bit [7:0] address, bit [31:0] value);
     bit [31:0] v = value & field_mask(address);
     case (address)
-      REG_CTRL: s.ctrl = v;
+      REG_CTRL: s.ctrl = ctrl_stored(value);
       REG_COMB: s.comb = v;
       REG_ZC_LEN: s.zc_len = v;
       REG_ZC_SCALE: s.zc_scale = v;
diff --git a/tb/silkworm_ice_tb.sv b/tb/silkworm_ice_tb.sv
--- a/tb/silkworm_ice_tb.sv
+++ b/tb/silkworm_ice_tb.sv
@@ -421,6 +421,7 @@
   int vectors_out = 0;
   longint tlast_cycles[$];
   int parity_counts[2];
+  real vector_out_ns = -1.0;
 
   function automatic ice_factor factor_for_parity(bit parity);
     for (int k = factor_cursor; k < factor_list.size(); k++) begin
@@ -481,6 +482,7 @@
     if (out_beat == 8) begin
       vectors_out++;
       tlast_cycles.push_back(cycle + 1);
+      vector_out_ns = $realtime / 1ns + clk_period_ns / 2.0;
       out_estimate = null;
       out_expected = null;
     end
@@ -649,6 +651,7 @@
       int index = int'(address - REG_SYM_DROP);
       counter_views[index].clear(counter_events(index), 0);
     end
+    if (clears_all(address, data)) clear_all_views_quietly();
     if (address == REG_FLAGS) begin
       if (data[0]) receiver.residual_saturated = 0;
       if (data[1]) receiver.covariance_saturated = 0;
@@ -892,6 +895,18 @@
     foreach (counter_views[k]) counter_views[k] = new();
   endfunction
 
+  // Follow a write to CTRL with bit 1 set, which clears all six counters in one cycle, when no
+  // event meets it
+  function automatic void clear_all_views_quietly();
+    int events[COUNTERS];
+    int in_clear_cycle[COUNTERS];
+    foreach (events[k]) begin
+      events[k] = counter_events(k);
+      in_clear_cycle[k] = 0;
+    end
+    clear_all_counters(counter_views, events, in_clear_cycle);
+  endfunction
+
   task automatic check_counters();
     reg_expect(REG_SYM_DROP, counter_expected(0), "specification, Occasions and symbols");
     reg_expect(REG_FRAME_ERR, counter_expected(1), "specification, Occasions and symbols");
@@ -2059,6 +2074,452 @@
                    COUNTER_NAMES[index], trials + 1, first_kept - 1, first_kept));
   endtask
 
+  // Clears of all six counters by a write to CTRL with bit 1 set (release 1.2)
+
+  // The counters that the one-beat events drive: SYM_DROP, FRAME_ERR and OCC_ABORT from the
+  // SRS symbol, EST_DROP from the estimate group
+  function automatic bit is_driven(int index);
+    return index != OVERRUN_INDEX && index != EST_INACTIVE_INDEX;
+  endfunction
+
+  function automatic bit from_srs(int index);
+    return index < OVERRUN_INDEX;
+  endfunction
+
+  // Write data for CTRL: random above bit 1, and bits 1:0 as given
+  function automatic bit [31:0] ctrl_data(bit clear_all, bit enable);
+    return (host_rng.next() & ~32'h3) | {30'b0, clear_all, enable};
+  endfunction
+
+  // CTRL[0] holds the enable written last, and CTRL[1] reads 0
+  task automatic expect_ctrl(bit enable, string after);
+    bit [31:0] got;
+    reg_read(REG_CTRL, got);
+    if (got[1] !== 1'b0)
+      mismatch($sformatf("CTRL reads %h %s: bit 1 reads 1, want 0, since it is not stored (interface, Register map)",
+                         got, after));
+    if (got[0] !== enable)
+      mismatch($sformatf("CTRL reads %h %s: bit 0 is %0d, want the %0d written with it (interface, Register map)",
+                         got, after, got[0], enable));
+  endtask
+
+  // Every counter reads 0 after a clear of all six that no event met
+  task automatic expect_all_cleared(string after);
+    bit [31:0] got;
+    for (int k = 0; k < COUNTERS; k++) begin
+      if (counter_expected(k) != 0)
+        mismatch($sformatf("the model has %s at %0d %s, want 0", COUNTER_NAMES[k], counter_expected(k), after));
+      reg_read(counter_address(k), got);
+      if (got[15:0] !== 16'd0)
+        mismatch($sformatf("%s reads %0d %s, want 0 (interface, Register map: a write to CTRL with bit 1 set clears all six counters)",
+                           COUNTER_NAMES[k], got[15:0], after));
+    end
+  endtask
+
+  // A clear of all six in mid-count: every counter reads 0, then counts again. Writes to CTRL with
+  // bit 1 clear, and writes with bit 1 set to the eight addresses one bit away from CTRL, leave
+  // every counter as it was. CTRL[0] takes the bit 0 written with the clear, 1 and then 0.
+  task automatic clear_all_in_mid_count(bit [3:0] active);
+    bit [3:0] inactive = ~active;
+    bit [7:0] neighbours[8] = '{8'h00, 8'h03, 8'h05, 8'h09, 8'h11, 8'h21, 8'h41, 8'h81};
+    send_events(300, 200);
+    queue_estimates(4, inactive, est_amplitude);
+    wait_drain(8000);
+    check_counters();
+    for (int k = 0; k < COUNTERS; k++) begin
+      if (k != OVERRUN_INDEX && counter_expected(k) == 0)
+        mismatch($sformatf("the stimulus left %s at 0 before the clear of all six", COUNTER_NAMES[k]));
+    end
+
+    // Bit 1 clear: the enable is written, and no counter changes
+    reg_write(REG_CTRL, ctrl_data(0, 0));
+    expect_ctrl(0, "after a write with bits 1:0 = 0");
+    check_counters();
+    reg_write(REG_CTRL, ctrl_data(0, 1));
+    expect_ctrl(1, "after a write with bits 1:0 = 1");
+    check_counters();
+    note("writes to CTRL with bit 1 clear left every counter as it was");
+
+    // Bit 1 set at the addresses one bit away from CTRL; settings get their fields back at once
+    foreach (neighbours[k]) begin
+      bit [7:0] address = neighbours[k];
+      if (is_setting(address)) begin
+        bit [31:0] held = setting_value(shadow, address);
+        reg_write(address, held | ~field_mask(address) | 32'h2);
+        reg_write(address, held);
+      end else if (address == REG_FLAGS) begin
+        reg_write(address, 32'hFFFF_FFF2);
+      end else begin
+        reg_write(address, 32'hFFFF_FFFF);
+      end
+    end
+    check_counters();
+    check_flags();
+    for (int a = int'(REG_CTRL); a <= int'(REG_SCALE); a++)
+      reg_expect(8'(a), setting_value(shadow, 8'(a)), "interface, Register map");
+    note("writes with bit 1 set to the eight addresses one bit away from CTRL left every counter as it was");
+
+    // Clear all six, keeping the block enabled
+    reg_write(REG_CTRL, ctrl_data(1, 1));
+    note("all six counters cleared in mid-count by a write to CTRL with bits 1:0 = 3");
+    expect_all_cleared("after a write to CTRL with bits 1:0 = 3 in mid-count");
+    expect_ctrl(1, "after a write with bits 1:0 = 3");
+
+    // They count again from 0
+    send_events(77, 41);
+    queue_estimates(3, inactive, est_amplitude);
+    queue_estimates(2, active, est_amplitude);
+    wait_drain(8000);
+    if (counter_expected(0) != 77 || counter_expected(1) != 77 || counter_expected(2) != 77
+        || counter_expected(EST_DROP_INDEX) != 41 || counter_expected(EST_INACTIVE_INDEX) != 3)
+      mismatch("the stimulus after the clear of all six missed its counts");
+    check_counters();
+
+    // Clear all six with the enable written as 0, then enable the block with a write that clears
+    // nothing, and count again
+    reg_write(REG_CTRL, ctrl_data(1, 0));
+    note("all six counters cleared by a write to CTRL with bits 1:0 = 2");
+    expect_ctrl(0, "after a write with bits 1:0 = 2");
+    expect_all_cleared("after a write to CTRL with bits 1:0 = 2");
+    reg_write(REG_CTRL, ctrl_data(0, 1));
+    expect_ctrl(1, "after a write with bits 1:0 = 1");
+    send_events(5, 6);
+    queue_estimates(1, inactive, est_amplitude);
+    wait_drain(8000);
+    check_counters();
+  endtask
+
+  task automatic srs_beat_at(real rise_ns);
+    delay_until(rise_ns - 0.75 * clk_period_ns);
+    srs_burst_left = 1;
+  endtask
+
+  task automatic est_beat_at(real rise_ns);
+    delay_until(rise_ns - 0.75 * clk_period_ns);
+    est_short_left = 1;
+  endtask
+
+  // Clear all six with a write to CTRL of random data with bits 1:0 = 3, with a one-beat SRS
+  // symbol at the srs_offset-th clk rising edge after reg_req rises and a one-beat estimate group
+  // at the est_offset-th (0 and below: before it), or both just after the host sees reg_ack high.
+  // Before it every driven counter counts three events, and EST_INACTIVE one estimate where an
+  // inactive subband is given, so that every counter but OVERRUN has counted.
+  //
+  // The model puts each beat's event in the cycle of the clear at the edge where the sweep of a
+  // clear of that counter alone first kept the beat, since an aligned write reaches the counters
+  // the same number of cycles after reg_req rises at every address, before the clear at earlier
+  // edges and after it at later ones. An event in the clear's cycle counts in the new interval.
+  task automatic clear_all_trial(int srs_offset, int est_offset, bit after_ack, bit [3:0] inactive,
+                                 int first_kept[COUNTERS], output int readings[COUNTERS]);
+    reg_command write = make_command(1, REG_CTRL, ctrl_data(1, 1));
+    real request_ns;
+    real first_rise_ns;
+    real srs_planned_ns;
+    real est_planned_ns;
+    real beat_ns;
+    int offset;
+    int want;
+    int events_before[COUNTERS];
+    int events[COUNTERS];
+    int in_clear_cycle[COUNTERS];
+    bit [31:0] got;
+    send_events(3, 3);
+    if (inactive != 0) begin
+      queue_estimates(1, inactive, est_amplitude);
+      wait_drain(8000);
+    end
+    start_aligned_access(write, request_ns, first_rise_ns);
+    foreach (events_before[k]) events_before[k] = counter_events(k);
+    srs_planned_ns = first_rise_ns + real'(srs_offset - 1) * clk_period_ns;
+    est_planned_ns = first_rise_ns + real'(est_offset - 1) * clk_period_ns;
+    fork
+      finish_access(write);
+      begin
+        if (after_ack) begin
+          while (write.ack_ns < 0.0) @(posedge clk);
+          srs_planned_ns = clk_rise_ns + 2.0 * clk_period_ns;
+          est_planned_ns = srs_planned_ns;
+        end
+        fork
+          srs_beat_at(srs_planned_ns);
+          est_beat_at(est_planned_ns);
+        join
+      end
+    join
+    wait_events();
+    if (write.aborted) mismatch("write of CTRL with bit 1 set was abandoned");
+
+    // Check the bench's own timing and stimulus, which the sweep rests on
+    if (srs_burst_ns - srs_planned_ns > 0.1 || srs_planned_ns - srs_burst_ns > 0.1
+        || est_beat_ns - est_planned_ns > 0.1 || est_planned_ns - est_beat_ns > 0.1)
+      mismatch($sformatf("event beats at %0.3f and %0.3f ns, planned at %0.3f and %0.3f ns", srs_burst_ns, est_beat_ns,
+                         srs_planned_ns, est_planned_ns));
+    for (int k = 0; k < COUNTERS; k++) begin
+      if (counter_events(k) != events_before[k] + int'(is_driven(k)))
+        mismatch($sformatf("the beats gave %s %0d events, planned %0d", COUNTER_NAMES[k], counter_events(k) - events_before[k],
+                           int'(is_driven(k))));
+    end
+
+    // The model's clear of all six
+    for (int k = 0; k < COUNTERS; k++) begin
+      events[k] = counter_events(k);
+      in_clear_cycle[k] = 0;
+      if (is_driven(k)) begin
+        offset = from_srs(k) ? srs_offset : est_offset;
+        if (after_ack || offset > first_kept[k]) events[k] = events_before[k];
+        else if (offset == first_kept[k]) in_clear_cycle[k] = 1;
+      end
+    end
+    clear_all_counters(counter_views, events, in_clear_cycle);
+
+    // Read all six
+    for (int k = 0; k < COUNTERS; k++) begin
+      reg_read(counter_address(k), got);
+      readings[k] = int'(got[15:0]);
+      want = counter_expected(k);
+      if (!is_driven(k)) begin
+        if (readings[k] != want)
+          mismatch($sformatf("%s reads %0d after a clear of all six, model %0d (interface, Register map)",
+                             COUNTER_NAMES[k], readings[k], want));
+        continue;
+      end
+      offset = from_srs(k) ? srs_offset : est_offset;
+      beat_ns = from_srs(k) ? srs_burst_ns : est_beat_ns;
+      if (readings[k] > 1)
+        mismatch($sformatf("%s reads %0d after a clear of all six with one event beat near it, want 0 or 1 (interface, Where requests meet)",
+                           COUNTER_NAMES[k], readings[k]));
+      else if (beat_ns < request_ns && readings[k] != 0)
+        mismatch($sformatf("%s kept an event whose beat came %0.2f cycles before reg_req rose, in a clear of all six (interface, Where requests meet)",
+                           COUNTER_NAMES[k], (request_ns - beat_ns) / clk_period_ns));
+      else if (beat_ns > write.ack_ns && readings[k] != 1)
+        mismatch($sformatf("%s lost an event whose beat came after reg_ack rose, in a clear of all six (interface, Where requests meet)",
+                           COUNTER_NAMES[k]));
+      else if (readings[k] != want)
+        mismatch($sformatf("%s reads %0d after a clear of all six with its beat at edge %0d, model %0d: a clear of %s alone first kept the beat at edge %0d, where the event meets the clear in its cycle and counts in the new interval (interface, Where requests meet)",
+                           COUNTER_NAMES[k], readings[k], after_ack ? 0 : offset, want, COUNTER_NAMES[k],
+                           first_kept[k]));
+
+      // Follow the counter where it differs, so that one fault gives one message
+      if (readings[k] != want && readings[k] <= 1)
+        counter_views[k].clear(readings[k] == 1 ? events_before[k] : events_before[k] + 1, 0);
+    end
+  endtask
+
+  // Sweep a clear of all six across an event beat on each stream, both at the same edge, from
+  // three edges before reg_req rises to three edges after the last edge at which a clear of one
+  // driven counter first kept its beat. Then the two streams' beats one edge apart across that
+  // edge, in both orders, and both beats after reg_ack. Each counter's readings must step once
+  // from 0 to 1, at the edge where its own clear stepped: all six are cleared in one core cycle.
+  task automatic sweep_clear_all(int first_kept[COUNTERS], bit [3:0] inactive, output int shift);
+    int readings[COUNTERS];
+    int step[COUNTERS];
+    int last = CLEAR_SWEEP_FROM;
+    int trials = 0;
+    for (int k = 0; k < COUNTERS; k++) begin
+      step[k] = CLEAR_SWEEP_LIMIT + 1;
+      if (is_driven(k) && first_kept[k] > last) last = first_kept[k];
+    end
+    last = last + CLEAR_SWEEP_AFTER;
+    if (last > CLEAR_SWEEP_LIMIT) last = CLEAR_SWEEP_LIMIT;
+    for (int offset = CLEAR_SWEEP_FROM; offset <= last; offset++) begin
+      clear_all_trial(offset, offset, 0, inactive, first_kept, readings);
+      trials++;
+      for (int k = 0; k < COUNTERS; k++) begin
+        if (!is_driven(k)) continue;
+        if (readings[k] == 1 && step[k] > CLEAR_SWEEP_LIMIT) step[k] = offset;
+        if (readings[k] == 0 && step[k] <= CLEAR_SWEEP_LIMIT)
+          mismatch($sformatf("%s cleared a beat at edge %0d after keeping one at edge %0d, in clears of all six: the outcome must step once (interface, Where requests meet)",
+                             COUNTER_NAMES[k], offset, step[k]));
+      end
+    end
+    for (int k = 0; k < COUNTERS; k++) begin
+      if (!is_driven(k)) continue;
+      if (step[k] > CLEAR_SWEEP_LIMIT)
+        mismatch($sformatf("%s kept no event beat up to edge %0d after reg_req rose, in clears of all six (interface, Where requests meet)",
+                           COUNTER_NAMES[k], last));
+      else if (step[k] - first_kept[k] != step[0] - first_kept[0])
+        mismatch($sformatf("a clear of all six steps SYM_DROP at edge %0d and %s at edge %0d, where clears of each alone stepped at edges %0d and %0d: the six are not cleared in one core cycle (interface, Register map)",
+                           step[0], COUNTER_NAMES[k], step[k], first_kept[0], first_kept[k]));
+    end
+
+    // The two streams' beats one edge apart, so that one clear keeps some counters' events and
+    // clears the others'
+    clear_all_trial(first_kept[0], first_kept[EST_DROP_INDEX] - 1, 0, inactive, first_kept, readings);
+    clear_all_trial(first_kept[0] - 1, first_kept[EST_DROP_INDEX], 0, inactive, first_kept, readings);
+    clear_all_trial(0, 0, 1, inactive, first_kept, readings);
+    check_counters();
+    shift = step[0] - first_kept[0];
+    note($sformatf("all six cleared together in %0d trials: SYM_DROP, FRAME_ERR, OCC_ABORT and EST_DROP step at edges %0d %0d %0d %0d, as their own clears",
+                   trials + 3, step[0], step[1], step[2], step[EST_DROP_INDEX]));
+  endtask
+
+  // EST_INACTIVE counts when the whitener takes a vector of an inactive subband, which no beat
+  // times exactly. With nothing else in flight and wht_tready high, the bench takes the cycles
+  // from a vector's last beat to its count as the same in every trial, and sweeps the last beat
+  // instead of the event. The outcomes stepping once, in both sweeps and in the search, bear
+  // that out; the output's delay after the last beat is only reported.
+  localparam int INACTIVE_SEARCH_FROM = -300;
+  localparam int INACTIVE_SEARCH_TO = 100;
+
+  // Find the first reg_req rise at least lead_ns ahead that falls 0.45 to 0.55 clk periods after
+  // a clk rising edge, the first clk rising edge after it, and a time between the cfg_clk falling
+  // edge before it and that rise, at which to queue the access
+  task automatic plan_aligned_access(real lead_ns, output real request_ns, output real first_rise_ns,
+                                     output real queue_ns);
+    real phase = 0.0;
+    @(posedge cfg_clk);
+    request_ns = $realtime / 1ns + cfg_period_ns / 2.0;
+    forever begin
+      if (request_ns - $realtime / 1ns >= lead_ns) begin
+        phase = (request_ns - clk_rise_ns) / clk_period_ns;
+        phase = phase - $floor(phase);
+        if (phase >= ALIGN_EARLIEST && phase <= ALIGN_LATEST) break;
+      end
+      request_ns = request_ns + cfg_period_ns;
+    end
+    first_rise_ns = request_ns + (1.0 - phase) * clk_period_ns;
+    queue_ns = request_ns - cfg_period_ns / 4.0;
+  endtask
+
+  // Clear EST_INACTIVE alone, or all six, with the last beat of an estimate vector on an inactive
+  // subband at the offset-th clk rising edge after reg_req rises (0 and below: before it). Before
+  // it EST_INACTIVE counts one more vector. The counter must read 0 or 1: 1 when the vector's
+  // last beat came after reg_ack rose, 0 when its whitened output had left before reg_req rose.
+  task automatic inactive_trial(bit all_six, int offset, bit [3:0] inactive, output int reading,
+                                output int latency);
+    reg_command write = all_six ? make_command(1, REG_CTRL, ctrl_data(1, 1))
+                                : make_command(1, counter_address(EST_INACTIVE_INDEX), host_rng.next());
+    est_group vector = new();
+    real request_ns;
+    real first_rise_ns;
+    real queue_ns;
+    real last_planned_ns;
+    int events_before;
+    int events[COUNTERS];
+    int in_clear_cycle[COUNTERS];
+    bit [31:0] got;
+    string clear_name = all_six ? "a clear of all six" : "a clear of EST_INACTIVE";
+    queue_estimates(1, inactive, est_amplitude);
+    wait_drain(8000);
+    vector.make(est_rng, 8, pick_subband(inactive), est_amplitude, 0);
+    plan_aligned_access(real'(8 - offset + 8) * clk_period_ns, request_ns, first_rise_ns, queue_ns);
+    last_planned_ns = first_rise_ns + real'(offset - 1) * clk_period_ns;
+    events_before = counter_events(EST_INACTIVE_INDEX);
+    fork
+      begin
+        delay_until(queue_ns);
+        write.done = 0;
+        write.aborted = 0;
+        host_queue.push_back(write);
+        finish_access(write);
+      end
+      begin
+        delay_until(last_planned_ns - 7.75 * clk_period_ns);
+        est_queue.push_back(vector);
+      end
+    join
+    wait_drain(8000);
+    if (write.aborted) mismatch($sformatf("write of register %h was abandoned", write.address));
+
+    // Check the bench's own timing and stimulus
+    if (write.request_ns - request_ns > 0.1 || request_ns - write.request_ns > 0.1)
+      mismatch($sformatf("reg_req rose at %0.3f ns, planned at %0.3f ns", write.request_ns, request_ns));
+    if (est_beat_ns - last_planned_ns > 0.1 || last_planned_ns - est_beat_ns > 0.1)
+      mismatch($sformatf("the vector's last beat came at %0.3f ns, planned at %0.3f ns", est_beat_ns, last_planned_ns));
+    if (counter_events(EST_INACTIVE_INDEX) != events_before + 1)
+      mismatch("the vector on an inactive subband was not counted by the model");
+    latency = int'((vector_out_ns - est_beat_ns) / clk_period_ns + 0.5);
+
+    reg_read(counter_address(EST_INACTIVE_INDEX), got);
+    reading = int'(got[15:0]);
+    if (got[15:0] > 16'd1)
+      mismatch($sformatf("EST_INACTIVE reads %0d after %s with one vector near it, want 0 or 1 (interface, Where requests meet)",
+                         got[15:0], clear_name));
+    else if (est_beat_ns > write.ack_ns && reading != 1)
+      mismatch($sformatf("EST_INACTIVE lost the count of a vector whose last beat came after reg_ack rose, in %s (interface, Where requests meet)",
+                         clear_name));
+    else if (vector_out_ns < request_ns && reading != 0)
+      mismatch($sformatf("EST_INACTIVE kept the count of a vector whose output had left before reg_req rose, in %s (interface, Where requests meet)",
+                         clear_name));
+
+    // Follow the clear in the model as the counter read
+    for (int k = 0; k < COUNTERS; k++) begin
+      events[k] = counter_events(k);
+      in_clear_cycle[k] = 0;
+    end
+    events[EST_INACTIVE_INDEX] = reading == 1 ? events_before : events_before + 1;
+    if (all_six) clear_all_counters(counter_views, events, in_clear_cycle);
+    else counter_views[EST_INACTIVE_INDEX].clear(events[EST_INACTIVE_INDEX], 0);
+  endtask
+
+  // Find the first edge at which a clear of EST_INACTIVE alone keeps the count of a vector whose
+  // last beat is there, by halving, then sweep the clear alone and the clear of all six across it
+  // from three edges before it to three after. Both must step once from 0 to 1, at that edge, where
+  // the model has the count meet the clear in its cycle. The five other counters are read after
+  // each clear of all six.
+  task automatic sweep_inactive(bit [3:0] inactive, int shift);
+    int low = INACTIVE_SEARCH_FROM;
+    int high = INACTIVE_SEARCH_TO;
+    int middle;
+    int reading;
+    int latency;
+    int first_latency;
+    int shortest;
+    int longest;
+    int trials = 0;
+    int step[2];
+    int want;
+    int saved_ready = wht_ready_per_mille;
+    wht_ready_per_mille = 1000;
+
+    // The ends: a vector long out before reg_req rose, and one after reg_ack
+    inactive_trial(0, low, inactive, reading, first_latency);
+    if (reading != 0) mismatch($sformatf("EST_INACTIVE kept the count of a vector whose last beat came at edge %0d", low));
+    shortest = first_latency;
+    longest = first_latency;
+    inactive_trial(0, high, inactive, reading, latency);
+    if (reading != 1) mismatch($sformatf("EST_INACTIVE lost the count of a vector whose last beat came at edge %0d", high));
+    trials = 2;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      inactive_trial(0, middle, inactive, reading, latency);
+      trials++;
+      if (latency < shortest) shortest = latency;
+      if (latency > longest) longest = latency;
+      if (reading == 1) high = middle;
+      else low = middle;
+    end
+
+    // The sweeps across that edge, of the clear alone and of all six
+    for (int all_six = 0; all_six < 2; all_six++) begin
+      step[all_six] = CLEAR_SWEEP_LIMIT + 1;
+      for (int offset = high - 3; offset <= high + 3; offset++) begin
+        want = int'(offset >= high + shift);
+        inactive_trial(1'(all_six), offset, inactive, reading, latency);
+        trials++;
+        if (latency < shortest) shortest = latency;
+        if (latency > longest) longest = latency;
+        if (reading == 1 && step[all_six] > CLEAR_SWEEP_LIMIT) step[all_six] = offset;
+        if (reading == 0 && step[all_six] <= CLEAR_SWEEP_LIMIT)
+          mismatch($sformatf("EST_INACTIVE cleared a count at edge %0d after keeping one at edge %0d, in %s: the outcome must step once (interface, Where requests meet)",
+                             offset, step[all_six], all_six ? "clears of all six" : "clears of EST_INACTIVE"));
+        else if (all_six && reading != want)
+          mismatch($sformatf("EST_INACTIVE reads %0d after a clear of all six with a vector's last beat at edge %0d, model %0d: a clear of EST_INACTIVE alone first kept the count at edge %0d, where it meets the clear in its cycle (interface, Where requests meet)",
+                             reading, offset, want, high));
+        if (all_six) check_counters();
+      end
+    end
+    if (step[0] != high)
+      mismatch($sformatf("clears of EST_INACTIVE stepped at edge %0d in the sweep and at edge %0d in the search", step[0], high));
+    else if (step[1] - step[0] != shift)
+      mismatch($sformatf("a clear of all six steps EST_INACTIVE at edge %0d, a clear of it alone at edge %0d, and the other counters %0d edges apart: the six are not cleared in one core cycle (interface, Register map)",
+                         step[1], step[0], shift));
+    wht_ready_per_mille = saved_ready;
+    check_counters();
+    note($sformatf("EST_INACTIVE cleared alone and with all six in %0d trials: the count of a vector whose last beat came up to edge %0d is cleared, from edge %0d on it counts in the new interval; its output followed the last beat by %0d to %0d cycles",
+                   trials, step[0] - 1, step[0], shortest, longest));
+  endtask
+
   // Writes to the other read-only registers change nothing
   task automatic write_read_only_registers();
     bit [7:0] read_only[5] = '{REG_ID, REG_HWCFG, REG_STATUS, REG_EXPONENT, REG_PASS_CYCLES};
@@ -2110,17 +2571,22 @@
     int swept[4] = '{0, 1, 2, EST_DROP_INDEX};
     int first_kept[COUNTERS];
     int reading;
+    int readings[COUNTERS];
+    int shift;
     settings_t s;
-    watchdog_cycles = 480000;
+    watchdog_cycles = 580000;
     handover_sweep(10, HANDOVER_MAX_GAP, 1);
     s = shadow;
     srs_burst_marker = 1;
     est_gap_per_mille = 0;
     write_read_only_registers();
     clear_each_counter(active_subbands(s));
+    clear_all_in_mid_count(active_subbands(s));
 
-    // Sweep a clear across the one-beat events of both streams
+    // Sweep a clear across the one-beat events of both streams, one counter and then all six
     foreach (swept[k]) sweep_clear(swept[k], first_kept[swept[k]]);
+    sweep_clear_all(first_kept, ~active_subbands(s), shift);
+    sweep_inactive(~active_subbands(s), shift);
 
     // Start the driven counters together, so that they reach each target together
     foreach (swept[k]) reg_write(counter_address(swept[k]), 32'h0);
@@ -2161,6 +2627,20 @@
     send_events(COUNTER_TOP, COUNTER_TOP);
     check_counters();
 
+    // Clear all six at their stop, with the SRS beat at the edge where the clears of its counters
+    // alone first kept it and the estimate beat one edge before that of EST_DROP: SYM_DROP reads 1
+    // and EST_DROP 0
+    note("all six counters cleared at their stop");
+    clear_all_trial(first_kept[0], first_kept[EST_DROP_INDEX] - 1, 0, ~active_subbands(s), first_kept, readings);
+    if (readings[0] != 1 || readings[EST_DROP_INDEX] != 0)
+      mismatch($sformatf("SYM_DROP and EST_DROP at their stop read %0d and %0d after a clear of all six with their beats at edges %0d and %0d, the sweeps read 1 and 0",
+                         readings[0], readings[EST_DROP_INDEX], first_kept[0], first_kept[EST_DROP_INDEX] - 1));
+    check_counters();
+
+    // And back to their stop again
+    send_events(COUNTER_TOP, COUNTER_TOP);
+    check_counters();
+
     // A config reset leaves the counters as they are
     cfg_reset(8);
     check_counters();
diff --git a/tests/regs_tb.sv b/tests/regs_tb.sv
--- a/tests/regs_tb.sv
+++ b/tests/regs_tb.sv
@@ -10,12 +10,13 @@
   localparam int LANES = 1;
   localparam int COUNTERS = 6;
   localparam logic [7:0] REG_ID = 8'h00;
+  localparam logic [7:0] REG_CTRL = 8'h01;
   localparam logic [7:0] REG_HWCFG = 8'h0F;
   localparam logic [7:0] REG_STATUS = 8'h10;
   localparam logic [7:0] REG_EXPONENT = 8'h12;
   localparam logic [7:0] REG_SYM_DROP = 8'h13;
   localparam logic [7:0] REG_PASS_CYCLES = 8'h19;
-  localparam logic [31:0] ID_VALUE = 32'h1CE0_0101;
+  localparam logic [31:0] ID_VALUE = 32'h1CE0_0102;
   localparam logic [31:0] STATUS_VALUE = 32'h0000_00A3;
   localparam logic [31:0] EXPONENT_VALUE = 32'h1105_0C1F;
   localparam logic [15:0] PASS_VALUE = 16'd9248;
@@ -76,10 +77,13 @@
   int errors = 0;
   int checks = 0;
   int same_cycle_clears = 0;
+  int all_clears = 0;
+  int all_clears_met[COUNTERS];
 
-  // Events since reset and the register view of each counter
+  // Events since reset and the register view of each counter, and CTRL[0] as written
   int counted[COUNTERS];
   ice_counter views[COUNTERS];
+  logic ctrl_enable = 1'b0;
 
   function automatic void fail(string text);
     errors++;
@@ -91,9 +95,11 @@
   endfunction
 
   // Drive one cycle's access and events at the falling edge, and follow them in the model.
-  // A clear takes the events of its own cycle into the new interval.
+  // A clear takes the events of its own cycle into the new interval. A write to CTRL takes bit 0,
+  // and with bit 1 set clears all six counters in its cycle.
   task automatic cycle(logic valid, logic write, logic [7:0] address, logic [31:0] data,
                        logic [COUNTERS-1:0] pulses);
+    int in_clear_cycle[COUNTERS];
     @(negedge clk);
     acc_valid = valid;
     acc_we = write;
@@ -102,11 +108,20 @@
     events = pulses;
     for (int k = 0; k < COUNTERS; k++) begin
       counted[k] += int'(pulses[k]);
+      in_clear_cycle[k] = int'(pulses[k]);
       if (valid && write && address == counter_address(k)) begin
         views[k].clear(counted[k], int'(pulses[k]));
         if (pulses[k]) same_cycle_clears++;
       end
     end
+    if (valid && write && address == REG_CTRL) begin
+      ctrl_enable = 1'(ctrl_stored(data));
+      if (ctrl_clears_counters(data)) begin
+        clear_all_counters(views, counted, in_clear_cycle);
+        all_clears++;
+        for (int k = 0; k < COUNTERS; k++) all_clears_met[k] += int'(pulses[k]);
+      end
+    end
   endtask
 
   // Leave the port idle and the events low
@@ -138,6 +153,30 @@
     cycle(1'b1, 1'b1, counter_address(index), $urandom, pulses);
   endtask
 
+  // Clear all six with a write to CTRL of random data with bit 1 set and bit 0 as given, with the
+  // given events in the same cycle
+  task automatic clear_all(logic [COUNTERS-1:0] pulses, logic enable);
+    cycle(1'b1, 1'b1, REG_CTRL, ($urandom & ~32'h3) | {30'b0, 1'b1, enable}, pulses);
+  endtask
+
+  // CTRL[0] reads as written and CTRL[1] reads 0
+  task automatic expect_ctrl(string what);
+    logic [31:0] value;
+    read_register(REG_CTRL, value);
+    checks++;
+    if (value[1:0] !== {1'b0, ctrl_enable})
+      fail($sformatf("%s: CTRL reads %h, want bits 1:0 = %b", what, value, {1'b0, ctrl_enable}));
+  endtask
+
+  // Every counter reads what the model has, and that is want for each one
+  task automatic expect_each_counter(logic [COUNTERS-1:0] want, string what);
+    for (int k = 0; k < COUNTERS; k++) begin
+      if (views[k].reading(counted[k]) != int'(want[k]))
+        fail($sformatf("%s: the model has counter %0d at %0d, want %0d", what, k, views[k].reading(counted[k]), want[k]));
+    end
+    expect_counters(what);
+  endtask
+
   task automatic expect_read_only(string what);
     expect_register(REG_ID, ID_VALUE, what);
     expect_register(REG_HWCFG, 32'(LANES), what);
@@ -149,6 +188,7 @@
   initial begin
     int seed;
     int index;
+    int clears_before;
     logic [7:0] address;
     logic [7:0] others[10];
     others = '{REG_ID, REG_HWCFG, REG_STATUS, REG_EXPONENT, REG_PASS_CYCLES, 8'h01, 8'h0A, 8'h11, 8'h1A, 8'hFF};
@@ -158,6 +198,7 @@
     for (int k = 0; k < COUNTERS; k++) begin
       counted[k] = 0;
       views[k] = new();
+      all_clears_met[k] = 0;
     end
 
     // Reset, and load the pass length
@@ -205,10 +246,65 @@
       expect_counters($sformatf("counter %0d cleared between two events", k));
     end
 
+    // A write to CTRL with bit 1 set clears all six in its cycle, without events and with each
+    // set of them, and CTRL[0] takes bit 0 of the write
+    $display("regs: clears of all six");
+    for (int enable = 0; enable < 2; enable++) begin
+      repeat (3) cycle(1'b0, 1'b0, 8'h00, 32'h0, '1);
+      clear_all('0, 1'(enable));
+      idle(1);
+      expect_each_counter('0, $sformatf("all six cleared without an event, bit 0 = %0d", enable));
+      expect_ctrl($sformatf("after a clear of all six with bit 0 = %0d", enable));
+    end
+    repeat (5) cycle(1'b0, 1'b0, 8'h00, 32'h0, '1);
+    clear_all('1, 1'b1);
+    idle(1);
+    expect_each_counter('1, "all six cleared in the cycle of an event on each");
+    for (int k = 0; k < COUNTERS; k++) begin
+      repeat (3) cycle(1'b0, 1'b0, 8'h00, 32'h0, '1);
+      clear_all(COUNTERS'(1) << k, 1'($urandom));
+      idle(1);
+      expect_each_counter(COUNTERS'(1) << k, $sformatf("all six cleared in the cycle of an event on counter %0d alone", k));
+      repeat (3) cycle(1'b0, 1'b0, 8'h00, 32'h0, '1);
+      clear_all(~(COUNTERS'(1) << k), 1'($urandom));
+      idle(1);
+      expect_each_counter(~(COUNTERS'(1) << k), $sformatf("all six cleared in the cycle of an event on all but counter %0d", k));
+      expect_ctrl($sformatf("after the clears of all six around counter %0d", k));
+    end
+
+    // Events in the cycles around a clear of all six
+    repeat (3) cycle(1'b0, 1'b0, 8'h00, 32'h0, '1);
+    cycle(1'b0, 1'b0, 8'h00, 32'h0, '1);
+    clear_all('0, 1'b1);
+    cycle(1'b0, 1'b0, 8'h00, 32'h0, '1);
+    idle(1);
+    expect_each_counter('1, "all six cleared between two events");
+
+    // CTRL writes with bit 1 clear, a read of CTRL and writes without acc_valid or acc_we with bit 1
+    // set, and writes with bit 1 set to the eight addresses one bit away from CTRL, all in cycles
+    // of events, clear nothing
+    $display("regs: accesses that clear nothing");
+    clears_before = all_clears;
+    repeat (3) cycle(1'b0, 1'b0, 8'h00, 32'h0, '1);
+    cycle(1'b1, 1'b1, REG_CTRL, 32'hFFFF_FFFD, '1);
+    expect_ctrl("after a write of FFFFFFFD");
+    cycle(1'b1, 1'b1, REG_CTRL, 32'hFFFF_FFFC, '1);
+    expect_ctrl("after a write of FFFFFFFC");
+    cycle(1'b1, 1'b0, REG_CTRL, 32'hFFFF_FFFF, '1);
+    cycle(1'b0, 1'b1, REG_CTRL, 32'hFFFF_FFFF, '1);
+    cycle(1'b0, 1'b0, REG_CTRL, 32'hFFFF_FFFF, '1);
+    for (int b = 0; b < 8; b++) cycle(1'b1, 1'b1, REG_CTRL ^ 8'(1 << b), 32'hFFFF_FFFF, '1);
+    cycle(1'b1, 1'b1, REG_CTRL, 32'h0000_0001, '0);
+    idle(1);
+    if (all_clears != clears_before)
+      fail($sformatf("the model took %0d of these accesses as clears of all six", all_clears - clears_before));
+    expect_counters("accesses that clear nothing");
+    expect_ctrl("after a write of 1");
+
     // Writes to other addresses and reads of a counter in the cycle of an event clear nothing
     $display("regs: writes to other addresses");
     foreach (others[n]) begin
-      cycle(1'b1, 1'b1, others[n], 32'hFFFF_FFFF, '1);
+      cycle(1'b1, 1'b1, others[n], others[n] == REG_CTRL ? 32'hFFFF_FFFD : 32'hFFFF_FFFF, '1);
       cycle(1'b1, 1'b1, others[n], 32'h0, '0);
     end
     for (int k = 0; k < COUNTERS; k++) begin
@@ -236,11 +332,18 @@
     expect_counters("cleared at the stop");
     if (views[5].reading(counted[5]) != COUNTER_STOP) fail("counter 5 is not at its stop");
 
+    // All six at the stop, cleared together with events on every other one
+    repeat (COUNTER_STOP + 3) cycle(1'b0, 1'b0, 8'h00, 32'h0, '1);
+    clear_all(6'b101010, 1'b1);
+    idle(1);
+    expect_each_counter(6'b101010, "all six cleared at the stop");
+
     // Random accesses and events, every counter checked after each cycle
     $display("regs: random accesses and events");
     for (int n = 0; n < 4000; n++) begin
       index = $urandom_range(COUNTERS - 1);
       address = $urandom_range(3) == 0 ? others[$urandom_range(9)] : counter_address(index);
+      if ($urandom_range(9) == 0) address = REG_CTRL;
       cycle(1'($urandom_range(3) != 0), 1'($urandom_range(1)), address, $urandom, COUNTERS'($urandom));
       #0.6;
       for (int k = 0; k < COUNTERS; k++) begin
@@ -255,8 +358,14 @@
     expect_read_only("after the random accesses");
 
     if (same_cycle_clears < 20) fail($sformatf("only %0d clears met an event", same_cycle_clears));
-    $display("regs: %0d checks, %0d clears in the cycle of an event, %0d errors", checks, same_cycle_clears,
-             errors);
+    for (int k = 0; k < COUNTERS; k++) begin
+      if (all_clears_met[k] < 20)
+        fail($sformatf("only %0d clears of all six met an event on counter %0d", all_clears_met[k], k));
+    end
+    expect_ctrl("after the random accesses");
+    $display("regs: %0d checks, %0d clears in the cycle of an event, %0d clears of all six, meeting events on the six counters %0d %0d %0d %0d %0d %0d times, %0d errors",
+             checks, same_cycle_clears, all_clears, all_clears_met[0], all_clears_met[1], all_clears_met[2],
+             all_clears_met[3], all_clears_met[4], all_clears_met[5], errors);
     if (errors == 0) begin
       $display("BENCH PASS");
     end
diff --git a/tests/tests.mk b/tests/tests.mk
--- a/tests/tests.mk
+++ b/tests/tests.mk
@@ -16,6 +16,8 @@
 ZC_GEN_FAULT := s/(sum >= /(sum > /
 DIAGONAL_FAULT := s/assign diag_writes = diag_valid_q\[DIAG_STAGES - 2\]/assign diag_writes = diag_valid_q[DIAG_STAGES - 1]/
 REGS_FAULT := s/counter_q\[i\] <= 16.(count_event\[i\]);/counter_q[i] <= 0;/
+REGS_ALL_FAULT := s/counter_q\[i\] <= 16.(count_event\[i\]);/counter_q[i] <= count_event[i] \&\& !clear_all;/
+REGS_ALL_OVERRUN_FAULT := s/|| clear_all;/|| (clear_all \&\& i != 3);/
 
 .PHONY: unit-benches unit-zc-gen unit-factor unit-whiten unit-regs unit-benches-faults
 
@@ -78,4 +80,18 @@
 	@$(call unit_build,regs_tb,$(FAULTS)/regs,$(subst rtl/ice_regs.sv,$(FAULTS)/ice_regs.sv,$(REGS_FILES)))
 	@$(call unit_run,regs_tb,$(FAULTS)/regs,+seed=1,$(FAULTS)/regs.log)
 	@grep -q '^BENCH FAIL' $(FAULTS)/regs.log
+	@echo "unit-benches-faults: register file whose clear of all six drops the event of its own cycle"
+	@sed -e '$(REGS_ALL_FAULT)' rtl/ice_regs.sv > $(FAULTS)/ice_regs_all.sv
+	@! cmp -s rtl/ice_regs.sv $(FAULTS)/ice_regs_all.sv
+	@$(call unit_build,regs_tb,$(FAULTS)/regs_all,$(subst rtl/ice_regs.sv,$(FAULTS)/ice_regs_all.sv,$(REGS_FILES)))
+	@$(call unit_run,regs_tb,$(FAULTS)/regs_all,+seed=1,$(FAULTS)/regs_all.log)
+	@grep -q '^BENCH FAIL' $(FAULTS)/regs_all.log
+	@grep -q 'MISMATCH all six cleared in the cycle of an event on each: register 13 reads 00000000' $(FAULTS)/regs_all.log
+	@echo "unit-benches-faults: register file whose clear of all six leaves OVERRUN"
+	@sed -e '$(REGS_ALL_OVERRUN_FAULT)' rtl/ice_regs.sv > $(FAULTS)/ice_regs_overrun.sv
+	@! cmp -s rtl/ice_regs.sv $(FAULTS)/ice_regs_overrun.sv
+	@$(call unit_build,regs_tb,$(FAULTS)/regs_overrun,$(subst rtl/ice_regs.sv,$(FAULTS)/ice_regs_overrun.sv,$(REGS_FILES)))
+	@$(call unit_run,regs_tb,$(FAULTS)/regs_overrun,+seed=1,$(FAULTS)/regs_overrun.log)
+	@grep -q '^BENCH FAIL' $(FAULTS)/regs_overrun.log
+	@grep -q 'MISMATCH all six cleared without an event, bit 0 = 0: register 16 reads' $(FAULTS)/regs_overrun.log
 	@echo "unit-benches-faults: PASS, every fault was caught"
diff --git a/tests/xcheck_tb.sv b/tests/xcheck_tb.sv
--- a/tests/xcheck_tb.sv
+++ b/tests/xcheck_tb.sv
@@ -10,7 +10,7 @@
   localparam int WAIT_LIMIT = 200;
   localparam logic [7:0] REG_ID = 8'h00;
   localparam logic [7:0] REG_SCALE = 8'h0A;
-  localparam logic [31:0] ID_VALUE = 32'h1CE0_0101;
+  localparam logic [31:0] ID_VALUE = 32'h1CE0_0102;
 
   logic        clk = 1'b0;
   logic        cfg_clk = 1'b0;
