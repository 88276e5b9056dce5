Top-level bench: the interference case, two or three interferers over white noise, whose noise
floor the covariance exponent must keep (specification, Covariance and exponent). Apply it with
patch -p1 to a folder that holds the fast grade's copy of the bench (make fast-source) at
tb/silkworm_ice_tb.sv.

Two or three sources of amplitude 3000, each with a fixed gain per port (magnitude uniform in 0.5
to 1.5, any phase) and its own random phase on every RE, and complex white Gaussian noise of a
set standard deviation sigma per part fill a four-symbol occasion with K = 2, B = 17 and Y = 0,
sent back to back. The level is the interference-to-noise ratio of one interferer on one port, in
power: INR = 10 log10(3000^2 * 13/12 / (2 sigma^2)) dB, where 13/12 is the mean of |g|^2. A sigma
of 300 gives 17.3 dB and a sigma of 212 gives 20.4 dB. Then 300 estimates of one subband are
whitened at full rate. Each is the same gains times fresh complex Gaussian amplitudes of the
sources' power, plus noise 20 dB below each source's power whatever the symbols' level, and one
scale for all puts the peak at 12,000. Every whitened vector is still compared with the model.
The case fails when STATUS or the model shows a non-positive pivot, or, up to 20 dB, when the
largest normalized correlation between two whitened ports exceeds that of a floating-point
Cholesky whitener of the model's residuals by more than 0.15. A case draws its gains, subband,
symbols and estimates from a generator seeded from its case seed alone, so it gives the same
stimulus wherever it runs, and it ends with one line that starts with "interference: RESULT" and
gives its figures and verdict.

test=exponent ends, after its own occasion, with three fixed cases, since the bench may have no
more than twelve runs:

  a  three sources at an INR of 17.3 dB, case seed 99
  b  two sources at 20.4 dB, case seed 15, pivots judged alone
  c  three sources at 20.4 dB, case seed 3, pivots judged alone

Release 4.1 fails (a) on the correlation alone (0.917 against 0.345 for the floating-point
whitener) and clamps pivots in (b) and (c). Release 4.2 passes all three. test=interference runs
one case, from +sources (default 3), +sigma (default 300) and +case_seed (default 1), or the
fixed case given by +case=a, +case=b or +case=c.

--- a/tb/silkworm_ice_tb.sv
+++ b/tb/silkworm_ice_tb.sv
@@ -165,8 +165,24 @@
   // Reporting
   int errors = 0;
   longint watchdog_cycles = 400000;
+
   string test_name = "workload";
 
+  // Interference cases that the test asks for
+  typedef struct {
+    string name;
+    int sources;
+    real sigma;
+    int seed;
+  } interference_setting;
+
+  interference_setting interference_settings[$];
+
+  // Case seeds of the fixed interference cases
+  localparam int CASE_A_SEED = 99;
+  localparam int CASE_B_SEED = 15;
+  localparam int CASE_C_SEED = 3;
+
   function automatic void note(string text);
     $display("[%0d] %s: %s", cycle, test_name, text);
   endfunction
@@ -423,6 +439,10 @@
   int parity_counts[2];
   real vector_out_ns = -1.0;
 
+  // Whitened beats kept for a test's own figures
+  bit wht_keep = 0;
+  bit [63:0] wht_kept[$];
+
   function automatic ice_factor factor_for_parity(bit parity);
     for (int k = factor_cursor; k < factor_list.size(); k++) begin
       if (factor_list[k].parity == int'(parity) && factor_symbols[k].done
@@ -510,7 +530,10 @@
     wht_last_data = wht_tdata;
     wht_last_last = wht_tlast;
     wht_last_user = wht_tuser;
-    if (core_running() && wht_tvalid === 1'b1 && ready) output_beat(wht_tdata, wht_tlast, wht_tuser);
+    if (core_running() && wht_tvalid === 1'b1 && ready) begin
+      output_beat(wht_tdata, wht_tlast, wht_tuser);
+      if (wht_keep) wht_kept.push_back(wht_tdata);
+    end
   end
 
   // Register handshake checker, run by the host before it drives
@@ -1213,6 +1236,11 @@
     finish_checks();
     if (receiver.covariance_saturated)
       mismatch("the model saturated the covariance although the exponent rises (specification, Covariance and exponent)");
+
+    // Then strong interference, whose noise floor the exponent must keep (Q1)
+    interference_settings.push_back(fixed_interference("a"));
+    interference_settings.push_back(fixed_interference("b"));
+    interference_settings.push_back(fixed_interference("c"));
   endtask
 
   // Every kind of malformed symbol, abandoned occasions and a core reset
@@ -2681,6 +2709,461 @@
     check_counters();
   endtask
 
+  // Noise-like interference
+  localparam real PI = 3.14159265358979323846;
+  localparam int SOURCES = 3;
+  localparam real SOURCE_AMPLITUDE = 3000.0;
+  localparam int INTERFERENCE_VECTORS = 300;
+  localparam real ESTIMATE_PEAK = 12000.0;
+  localparam real CORRELATION_MARGIN = 0.15;
+
+  // The whitened ports are judged up to the level that the specification gives for the margin
+  // (Covariance and exponent); above it only the pivots are judged.
+  localparam real CORRELATION_LEVEL_DB = 20.0;
+
+  // Mean of |g|^2 for a gain magnitude uniform in 0.5 to 1.5
+  localparam real MEAN_GAIN_POWER = 13.0 / 12.0;
+
+  real source_gain_re[SOURCES][PORTS];
+  real source_gain_im[SOURCES][PORTS];
+  ice_residuals interference_residuals[$];
+  ice_vector interference_estimates[$];
+  real float_factor_re[PORTS][PORTS];
+  real float_factor_im[PORTS][PORTS];
+
+  // Uniform real in [0, 1)
+  function automatic real unit_interval(ice_random source);
+    return real'(source.next()) / 4294967296.0;
+  endfunction
+
+  // Two independent standard normal values by Box-Muller. The radius takes
+  // 1 - u, so that the logarithm never sees zero.
+  function automatic void gaussian_pair(ice_random source, output real first, output real second);
+    real radius;
+    real angle;
+    radius = $sqrt(-2.0 * $ln(1.0 - unit_interval(source)));
+    angle = 2.0 * PI * unit_interval(source);
+    first = radius * $cos(angle);
+    second = radius * $sin(angle);
+  endfunction
+
+  // Interference-to-noise ratio per interferer and port, in power
+  function automatic real interference_to_noise_db(real sigma);
+    return 10.0 * $log10(SOURCE_AMPLITUDE * SOURCE_AMPLITUDE * MEAN_GAIN_POWER / (2.0 * sigma * sigma));
+  endfunction
+
+  // Draw a gain of 0.5 to 1.5 at any phase for each source and port
+  function automatic void draw_source_gains(ice_random source, int sources);
+    for (int s = 0; s < sources; s++) begin
+      for (int p = 0; p < PORTS; p++) begin
+        real magnitude = 0.5 + unit_interval(source);
+        real phase = 2.0 * PI * unit_interval(source);
+        source_gain_re[s][p] = magnitude * $cos(phase);
+        source_gain_im[s][p] = magnitude * $sin(phase);
+      end
+    end
+  endfunction
+
+  // Fill a symbol with the sources, each at its own phase on every RE, and white noise of sigma per part
+  function automatic srs_symbol interference_symbol(ice_random source, bit marker, int sources, real sigma);
+    srs_symbol sym = new_symbol(marker);
+    real ray_re[SOURCES];
+    real ray_im[SOURCES];
+    for (int k = 0; k < SUBCARRIERS; k++) begin
+      for (int s = 0; s < sources; s++) begin
+        real theta = 2.0 * PI * unit_interval(source);
+        ray_re[s] = SOURCE_AMPLITUDE * $cos(theta);
+        ray_im[s] = SOURCE_AMPLITUDE * $sin(theta);
+      end
+      for (int p = 0; p < PORTS; p++) begin
+        real x_re;
+        real x_im;
+        gaussian_pair(source, x_re, x_im);
+        x_re = sigma * x_re;
+        x_im = sigma * x_im;
+        for (int s = 0; s < sources; s++) begin
+          x_re += source_gain_re[s][p] * ray_re[s] - source_gain_im[s][p] * ray_im[s];
+          x_im += source_gain_re[s][p] * ray_im[s] + source_gain_im[s][p] * ray_re[s];
+        end
+        sym.re[k * PORTS + p] = srs_scene::clamp16(x_re);
+        sym.im[k * PORTS + p] = srs_scene::clamp16(x_im);
+      end
+    end
+    return sym;
+  endfunction
+
+  // Queue estimates of one subband: the same gains times fresh complex Gaussian amplitudes of the
+  // sources' power, noise 20 dB below each source's power, and one scale for all that puts the peak
+  // at 12,000. The estimate noise does not follow the symbols' sigma.
+  function automatic void queue_interference_estimates(ice_random source, int subband, int sources);
+    real h_re[] = new[INTERFERENCE_VECTORS * PORTS];
+    real h_im[] = new[INTERFERENCE_VECTORS * PORTS];
+    real sigma = SOURCE_AMPLITUDE / $sqrt(2.0) / 10.0;
+    real peak = 0.0;
+    real gain;
+    for (int v = 0; v < INTERFERENCE_VECTORS; v++) begin
+      real a_re[SOURCES];
+      real a_im[SOURCES];
+      for (int s = 0; s < sources; s++) begin
+        real first;
+        real second;
+        gaussian_pair(source, first, second);
+        a_re[s] = first * SOURCE_AMPLITUDE / $sqrt(2.0);
+        a_im[s] = second * SOURCE_AMPLITUDE / $sqrt(2.0);
+      end
+      for (int p = 0; p < PORTS; p++) begin
+        real x_re;
+        real x_im;
+        gaussian_pair(source, x_re, x_im);
+        x_re = sigma * x_re;
+        x_im = sigma * x_im;
+        for (int s = 0; s < sources; s++) begin
+          x_re += source_gain_re[s][p] * a_re[s] - source_gain_im[s][p] * a_im[s];
+          x_im += source_gain_re[s][p] * a_im[s] + source_gain_im[s][p] * a_re[s];
+        end
+        h_re[v * PORTS + p] = x_re;
+        h_im[v * PORTS + p] = x_im;
+        if (x_re > peak) peak = x_re;
+        if (-x_re > peak) peak = -x_re;
+        if (x_im > peak) peak = x_im;
+        if (-x_im > peak) peak = -x_im;
+      end
+    end
+    gain = ESTIMATE_PEAK / peak;
+    for (int v = 0; v < INTERFERENCE_VECTORS; v++) begin
+      ice_vector h = new();
+      est_group group = new();
+      h.subband = subband;
+      group.subband = subband;
+      for (int p = 0; p < PORTS; p++) begin
+        h.re[p] = srs_scene::clamp16(gain * h_re[v * PORTS + p]);
+        h.im[p] = srs_scene::clamp16(gain * h_im[v * PORTS + p]);
+      end
+      for (int beat = 0; beat < 8; beat++) begin
+        group.data.push_back(beat_of_vector(h, beat));
+        group.user.push_back(2'(subband));
+      end
+      est_queue.push_back(group);
+      interference_estimates.push_back(h);
+    end
+  endfunction
+
+  // Factor R = L L^H in floating point, R the sum of r r^H over the subband's vectors of every symbol
+  function automatic bit float_cholesky(int subband);
+    real r_re[PORTS][PORTS];
+    real r_im[PORTS][PORTS];
+
+    // Sum the outer products
+    foreach (r_re[i, j]) begin
+      r_re[i][j] = 0.0;
+      r_im[i][j] = 0.0;
+      float_factor_re[i][j] = 0.0;
+      float_factor_im[i][j] = 0.0;
+    end
+    foreach (interference_residuals[n]) begin
+      for (int g = subband * GROUPS_PER_SUBBAND; g < (subband + 1) * GROUPS_PER_SUBBAND; g++) begin
+        for (int i = 0; i < PORTS; i++) begin
+          for (int j = 0; j < PORTS; j++) begin
+            real ri_re = real'(interference_residuals[n].re[g][i]);
+            real ri_im = real'(interference_residuals[n].im[g][i]);
+            real rj_re = real'(interference_residuals[n].re[g][j]);
+            real rj_im = real'(interference_residuals[n].im[g][j]);
+            r_re[i][j] += ri_re * rj_re + ri_im * rj_im;
+            r_im[i][j] += ri_im * rj_re - ri_re * rj_im;
+          end
+        end
+      end
+    end
+
+    // Factor column by column
+    for (int j = 0; j < PORTS; j++) begin
+      real diagonal = r_re[j][j];
+      for (int k = 0; k < j; k++)
+        diagonal -= float_factor_re[j][k] * float_factor_re[j][k] + float_factor_im[j][k] * float_factor_im[j][k];
+      if (diagonal <= 0.0) return 0;
+      diagonal = $sqrt(diagonal);
+      float_factor_re[j][j] = diagonal;
+      for (int i = j + 1; i < PORTS; i++) begin
+        real sum_re = r_re[i][j];
+        real sum_im = r_im[i][j];
+        for (int k = 0; k < j; k++) begin
+          sum_re -= float_factor_re[i][k] * float_factor_re[j][k] + float_factor_im[i][k] * float_factor_im[j][k];
+          sum_im -= float_factor_im[i][k] * float_factor_re[j][k] - float_factor_re[i][k] * float_factor_im[j][k];
+        end
+        float_factor_re[i][j] = sum_re / diagonal;
+        float_factor_im[i][j] = sum_im / diagonal;
+      end
+    end
+    return 1;
+  endfunction
+
+  // Solve L w = h by forward substitution
+  function automatic void float_whiten(ice_vector h, output real w_re[PORTS], output real w_im[PORTS]);
+    for (int i = 0; i < PORTS; i++) begin
+      real sum_re = real'(h.re[i]);
+      real sum_im = real'(h.im[i]);
+      for (int k = 0; k < i; k++) begin
+        sum_re -= float_factor_re[i][k] * w_re[k] - float_factor_im[i][k] * w_im[k];
+        sum_im -= float_factor_re[i][k] * w_im[k] + float_factor_im[i][k] * w_re[k];
+      end
+      w_re[i] = sum_re / float_factor_re[i][i];
+      w_im[i] = sum_im / float_factor_re[i][i];
+    end
+  endfunction
+
+  // Sample covariance of whitened vectors, taken about zero since they have zero mean, and its
+  // largest normalized entry off the diagonal
+  class port_correlation;
+    real c_re[PORTS][PORTS];
+    real c_im[PORTS][PORTS];
+    int vectors;
+    int first_port;
+    int second_port;
+
+    function new();
+      foreach (c_re[i, j]) begin
+        c_re[i][j] = 0.0;
+        c_im[i][j] = 0.0;
+      end
+      vectors = 0;
+      first_port = -1;
+      second_port = -1;
+    endfunction
+
+    function void add(real w_re[PORTS], real w_im[PORTS]);
+      for (int i = 0; i < PORTS; i++) begin
+        for (int j = 0; j < PORTS; j++) begin
+          c_re[i][j] += w_re[i] * w_re[j] + w_im[i] * w_im[j];
+          c_im[i][j] += w_im[i] * w_re[j] - w_re[i] * w_im[j];
+        end
+      end
+      vectors++;
+    endfunction
+
+    // Return -1 with first_port set when a port was zero in every vector
+    function real largest();
+      real best = 0.0;
+      for (int i = 0; i < PORTS; i++) begin
+        if (c_re[i][i] <= 0.0) begin
+          first_port = i;
+          return -1.0;
+        end
+      end
+      for (int i = 0; i < PORTS; i++) begin
+        for (int j = i + 1; j < PORTS; j++) begin
+          real rho = $sqrt(c_re[i][j] * c_re[i][j] + c_im[i][j] * c_im[i][j]) / $sqrt(c_re[i][i] * c_re[j][j]);
+          if (rho > best) begin
+            best = rho;
+            first_port = i;
+            second_port = j;
+          end
+        end
+      end
+      return best;
+    endfunction
+  endclass
+
+  // Interference sources over white noise of sigma per part in a four-symbol occasion, then 300
+  // estimates of one subband. No pivot may clamp, and the whitened ports must come out about as
+  // uncorrelated as a floating-point whitener of the same residuals leaves them. Every draw of the
+  // case comes from a generator of its own, so the case seed alone sets the stimulus.
+  task automatic interference_case(interference_setting setting);
+    settings_t s;
+    srs_symbol symbols[4];
+    ice_factor made;
+    ice_random case_random;
+    real inr_db;
+    int subband;
+    int lowest_peak = 4096;
+    int highest_peak = 0;
+    string peaks = "";
+    string verdict = "pass";
+    string judged = "";
+    bit [31:0] status;
+    bit [31:0] exponent;
+    port_correlation float_figure = new();
+    port_correlation block_figure = new();
+    real float_largest;
+    real block_largest;
+    int at_limit = 0;
+    watchdog_cycles = cycle + 170000;
+    case_random = new(longint'(setting.seed) * 7919 + 6);
+    inr_db = interference_to_noise_db(setting.sigma);
+    s = reset_settings();
+    s.ctrl = 1;
+    s.occasion = 'h30F;
+    s.scale = 17;
+
+    // Draw the scene and every symbol before the block starts
+    draw_source_gains(case_random, setting.sources);
+    subband = case_random.range(0, SUBBANDS - 1);
+    note($sformatf("case %s: %0d sources of amplitude %0.0f, noise %0.1f per part, INR %0.1f dB per interferer and port, case seed %0d, estimates on subband %0d",
+                   setting.name, setting.sources, SOURCE_AMPLITUDE, setting.sigma, inr_db, setting.seed, subband));
+    foreach (symbols[n]) symbols[n] = interference_symbol(case_random, n == 0, setting.sources, setting.sigma);
+
+    // Reset and write the settings once
+    power_on_reset();
+    check_reset_values();
+    load_settings(s);
+
+    // Send the symbols back to back and keep the model's residuals of each
+    interference_residuals.delete();
+    foreach (symbols[n]) begin
+      enqueue_symbol(symbols[n]);
+      if (symbols[n].outcome != SYMBOL_COUNTED)
+        mismatch($sformatf("SRS symbol %0d would not be counted (specification, Occasions and symbols)", symbols[n].number));
+      interference_residuals.push_back(receiver.last_residuals);
+    end
+    made = symbols[3].made;
+    if (made == null) begin
+      mismatch("the four symbols make no factor in the model (specification, Factor and whitening)");
+      return;
+    end
+    foreach (interference_residuals[n]) begin
+      peaks = {peaks, $sformatf(" %0d", interference_residuals[n].peak[subband])};
+      for (int b = 0; b < SUBBANDS; b++) begin
+        if (interference_residuals[n].peak[b] < lowest_peak) lowest_peak = interference_residuals[n].peak[b];
+        if (interference_residuals[n].peak[b] > highest_peak) highest_peak = interference_residuals[n].peak[b];
+      end
+    end
+    note($sformatf("residual peaks of subband %0d by symbol:%s; %0d to %0d over every subband", subband, peaks,
+                   lowest_peak, highest_peak));
+
+    // Queue the estimates, which wait for est_tready and then go back to back
+    est_gap_per_mille = 0;
+    wht_ready_per_mille = 1000;
+    interference_estimates.delete();
+    wht_kept.delete();
+    wht_keep = 1;
+    wait_symbol(symbols[3]);
+    queue_interference_estimates(case_random, subband, setting.sources);
+    note($sformatf("%0d estimates of subband %0d queued, noise 20 dB below each source's power, peak %0.0f",
+                   INTERFERENCE_VECTORS, subband, ESTIMATE_PEAK));
+    wait_factor(made, 40000);
+    reg_read(REG_STATUS, status);
+    reg_read(REG_EXPONENT, exponent);
+    note($sformatf("STATUS %h: non-positive pivots %b, model %b; EXPONENT %h: %0d %0d %0d %0d", status, status[7:4],
+                   made.npp, exponent, exponent[4:0], exponent[12:8], exponent[20:16], exponent[28:24]));
+    wait_drain(30000);
+    wht_keep = 0;
+    finish_checks();
+
+    // Whiten the same estimates in floating point
+    if (!float_cholesky(subband)) begin
+      mismatch($sformatf("the floating-point covariance of subband %0d is not positive definite", subband));
+      return;
+    end
+    foreach (interference_estimates[v]) begin
+      real w_re[PORTS];
+      real w_im[PORTS];
+      float_whiten(interference_estimates[v], w_re, w_im);
+      float_figure.add(w_re, w_im);
+    end
+    float_largest = float_figure.largest();
+
+    // Collect the block's whitened vectors from the beats at the ports
+    if (wht_kept.size() != 8 * INTERFERENCE_VECTORS)
+      mismatch($sformatf("%0d whitened beats seen for %0d estimates (interface, Whitened stream)", wht_kept.size(),
+                         INTERFERENCE_VECTORS));
+    for (int v = 0; v < wht_kept.size() / 8; v++) begin
+      bit [63:0] beats[$];
+      est_vector w;
+      real w_re[PORTS];
+      real w_im[PORTS];
+      for (int beat = 0; beat < 8; beat++) beats.push_back(wht_kept[8 * v + beat]);
+      w = vector_from_beats(beats, subband);
+      for (int p = 0; p < PORTS; p++) begin
+        w_re[p] = real'(w.re[p]);
+        w_im[p] = real'(w.im[p]);
+        if (w.re[p] == 32767 || w.re[p] == -32768) at_limit++;
+        if (w.im[p] == 32767 || w.im[p] == -32768) at_limit++;
+      end
+      block_figure.add(w_re, w_im);
+    end
+    block_largest = block_figure.largest();
+
+    note($sformatf("floating-point whitener: largest normalized correlation %0.3f (ports %0d and %0d) over %0d vectors",
+                   float_largest, float_figure.first_port, float_figure.second_port, float_figure.vectors));
+    if (inr_db > CORRELATION_LEVEL_DB) judged = " (not judged above 20 dB)";
+    note($sformatf("block's whitened ports: largest normalized correlation %0.3f (ports %0d and %0d) over %0d vectors, limit %0.3f%s; %0d of %0d parts at the 16-bit limit",
+                   block_largest, block_figure.first_port, block_figure.second_port, block_figure.vectors,
+                   float_largest + CORRELATION_MARGIN, judged, at_limit, 2 * PORTS * block_figure.vectors));
+
+    // Judge the factor and the whitening
+    if (status[7:4] !== 4'b0)
+      mismatch($sformatf("STATUS shows non-positive pivots %b at an INR of %0.1f dB per interferer and port: the stored covariance lost its noise subspace (specification, Covariance and exponent)",
+                         status[7:4], inr_db));
+    if (made.npp !== 4'b0)
+      mismatch($sformatf("the model's non-positive pivot flags are %b at an INR of %0.1f dB per interferer and port (specification, Factorization)",
+                         made.npp, inr_db));
+    if (block_largest < 0.0)
+      mismatch($sformatf("whitened port %0d is zero in every vector (specification, Whitening)", block_figure.first_port));
+    else if (block_largest > float_largest + CORRELATION_MARGIN && inr_db <= CORRELATION_LEVEL_DB)
+      mismatch($sformatf("whitened ports %0d and %0d correlate at %0.3f, more than the floating-point whitener's %0.3f plus %0.2f (specification, Whitening)",
+                         block_figure.first_port, block_figure.second_port, block_largest, float_largest,
+                         CORRELATION_MARGIN));
+
+    // Print one line for scripts
+    if (status[7:4] !== 4'b0 || made.npp !== 4'b0) verdict = "clamp";
+    else if (block_largest < 0.0 || block_largest > float_largest + CORRELATION_MARGIN) verdict = "correlation";
+    $display("interference: RESULT case %s sources %0d sigma %0.1f inr_db %0.1f seed %0d subband %0d clamped %b block %0.3f float %0.3f verdict %s correlation_judged %0d",
+             setting.name, setting.sources, setting.sigma, inr_db, setting.seed, subband, status[7:4], block_largest,
+             float_largest, verdict, inr_db <= CORRELATION_LEVEL_DB);
+  endtask
+
+  // Fixed cases of test=exponent: three sources at 17.3 dB, which release 4.1 fails on the
+  // correlation alone, then two and three sources at 20.4 dB, which clamp a pivot in release 4.1.
+  // The last two are judged on their pivots alone.
+  function automatic interference_setting fixed_interference(string name);
+    interference_setting setting;
+    setting.name = name;
+    case (name)
+      "a": begin
+        setting.sources = 3;
+        setting.sigma = 300.0;
+        setting.seed = CASE_A_SEED;
+      end
+      "b": begin
+        setting.sources = 2;
+        setting.sigma = 212.0;
+        setting.seed = CASE_B_SEED;
+      end
+      "c": begin
+        setting.sources = 3;
+        setting.sigma = 212.0;
+        setting.seed = CASE_C_SEED;
+      end
+      default: begin
+        mismatch($sformatf("unknown interference case %s", name));
+        setting.sources = 0;
+      end
+    endcase
+    return setting;
+  endfunction
+
+  // One case: a fixed one by +case, or else from +sources, +sigma and +case_seed
+  task automatic test_interference();
+    interference_setting setting;
+    string name;
+    if ($value$plusargs("case=%s", name)) setting = fixed_interference(name);
+    else begin
+      setting.name = "-";
+      setting.sources = 3;
+      setting.sigma = 300.0;
+      setting.seed = 1;
+      void'($value$plusargs("sources=%d", setting.sources));
+      void'($value$plusargs("sigma=%f", setting.sigma));
+      void'($value$plusargs("case_seed=%d", setting.seed));
+    end
+
+    // Refuse a source count outside 1 to 3
+    if (setting.sources < 1 || setting.sources > SOURCES) begin
+      mismatch($sformatf("the interference case needs 1 to %0d sources, not %0d", SOURCES, setting.sources));
+      return;
+    end
+    interference_settings.push_back(setting);
+  endtask
+
   task automatic run_test();
     int seed = 1;
     void'($value$plusargs("seed=%d", seed));
@@ -2695,8 +3178,13 @@
       "settings": test_settings();
       "counters": test_counters();
       "handover": test_handover();
+      "interference": test_interference();
       default: mismatch($sformatf("unknown test %s", test_name));
     endcase
+
+    // Run the interference cases that the test asked for. The case is called here alone, because the
+    // simulator copies a waiting task into every place that calls it.
+    foreach (interference_settings[i]) interference_case(interference_settings[i]);
   endtask
 
   // Watchdog
