Release 1.1: a register write to an event counter's address clears it, and the ID register reads
0x1CE0_0101. make eco-source applies this patch to a copy of the checkout.

diff --git a/model/ice_model.sv b/model/ice_model.sv
index 51668d4..c5b76a5 100644
--- a/model/ice_model.sv
+++ b/model/ice_model.sv
@@ -608,4 +608,25 @@ package ice_model;
     endfunction
   endclass
 
+  // Event counter as the register reads it, from the count of events since reset. A write clears
+  // it, and the events of the clear's own cycle count in the new interval.
+  localparam int COUNTER_STOP = 65535;
+
+  class ice_counter;
+    int cleared_at;
+
+    function new();
+      cleared_at = 0;
+    endfunction
+
+    function void clear(int events, int events_in_clear_cycle);
+      cleared_at = events - events_in_clear_cycle;
+    endfunction
+
+    function int reading(int events);
+      int since_clear = events - cleared_at;
+      return since_clear > COUNTER_STOP ? COUNTER_STOP : since_clear;
+    endfunction
+  endclass
+
 endpackage
diff --git a/rtl/ice_pkg.sv b/rtl/ice_pkg.sv
index 552bf20..af7a106 100644
--- a/rtl/ice_pkg.sv
+++ b/rtl/ice_pkg.sv
@@ -53,6 +53,6 @@ package ice_pkg;
   localparam logic [7:0] REG_EST_INACTIVE = 8'h18;
   localparam logic [7:0] REG_PASS_CYCLES = 8'h19;
 
-  localparam logic [31:0] ID_VALUE = 32'h1CE0_0100;
+  localparam logic [31:0] ID_VALUE = 32'h1CE0_0101;
 
 endpackage
diff --git a/rtl/ice_regs.sv b/rtl/ice_regs.sv
index 24209e6..8fcc55e 100644
--- a/rtl/ice_regs.sv
+++ b/rtl/ice_regs.sv
@@ -56,11 +56,14 @@ module ice_regs
 );
 
   localparam int COUNTERS = 6;
+  localparam logic [COUNTERS-1:0][7:0] COUNTER_ADDRESS = {REG_EST_INACTIVE, REG_EST_DROP, REG_OVERRUN, REG_OCC_ABORT,
+                                                          REG_FRAME_ERR, REG_SYM_DROP};
 
   logic                         write;
   logic [3:0]                   flag_clear;
   logic [3:0]                   flags_q;
   logic [COUNTERS-1:0]          count_event;
+  logic [COUNTERS-1:0]          count_clear;
   logic [COUNTERS-1:0][15:0]    counter_q;
   logic [15:0]                  pass_cycles_q;
 
@@ -141,11 +144,18 @@ module ice_regs
   // Count events, stopping at the top
   assign count_event = {ev_est_inactive, ev_est_drop, ev_overrun, ev_occ_abort, ev_frame_err, ev_sym_drop};
 
+  // Clear a counter by writing to it. An event in the cycle of the clear counts as the first of
+  // the new interval, so that no event is lost.
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
+    assign count_clear[i] = write && acc_addr == COUNTER_ADDRESS[i];
+
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         counter_q[i] <= 16'd0;
       end
+      else if (count_clear[i]) begin
+        counter_q[i] <= 16'(count_event[i]);
+      end
       else if (count_event[i] && counter_q[i] != 16'hFFFF) begin
         counter_q[i] <= counter_q[i] + 16'd1;
       end
diff --git a/tb/ice_tb_pkg.sv b/tb/ice_tb_pkg.sv
index 134e469..dc24025 100644
--- a/tb/ice_tb_pkg.sv
+++ b/tb/ice_tb_pkg.sv
@@ -31,13 +31,25 @@ package ice_tb_pkg;
   localparam bit [7:0] REG_EST_INACTIVE = 8'h18;
   localparam bit [7:0] REG_PASS_CYCLES = 8'h19;
 
-  localparam bit [31:0] ID_VALUE = 32'h1CE0_0100;
+  localparam bit [31:0] ID_VALUE = 32'h1CE0_0101;
 
   // Event counters stop here
   localparam int COUNTER_TOP = 65535;
 
-  function automatic int counter_reading(int events);
-    return events > COUNTER_TOP ? COUNTER_TOP : events;
+  // Event counters, in address order from SYM_DROP
+  localparam int COUNTERS = 6;
+  localparam int OVERRUN_INDEX = 3;
+  localparam int EST_DROP_INDEX = 4;
+  localparam int EST_INACTIVE_INDEX = 5;
+  localparam string COUNTER_NAMES[COUNTERS] = '{"SYM_DROP", "FRAME_ERR", "OCC_ABORT", "OVERRUN", "EST_DROP",
+                                                "EST_INACTIVE"};
+
+  function automatic bit [7:0] counter_address(int index);
+    return REG_SYM_DROP + 8'(index);
+  endfunction
+
+  function automatic bit is_counter(bit [7:0] address);
+    return address >= REG_SYM_DROP && address <= REG_EST_INACTIVE;
   endfunction
 
   // Field mask of a listed register, zero for an unlisted address
diff --git a/tb/silkworm_ice_tb.sv b/tb/silkworm_ice_tb.sv
index ac70903..f00d91f 100644
--- a/tb/silkworm_ice_tb.sv
+++ b/tb/silkworm_ice_tb.sv
@@ -99,8 +99,12 @@ module silkworm_ice_tb;
   end
 
   longint cycle = 0;
+  real clk_rise_ns = 0.0;
 
-  always @(posedge clk) cycle <= cycle + 1;
+  always @(posedge clk) begin
+    cycle <= cycle + 1;
+    clk_rise_ns = $realtime / 1ns;
+  end
 
   // Reset state as seen from each domain's edges
   int core_low_edges = 0;
@@ -194,6 +198,7 @@ module silkworm_ice_tb;
   bit whitened_saturated = 0;
   longint est_block_from = 0;
   longint est_block_until = NEVER;
+  ice_counter counter_views[COUNTERS];
 
   function automatic int min_pass_cycles();
     return 9248 / 4;
@@ -218,6 +223,7 @@ module silkworm_ice_tb;
   // while the queue is empty
   int srs_burst_left = 0;
   bit srs_burst_marker = 0;
+  real srs_burst_ns = -1.0;
 
   function automatic void symbol_finished(srs_symbol sym);
     string kind;
@@ -263,6 +269,7 @@ module silkworm_ice_tb;
       if (srs_tready === 1'b1) begin
         srs_burst_left--;
         srs_beats_accepted++;
+        srs_burst_ns = $realtime / 1ns + clk_period_ns / 2.0;
         void'(receiver.symbol(srs_burst_marker, 0, 0, shadow, null, burst_first, burst_made));
       end
     end else if (present) begin
@@ -321,6 +328,7 @@ module silkworm_ice_tb;
   est_vector expected_vectors[$];
   int est_vectors_accepted = 0;
   longint est_beats_accepted = 0;
+  real est_beat_ns = -1.0;
 
   function automatic int pick_subband(bit [3:0] mask);
     int choice;
@@ -331,6 +339,7 @@ module silkworm_ice_tb;
 
   function automatic void estimate_beat_accepted(bit [63:0] data, bit [1:0] user, bit last);
     est_beats_accepted++;
+    est_beat_ns = $realtime / 1ns + clk_period_ns / 2.0;
     if (cycle + 1 >= est_block_from && cycle + 1 < est_block_until)
       mismatch($sformatf("estimate beat accepted at cycle %0d while no factor can be valid (from %0d) (interface, Estimate stream)",
                          cycle + 1, est_block_from));
@@ -633,6 +642,13 @@ module silkworm_ice_tb;
       return;
     end
     if (is_setting(address)) shadow = with_setting(shadow, address, data);
+
+    // Clear the model's counter too. Writes through this task meet no event, and the counters
+    // run sweeps a clear across events with its own trials.
+    if (is_counter(address)) begin
+      int index = int'(address - REG_SYM_DROP);
+      counter_views[index].clear(counter_events(index), 0);
+    end
     if (address == REG_FLAGS) begin
       if (data[0]) receiver.residual_saturated = 0;
       if (data[1]) receiver.covariance_saturated = 0;
@@ -705,7 +721,7 @@ module silkworm_ice_tb;
     reg_write(REG_HWCFG, 32'h0);
     reg_expect(REG_HWCFG, 32'(lanes), "interface, Register map: read-only");
     reg_write(REG_SYM_DROP, 32'hFFFF);
-    reg_expect(REG_SYM_DROP, 0, "interface, Register map: read-only");
+    reg_expect(REG_SYM_DROP, 0, "interface, Register map: a write clears a counter");
     reg_write(REG_PASS_CYCLES, 32'hFFFF);
     reg_expect(REG_PASS_CYCLES, 0, "interface, Register map: read-only");
     foreach (unlisted[k]) begin
@@ -730,6 +746,7 @@ module silkworm_ice_tb;
     est_rx_beats.delete();
     est_drop_model = 0;
     est_inactive_model = 0;
+    reset_counter_views();
     whitened_saturated = 0;
     shadow = reset_settings();
 
@@ -855,17 +872,36 @@ module silkworm_ice_tb;
     note(line);
   endtask
 
+  // Events of each counter since the last core reset; OVERRUN cannot count
+  function automatic int counter_events(int index);
+    case (index)
+      0: return receiver.sym_drop;
+      1: return receiver.frame_err;
+      2: return receiver.occ_abort;
+      OVERRUN_INDEX: return 0;
+      EST_DROP_INDEX: return est_drop_model;
+      default: return est_inactive_model;
+    endcase
+  endfunction
+
+  function automatic int counter_expected(int index);
+    return counter_views[index].reading(counter_events(index));
+  endfunction
+
+  function automatic void reset_counter_views();
+    foreach (counter_views[k]) counter_views[k] = new();
+  endfunction
+
   task automatic check_counters();
-    reg_expect(REG_SYM_DROP, counter_reading(receiver.sym_drop), "specification, Occasions and symbols");
-    reg_expect(REG_FRAME_ERR, counter_reading(receiver.frame_err), "specification, Occasions and symbols");
-    reg_expect(REG_OCC_ABORT, counter_reading(receiver.occ_abort), "specification, Occasions and symbols");
-    reg_expect(REG_OVERRUN, 0, "specification, Covariance pass");
-    reg_expect(REG_EST_DROP, counter_reading(est_drop_model), "specification, Estimate framing");
-    reg_expect(REG_EST_INACTIVE, counter_reading(est_inactive_model), "specification, Whitening");
+    reg_expect(REG_SYM_DROP, counter_expected(0), "specification, Occasions and symbols");
+    reg_expect(REG_FRAME_ERR, counter_expected(1), "specification, Occasions and symbols");
+    reg_expect(REG_OCC_ABORT, counter_expected(2), "specification, Occasions and symbols");
+    reg_expect(REG_OVERRUN, counter_expected(OVERRUN_INDEX), "specification, Covariance pass");
+    reg_expect(REG_EST_DROP, counter_expected(EST_DROP_INDEX), "specification, Estimate framing");
+    reg_expect(REG_EST_INACTIVE, counter_expected(EST_INACTIVE_INDEX), "specification, Whitening");
     note($sformatf("counters: dropped %0d, framing %0d, abandoned %0d, estimate groups discarded %0d, inactive %0d",
-                   counter_reading(receiver.sym_drop), counter_reading(receiver.frame_err),
-                   counter_reading(receiver.occ_abort), counter_reading(est_drop_model),
-                   counter_reading(est_inactive_model)));
+                   counter_expected(0), counter_expected(1), counter_expected(2), counter_expected(EST_DROP_INDEX),
+                   counter_expected(EST_INACTIVE_INDEX)));
   endtask
 
   function automatic bit [31:0] flags_model();
@@ -1901,31 +1937,202 @@ module silkworm_ice_tb;
   // the marker counts a dropped symbol, a framing error and an abandoned
   // occasion, and a one-beat estimate group a discarded group, so both
   // streams give one event of each kind per cycle.
-  task automatic send_events(int symbols, int groups);
-    srs_burst_left = symbols > 0 ? symbols : 0;
-    est_short_left = groups > 0 ? groups : 0;
+  task automatic wait_events();
     while (srs_burst_left > 0 || est_short_left > 0 || est_current != null) @(posedge clk);
 
     // Let the last events reach the counters
     repeat (20) @(posedge clk);
   endtask
 
+  task automatic send_events(int symbols, int groups);
+    srs_burst_left = symbols > 0 ? symbols : 0;
+    est_short_left = groups > 0 ? groups : 0;
+    wait_events();
+  endtask
+
+  // Counter clears. Every write below is requested at the same point of a clk period, so that
+  // in every trial it reaches the counters the same number of cycles after reg_req rises.
+  localparam real ALIGN_EARLIEST = 0.45;
+  localparam real ALIGN_LATEST = 0.55;
+
+  // Start each sweep at the earliest beat that can be planned once the request is queued, and
+  // end it three trials after the first beat that the counter keeps
+  localparam int CLEAR_SWEEP_FROM = -3;
+  localparam int CLEAR_SWEEP_LIMIT = 60;
+  localparam int CLEAR_SWEEP_AFTER = 3;
+
+  // Queue an access whose reg_req rises 0.45 to 0.55 clk periods after a clk rising edge, and
+  // return that time and the time of the first clk rising edge after it
+  task automatic start_aligned_access(reg_command command, output real request_ns, output real first_rise_ns);
+    real phase;
+    do begin
+      @(posedge cfg_clk);
+      request_ns = $realtime / 1ns + cfg_period_ns / 2.0;
+      phase = (request_ns - clk_rise_ns) / clk_period_ns;
+      phase = phase - $floor(phase);
+    end while (phase < ALIGN_EARLIEST || phase > ALIGN_LATEST);
+    first_rise_ns = request_ns + (1.0 - phase) * clk_period_ns;
+    command.done = 0;
+    command.aborted = 0;
+    host_queue.push_back(command);
+  endtask
+
+  // Send one event beat on each stream, to transfer at the clk rising edge at rise_ns
+  task automatic event_beats_at(real rise_ns);
+    delay_until(rise_ns - 0.75 * clk_period_ns);
+    srs_burst_left = 1;
+    est_short_left = 1;
+  endtask
+
+  // Clear one counter with a write of random data, with an event beat on each stream at the
+  // offset-th clk rising edge after reg_req rises (0 and below: before it), or just after the
+  // host sees reg_ack high. Every counter has counted a few events before the clear.
+  task automatic clear_trial(int index, int offset, bit after_ack, output int reading);
+    reg_command write = make_command(1, counter_address(index), host_rng.next());
+    real request_ns;
+    real first_rise_ns;
+    real planned_ns;
+    real beat_ns;
+    int events;
+    bit [31:0] got;
+    send_events(3, 3);
+    start_aligned_access(write, request_ns, first_rise_ns);
+    events = counter_events(index);
+    planned_ns = first_rise_ns + real'(offset - 1) * clk_period_ns;
+    fork
+      finish_access(write);
+      begin
+        if (after_ack) begin
+          while (write.ack_ns < 0.0) @(posedge clk);
+          planned_ns = clk_rise_ns + 2.0 * clk_period_ns;
+        end
+        event_beats_at(planned_ns);
+      end
+    join
+    wait_events();
+    if (write.aborted) mismatch($sformatf("write of register %h was abandoned", write.address));
+
+    // Check the bench's own timing, which the sweep rests on
+    beat_ns = index == EST_DROP_INDEX ? est_beat_ns : srs_burst_ns;
+    if (srs_burst_ns - planned_ns > 0.1 || planned_ns - srs_burst_ns > 0.1
+        || est_beat_ns - planned_ns > 0.1 || planned_ns - est_beat_ns > 0.1)
+      mismatch($sformatf("event beats at %0.3f and %0.3f ns, planned at %0.3f ns", srs_burst_ns, est_beat_ns,
+                         planned_ns));
+
+    reg_read(counter_address(index), got);
+    reading = int'(got[15:0]);
+    if (got[15:0] > 16'd1)
+      mismatch($sformatf("%s reads %0d after a clear with one event beat near it, want 0 or 1 (interface, Where requests meet)",
+                         COUNTER_NAMES[index], got[15:0]));
+    else if (beat_ns < request_ns && reading != 0)
+      mismatch($sformatf("%s kept an event whose beat came %0.2f cycles before reg_req rose (interface, Where requests meet)",
+                         COUNTER_NAMES[index], (request_ns - beat_ns) / clk_period_ns));
+    else if (beat_ns > write.ack_ns && reading != 1)
+      mismatch($sformatf("%s lost an event whose beat came after reg_ack rose (interface, Where requests meet)",
+                         COUNTER_NAMES[index]));
+
+    // Follow the clear in the model; a reading of 1 means the event counts in the new interval
+    counter_views[index].clear(reading == 1 ? events : events + 1, 0);
+  endtask
+
+  // Sweep the clear of one counter across an event beat, one clk cycle at a time, until a few
+  // beats after the first one that the counter keeps, then once with the beat after reg_ack
+  task automatic sweep_clear(int index, output int first_kept);
+    int reading;
+    int trials = 0;
+    first_kept = CLEAR_SWEEP_LIMIT + 1;
+    for (int offset = CLEAR_SWEEP_FROM; offset <= CLEAR_SWEEP_LIMIT && offset < first_kept + CLEAR_SWEEP_AFTER;
+         offset++) begin
+      clear_trial(index, offset, 0, reading);
+      trials++;
+      if (reading == 1 && first_kept > CLEAR_SWEEP_LIMIT) first_kept = offset;
+      if (reading == 0 && first_kept <= CLEAR_SWEEP_LIMIT)
+        mismatch($sformatf("%s cleared a beat at edge %0d after keeping one at edge %0d: the outcome must step once (interface, Where requests meet)",
+                           COUNTER_NAMES[index], offset, first_kept));
+    end
+    if (first_kept > CLEAR_SWEEP_LIMIT)
+      mismatch($sformatf("%s kept no event beat within %0d cycles after reg_req rose (interface, Where requests meet)",
+                         COUNTER_NAMES[index], CLEAR_SWEEP_LIMIT));
+    clear_trial(index, 0, 1, reading);
+    check_counters();
+    note($sformatf("%s cleared in %0d trials: beats up to edge %0d after reg_req rose are cleared, from edge %0d on they count in the new interval",
+                   COUNTER_NAMES[index], trials + 1, first_kept - 1, first_kept));
+  endtask
+
+  // Writes to the other read-only registers change nothing
+  task automatic write_read_only_registers();
+    bit [7:0] read_only[5] = '{REG_ID, REG_HWCFG, REG_STATUS, REG_EXPONENT, REG_PASS_CYCLES};
+    bit [31:0] held[5];
+    foreach (read_only[k]) reg_read(read_only[k], held[k]);
+    if (held[0] !== ID_VALUE)
+      mismatch($sformatf("ID reads %h, want %h (interface, Register map)", held[0], ID_VALUE));
+    if (held[2][0] !== 1'b1 || held[4] == 0)
+      mismatch("the read-only registers hold no factor and no pass before the writes");
+    foreach (read_only[k]) begin
+      reg_write(read_only[k], ~held[k]);
+      reg_expect(read_only[k], held[k], "interface, Register map: read-only");
+      reg_write(read_only[k], 32'hFFFF_FFFF);
+      reg_expect(read_only[k], held[k], "interface, Register map: read-only");
+    end
+    check_counters();
+    for (int a = int'(REG_CTRL); a <= int'(REG_SCALE); a++)
+      reg_expect(8'(a), setting_value(shadow, 8'(a)), "interface, Register map");
+    note("writes to ID, HWCFG, STATUS, EXPONENT and PASS_CYCLES changed nothing");
+  endtask
+
+  // A counter cleared in mid-count reads 0 while the others keep their counts, then counts again
+  task automatic clear_each_counter(bit [3:0] active);
+    bit [3:0] inactive = ~active;
+    send_events(300, 200);
+    queue_estimates(4, inactive, est_amplitude);
+    wait_drain(8000);
+    check_counters();
+    for (int k = 0; k < COUNTERS; k++) begin
+      if (k != OVERRUN_INDEX && counter_expected(k) == 0)
+        mismatch($sformatf("the stimulus left %s at 0 before its clear", COUNTER_NAMES[k]));
+      reg_write(counter_address(k), host_rng.next());
+      note($sformatf("%s cleared", COUNTER_NAMES[k]));
+      check_counters();
+    end
+    send_events(77, 41);
+    queue_estimates(3, inactive, est_amplitude);
+    queue_estimates(2, active, est_amplitude);
+    wait_drain(8000);
+    if (counter_expected(0) != 77 || counter_expected(EST_DROP_INDEX) != 41
+        || counter_expected(EST_INACTIVE_INDEX) != 3)
+      mismatch("the stimulus after the clears missed its counts");
+    check_counters();
+  endtask
+
   // The rest of the handover sweep makes the factor that estimate groups need
   task automatic test_counters();
     int targets[3] = '{'h5A5A, 'hA5A5, COUNTER_TOP};
+    int swept[4] = '{0, 1, 2, EST_DROP_INDEX};
+    int first_kept[COUNTERS];
+    int reading;
     settings_t s;
-    watchdog_cycles = 340000;
+    watchdog_cycles = 480000;
     handover_sweep(10, HANDOVER_MAX_GAP, 1);
     s = shadow;
+    srs_burst_marker = 1;
+    est_gap_per_mille = 0;
+    write_read_only_registers();
+    clear_each_counter(active_subbands(s));
+
+    // Sweep a clear across the one-beat events of both streams
+    foreach (swept[k]) sweep_clear(swept[k], first_kept[swept[k]]);
+
+    // Start the driven counters together, so that they reach each target together
+    foreach (swept[k]) reg_write(counter_address(swept[k]), 32'h0);
 
     // Read every counter at each target; the first has bit 14 set and bit 15 clear
-    srs_burst_marker = 1;
     foreach (targets[k]) begin
-      send_events(targets[k] - receiver.occ_abort, targets[k] - est_drop_model);
-      if (receiver.sym_drop != targets[k] || receiver.frame_err != targets[k]
-          || receiver.occ_abort != targets[k] || est_drop_model != targets[k])
+      send_events(targets[k] - counter_expected(2), targets[k] - counter_expected(EST_DROP_INDEX));
+      if (counter_expected(0) != targets[k] || counter_expected(1) != targets[k]
+          || counter_expected(2) != targets[k] || counter_expected(EST_DROP_INDEX) != targets[k])
         mismatch($sformatf("the stimulus missed its target of %0d events: %0d %0d %0d %0d", targets[k],
-                           receiver.sym_drop, receiver.frame_err, receiver.occ_abort, est_drop_model));
+                           counter_expected(0), counter_expected(1), counter_expected(2),
+                           counter_expected(EST_DROP_INDEX)));
       check_counters();
     end
 
@@ -1933,8 +2140,28 @@ module silkworm_ice_tb;
     send_events(5, 5);
     check_counters();
 
-    // Writes and a config reset leave the counters as they are
-    for (int a = int'(REG_SYM_DROP); a <= int'(REG_EST_INACTIVE); a++) reg_write(8'(a), 32'h0);
+    // Clear counters at their stop, with the beat at the first edge that the sweep kept and at
+    // the edge before it. OCC_ABORT stays at its stop.
+    note("counters cleared at their stop");
+    clear_trial(0, first_kept[0], 0, reading);
+    if (reading != 1)
+      mismatch($sformatf("SYM_DROP at its stop reads %0d after a clear with a beat at edge %0d, the sweep read 1",
+                         reading, first_kept[0]));
+    clear_trial(1, first_kept[1] - 1, 0, reading);
+    if (reading != 0)
+      mismatch($sformatf("FRAME_ERR at its stop reads %0d after a clear with a beat at edge %0d, the sweep read 0",
+                         reading, first_kept[1] - 1));
+    clear_trial(EST_DROP_INDEX, first_kept[EST_DROP_INDEX], 0, reading);
+    if (reading != 1)
+      mismatch($sformatf("EST_DROP at its stop reads %0d after a clear with a beat at edge %0d, the sweep read 1",
+                         reading, first_kept[EST_DROP_INDEX]));
+    check_counters();
+
+    // Drive them back to their stop
+    send_events(COUNTER_TOP, COUNTER_TOP);
+    check_counters();
+
+    // A config reset leaves the counters as they are
     cfg_reset(8);
     check_counters();
 
@@ -1944,7 +2171,7 @@ module silkworm_ice_tb;
     wait_drain(8000);
     finish_checks();
 
-    // Only the core reset clears them, and they count again from zero
+    // The core reset clears them too, and they count again from zero
     note("core reset with every driven counter at its stop");
     core_reset(64);
     check_counters();
@@ -1994,6 +2221,7 @@ module silkworm_ice_tb;
     wht_rng = new(longint'(seed) * 7919 + 4);
     host_rng = new(longint'(seed) * 7919 + 5);
     receiver = new();
+    reset_counter_views();
     shadow = reset_settings();
     parity_counts[0] = 0;
     parity_counts[1] = 0;
diff --git a/tests/regs_tb.sv b/tests/regs_tb.sv
new file mode 100644
index 0000000..543c00e
--- /dev/null
+++ b/tests/regs_tb.sv
@@ -0,0 +1,278 @@
+// Register file unit testbench
+
+module regs_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import ice_model::*;
+
+  localparam int LANES = 1;
+  localparam int COUNTERS = 6;
+  localparam logic [7:0] REG_ID = 8'h00;
+  localparam logic [7:0] REG_HWCFG = 8'h0F;
+  localparam logic [7:0] REG_STATUS = 8'h10;
+  localparam logic [7:0] REG_EXPONENT = 8'h12;
+  localparam logic [7:0] REG_SYM_DROP = 8'h13;
+  localparam logic [7:0] REG_PASS_CYCLES = 8'h19;
+  localparam logic [31:0] ID_VALUE = 32'h1CE0_0101;
+  localparam logic [31:0] STATUS_VALUE = 32'h0000_00A3;
+  localparam logic [31:0] EXPONENT_VALUE = 32'h1105_0C1F;
+  localparam logic [15:0] PASS_VALUE = 16'd9248;
+
+  logic            clk = 1'b0;
+  logic            rst_n = 1'b0;
+  logic            acc_valid = 1'b0;
+  logic            acc_we = 1'b0;
+  logic [7:0]      acc_addr = '0;
+  logic [31:0]     acc_wdata = '0;
+  logic [31:0]     acc_rdata;
+  logic            pass_done = 1'b0;
+  logic [COUNTERS-1:0] events = '0;
+
+  ice_regs #(
+    .LANES (LANES)
+  ) dut (
+    .clk              (clk),
+    .rst_n            (rst_n),
+    .acc_valid        (acc_valid),
+    .acc_we           (acc_we),
+    .acc_addr         (acc_addr),
+    .acc_wdata        (acc_wdata),
+    .acc_rdata        (acc_rdata),
+    .set_enable       (),
+    .set_comb4        (),
+    .set_zc_len       (),
+    .set_zc_scale     (),
+    .set_zc_root      (),
+    .set_hyp_offset   (),
+    .set_hyp_shift    (),
+    .set_hyp_sel      (),
+    .set_active       (),
+    .set_symbols      (),
+    .set_res_shift    (),
+    .set_wht_shift    (),
+    .occ_busy         (STATUS_VALUE[2]),
+    .st_factor_valid  (STATUS_VALUE[0]),
+    .st_factor_parity (STATUS_VALUE[1]),
+    .st_npp           (STATUS_VALUE[7:4]),
+    .st_exp           ({EXPONENT_VALUE[28:24], EXPONENT_VALUE[20:16], EXPONENT_VALUE[12:8], EXPONENT_VALUE[4:0]}),
+    .pass_done        (pass_done),
+    .pass_cycles      (PASS_VALUE),
+    .ev_sym_drop      (events[0]),
+    .ev_frame_err     (events[1]),
+    .ev_occ_abort     (events[2]),
+    .ev_overrun       (events[3]),
+    .ev_est_drop      (events[4]),
+    .ev_est_inactive  (events[5]),
+    .ev_sat_res       (1'b0),
+    .ev_sat_cov       (1'b0),
+    .ev_sat_fac       (1'b0),
+    .ev_sat_wht       (1'b0)
+  );
+
+  always #0.5 clk = !clk;
+
+  int errors = 0;
+  int checks = 0;
+  int same_cycle_clears = 0;
+
+  // Events since reset and the register view of each counter
+  int counted[COUNTERS];
+  ice_counter views[COUNTERS];
+
+  function automatic void fail(string text);
+    errors++;
+    if (errors <= 20) $display("regs: MISMATCH %s", text);
+  endfunction
+
+  function automatic logic [7:0] counter_address(int index);
+    return REG_SYM_DROP + 8'(index);
+  endfunction
+
+  // Drive one cycle's access and events at the falling edge, and follow them in the model.
+  // A clear takes the events of its own cycle into the new interval.
+  task automatic cycle(logic valid, logic write, logic [7:0] address, logic [31:0] data,
+                       logic [COUNTERS-1:0] pulses);
+    @(negedge clk);
+    acc_valid = valid;
+    acc_we = write;
+    acc_addr = address;
+    acc_wdata = data;
+    events = pulses;
+    for (int k = 0; k < COUNTERS; k++) begin
+      counted[k] += int'(pulses[k]);
+      if (valid && write && address == counter_address(k)) begin
+        views[k].clear(counted[k], int'(pulses[k]));
+        if (pulses[k]) same_cycle_clears++;
+      end
+    end
+  endtask
+
+  // Leave the port idle and the events low
+  task automatic idle(int cycles);
+    repeat (cycles) cycle(1'b0, 1'b0, 8'h00, 32'h0, '0);
+  endtask
+
+  // Read a register through the access port, one cycle after the last change
+  task automatic read_register(logic [7:0] address, output logic [31:0] value);
+    cycle(1'b1, 1'b0, address, 32'h0, '0);
+    #0.1;
+    value = acc_rdata;
+  endtask
+
+  task automatic expect_register(logic [7:0] address, logic [31:0] want, string what);
+    logic [31:0] value;
+    read_register(address, value);
+    checks++;
+    if (value !== want) fail($sformatf("%s: register %h reads %h, want %h", what, address, value, want));
+  endtask
+
+  task automatic expect_counters(string what);
+    for (int k = 0; k < COUNTERS; k++)
+      expect_register(counter_address(k), 32'(views[k].reading(counted[k])), what);
+  endtask
+
+  // Clear counter index with the given events in the same cycle
+  task automatic clear(int index, logic [COUNTERS-1:0] pulses);
+    cycle(1'b1, 1'b1, counter_address(index), $urandom, pulses);
+  endtask
+
+  task automatic expect_read_only(string what);
+    expect_register(REG_ID, ID_VALUE, what);
+    expect_register(REG_HWCFG, 32'(LANES), what);
+    expect_register(REG_STATUS, STATUS_VALUE, what);
+    expect_register(REG_EXPONENT, EXPONENT_VALUE, what);
+    expect_register(REG_PASS_CYCLES, 32'(PASS_VALUE), what);
+  endtask
+
+  initial begin
+    int seed;
+    int index;
+    logic [7:0] address;
+    logic [7:0] others[10];
+    others = '{REG_ID, REG_HWCFG, REG_STATUS, REG_EXPONENT, REG_PASS_CYCLES, 8'h01, 8'h0A, 8'h11, 8'h1A, 8'hFF};
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    void'($urandom(seed));
+    $display("regs: seed %0d", seed);
+    for (int k = 0; k < COUNTERS; k++) begin
+      counted[k] = 0;
+      views[k] = new();
+    end
+
+    // Reset, and load the pass length
+    repeat (4) @(negedge clk);
+    rst_n = 1'b1;
+    @(negedge clk);
+    pass_done = 1'b1;
+    @(negedge clk);
+    pass_done = 1'b0;
+    expect_counters("after reset");
+    expect_read_only("after reset");
+
+    // An event without a clear adds one
+    $display("regs: events without a clear");
+    for (int n = 0; n < 40; n++) cycle(1'b0, 1'b0, 8'h00, 32'h0, COUNTERS'($urandom));
+    idle(1);
+    expect_counters("events without a clear");
+
+    // A clear without an event reads 0, and leaves the other counters alone
+    $display("regs: clears without an event");
+    for (int k = 0; k < COUNTERS; k++) begin
+      clear(k, '0);
+      idle(1);
+      expect_counters($sformatf("counter %0d cleared without an event", k));
+      cycle(1'b0, 1'b0, 8'h00, 32'h0, '1);
+    end
+
+    // A clear in the cycle of an event reads 1, while the other counters count their own events
+    $display("regs: clears in the cycle of an event");
+    for (int k = 0; k < COUNTERS; k++) begin
+      repeat (5) cycle(1'b0, 1'b0, 8'h00, 32'h0, '1);
+      clear(k, '1);
+      idle(1);
+      expect_counters($sformatf("counter %0d cleared in the cycle of an event", k));
+      if (views[k].reading(counted[k]) != 1) fail("the model does not keep the event of the clear's cycle");
+    end
+
+    // Events in the cycles around a clear
+    $display("regs: events just before and just after a clear");
+    for (int k = 0; k < COUNTERS; k++) begin
+      cycle(1'b0, 1'b0, 8'h00, 32'h0, '1);
+      clear(k, '0);
+      cycle(1'b0, 1'b0, 8'h00, 32'h0, '1);
+      idle(1);
+      expect_counters($sformatf("counter %0d cleared between two events", k));
+    end
+
+    // Writes to other addresses and reads of a counter in the cycle of an event clear nothing
+    $display("regs: writes to other addresses");
+    foreach (others[n]) begin
+      cycle(1'b1, 1'b1, others[n], 32'hFFFF_FFFF, '1);
+      cycle(1'b1, 1'b1, others[n], 32'h0, '0);
+    end
+    for (int k = 0; k < COUNTERS; k++) begin
+      cycle(1'b1, 1'b0, counter_address(k), 32'hFFFF_FFFF, '1);
+      cycle(1'b0, 1'b1, counter_address(k), 32'hFFFF_FFFF, '1);
+    end
+    idle(1);
+    expect_counters("writes to other addresses");
+    expect_read_only("writes to read-only addresses");
+
+    // Counters stop at 65,535, a clear at the stop reads 0 without an event and 1 with one
+    $display("regs: saturation");
+    repeat (COUNTER_STOP + 3) cycle(1'b0, 1'b0, 8'h00, 32'h0, '1);
+    idle(1);
+    expect_counters("at the stop");
+    for (int k = 0; k < COUNTERS; k++) begin
+      if (views[k].reading(counted[k]) != COUNTER_STOP) fail($sformatf("counter %0d is not at its stop", k));
+    end
+    clear(0, 6'b000000);
+    clear(1, 6'b000010);
+    clear(2, 6'b000100);
+    clear(3, 6'b001000);
+    clear(4, 6'b110000);
+    idle(1);
+    expect_counters("cleared at the stop");
+    if (views[5].reading(counted[5]) != COUNTER_STOP) fail("counter 5 is not at its stop");
+
+    // Random accesses and events, every counter checked after each cycle
+    $display("regs: random accesses and events");
+    for (int n = 0; n < 4000; n++) begin
+      index = $urandom_range(COUNTERS - 1);
+      address = $urandom_range(3) == 0 ? others[$urandom_range(9)] : counter_address(index);
+      cycle(1'($urandom_range(3) != 0), 1'($urandom_range(1)), address, $urandom, COUNTERS'($urandom));
+      #0.6;
+      for (int k = 0; k < COUNTERS; k++) begin
+        checks++;
+        if (dut.counter_q[k] !== 16'(views[k].reading(counted[k])))
+          fail($sformatf("cycle %0d: counter %0d is %0d, model %0d", n, k, dut.counter_q[k],
+                         views[k].reading(counted[k])));
+      end
+    end
+    idle(1);
+    expect_counters("after the random accesses");
+    expect_read_only("after the random accesses");
+
+    if (same_cycle_clears < 20) fail($sformatf("only %0d clears met an event", same_cycle_clears));
+    $display("regs: %0d checks, %0d clears in the cycle of an event, %0d errors", checks, same_cycle_clears,
+             errors);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end
+    else begin
+      $display("BENCH FAIL");
+      $error("regs: %0d mismatches", errors);
+    end
+    $finish;
+  end
+
+  // Stop a hung run
+  initial begin
+    #5ms;
+    $display("BENCH FAIL");
+    $error("regs: time-out");
+    $finish;
+  end
+
+endmodule
diff --git a/tests/tests.mk b/tests/tests.mk
index 3ad4e20..a59a64b 100644
--- a/tests/tests.mk
+++ b/tests/tests.mk
@@ -9,15 +9,17 @@ FACTOR_RTL := rtl/ice_pkg.sv rtl/ice_rsqrt_table.sv rtl/ice_whiten_schedule.sv r
   rtl/ice_factor_lane.sv rtl/ice_cholesky.sv rtl/ice_whiten.sv rtl/ice_factor.sv rtl/ice_est_rx.sv \
   rtl/ice_wht_tx.sv
 FACTOR_FILES := model/ice_model.sv $(FACTOR_RTL) tests/factor_tb.sv
+REGS_FILES := model/ice_model.sv rtl/ice_pkg.sv rtl/ice_regs.sv tests/regs_tb.sv
 
 # Copies of the RTL with one planted fault each, which the benches must reject
 FAULTS := $(UNIT_BUILD)/faults
 ZC_GEN_FAULT := s/(sum >= /(sum > /
 DIAGONAL_FAULT := s/assign diag_writes = diag_valid_q\[DIAG_STAGES - 2\]/assign diag_writes = diag_valid_q[DIAG_STAGES - 1]/
+REGS_FAULT := s/counter_q\[i\] <= 16.(count_event\[i\]);/counter_q[i] <= 0;/
 
-.PHONY: unit-benches unit-zc-gen unit-factor unit-whiten unit-benches-faults
+.PHONY: unit-benches unit-zc-gen unit-factor unit-whiten unit-regs unit-benches-faults
 
-unit-benches: unit-zc-gen unit-factor unit-whiten
+unit-benches: unit-zc-gen unit-factor unit-whiten unit-regs
 	@echo "unit-benches: PASS"
 
 unit-zc-gen:
@@ -43,6 +45,14 @@ unit-whiten: $(UNIT_BUILD)/factor/Vfactor_tb
 	@$(call unit_run,factor_tb,$(UNIT_BUILD)/factor,+test=whiten +seed=1,$(UNIT_BUILD)/whiten.log)
 	@$(call unit_pass,$(UNIT_BUILD)/whiten.log)
 
+unit-regs:
+	@echo "unit-regs: building the register file testbench"
+	@mkdir -p $(UNIT_BUILD)
+	@$(call unit_build,regs_tb,$(UNIT_BUILD)/regs,$(REGS_FILES))
+	@echo "unit-regs: running the counter clears"
+	@$(call unit_run,regs_tb,$(UNIT_BUILD)/regs,+seed=1,$(UNIT_BUILD)/regs.log)
+	@$(call unit_pass,$(UNIT_BUILD)/regs.log)
+
 # Each planted fault must turn its bench to BENCH FAIL
 unit-benches-faults: $(UNIT_BUILD)/factor/Vfactor_tb
 	@mkdir -p $(FAULTS)
@@ -62,4 +72,10 @@ unit-benches-faults: $(UNIT_BUILD)/factor/Vfactor_tb
 	@$(call unit_run,factor_tb,$(UNIT_BUILD)/factor,+test=factor +seed=1 +diagonal_limit=15,$(FAULTS)/factor_limit.log)
 	@grep -q '^BENCH FAIL' $(FAULTS)/factor_limit.log
 	@grep -q 'diagonal path 16 cycles' $(FAULTS)/factor_limit.log
+	@echo "unit-benches-faults: register file whose clear drops the event of its own cycle"
+	@sed -e '$(REGS_FAULT)' rtl/ice_regs.sv > $(FAULTS)/ice_regs.sv
+	@! cmp -s rtl/ice_regs.sv $(FAULTS)/ice_regs.sv
+	@$(call unit_build,regs_tb,$(FAULTS)/regs,$(subst rtl/ice_regs.sv,$(FAULTS)/ice_regs.sv,$(REGS_FILES)))
+	@$(call unit_run,regs_tb,$(FAULTS)/regs,+seed=1,$(FAULTS)/regs.log)
+	@grep -q '^BENCH FAIL' $(FAULTS)/regs.log
 	@echo "unit-benches-faults: PASS, every fault was caught"
diff --git a/tests/xcheck_tb.sv b/tests/xcheck_tb.sv
index a3a7457..5417c23 100644
--- a/tests/xcheck_tb.sv
+++ b/tests/xcheck_tb.sv
@@ -10,7 +10,7 @@ module xcheck_tb;
   localparam int WAIT_LIMIT = 200;
   localparam logic [7:0] REG_ID = 8'h00;
   localparam logic [7:0] REG_SCALE = 8'h0A;
-  localparam logic [31:0] ID_VALUE = 32'h1CE0_0100;
+  localparam logic [31:0] ID_VALUE = 32'h1CE0_0101;
 
   logic        clk = 1'b0;
   logic        cfg_clk = 1'b0;
