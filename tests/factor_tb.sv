// Factor engine and whitener unit testbench

module factor_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ice_model::*;

  localparam int WORDS = 272;
  localparam int DIAGONAL_LIMIT = 16;
  localparam int VECTOR_CYCLES = 68;
  localparam int FACTOR_TIMEOUT = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // store ports
  logic             store_owner = 1'b0;
  logic [1:0]       cov_rd_en = '0;
  logic [1:0][8:0]  cov_rd_addr = '0;
  logic [1:0][63:0] cov_rd_data;
  logic [1:0]       cov_wr_en = '0;
  logic [1:0][8:0]  cov_wr_addr = '0;
  logic [1:0][63:0] cov_wr_data = '0;
  logic [1:0][1:0]  cov_wr_mask = '0;
  logic [1:0]       fac_rd_en;
  logic [1:0][8:0]  fac_rd_addr;
  logic [1:0][63:0] fac_rd_data;
  logic [1:0]       fac_wr_en;
  logic [1:0][8:0]  fac_wr_addr;
  logic [1:0][63:0] fac_wr_data;
  logic [1:0][1:0]  fac_wr_mask;

  // sequencer side of the factor engine
  logic             factor_start = 1'b0;
  logic [3:0]       fac_active = '0;
  logic [2:0]       fac_wht_shift = '0;
  logic             whiten_enable = 1'b0;
  logic             factor_parity = 1'b0;
  logic             factor_busy;
  logic             factor_done;
  logic [3:0]       factor_npp;
  logic             whiten_idle;

  // estimate and whitened streams
  logic [63:0]      est_tdata = '0;
  logic             est_tvalid = 1'b0;
  logic             est_tready;
  logic             est_tlast = 1'b0;
  logic [1:0]       est_tuser = '0;
  logic [63:0]      wht_tdata;
  logic             wht_tvalid;
  logic             wht_tready = 1'b0;
  logic             wht_tlast;
  logic [2:0]       wht_tuser;

  // channels between the units
  logic             est_beat_valid;
  logic [2:0]       est_beat_index;
  logic [63:0]      est_beat_data;
  logic             est_beat_commit;
  logic [1:0]       est_beat_subband;
  logic             est_slot_free;
  logic             est_open;
  logic             wht_beat_valid;
  logic [63:0]      wht_beat_data;
  logic             wht_beat_last;
  logic [2:0]       wht_beat_user;
  logic             wht_reserve;
  logic             wht_room;
  logic             ev_sat_fac;
  logic             ev_sat_wht;
  logic             ev_est_inactive;
  logic             ev_est_drop;

  ice_cov_store u_cov_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .store_owner (store_owner),
    .cov_rd_en   (cov_rd_en),
    .cov_rd_addr (cov_rd_addr),
    .cov_rd_data (cov_rd_data),
    .cov_wr_en   (cov_wr_en),
    .cov_wr_addr (cov_wr_addr),
    .cov_wr_data (cov_wr_data),
    .cov_wr_mask (cov_wr_mask),
    .fac_rd_en   (fac_rd_en),
    .fac_rd_addr (fac_rd_addr),
    .fac_rd_data (fac_rd_data),
    .fac_wr_en   (fac_wr_en),
    .fac_wr_addr (fac_wr_addr),
    .fac_wr_data (fac_wr_data),
    .fac_wr_mask (fac_wr_mask)
  );

  ice_est_rx u_est_rx (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_port_n       (rst_n),
    .est_tdata        (est_tdata),
    .est_tvalid       (est_tvalid),
    .est_tready       (est_tready),
    .est_tlast        (est_tlast),
    .est_tuser        (est_tuser),
    .est_beat_valid   (est_beat_valid),
    .est_beat_index   (est_beat_index),
    .est_beat_data    (est_beat_data),
    .est_beat_commit  (est_beat_commit),
    .est_beat_subband (est_beat_subband),
    .est_slot_free    (est_slot_free),
    .est_open         (est_open),
    .ev_est_drop      (ev_est_drop)
  );

  ice_factor dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_en          (1'b0),
    .factor_start     (factor_start),
    .fac_active       (fac_active),
    .fac_wht_shift    (fac_wht_shift),
    .fac_lane_shift   ({2{fac_wht_shift}}),
    .whiten_enable    (whiten_enable),
    .factor_parity    (factor_parity),
    .factor_busy      (factor_busy),
    .factor_done      (factor_done),
    .factor_npp       (factor_npp),
    .whiten_idle      (whiten_idle),
    .fac_rd_en        (fac_rd_en),
    .fac_rd_addr      (fac_rd_addr),
    .fac_rd_data      (fac_rd_data),
    .fac_wr_en        (fac_wr_en),
    .fac_wr_addr      (fac_wr_addr),
    .fac_wr_data      (fac_wr_data),
    .fac_wr_mask      (fac_wr_mask),
    .est_beat_valid   (est_beat_valid),
    .est_beat_index   (est_beat_index),
    .est_beat_data    (est_beat_data),
    .est_beat_commit  (est_beat_commit),
    .est_beat_subband (est_beat_subband),
    .est_slot_free    (est_slot_free),
    .est_open         (est_open),
    .wht_beat_valid   (wht_beat_valid),
    .wht_beat_data    (wht_beat_data),
    .wht_beat_last    (wht_beat_last),
    .wht_beat_user    (wht_beat_user),
    .wht_reserve      (wht_reserve),
    .wht_room         (wht_room),
    .ev_sat_fac       (ev_sat_fac),
    .ev_sat_wht       (ev_sat_wht),
    .ev_est_inactive  (ev_est_inactive)
  );

  ice_wht_tx u_wht_tx (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_port_n     (rst_n),
    .wht_beat_valid (wht_beat_valid),
    .wht_beat_data  (wht_beat_data),
    .wht_beat_last  (wht_beat_last),
    .wht_beat_user  (wht_beat_user),
    .wht_reserve    (wht_reserve),
    .wht_room       (wht_room),
    .wht_tdata      (wht_tdata),
    .wht_tvalid     (wht_tvalid),
    .wht_tready     (wht_tready),
    .wht_tlast      (wht_tlast),
    .wht_tuser      (wht_tuser)
  );

  always #0.5 clk = !clk;

  // Count rising edges; inputs change at the falling edge and are sampled a quarter period later
  longint cycle = 0;

  always @(posedge clk) cycle++;

  task automatic tick();
    @(negedge clk);
  endtask

  task automatic sample_point();
    #0.25;
  endtask

  int errors = 0;
  string test_name;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("factor: MISMATCH %s", text);
  endfunction

  // Subband contents as loaded, and the model's factor
  int loaded_re[SUBBANDS][ENTRIES];
  int loaded_im[SUBBANDS][ENTRIES];
  ice_factor expected;

  function automatic int sat16(longint x);
    if (x > 32767) return 32767;
    if (x < -32768) return -32768;
    return int'(x);
  endfunction

  function automatic int random_signed(int limit);
    return int'($urandom_range(2 * limit)) - limit;
  endfunction

  // Fill one subband with a matrix of the given kind
  function automatic void make_subband(int b, string kind);
    int vectors;
    int amplitude[PORTS];
    int vec_re[PORTS];
    int vec_im[PORTS];
    longint sum_re[ENTRIES];
    longint sum_im[ENTRIES];
    int limit;
    int levels[8] = '{1, 2, 3, 5, 8, 13, 21, 34};
    for (int e = 0; e < ENTRIES; e++) begin
      sum_re[e] = 0;
      sum_im[e] = 0;
    end
    case (kind)

      // Sum outer products of random vectors, full rank or not
      "definite", "weak", "singular": begin
        vectors = kind == "singular" ? 8 : 24;
        for (int p = 0; p < PORTS; p++) begin
          amplitude[p] = kind == "weak" ? 1 : levels[$urandom_range(7)];
        end
        for (int v = 0; v < vectors; v++) begin
          for (int p = 0; p < PORTS; p++) begin
            vec_re[p] = random_signed(amplitude[p]);
            vec_im[p] = random_signed(amplitude[p]);
          end
          for (int i = 0; i < PORTS; i++) begin
            for (int j = i; j < PORTS; j++) begin
              sum_re[entry(i, j)] += longint'(vec_re[i]) * vec_re[j] + longint'(vec_im[i]) * vec_im[j];
              sum_im[entry(i, j)] += longint'(vec_re[j]) * vec_im[i] - longint'(vec_im[j]) * vec_re[i];
            end
          end
        end
      end

      // Random Hermitian entries with pivots of either sign
      "indefinite": begin
        limit = 1 << $urandom_range(4, 14);
        for (int i = 0; i < PORTS; i++) begin
          for (int j = i; j < PORTS; j++) begin
            sum_re[entry(i, j)] = random_signed(limit);
            sum_im[entry(i, j)] = i == j ? 0 : random_signed(limit);
          end
        end
      end

      // Full-scale entries, with stray imaginary parts on the diagonal
      "full": begin
        for (int i = 0; i < PORTS; i++) begin
          for (int j = i; j < PORTS; j++) begin
            sum_re[entry(i, j)] = i == j ? $urandom_range(32767) : random_signed(32768);
            sum_im[entry(i, j)] = random_signed(32768);
          end
        end
      end

      default: begin
      end
    endcase
    for (int e = 0; e < ENTRIES; e++) begin
      loaded_re[b][e] = sat16(sum_re[e]);
      loaded_im[b][e] = sat16(sum_im[e]);
    end
  endfunction

  function automatic logic [31:0] pack_entry(int re, int im);
    return {16'(im), 16'(re)};
  endfunction

  // Write every word through the covariance engine's port, two macros per cycle
  task automatic load_store();
    store_owner <= 1'b0;
    tick();
    for (int g = 0; g < WORDS; g += 2) begin
      for (int channel = 0; channel < 2; channel++) begin
        int word = g + channel;
        int b = word / 68;
        int w = word % 68;
        cov_wr_en[channel] <= 1'b1;
        cov_wr_addr[channel] <= 9'(word);
        cov_wr_mask[channel] <= 2'b11;
        cov_wr_data[channel] <= {pack_entry(loaded_re[b][2 * w + 1], loaded_im[b][2 * w + 1]),
                                 pack_entry(loaded_re[b][2 * w], loaded_im[b][2 * w])};
      end
      tick();
    end
    cov_wr_en <= '0;
    repeat (4) tick();
  endtask

  // Read every word back through the covariance engine's port and compare
  task automatic check_store(string label);
    logic [63:0] word_data[WORDS];
    int mismatches = 0;
    store_owner <= 1'b0;
    tick();
    for (int g = 0; g < WORDS + 8; g += 2) begin
      for (int channel = 0; channel < 2; channel++) begin
        cov_rd_en[channel] <= g < WORDS;
        cov_rd_addr[channel] <= 9'(g < WORDS ? g + channel : 0);
      end
      sample_point();

      // Collect the read of three cycles before
      if (g >= 6 && g - 6 < WORDS) begin
        word_data[g - 6] = cov_rd_data[0];
        word_data[g - 5] = cov_rd_data[1];
      end
      tick();
    end
    cov_rd_en <= '0;
    for (int b = 0; b < SUBBANDS; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic [31:0] stored = word_data[68 * b + e / 2][32 * (e % 2) +: 32];
        int want_re = fac_active[b] ? expected.v_re[b][e] : loaded_re[b][e];
        int want_im = fac_active[b] ? expected.v_im[b][e] : loaded_im[b][e];
        if ($signed(stored[15:0]) != want_re || $signed(stored[31:16]) != want_im) begin
          mismatches++;
          fail($sformatf("%s: subband %0d entry %0d is (%0d, %0d), model (%0d, %0d)", label, b, e,
                         $signed(stored[15:0]), $signed(stored[31:16]), want_re, want_im));
        end
      end
    end
    $display("factor: %s: store compared, %0d of %0d entries differ", label, mismatches, WORDS * 2);
  endtask

  // Store requests of the factor engine during a factorization
  bit recording = 0;
  longint start_cycle;
  longint read_cycle[$];
  int read_word[$];
  longint write_cycle[$];
  int write_word[$];
  logic [1:0] write_mask[$];

  always begin
    tick();
    sample_point();
    if (recording) begin
      for (int channel = 0; channel < 2; channel++) begin
        if (fac_rd_en[channel]) begin
          read_cycle.push_back(cycle);
          read_word.push_back(int'(fac_rd_addr[channel]));
        end
        if (fac_wr_en[channel]) begin
          write_cycle.push_back(cycle);
          write_word.push_back(int'(fac_wr_addr[channel]));
          write_mask.push_back(fac_wr_mask[channel]);
        end
      end
    end
  end

  // Measure each pivot's diagonal path from the store requests. The pivot write is the last
  // write of entry (i, i); the pivot read is the first read of its word after the write before
  // it, the earliest read that can see the updated pivot.
  int longest_path;
  int diagonal_limit = DIAGONAL_LIMIT;

  function automatic void check_diagonal_paths(string label);
    int paths = 0;
    longest_path = 0;
    for (int b = 0; b < SUBBANDS; b++) begin
      if (!fac_active[b]) continue;
      for (int i = 0; i < PORTS; i++) begin
        int e = entry(i, i);
        int word = 68 * b + e / 2;
        longint last_write = -1;
        longint earlier_write = start_cycle;
        longint pivot_read = -1;
        int length;
        for (int n = 0; n < write_cycle.size(); n++) begin
          if (write_word[n] == word && write_mask[n][e % 2]) begin
            earlier_write = last_write >= 0 ? last_write : start_cycle;
            last_write = write_cycle[n];
          end
        end
        for (int n = 0; n < read_cycle.size(); n++) begin
          if (read_word[n] == word && read_cycle[n] > earlier_write && read_cycle[n] < last_write) begin
            pivot_read = read_cycle[n];
            break;
          end
        end
        if (last_write < 0 || pivot_read < 0) begin
          fail($sformatf("%s: subband %0d pivot %0d: no read and write of word %0d found", label, b, i,
                         word));
          continue;
        end
        length = int'(last_write - pivot_read) + 1;
        paths++;
        if (length > longest_path) longest_path = length;
        if (length > diagonal_limit) begin
          fail($sformatf("%s: subband %0d pivot %0d: diagonal path %0d cycles (read %0d, write %0d)",
                         label, b, i, length, pivot_read - start_cycle, last_write - start_cycle));
        end
      end
    end
    $display("factor: %s: %0d diagonal paths, longest %0d cycles read to write inclusive (limit %0d)",
             label, paths, longest_path, diagonal_limit);
  endfunction

  // Factor the loaded subbands and check the flags, the store and the diagonal paths
  task automatic factor_case(string label, bit [3:0] active, int wht_shift);
    settings_t settings = reset_settings();
    ice_covariance covariance = new();
    int waited = 0;
    bit [3:0] flags;
    for (int b = 0; b < SUBBANDS; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        covariance.re[b][e] = loaded_re[b][e];
        covariance.im[b][e] = loaded_im[b][e];
      end
    end
    settings.occasion = {22'd0, 6'd0, active};
    settings.scale = wht_shift << 8;
    expected = new(covariance, settings);

    load_store();
    fac_active <= active;
    fac_wht_shift <= 3'(wht_shift);
    store_owner <= 1'b1;
    tick();
    read_cycle.delete();
    read_word.delete();
    write_cycle.delete();
    write_word.delete();
    write_mask.delete();
    recording = 1;
    factor_start <= 1'b1;
    sample_point();
    start_cycle = cycle;
    tick();
    factor_start <= 1'b0;
    forever begin
      sample_point();
      if (factor_done === 1'b1) break;
      waited++;
      if (waited > FACTOR_TIMEOUT) begin
        fail($sformatf("%s: no factor_done within %0d cycles", label, FACTOR_TIMEOUT));
        break;
      end
      tick();
    end
    flags = factor_npp;
    tick();
    tick();
    recording = 0;
    if (factor_busy !== 1'b0) fail($sformatf("%s: factor_busy still high after factor_done", label));
    if (flags !== expected.npp) begin
      fail($sformatf("%s: non-positive pivot flags %b, model %b", label, flags, expected.npp));
    end
    $display("factor: %s: active %b, done after %0d cycles, flags %b (model %b)", label, active,
             cycle - start_cycle, flags, expected.npp);
    check_diagonal_paths(label);
    check_store(label);
  endtask

  // Pick a kind for each subband and factor them
  task automatic random_case(string label, bit [3:0] active, string kinds[SUBBANDS]);
    for (int b = 0; b < SUBBANDS; b++) make_subband(b, kinds[b]);
    $display("factor: %s: kinds %s %s %s %s", label, kinds[0], kinds[1], kinds[2], kinds[3]);
    factor_case(label, active, $urandom_range(7));
  endtask

  // Estimate source and whitened sink, driven at the falling edge and sampled before the rising one
  bit streaming = 0;
  int est_gap_percent = 0;
  int wht_stall_percent = 0;
  ice_vector sent[$];
  ice_vector to_send[$];
  int beat_of_vector = 0;
  int out_beat = 0;
  int received = 0;
  longint out_last_cycle[$];
  longint start_cycles[$];
  longint finish_cycles[$];
  int max_in_flight = 0;
  int in_flight = 0;

  function automatic logic [63:0] vector_beat(ice_vector v, int beat);
    return {16'(v.im[2 * beat + 1]), 16'(v.re[2 * beat + 1]), 16'(v.im[2 * beat]), 16'(v.re[2 * beat])};
  endfunction

  bit est_moved = 0;

  always begin
    tick();

    // Offer the next estimate beat; a beat that has not moved is held
    if (!(est_tvalid && !est_moved)) begin
      if (streaming && to_send.size() > 0 && !(est_gap_percent > 0 && $urandom_range(99) < est_gap_percent)) begin
        est_tvalid <= 1'b1;
        est_tdata <= vector_beat(to_send[0], beat_of_vector);
        est_tlast <= beat_of_vector == 7;
        est_tuser <= beat_of_vector == 0 ? 2'(to_send[0].subband) : 2'($urandom);
      end
      else begin
        est_tvalid <= 1'b0;
      end
    end
    wht_tready <= streaming && !(wht_stall_percent > 0 && $urandom_range(99) < wht_stall_percent);
    sample_point();

    // Count the transfers of this cycle
    est_moved = est_tvalid && est_tready;
    if (est_moved) begin
      if (beat_of_vector == 7) begin
        sent.push_back(to_send.pop_front());
        beat_of_vector = 0;
      end
      else begin
        beat_of_vector++;
      end
    end
    if (wht_tvalid && wht_tready) take_output_beat();
    if (wht_reserve) begin
      start_cycles.push_back(cycle);
      in_flight++;
      if (in_flight > max_in_flight) max_in_flight = in_flight;
    end
    if (wht_beat_valid && wht_beat_last) begin
      finish_cycles.push_back(cycle);
      in_flight--;
    end
  end

  // Compare one whitened beat with the model
  ice_vector expected_out;

  function automatic void take_output_beat();
    bit hit = 0;
    logic [63:0] want;
    if (out_beat == 0) begin
      if (sent.size() == 0) begin
        fail($sformatf("cycle %0d: whitened beat with no estimate sent", cycle));
        return;
      end
      expected_out = new();
      void'(expected.whiten(sent[received], expected_out, hit));
    end
    want = vector_beat(expected_out, out_beat);
    if (wht_tdata !== want) begin
      fail($sformatf("vector %0d beat %0d: %h, model %h", received, out_beat, wht_tdata, want));
    end
    if (wht_tuser !== {factor_parity, 2'(expected_out.subband)}) begin
      fail($sformatf("vector %0d beat %0d: tuser %b, expected %b", received, out_beat, wht_tuser,
                     {factor_parity, 2'(expected_out.subband)}));
    end
    if (wht_tlast !== (out_beat == 7)) begin
      fail($sformatf("vector %0d beat %0d: tlast %b", received, out_beat, wht_tlast));
    end
    if (out_beat == 7) begin
      out_last_cycle.push_back(cycle);
      received++;
      out_beat = 0;
    end
    else begin
      out_beat++;
    end
  endfunction

  // Queue estimate vectors for the given subbands
  task automatic queue_vectors(int count, bit [3:0] subbands);
    for (int n = 0; n < count; n++) begin
      ice_vector v = new();
      int limit = 1 << $urandom_range(6, 15);
      do v.subband = $urandom_range(3); while (!subbands[v.subband]);
      for (int p = 0; p < PORTS; p++) begin
        v.re[p] = int'($urandom_range(2 * limit - 1)) - limit;
        v.im[p] = int'($urandom_range(2 * limit - 1)) - limit;
      end
      to_send.push_back(v);
    end
  endtask

  // Wait until every queued vector has left
  task automatic drain(string label, int total);
    int waited = 0;
    while (received < total) begin
      tick();
      waited++;
      if (waited > 200 * total + 2000) begin
        fail($sformatf("%s: %0d of %0d vectors left before the time-out", label, received, total));
        break;
      end
    end
  endtask

  // Stream vectors back to back at full rate and check the issue schedule
  task automatic whiten_schedule(int count);
    int spacing_errors = 0;
    int overlap_errors = 0;
    int first_steady = 2;
    received = 0;
    sent.delete();
    out_last_cycle.delete();
    start_cycles.delete();
    finish_cycles.delete();
    max_in_flight = 0;
    in_flight = 0;
    est_gap_percent = 0;
    wht_stall_percent = 0;
    queue_vectors(count, 4'b1111);
    streaming = 1;
    drain("back to back", count);
    repeat (20) tick();
    streaming = 0;

    // Consecutive vectors leave one vector time apart
    for (int n = first_steady; n < out_last_cycle.size(); n++) begin
      longint spacing = out_last_cycle[n] - out_last_cycle[n - 1];
      if (spacing != VECTOR_CYCLES) begin
        spacing_errors++;
        fail($sformatf("vectors %0d and %0d left %0d cycles apart, not %0d", n - 1, n, spacing,
                       VECTOR_CYCLES));
      end
    end

    // The next vector starts before the one ahead of it has finished
    for (int n = first_steady; n + 1 < start_cycles.size() && n < finish_cycles.size(); n++) begin
      if (start_cycles[n + 1] >= finish_cycles[n]) begin
        overlap_errors++;
        fail($sformatf("vector %0d started at %0d, after vector %0d finished at %0d", n + 1,
                       start_cycles[n + 1], n, finish_cycles[n]));
      end
    end
    if (start_cycles.size() != count || finish_cycles.size() != count) begin
      fail($sformatf("%0d starts and %0d finishes for %0d vectors", start_cycles.size(),
                     finish_cycles.size(), count));
    end
    $display("factor: back to back: %0d vectors, spacing %0d cycles (%0d off), start to finish %0d cycles, %0d in flight at most (%0d not overlapped)",
             received, out_last_cycle.size() > 3 ? out_last_cycle[3] - out_last_cycle[2] : 0,
             spacing_errors, finish_cycles.size() > 2 ? finish_cycles[2] - start_cycles[2] : 0,
             max_in_flight, overlap_errors);
  endtask

  // Stream vectors with gaps and backpressure, any subband
  task automatic whiten_random(int count, int gaps, int stalls);
    received = 0;
    sent.delete();
    out_last_cycle.delete();
    start_cycles.delete();
    finish_cycles.delete();
    in_flight = 0;
    est_gap_percent = gaps;
    wht_stall_percent = stalls;
    queue_vectors(count, 4'b1111);
    streaming = 1;
    drain("random", count);
    repeat (20) tick();
    streaming = 0;
    $display("factor: random stream: %0d vectors with %0d%% gaps and %0d%% stalls", received, gaps, stalls);
  endtask

  // Hand the store back and stop the whitener
  task automatic close_factor();
    whiten_enable <= 1'b0;
    repeat (4) tick();
    while (whiten_idle !== 1'b1) tick();
  endtask

  initial begin
    int seed;
    string kinds[SUBBANDS];
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "factor";
    // Take a tighter limit only to see the diagonal-path check fail by itself
    if ($value$plusargs("diagonal_limit=%d", diagonal_limit)) begin
      $display("factor: diagonal path limit %0d cycles", diagonal_limit);
    end
    void'($urandom(seed));
    $display("factor: test %s, seed %0d", test_name, seed);

    // Reset
    repeat (70) tick();
    rst_n <= 1'b1;
    repeat (8) tick();

    if (test_name == "factor") begin
      kinds = '{"definite", "definite", "definite", "definite"};
      random_case("definite", 4'b1111, kinds);
      kinds = '{"indefinite", "singular", "indefinite", "zero"};
      random_case("indefinite", 4'b1111, kinds);
      kinds = '{"weak", "full", "definite", "indefinite"};
      random_case("mixed", 4'b1111, kinds);
      kinds = '{"full", "weak", "singular", "definite"};
      random_case("one subband", 4'b0100, kinds);
      kinds = '{"definite", "indefinite", "weak", "definite"};
      random_case("two subbands", 4'b1001, kinds);
      for (int n = 0; n < 4; n++) begin
        string names[6] = '{"definite", "weak", "singular", "indefinite", "full", "zero"};
        for (int b = 0; b < SUBBANDS; b++) kinds[b] = names[$urandom_range(5)];
        random_case($sformatf("random %0d", n), 4'($urandom_range(1, 15)), kinds);
      end
    end
    else if (test_name == "whiten") begin
      kinds = '{"definite", "weak", "indefinite", "full"};
      random_case("whitening factor", 4'b1111, kinds);
      store_owner <= 1'b1;
      factor_parity <= 1'b1;
      whiten_enable <= 1'b1;
      tick();
      whiten_schedule(48);
      whiten_random(40, 20, 30);
      close_factor();

      // Refactor with inactive subbands and the other parity
      kinds = '{"definite", "singular", "definite", "weak"};
      random_case("second factor", 4'b1011, kinds);
      store_owner <= 1'b1;
      factor_parity <= 1'b0;
      whiten_enable <= 1'b1;
      tick();
      whiten_random(40, 10, 40);
      whiten_random(24, 0, 0);
      close_factor();
    end
    else begin
      fail($sformatf("unknown test %s", test_name));
    end

    $display("factor: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
      $error("factor: %0d mismatches", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $display("BENCH FAIL");
    $error("factor: time-out");
    $finish;
  end

endmodule
