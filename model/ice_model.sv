// Silkworm-ICE reference model

package ice_model;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 16;
  localparam int SUBCARRIERS = 3264;
  localparam int GROUPS = 68;
  localparam int GROUP_SIZE = 48;
  localparam int SUBBANDS = 4;
  localparam int GROUPS_PER_SUBBAND = 17;
  localparam int ENTRIES = 136;
  localparam int BEATS_PER_RE = 8;
  localparam int BEATS_PER_SYMBOL = SUBCARRIERS * BEATS_PER_RE;

  // Settings registers as the host wrote them
  typedef struct {
    int unsigned ctrl;
    int unsigned comb;
    int unsigned zc_len;
    int unsigned zc_scale;
    int unsigned zc_root;
    int unsigned hyp0;
    int unsigned hyp1;
    int unsigned hyp_sel;
    int unsigned occasion;
    int unsigned scale;
  } settings_t;

  function automatic settings_t reset_settings();
    settings_t s;
    s.ctrl = 0;
    s.comb = 0;
    s.zc_len = 1627;
    s.zc_scale = 2639808;
    s.zc_root = 1;
    s.hyp0 = 'h40;
    s.hyp1 = 'h01;
    s.hyp_sel = 0;
    s.occasion = 'h00F;
    s.scale = 'h010;
    return s;
  endfunction

  function automatic bit enabled(settings_t s);
    return s.ctrl[0];
  endfunction

  function automatic int comb_size(settings_t s);
    return s.comb[0] ? 4 : 2;
  endfunction

  function automatic int zc_length(settings_t s);
    return int'(s.zc_len[10:0]);
  endfunction

  function automatic int unsigned zc_constant(settings_t s);
    return s.zc_scale & 32'h00FF_FFFF;
  endfunction

  function automatic int zc_root(settings_t s);
    return int'(s.zc_root[10:0]);
  endfunction

  function automatic int unsigned selected_hypothesis(settings_t s);
    return s.hyp_sel[0] ? s.hyp1 : s.hyp0;
  endfunction

  function automatic int comb_offset(settings_t s);
    int unsigned h = selected_hypothesis(s);
    return int'(h[1:0]);
  endfunction

  function automatic int cyclic_shift(settings_t s);
    int unsigned h = selected_hypothesis(s);
    return int'(h[7:4]);
  endfunction

  function automatic bit [3:0] active_subbands(settings_t s);
    return s.occasion[3:0];
  endfunction

  function automatic int symbols_per_occasion(settings_t s);
    return int'(s.occasion[9:8]) + 1;
  endfunction

  function automatic int residual_shift(settings_t s);
    return int'(s.scale[4:0]);
  endfunction

  function automatic int whitening_shift(settings_t s);
    return int'(s.scale[10:8]);
  endfunction

  // Round half to even after a right shift by s
  function automatic longint rne(longint x, int s);
    longint q;
    longint r;
    longint half;
    if (s <= 0) return x;
    q = x >>> s;
    r = x - (q <<< s);
    half = 64'sd1 <<< (s - 1);
    if (r > half || (r == half && q[0])) q = q + 1;
    return q;
  endfunction

  // Signed saturation to w bits; hit records that the limit changed x
  function automatic longint sat(longint x, int w, inout bit hit);
    longint high = (64'sd1 <<< (w - 1)) - 1;
    longint low = -(64'sd1 <<< (w - 1));
    if (x > high) begin
      hit = 1;
      return high;
    end
    if (x < low) begin
      hit = 1;
      return low;
    end
    return x;
  endfunction

  function automatic longint satu(longint x, int w, inout bit hit);
    longint high = (64'sd1 <<< w) - 1;
    if (x > high) begin
      hit = 1;
      return high;
    end
    if (x < 0) begin
      hit = 1;
      return 0;
    end
    return x;
  endfunction

  function automatic int bit_length(int unsigned m);
    int n = 0;
    while (m != 0) begin
      n++;
      m = m >> 1;
    end
    return n;
  endfunction

  // Entry index of (i, j), i <= j, counted row by row
  function automatic int entry(int i, int j);
    return 16 * i - (i * (i - 1)) / 2 + (j - i);
  endfunction

  // Quarter-wave sine table and reciprocal square root seeds
  int sine_table[256];
  int seed_table[64];
  bit tables_built = 0;

  function automatic void build_tables();
    real pi = 3.14159265358979323846;
    if (tables_built) return;
    for (int i = 0; i < 256; i++) begin
      sine_table[i] = $rtoi(2047.0 * $sin(2.0 * pi * (real'(i) + 0.5) / 1024.0) + 0.5);
    end
    for (int j = 0; j < 64; j++) begin
      seed_table[j] = 0;
    end
    for (int j = 16; j < 64; j++) begin
      seed_table[j] = $rtoi(4194304.0 / $sqrt((real'(j) + 0.5) * 512.0) + 0.5);
    end
    tables_built = 1;
  endfunction

  // Sample of phase f (ten bits of a turn)
  function automatic void phase_sample(int unsigned f, output int re, output int im);
    int quadrant = int'(f >> 8) & 3;
    int i = int'(f & 255);
    build_tables();
    case (quadrant)
      0: begin
        im = sine_table[i];
        re = sine_table[255 - i];
      end
      1: begin
        im = sine_table[255 - i];
        re = -sine_table[i];
      end
      2: begin
        im = -sine_table[i];
        re = -sine_table[255 - i];
      end
      default: begin
        im = -sine_table[255 - i];
        re = sine_table[i];
      end
    endcase
  endfunction

  // Sequence samples s(n) of one symbol for the selected hypothesis
  class ice_sequence;
    int length;
    int re[];
    int im[];

    function new(settings_t s);
      int comb = comb_size(s);
      int n_zc = zc_length(s);
      int root = zc_root(s);
      longint unsigned scale = longint'(zc_constant(s));
      longint unsigned shift = longint'(cyclic_shift(s));
      longint unsigned ramp;
      int d = 0;
      int p = 0;
      length = SUBCARRIERS / comb;
      re = new[length];
      im = new[length];
      if (comb == 2) ramp = shift << 29;
      else ramp = (shift * 64'd357913941) & 64'hFFFF_FFFF;
      for (int n = 0; n < length; n++) begin
        bit [31:0] zc_phase;
        bit [31:0] ramp_phase;
        bit [31:0] phase;
        int sample_re;
        int sample_im;
        if (n > 0) begin
          d = (d + root >= n_zc) ? d + root - n_zc : d + root;
          p = (p + d >= n_zc) ? p + d - n_zc : p + d;
        end
        zc_phase = 32'(longint'(p) * scale);
        ramp_phase = 32'(longint'(n) * ramp);
        phase = ramp_phase - zc_phase;
        phase_sample(int'(phase[31:22]), sample_re, sample_im);
        re[n] = sample_re;
        im[n] = sample_im;
      end
    endfunction
  endclass

  // Port samples of one symbol, index 16 * RE + port
  class ice_symbol_data;
    int re[];
    int im[];

    function new();
      re = new[SUBCARRIERS * PORTS];
      im = new[SUBCARRIERS * PORTS];
    endfunction
  endclass

  // Residual vectors of one symbol
  class ice_residuals;
    int re[GROUPS][PORTS];
    int im[GROUPS][PORTS];
    int peak[SUBBANDS];
    int bits[SUBBANDS];
    bit saturated;
  endclass

  function automatic ice_residuals despread(settings_t s, ice_symbol_data x);
    ice_residuals r = new();
    ice_sequence seq = new(s);
    int comb = comb_size(s);
    int offset = comb_offset(s);
    int shift = residual_shift(s);
    longint acc_re[PORTS];
    longint acc_im[PORTS];
    r.saturated = 0;
    for (int b = 0; b < SUBBANDS; b++) r.peak[b] = 0;
    for (int g = 0; g < GROUPS; g++) begin
      int b = g / GROUPS_PER_SUBBAND;
      for (int p = 0; p < PORTS; p++) begin
        acc_re[p] = 0;
        acc_im[p] = 0;
      end
      for (int k = GROUP_SIZE * g; k < GROUP_SIZE * (g + 1); k++) begin
        if (k % comb == offset) begin
          int n = (k - offset) / comb;
          longint sr = longint'(seq.re[n]);
          longint si = longint'(seq.im[n]);
          for (int p = 0; p < PORTS; p++) begin
            longint xr = longint'(x.re[k * PORTS + p]);
            longint xi = longint'(x.im[k * PORTS + p]);
            acc_re[p] += sr * xr + si * xi;
            acc_im[p] += sr * xi - si * xr;
          end
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        int vr = int'(sat(rne(acc_re[p], shift), 12, r.saturated));
        int vi = int'(sat(rne(acc_im[p], shift), 12, r.saturated));
        r.re[g][p] = vr;
        r.im[g][p] = vi;
        if ((vr < 0 ? -vr : vr) > r.peak[b]) r.peak[b] = vr < 0 ? -vr : vr;
        if ((vi < 0 ? -vi : vi) > r.peak[b]) r.peak[b] = vi < 0 ? -vi : vi;
      end
    end
    for (int b = 0; b < SUBBANDS; b++) r.bits[b] = bit_length(r.peak[b]);
    return r;
  endfunction

  // Covariance store of one occasion
  class ice_covariance;
    int re[SUBBANDS][ENTRIES];
    int im[SUBBANDS][ENTRIES];
    int exponent[SUBBANDS];
    int symbols;
    bit saturated;

    function new();
      symbols = 0;
      saturated = 0;
      for (int b = 0; b < SUBBANDS; b++) begin
        exponent[b] = 0;
        for (int e = 0; e < ENTRIES; e++) begin
          re[b][e] = 0;
          im[b][e] = 0;
        end
      end
    endfunction

    function void add_symbol(ice_residuals r);
      int rescale[SUBBANDS];
      for (int b = 0; b < SUBBANDS; b++) begin
        int own = 2 * r.bits[b] - 7;
        if (own < 0) own = 0;
        if (symbols == 0) begin
          exponent[b] = own;
          rescale[b] = 0;
        end else begin
          int raised = own > exponent[b] ? own : exponent[b];
          rescale[b] = raised - exponent[b];
          exponent[b] = raised;
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        int b = g / GROUPS_PER_SUBBAND;
        bit first_vector = (g % GROUPS_PER_SUBBAND) == 0;
        for (int i = 0; i < PORTS; i++) begin
          for (int j = i; j < PORTS; j++) begin
            int e = entry(i, j);
            longint product_re = longint'(r.re[g][i]) * r.re[g][j] + longint'(r.im[g][i]) * r.im[g][j];
            longint product_im = longint'(r.re[g][j]) * r.im[g][i] - longint'(r.im[g][j]) * r.re[g][i];
            longint term_re = sat(rne(product_re, exponent[b]), 16, saturated);
            longint term_im = sat(rne(product_im, exponent[b]), 16, saturated);
            longint old_re;
            longint old_im;
            if (first_vector && symbols == 0) begin
              old_re = 0;
              old_im = 0;
            end else if (first_vector) begin
              old_re = rne(longint'(re[b][e]), rescale[b]);
              old_im = rne(longint'(im[b][e]), rescale[b]);
            end else begin
              old_re = longint'(re[b][e]);
              old_im = longint'(im[b][e]);
            end
            re[b][e] = int'(sat(old_re + term_re, 16, saturated));
            im[b][e] = int'(sat(old_im + term_im, 16, saturated));
          end
        end
      end
      symbols++;
    endfunction
  endclass

  // Whitened or zero output vector
  class ice_vector;
    int re[PORTS];
    int im[PORTS];
    int subband;
  endclass

  // Cholesky factor of one occasion with its reciprocal diagonals
  class ice_factor;
    int v_re[SUBBANDS][ENTRIES];
    int v_im[SUBBANDS][ENTRIES];
    int y1[SUBBANDS][PORTS];
    int z[SUBBANDS][PORTS];
    int exponent[SUBBANDS];
    bit [3:0] active;
    bit [3:0] npp;
    int wht_shift;
    bit saturated;
    int parity;

    function new(ice_covariance c, settings_t s);
      active = active_subbands(s);
      wht_shift = whitening_shift(s);
      npp = 0;
      saturated = 0;
      parity = 0;
      for (int b = 0; b < SUBBANDS; b++) begin
        exponent[b] = c.exponent[b];
        for (int e = 0; e < ENTRIES; e++) begin
          v_re[b][e] = 0;
          v_im[b][e] = 0;
        end
        for (int i = 0; i < PORTS; i++) begin
          y1[b][i] = 0;
          z[b][i] = 0;
        end
        if (active[b]) factor_subband(c, b);
      end
    endfunction

    function void factor_subband(ice_covariance c, int b);
      longint a_re[ENTRIES];
      longint a_im[ENTRIES];
      bit unflagged = 0;
      build_tables();
      for (int e = 0; e < ENTRIES; e++) begin
        a_re[e] = longint'(c.re[b][e]);
        a_im[e] = longint'(c.im[b][e]);
      end
      for (int i = 0; i < PORTS; i++) begin
        longint pivot = a_re[entry(i, i)];
        longint d;
        longint m;
        longint y0;
        longint t1;
        longint t2;
        longint t3;
        longint recip;
        int shift = 0;

        // Clamp a non-positive pivot
        if (pivot <= 0) begin
          d = 1;
          npp[b] = 1;
        end else begin
          d = pivot;
        end

        // Normalize into [2^13, 2^15)
        m = d;
        while (m < 8192) begin
          m = m * 4;
          shift++;
        end

        // Seed and one Newton step
        y0 = longint'(seed_table[int'(m >>> 9)]);
        t1 = satu(rne(y0 * y0, 16), 16, unflagged);
        t2 = satu(rne(t1 * m, 14), 18, unflagged);
        t3 = 49152 - t2;
        recip = satu(rne(y0 * t3, 15), 16, saturated);
        y1[b][i] = int'(recip);
        z[b][i] = shift;

        // Scale row i
        a_re[entry(i, i)] = sat(rne(d * recip, 15 - shift), 16, saturated);
        a_im[entry(i, i)] = 0;
        for (int j = i + 1; j < PORTS; j++) begin
          a_re[entry(i, j)] = sat(rne(a_re[entry(i, j)] * recip, 15 - shift), 16, saturated);
          a_im[entry(i, j)] = sat(rne(a_im[entry(i, j)] * recip, 15 - shift), 16, saturated);
        end

        // Update the trailing rows
        for (int j = i + 1; j < PORTS; j++) begin
          for (int l = j; l < PORTS; l++) begin
            longint vj_re = a_re[entry(i, j)];
            longint vj_im = a_im[entry(i, j)];
            longint vl_re = a_re[entry(i, l)];
            longint vl_im = a_im[entry(i, l)];
            longint product_re = vj_re * vl_re + vj_im * vl_im;
            longint product_im = vj_re * vl_im - vj_im * vl_re;
            a_re[entry(j, l)] = sat(a_re[entry(j, l)] - rne(product_re, 14), 16, saturated);
            a_im[entry(j, l)] = sat(a_im[entry(j, l)] - rne(product_im, 14), 16, saturated);
          end
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        v_re[b][e] = int'(a_re[e]);
        v_im[b][e] = int'(a_im[e]);
      end
    endfunction

    // Forward substitution; returns 0 and zeros for an inactive subband
    function bit whiten(ice_vector h, ice_vector w, inout bit hit);
      int b = h.subband;
      int y = wht_shift;
      w.subband = b;
      for (int i = 0; i < PORTS; i++) begin
        w.re[i] = 0;
        w.im[i] = 0;
      end
      if (!active[b]) return 0;
      for (int i = 0; i < PORTS; i++) begin
        longint acc_re = longint'(h.re[i]) <<< (7 + y);
        longint acc_im = longint'(h.im[i]) <<< (7 + y);
        longint v_i_re;
        longint v_i_im;
        for (int k = 0; k < i; k++) begin
          longint vr = longint'(v_re[b][entry(k, i)]);
          longint vi = longint'(v_im[b][entry(k, i)]);
          longint wr = longint'(w.re[k]);
          longint wi = longint'(w.im[k]);
          acc_re -= vr * wr + vi * wi;
          acc_im -= vr * wi - vi * wr;
        end
        v_i_re = sat(rne(acc_re, 7 + y), 16, hit);
        v_i_im = sat(rne(acc_im, 7 + y), 16, hit);
        w.re[i] = int'(sat(rne(v_i_re * y1[b][i], 22 - z[b][i] - y), 16, hit));
        w.im[i] = int'(sat(rne(v_i_im * y1[b][i], 22 - z[b][i] - y), 16, hit));
      end
      return 1;
    endfunction

    function bit [31:0] exponent_word();
      return {3'b0, 5'(exponent[3]), 3'b0, 5'(exponent[2]), 3'b0, 5'(exponent[1]), 3'b0, 5'(exponent[0])};
    endfunction
  endclass

  typedef enum int {
    SYMBOL_COUNTED,
    SYMBOL_DROPPED,
    SYMBOL_FRAME_ERROR,
    SYMBOL_IGNORED
  } outcome_t;

  // Occasion framing of the SRS receiver, symbol by symbol in stream order
  class ice_receiver;
    bit in_occasion;
    int symbols_wanted;
    settings_t occasion_settings;
    ice_covariance covariance;
    int sym_drop;
    int frame_err;
    int occ_abort;
    int factors_made;
    bit residual_saturated;
    bit covariance_saturated;
    bit factor_saturated;
    ice_residuals last_residuals;

    function new();
      reset();
    endfunction

    function void reset();
      in_occasion = 0;
      symbols_wanted = 0;
      covariance = null;
      sym_drop = 0;
      frame_err = 0;
      occ_abort = 0;
      factors_made = 0;
      residual_saturated = 0;
      covariance_saturated = 0;
      factor_saturated = 0;
      last_residuals = null;
    endfunction

    // A symbol as sent: marker on its first beat, good or malformed, whether a
    // stray beat follows its last beat, and the settings in force at its first
    // beat. made is the factor it completes.
    function outcome_t symbol(bit marker, bit good, bit stray_beat, settings_t current, ice_symbol_data x,
                              output bit first_of_occasion, output ice_factor made);
      made = null;
      first_of_occasion = 0;
      if (marker) begin
        if (in_occasion) occ_abort++;
        in_occasion = 0;
        if (enabled(current)) begin
          in_occasion = 1;
          occasion_settings = current;
          symbols_wanted = symbols_per_occasion(current);
          covariance = new();
        end
      end

      // A dropped symbol that is also malformed is counted once as dropped
      if (!in_occasion) begin
        sym_drop++;
        if (!good) frame_err++;
        if (stray_beat) begin
          frame_err++;
          sym_drop++;
        end
        return SYMBOL_DROPPED;
      end
      if (!good) begin
        frame_err++;
        sym_drop++;
        occ_abort++;
        in_occasion = 0;
        return SYMBOL_FRAME_ERROR;
      end
      last_residuals = despread(occasion_settings, x);
      residual_saturated |= last_residuals.saturated;
      first_of_occasion = covariance.symbols == 0;
      covariance.add_symbol(last_residuals);
      covariance_saturated |= covariance.saturated;
      if (covariance.symbols == symbols_wanted) begin
        made = new(covariance, occasion_settings);
        factors_made++;
        made.parity = factors_made % 2;
        factor_saturated |= made.saturated;
        in_occasion = 0;
      end

      // A beat after the symbol's last one is a framing error of its own
      if (stray_beat) begin
        frame_err++;
        sym_drop++;
        if (in_occasion) occ_abort++;
        in_occasion = 0;
      end
      return SYMBOL_COUNTED;
    endfunction
  endclass

endpackage
