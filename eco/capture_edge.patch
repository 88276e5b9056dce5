Release 2.1: plan the counter-clear trials of the top-level bench on the phase of the register
bridge's capture edge (design review, K6). make fast-source applies this patch, for the fast grade
only, to a copy of the bench that already has the patches of releases 1.1 and 1.2.

The bridge captures reg_req at the cfg_clk rising edge half a cfg_clk period after reg_req rises.
The trials of 1.1 and 1.2 put reg_req's rise 0.45 to 0.55 of a clk period after a clk edge, so that
every trial would take the crossing in the same number of core cycles. That holds only while the
capture lies mid-period: at 1017.25 ps it lies 0.37 to 0.47 of a period after a clk edge, but at
904.22 ps (5 ns is 5.53 periods) from 0.02 periods before to 0.08 after one, so some trials took
the crossing in one cycle less and the sweep's model failed. The trials now choose the capture
0.40 to 0.60 of a clk period after a clk rising edge at any pair of periods, and count their edges
from it. No check, trial, sweep or message changes.

--- a/tb/silkworm_ice_tb.sv
+++ b/tb/silkworm_ice_tb.sv
@@ -1965,10 +1965,13 @@
     wait_events();
   endtask
 
-  // Counter clears. Every write below is requested at the same point of a clk period, so that
-  // in every trial it reaches the counters the same number of cycles after reg_req rises.
-  localparam real ALIGN_EARLIEST = 0.45;
-  localparam real ALIGN_LATEST = 0.55;
+  // Counter clears. The bridge captures reg_req at the cfg_clk rising edge half a cfg_clk period
+  // after it rises. Every write below is planned so that this capture edge falls 0.40 to 0.60 of a
+  // clk period after a clk rising edge, at any pair of periods, so that in every trial the write
+  // reaches the counters the same number of cycles after the capture. The phase of reg_req's own
+  // rise decides nothing, and at 904.22 ps it lies near a clk edge.
+  localparam real CAPTURE_EARLIEST = 0.40;
+  localparam real CAPTURE_LATEST = 0.60;
 
   // Start each sweep at the earliest beat that can be planned once the request is queued, and
   // end it three trials after the first beat that the counter keeps
@@ -1976,17 +1979,34 @@
   localparam int CLEAR_SWEEP_LIMIT = 60;
   localparam int CLEAR_SWEEP_AFTER = 3;
 
-  // Queue an access whose reg_req rises 0.45 to 0.55 clk periods after a clk rising edge, and
-  // return that time and the time of the first clk rising edge after it
+  // Phase of the bridge's capture of a reg_req rise at request_ns, in clk periods after a clk
+  // rising edge
+  function automatic real capture_phase(real request_ns);
+    real phase = (request_ns + cfg_period_ns / 2.0 - clk_rise_ns) / clk_period_ns;
+    return phase - $floor(phase);
+  endfunction
+
+  // Edge 1 of a trial lies a whole number of clk periods before the first clk rising edge after
+  // the capture, so that every trial counts its edges from the capture. The number is the largest
+  // that keeps edge 1 at least 0.25 of a period after reg_req rises. Edge 1 then comes 0.25 to
+  // 1.45 periods after reg_req rises, and a sweep's first beat (edge -3) can still be planned
+  // when the access is queued half a cfg_clk period ahead, at clk periods up to 1.11 ns.
+  function automatic real first_trial_edge(real request_ns, real phase);
+    real capture_ns = request_ns + cfg_period_ns / 2.0;
+    real edges = $floor(cfg_period_ns / 2.0 / clk_period_ns + 0.15);
+    return capture_ns + (1.0 - phase - edges) * clk_period_ns;
+  endfunction
+
+  // Queue an access whose capture falls 0.40 to 0.60 clk periods after a clk rising edge, and
+  // return the time of reg_req's rise and of edge 1 of the trial
   task automatic start_aligned_access(reg_command command, output real request_ns, output real first_rise_ns);
     real phase;
     do begin
       @(posedge cfg_clk);
       request_ns = $realtime / 1ns + cfg_period_ns / 2.0;
-      phase = (request_ns - clk_rise_ns) / clk_period_ns;
-      phase = phase - $floor(phase);
-    end while (phase < ALIGN_EARLIEST || phase > ALIGN_LATEST);
-    first_rise_ns = request_ns + (1.0 - phase) * clk_period_ns;
+      phase = capture_phase(request_ns);
+    end while (phase < CAPTURE_EARLIEST || phase > CAPTURE_LATEST);
+    first_rise_ns = first_trial_edge(request_ns, phase);
     command.done = 0;
     command.aborted = 0;
     host_queue.push_back(command);
@@ -2000,8 +2020,8 @@
   endtask
 
   // Clear one counter with a write of random data, with an event beat on each stream at the
-  // offset-th clk rising edge after reg_req rises (0 and below: before it), or just after the
-  // host sees reg_ack high. Every counter has counted a few events before the clear.
+  // offset-th clk rising edge from edge 1 of the trial (0 and below: before it), or just after
+  // the host sees reg_ack high. Every counter has counted a few events before the clear.
   task automatic clear_trial(int index, int offset, bit after_ack, output int reading);
     reg_command write = make_command(1, counter_address(index), host_rng.next());
     real request_ns;
@@ -2200,14 +2220,15 @@
   endtask
 
   // Clear all six with a write to CTRL of random data with bits 1:0 = 3, with a one-beat SRS
-  // symbol at the srs_offset-th clk rising edge after reg_req rises and a one-beat estimate group
-  // at the est_offset-th (0 and below: before it), or both just after the host sees reg_ack high.
+  // symbol at the srs_offset-th clk rising edge from edge 1 of the trial and a one-beat estimate
+  // group at the est_offset-th (0 and below: before it), or both just after the host sees reg_ack
+  // high.
   // Before it every driven counter counts three events, and EST_INACTIVE one estimate where an
   // inactive subband is given, so that every counter but OVERRUN has counted.
   //
   // The model puts each beat's event in the cycle of the clear at the edge where the sweep of a
   // clear of that counter alone first kept the beat, since an aligned write reaches the counters
-  // the same number of cycles after reg_req rises at every address, before the clear at earlier
+  // the same number of cycles after the capture at every address, before the clear at earlier
   // edges and after it at later ones. An event in the clear's cycle counts in the new interval.
   task automatic clear_all_trial(int srs_offset, int est_offset, bit after_ack, bit [3:0] inactive,
                                  int first_kept[COUNTERS], output int readings[COUNTERS]);
@@ -2306,7 +2327,7 @@
   endtask
 
   // Sweep a clear of all six across an event beat on each stream, both at the same edge, from
-  // three edges before reg_req rises to three edges after the last edge at which a clear of one
+  // three edges before edge 0 of the trial to three edges after the last edge at which a clear of one
   // driven counter first kept its beat. Then the two streams' beats one edge apart across that
   // edge, in both orders, and both beats after reg_ack. Each counter's readings must step once
   // from 0 to 1, at the edge where its own clear stepped: all six are cleared in one core cycle.
@@ -2361,9 +2382,9 @@
   localparam int INACTIVE_SEARCH_FROM = -300;
   localparam int INACTIVE_SEARCH_TO = 100;
 
-  // Find the first reg_req rise at least lead_ns ahead that falls 0.45 to 0.55 clk periods after
-  // a clk rising edge, the first clk rising edge after it, and a time between the cfg_clk falling
-  // edge before it and that rise, at which to queue the access
+  // Find the first reg_req rise at least lead_ns ahead whose capture falls 0.40 to 0.60 clk
+  // periods after a clk rising edge, edge 1 of the trial, and a time between the cfg_clk falling
+  // edge before the rise and the rise, at which to queue the access
   task automatic plan_aligned_access(real lead_ns, output real request_ns, output real first_rise_ns,
                                      output real queue_ns);
     real phase = 0.0;
@@ -2371,18 +2392,17 @@
     request_ns = $realtime / 1ns + cfg_period_ns / 2.0;
     forever begin
       if (request_ns - $realtime / 1ns >= lead_ns) begin
-        phase = (request_ns - clk_rise_ns) / clk_period_ns;
-        phase = phase - $floor(phase);
-        if (phase >= ALIGN_EARLIEST && phase <= ALIGN_LATEST) break;
+        phase = capture_phase(request_ns);
+        if (phase >= CAPTURE_EARLIEST && phase <= CAPTURE_LATEST) break;
       end
       request_ns = request_ns + cfg_period_ns;
     end
-    first_rise_ns = request_ns + (1.0 - phase) * clk_period_ns;
+    first_rise_ns = first_trial_edge(request_ns, phase);
     queue_ns = request_ns - cfg_period_ns / 4.0;
   endtask
 
   // Clear EST_INACTIVE alone, or all six, with the last beat of an estimate vector on an inactive
-  // subband at the offset-th clk rising edge after reg_req rises (0 and below: before it). Before
+  // subband at the offset-th clk rising edge from edge 1 of the trial (0 and below: before it). Before
   // it EST_INACTIVE counts one more vector. The counter must read 0 or 1: 1 when the vector's
   // last beat came after reg_ack rose, 0 when its whitened output had left before reg_req rose.
   task automatic inactive_trial(bit all_six, int offset, bit [3:0] inactive, output int reading,
