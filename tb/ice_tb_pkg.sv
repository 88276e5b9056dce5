// Silkworm-ICE testbench classes

package ice_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import ice_model::*;

  // Register map
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CTRL = 8'h01;
  localparam bit [7:0] REG_COMB = 8'h02;
  localparam bit [7:0] REG_ZC_LEN = 8'h03;
  localparam bit [7:0] REG_ZC_SCALE = 8'h04;
  localparam bit [7:0] REG_ZC_ROOT = 8'h05;
  localparam bit [7:0] REG_HYP0 = 8'h06;
  localparam bit [7:0] REG_HYP1 = 8'h07;
  localparam bit [7:0] REG_HYP_SEL = 8'h08;
  localparam bit [7:0] REG_OCCASION = 8'h09;
  localparam bit [7:0] REG_SCALE = 8'h0A;
  localparam bit [7:0] REG_HWCFG = 8'h0F;
  localparam bit [7:0] REG_STATUS = 8'h10;
  localparam bit [7:0] REG_FLAGS = 8'h11;
  localparam bit [7:0] REG_EXPONENT = 8'h12;
  localparam bit [7:0] REG_SYM_DROP = 8'h13;
  localparam bit [7:0] REG_FRAME_ERR = 8'h14;
  localparam bit [7:0] REG_OCC_ABORT = 8'h15;
  localparam bit [7:0] REG_OVERRUN = 8'h16;
  localparam bit [7:0] REG_EST_DROP = 8'h17;
  localparam bit [7:0] REG_EST_INACTIVE = 8'h18;
  localparam bit [7:0] REG_PASS_CYCLES = 8'h19;

  localparam bit [31:0] ID_VALUE = 32'h1CE0_0100;

  // Event counters stop here
  localparam int COUNTER_TOP = 65535;

  function automatic int counter_reading(int events);
    return events > COUNTER_TOP ? COUNTER_TOP : events;
  endfunction

  // Field mask of a listed register, zero for an unlisted address
  function automatic bit [31:0] field_mask(bit [7:0] address);
    case (address)
      REG_ID: return 32'hFFFF_FFFF;
      REG_CTRL: return 32'h0000_0001;
      REG_COMB: return 32'h0000_0001;
      REG_ZC_LEN: return 32'h0000_07FF;
      REG_ZC_SCALE: return 32'h00FF_FFFF;
      REG_ZC_ROOT: return 32'h0000_07FF;
      REG_HYP0: return 32'h0000_00F3;
      REG_HYP1: return 32'h0000_00F3;
      REG_HYP_SEL: return 32'h0000_0001;
      REG_OCCASION: return 32'h0000_030F;
      REG_SCALE: return 32'h0000_071F;
      REG_HWCFG: return 32'h0000_0007;
      REG_STATUS: return 32'h0000_00F7;
      REG_FLAGS: return 32'h0000_000F;
      REG_EXPONENT: return 32'h1F1F_1F1F;
      REG_SYM_DROP, REG_FRAME_ERR, REG_OCC_ABORT, REG_OVERRUN, REG_EST_DROP,
      REG_EST_INACTIVE, REG_PASS_CYCLES: return 32'h0000_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit is_setting(bit [7:0] address);
    return address >= REG_CTRL && address <= REG_SCALE;
  endfunction

  function automatic bit [31:0] setting_value(settings_t s, bit [7:0] address);
    case (address)
      REG_CTRL: return s.ctrl;
      REG_COMB: return s.comb;
      REG_ZC_LEN: return s.zc_len;
      REG_ZC_SCALE: return s.zc_scale;
      REG_ZC_ROOT: return s.zc_root;
      REG_HYP0: return s.hyp0;
      REG_HYP1: return s.hyp1;
      REG_HYP_SEL: return s.hyp_sel;
      REG_OCCASION: return s.occasion;
      REG_SCALE: return s.scale;
      default: return 0;
    endcase
  endfunction

  function automatic settings_t with_setting(settings_t s, bit [7:0] address, bit [31:0] value);
    bit [31:0] v = value & field_mask(address);
    case (address)
      REG_CTRL: s.ctrl = v;
      REG_COMB: s.comb = v;
      REG_ZC_LEN: s.zc_len = v;
      REG_ZC_SCALE: s.zc_scale = v;
      REG_ZC_ROOT: s.zc_root = v;
      REG_HYP0: s.hyp0 = v;
      REG_HYP1: s.hyp1 = v;
      REG_HYP_SEL: s.hyp_sel = v;
      REG_OCCASION: s.occasion = v;
      REG_SCALE: s.scale = v;
      default: ;
    endcase
    return s;
  endfunction

  // Deterministic generator (xorshift64*), the same in every simulator
  class ice_random;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    // Uniform integer in [low, high]
    function int range(int low, int high);
      longint unsigned span = longint'(high) - longint'(low) + 1;
      return int'(longint'(low) + longint'(longint'(next()) % span));
    endfunction

    function bit chance(int per_mille);
      return range(0, 999) < per_mille;
    endfunction

    // Uniform real in [-1, 1)
    function real signed_unit();
      return (real'(next()) / 2147483648.0) - 1.0;
    endfunction
  endclass

  // Symbol shapes: good; srs_tlast early; cut short by the next symbol; a
  // beat with srs_tuser[1] alone, 50 beats before the end; no srs_tlast on
  // beat 26,112; good and followed by stray beats; beats with no start
  typedef enum int {
    SHAPE_GOOD,
    SHAPE_SHORT,
    SHAPE_CUT,
    SHAPE_LONE_MARKER,
    SHAPE_NO_LAST,
    SHAPE_STRAY,
    SHAPE_HEADLESS
  } shape_t;

  localparam int STRAY_BEATS = 5;

  // One SRS symbol as the source sends it
  class srs_symbol extends ice_symbol_data;
    int number;
    bit marker;
    shape_t shape;
    int beats;
    int gap_per_mille;
    int lead_idle;
    longint start_cycle;
    real start_ns;
    longint done_cycle;
    bit started;
    bit done;
    bit abandoned;
    outcome_t outcome;
    bit first_of_occasion;
    ice_factor made;
    int whitened;

    function new(int index);
      super.new();
      number = index;
      marker = 0;
      shape = SHAPE_GOOD;
      beats = BEATS_PER_SYMBOL;
      gap_per_mille = 0;
      lead_idle = 0;
      start_cycle = -1;
      start_ns = -1.0;
      done_cycle = -1;
      started = 0;
      done = 0;
      abandoned = 0;
      first_of_occasion = 0;
      made = null;
      whitened = 0;
    endfunction

    function bit [63:0] beat_data(int beat);
      int re_index = (beat % BEATS_PER_SYMBOL) / BEATS_PER_RE;
      int pair = beat % BEATS_PER_RE;
      int base = re_index * PORTS + 2 * pair;
      return {16'(im[base + 1]), 16'(re[base + 1]), 16'(im[base]), 16'(re[base])};
    endfunction

    function bit [1:0] beat_user(int beat);
      if (shape == SHAPE_HEADLESS) return 2'b00;
      if (beat == 0) return {marker, 1'b1};
      if (shape == SHAPE_LONE_MARKER && beat == beats - 50) return 2'b10;
      return 2'b00;
    endfunction

    function bit beat_last(int beat);
      case (shape)
        SHAPE_GOOD, SHAPE_STRAY: return beat == BEATS_PER_SYMBOL - 1;
        SHAPE_SHORT: return beat == beats - 1;
        default: return 0;
      endcase
    endfunction

    function bit well_formed();
      return shape == SHAPE_GOOD || shape == SHAPE_STRAY;
    endfunction

    function void set_shape(shape_t new_shape, int length);
      shape = new_shape;
      case (new_shape)
        SHAPE_GOOD, SHAPE_NO_LAST: beats = BEATS_PER_SYMBOL;
        SHAPE_STRAY: beats = BEATS_PER_SYMBOL + STRAY_BEATS;
        default: beats = length;
      endcase
    endfunction
  endclass

  // Interference scene of an occasion: per-port gains of two interferers in
  // each subband, a level per subband, and ports that carry special patterns
  class srs_scene;
    real gain_re[SUBBANDS][2][PORTS];
    real gain_im[SUBBANDS][2][PORTS];
    real level[SUBBANDS];
    real noise;
    bit [PORTS-1:0] silent[SUBBANDS];
    bit leak[SUBBANDS];
    int leak_weak;
    int leak_strong;
    real leak_level[SUBBANDS];

    function new(ice_random rng);
      noise = 0.8;
      leak_weak = 0;
      leak_strong = 1;
      for (int b = 0; b < SUBBANDS; b++) begin
        level[b] = 0.0;
        silent[b] = '0;
        leak[b] = 0;
        leak_level[b] = 0.0;
        for (int u = 0; u < 2; u++) begin
          for (int p = 0; p < PORTS; p++) begin
            gain_re[b][u][p] = rng.signed_unit() * 0.7;
            gain_im[b][u][p] = rng.signed_unit() * 0.7;
          end
        end
      end
    endfunction

    // Data level that puts the residual peak of a subband near target
    static function real level_for_peak(real target, settings_t s);
      real spread = (comb_size(s) == 2) ? 7600.0 : 5400.0;
      return target * real'(64'd1 << residual_shift(s)) / (3.2 * spread);
    endfunction

    function void set_peak(int b, real target, settings_t s);
      level[b] = level_for_peak(target, s);
    endfunction

    static function int clamp16(real v);
      longint r = longint'(v);
      if (r > 32767) return 32767;
      if (r < -32768) return -32768;
      return int'(r);
    endfunction

    // Fill a symbol; scale multiplies every level of the scene
    function void fill(srs_symbol sym, ice_random rng, settings_t s, real scale);
      ice_sequence seq = new(s);
      int comb = comb_size(s);
      int offset = comb_offset(s);
      real phase_re;
      real phase_im;
      for (int k = 0; k < SUBCARRIERS; k++) begin
        int b = k / (SUBCARRIERS / SUBBANDS);
        real a = level[b] * scale;
        real u1_re = rng.signed_unit();
        real u1_im = rng.signed_unit();
        real u2_re = rng.signed_unit();
        real u2_im = rng.signed_unit();
        if (k % GROUP_SIZE == 0) begin
          int quarter = rng.range(0, 3);
          phase_re = (quarter == 0 || quarter == 3) ? 0.7071 : -0.7071;
          phase_im = (quarter < 2) ? 0.7071 : -0.7071;
        end
        for (int p = 0; p < PORTS; p++) begin
          real x_re = gain_re[b][0][p] * u1_re - gain_im[b][0][p] * u1_im
                    + gain_re[b][1][p] * u2_re - gain_im[b][1][p] * u2_im
                    + noise * rng.signed_unit();
          real x_im = gain_re[b][0][p] * u1_im + gain_im[b][0][p] * u1_re
                    + gain_re[b][1][p] * u2_im + gain_im[b][1][p] * u2_re
                    + noise * rng.signed_unit();
          sym.re[k * PORTS + p] = silent[b][p] ? 0 : clamp16(a * x_re);
          sym.im[k * PORTS + p] = silent[b][p] ? 0 : clamp16(a * x_im);
        end

        // Leak the sequence itself into a strong port and a weak copy of it,
        // so that the weak port's diagonal rounds to zero while its
        // cross term with the strong port does not
        if (leak[b]) begin
          int strong_port = k * PORTS + leak_strong;
          int weak_port = k * PORTS + leak_weak;
          if (k % comb == offset) begin
            int n = (k - offset) / comb;
            real gain = leak_level[b] * scale / 2047.0;
            real l_re = gain * (real'(seq.re[n]) * phase_re - real'(seq.im[n]) * phase_im);
            real l_im = gain * (real'(seq.re[n]) * phase_im + real'(seq.im[n]) * phase_re);
            sym.re[strong_port] = clamp16(l_re);
            sym.im[strong_port] = clamp16(l_im);
            sym.re[weak_port] = clamp16(l_re / 22.0);
            sym.im[weak_port] = clamp16(l_im / 22.0);
          end else begin
            sym.re[strong_port] = 0;
            sym.im[strong_port] = 0;
            sym.re[weak_port] = 0;
            sym.im[weak_port] = 0;
          end
        end
      end
    endfunction
  endclass

  // One group of estimate beats as the source sends it
  class est_group;
    bit [63:0] data[$];
    bit [1:0] user[$];
    int subband;

    function new();
      subband = 0;
    endfunction

    // A vector of eight beats, or a group of another length
    function void make(ice_random rng, int beats, int group_subband, int amplitude, bit scramble_user);
      subband = group_subband;
      data.delete();
      user.delete();
      for (int i = 0; i < beats; i++) begin
        bit [15:0] v[4];
        for (int j = 0; j < 4; j++) v[j] = 16'(rng.range(-amplitude, amplitude - 1));
        data.push_back({v[3], v[2], v[1], v[0]});
        if (i == 0 || !scramble_user) user.push_back(2'(group_subband));
        else user.push_back(2'(rng.range(0, 3)));
      end
    endfunction
  endclass

  // Accepted estimate vector waiting for its output
  class est_vector extends ice_vector;
    int number;
  endclass

  function automatic est_vector vector_from_beats(bit [63:0] beats[$], int subband);
    est_vector v = new();
    v.subband = subband;
    for (int i = 0; i < 8; i++) begin
      v.re[2 * i] = int'($signed(beats[i][15:0]));
      v.im[2 * i] = int'($signed(beats[i][31:16]));
      v.re[2 * i + 1] = int'($signed(beats[i][47:32]));
      v.im[2 * i + 1] = int'($signed(beats[i][63:48]));
    end
    return v;
  endfunction

  function automatic bit [63:0] beat_of_vector(ice_vector v, int beat);
    return {16'(v.im[2 * beat + 1]), 16'(v.re[2 * beat + 1]), 16'(v.im[2 * beat]), 16'(v.re[2 * beat])};
  endfunction

endpackage
