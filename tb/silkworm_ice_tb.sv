// Silkworm-ICE top-level testbench

module silkworm_ice_tb;

  // The clock periods need picosecond steps in every simulator
  timeunit 1ns;
  timeprecision 1ps;

  import ice_model::*;
  import ice_tb_pkg::*;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // Block ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] srs_tdata = '0;
  logic srs_tvalid = 1'b0;
  logic srs_tready;
  logic srs_tlast = 1'b0;
  logic [1:0] srs_tuser = '0;
  logic [63:0] est_tdata = '0;
  logic est_tvalid = 1'b0;
  logic est_tready;
  logic est_tlast = 1'b0;
  logic [1:0] est_tuser = '0;
  logic [63:0] wht_tdata;
  logic wht_tvalid;
  logic wht_tready = 1'b0;
  logic wht_tlast;
  logic [2:0] wht_tuser;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  silkworm_ice dut (
    .clk(clk),
    .rst_n(rst_n),
    .srs_tdata(srs_tdata),
    .srs_tvalid(srs_tvalid),
    .srs_tready(srs_tready),
    .srs_tlast(srs_tlast),
    .srs_tuser(srs_tuser),
    .est_tdata(est_tdata),
    .est_tvalid(est_tvalid),
    .est_tready(est_tready),
    .est_tlast(est_tlast),
    .est_tuser(est_tuser),
    .wht_tdata(wht_tdata),
    .wht_tvalid(wht_tvalid),
    .wht_tready(wht_tready),
    .wht_tlast(wht_tlast),
    .wht_tuser(wht_tuser),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real clk_period_ns = 1.01725;
  real cfg_period_ns = 10.0;

  initial begin
    static real next_edge_ns = 0.0;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      next_edge_ns = next_edge_ns + clk_period_ns / 2.0;
      #((next_edge_ns - $realtime / 1ns) * 1ns);
      clk = ~clk;
    end
  end

  // The config clock starts at an offset that no multiple of either period reaches
  initial begin
    static real next_edge_ns = 3.14159265;
    forever begin
      #((next_edge_ns - $realtime / 1ns) * 1ns);
      cfg_clk = ~cfg_clk;
      next_edge_ns = next_edge_ns + cfg_period_ns / 2.0;
    end
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Reset state as seen from each domain's edges
  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_last_low = 0;
  bit core_reset_seen = 0;
  int cfg_low_edges = 0;
  int cfg_high_edges = 0;
  int cfg_last_low = 0;
  bit cfg_reset_seen = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_low_edges <= core_low_edges + 1;
      core_last_low <= core_low_edges + 1;
      core_high_edges <= 0;
      if (core_low_edges >= 3) core_reset_seen <= 1;
    end else begin
      core_low_edges <= 0;
      if (core_high_edges < 1000000) core_high_edges <= core_high_edges + 1;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n !== 1'b1) begin
      cfg_low_edges <= cfg_low_edges + 1;
      cfg_last_low <= cfg_low_edges + 1;
      cfg_high_edges <= 0;
      if (cfg_low_edges >= 3) cfg_reset_seen <= 1;
    end else begin
      cfg_low_edges <= 0;
      if (cfg_high_edges < 1000000) cfg_high_edges <= cfg_high_edges + 1;
    end
  end

  // The synchronized reset is asserted from the third edge after the reset
  // input falls and released from the third edge after it rises. Ports are
  // quiet for the handshakes from the fourth edge after the fall to the third
  // edge after the rise, and srs_tready is high from then on.
  function automatic bit core_quiet();
    return (rst_n === 1'b0 && core_low_edges >= 3)
        || (rst_n === 1'b1 && core_last_low >= 3 && core_high_edges < 3);
  endfunction

  function automatic bit core_running();
    return core_reset_seen && rst_n === 1'b1 && core_high_edges >= 3;
  endfunction

  function automatic bit cfg_quiet();
    return (cfg_rst_n === 1'b0 && cfg_low_edges >= 3)
        || (cfg_rst_n === 1'b1 && cfg_last_low >= 3 && cfg_high_edges < 3);
  endfunction

  function automatic bit cfg_running();
    return cfg_reset_seen && cfg_rst_n === 1'b1 && cfg_high_edges >= 3;
  endfunction

  // Reporting
  int errors = 0;
  longint watchdog_cycles = 400000;
  string test_name = "workload";

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic void mismatch(string text);
    errors++;
    $display("[%0d] %s: MISMATCH %s", cycle, test_name, text);
    $display("BENCH FAIL");
    $error("%s", text);
    if (errors >= 20) $finish;
  endfunction

  // Random sources: one for the test's choices, one for each stream
  ice_random rng;
  ice_random srs_rng;
  ice_random est_rng;
  ice_random wht_rng;
  ice_random host_rng;

  // Model state
  ice_receiver receiver;
  settings_t shadow;
  ice_factor factor_list[$];
  srs_symbol factor_symbols[$];
  int factor_cursor = 0;
  int lanes = 0;
  int est_drop_model = 0;
  int est_inactive_model = 0;
  bit whitened_saturated = 0;
  longint est_block_from = 0;
  longint est_block_until = NEVER;

  function automatic int min_pass_cycles();
    return 9248 / 4;
  endfunction

  function automatic int expected_pass_cycles();
    return (9248 + lanes - 1) / lanes;
  endfunction

  // SRS source
  srs_symbol srs_queue[$];
  srs_symbol srs_current = null;
  int srs_beat = 0;
  bit srs_holding = 0;
  bit srs_hold = 0;
  bit srs_count_stalls = 0;
  longint srs_stall_cycles = 0;
  longint srs_beats_accepted = 0;
  int srs_idle_left = 0;

  // One-beat symbols, each with srs_tuser[0] and srs_tlast, sent back to back
  // while the queue is empty
  int srs_burst_left = 0;
  bit srs_burst_marker = 0;

  function automatic void symbol_finished(srs_symbol sym);
    string kind;
    if (sym.first_of_occasion && est_block_until != NEVER) begin
      est_block_from = sym.done_cycle + 200;
      est_block_until = NEVER;
    end
    if (sym.made != null) est_block_until = sym.done_cycle + longint'(min_pass_cycles());
    case (sym.outcome)
      SYMBOL_COUNTED: kind = sym.made != null ? "counted, completes the occasion" : "counted";
      SYMBOL_DROPPED: kind = "dropped";
      SYMBOL_IGNORED: kind = "ignored";
      default: kind = "framing error";
    endcase
    note($sformatf("SRS symbol %0d sent (%0d beats, %s)", sym.number, sym.beats, kind));
  endfunction

  initial forever begin
    bit present;
    bit burst_first;
    ice_factor burst_made;
    @(negedge clk);

    // Keep the hold in an if of its own. Verilator 5.046 drops the null test
    // from a three-term condition with it, and then starts a symbol every cycle.
    if (!srs_hold) begin
      if (srs_current == null && srs_queue.size() > 0) begin
        srs_current = srs_queue.pop_front();
        srs_beat = 0;
        srs_idle_left = srs_current.lead_idle;
      end
    end
    present = 0;
    if (srs_current != null) begin
      if (srs_idle_left > 0) srs_idle_left--;
      else present = srs_holding || !srs_rng.chance(srs_current.gap_per_mille);
    end
    if (srs_current == null && srs_burst_left > 0) begin
      srs_tvalid <= 1'b1;
      srs_tdata <= {2{32'(srs_burst_left)}};
      srs_tuser <= {srs_burst_marker, 1'b1};
      srs_tlast <= 1'b1;
      if (srs_tready === 1'b1) begin
        srs_burst_left--;
        srs_beats_accepted++;
        void'(receiver.symbol(srs_burst_marker, 0, 0, shadow, null, burst_first, burst_made));
      end
    end else if (present) begin
      srs_tvalid <= 1'b1;
      srs_tdata <= srs_current.beat_data(srs_beat);
      srs_tuser <= srs_current.beat_user(srs_beat);
      srs_tlast <= srs_current.beat_last(srs_beat);
      if (srs_tready === 1'b1) begin
        srs_holding = 0;
        srs_beats_accepted++;
        if (srs_beat == 0) begin
          srs_current.started = 1;
          srs_current.start_cycle = cycle + 1;
          srs_current.start_ns = $realtime / 1ns + clk_period_ns / 2.0;
        end
        srs_beat++;
        if (srs_beat == srs_current.beats) begin
          srs_current.done = 1;
          srs_current.done_cycle = cycle + 1;
          symbol_finished(srs_current);
          srs_current = null;
        end
      end else begin
        srs_holding = 1;
        if (srs_count_stalls && core_running()) srs_stall_cycles++;
      end
    end else begin
      srs_tvalid <= 1'b0;
      srs_tuser <= 2'b00;
      srs_tlast <= 1'b0;
    end

    // SRS ready follows the reset exactly
    if (core_quiet() && srs_tready !== 1'b0)
      mismatch("srs_tready is not low while the core reset is asserted (specification, Resets)");
    if (core_running() && srs_tready !== 1'b1)
      mismatch("srs_tready is not high outside reset (specification, Occasions and symbols)");
  end

  // Estimate source and the receiver's view of its groups
  est_group est_queue[$];
  est_group est_current = null;
  int est_beat = 0;
  bit est_holding = 0;
  int est_gap_per_mille = 0;
  bit est_auto = 0;
  bit [3:0] est_auto_subbands = 4'hF;
  int est_amplitude = 4000;
  bit est_scramble_user = 0;

  // One-beat groups, sent back to back while the queue is empty
  int est_short_left = 0;
  est_group est_short_group = null;
  bit [63:0] est_rx_beats[$];
  int est_rx_subband = 0;
  est_vector expected_vectors[$];
  int est_vectors_accepted = 0;
  longint est_beats_accepted = 0;

  function automatic int pick_subband(bit [3:0] mask);
    int choice;
    if (mask == 0) mask = 4'hF;
    do choice = est_rng.range(0, 3); while (!mask[choice]);
    return choice;
  endfunction

  function automatic void estimate_beat_accepted(bit [63:0] data, bit [1:0] user, bit last);
    est_beats_accepted++;
    if (cycle + 1 >= est_block_from && cycle + 1 < est_block_until)
      mismatch($sformatf("estimate beat accepted at cycle %0d while no factor can be valid (from %0d) (interface, Estimate stream)",
                         cycle + 1, est_block_from));
    if (est_rx_beats.size() == 0) est_rx_subband = int'(user);
    est_rx_beats.push_back(data);
    if (last) begin
      if (est_rx_beats.size() == 8) begin
        est_vector v = vector_from_beats(est_rx_beats, est_rx_subband);
        v.number = est_vectors_accepted;
        est_vectors_accepted++;
        expected_vectors.push_back(v);
      end else begin
        est_drop_model++;
      end
      est_rx_beats.delete();
    end
  endfunction

  initial forever begin
    bit present;
    @(negedge clk);
    if (est_current == null) begin
      if (est_queue.size() > 0) begin
        est_current = est_queue.pop_front();
        est_beat = 0;
      end else if (est_short_left > 0) begin
        if (est_short_group == null) begin
          est_short_group = new();
          est_short_group.make(est_rng, 1, 0, est_amplitude, 0);
        end
        est_current = est_short_group;
        est_short_left--;
        est_beat = 0;
      end else if (est_auto) begin
        est_current = new();
        est_current.make(est_rng, 8, pick_subband(est_auto_subbands), est_amplitude, est_scramble_user);
        est_beat = 0;
      end
    end
    present = 0;
    if (est_current != null) present = est_holding || !est_rng.chance(est_gap_per_mille);
    if (present) begin
      est_tvalid <= 1'b1;
      est_tdata <= est_current.data[est_beat];
      est_tuser <= est_current.user[est_beat];
      est_tlast <= est_beat == est_current.data.size() - 1;
      if (est_tready === 1'b1) begin
        est_holding = 0;
        estimate_beat_accepted(est_current.data[est_beat], est_current.user[est_beat],
                               est_beat == est_current.data.size() - 1);
        est_beat++;
        if (est_beat == est_current.data.size()) est_current = null;
      end else begin
        est_holding = 1;
      end
    end else begin
      est_tvalid <= 1'b0;
      est_tlast <= 1'b0;
    end

    if (core_quiet() && est_tready !== 1'b0)
      mismatch("est_tready is not low while the core reset is asserted (specification, Resets)");
    if (core_running() && $isunknown(est_tready))
      mismatch("est_tready is unknown after reset (specification, Resets)");
  end

  // Whitened stream sink and scoreboard
  int wht_ready_per_mille = 1000;
  bit wht_hold_low = 0;
  bit wht_last_stalled = 0;
  logic [63:0] wht_last_data;
  logic wht_last_last;
  logic [2:0] wht_last_user;
  est_vector out_estimate = null;
  ice_vector out_expected = null;
  int out_beat = 0;
  bit out_parity = 0;
  ice_factor out_factor = null;
  int vectors_out = 0;
  longint tlast_cycles[$];
  int parity_counts[2];

  function automatic ice_factor factor_for_parity(bit parity);
    for (int k = factor_cursor; k < factor_list.size(); k++) begin
      if (factor_list[k].parity == int'(parity) && factor_symbols[k].done
          && factor_symbols[k].done_cycle < cycle) begin
        factor_cursor = k;
        return factor_list[k];
      end
    end
    return null;
  endfunction

  function automatic void output_beat(bit [63:0] data, bit last, bit [2:0] user);
    bit [63:0] want;
    if (out_estimate == null) begin
      if (expected_vectors.size() == 0) begin
        mismatch($sformatf("whitened beat %h with no estimate waiting (interface, Whitened stream)", data));
        return;
      end
      out_estimate = expected_vectors.pop_front();
      out_beat = 0;
      out_parity = user[2];
      out_factor = factor_for_parity(user[2]);
      if (out_factor != null) factor_symbols[factor_cursor].whitened++;
      out_expected = new();
      if (out_factor == null) begin
        mismatch($sformatf("vector %0d carries parity %0d, which no finished factor has (specification, Factor and whitening)",
                           out_estimate.number, user[2]));
        out_expected.subband = out_estimate.subband;
      end else if (!out_factor.whiten(out_estimate, out_expected, whitened_saturated)) begin
        est_inactive_model++;
      end
      parity_counts[user[2]]++;
    end
    want = beat_of_vector(out_expected, out_beat);
    if (data !== want) begin
      for (int half = 0; half < 2; half++) begin
        int port = 2 * out_beat + half;
        bit [31:0] got_word = data[32 * half +: 32];
        bit [31:0] want_word = want[32 * half +: 32];
        if (got_word !== want_word)
          mismatch($sformatf("vector %0d (subband %0d, factor parity %0d) port %0d: got (%0d, %0d), model (%0d, %0d) (specification, Whitening)",
                             out_estimate.number, out_estimate.subband, out_parity, port,
                             $signed(got_word[15:0]), $signed(got_word[31:16]),
                             $signed(want_word[15:0]), $signed(want_word[31:16])));
      end
    end
    if (user[1:0] !== 2'(out_estimate.subband))
      mismatch($sformatf("vector %0d beat %0d: wht_tuser subband %0d, estimate's subband %0d (interface, Whitened stream)",
                         out_estimate.number, out_beat, user[1:0], out_estimate.subband));
    if (user[2] !== out_parity)
      mismatch($sformatf("vector %0d beat %0d: parity changed within the vector (interface, Whitened stream)",
                         out_estimate.number, out_beat));
    if (last !== (out_beat == 7))
      mismatch($sformatf("vector %0d beat %0d: wht_tlast is %0d (interface, Whitened stream)",
                         out_estimate.number, out_beat, last));
    out_beat++;
    if (out_beat == 8) begin
      vectors_out++;
      tlast_cycles.push_back(cycle + 1);
      out_estimate = null;
      out_expected = null;
    end
  endfunction

  initial forever begin
    bit ready;
    @(negedge clk);
    ready = !wht_hold_low && wht_rng.chance(wht_ready_per_mille);
    wht_tready <= ready;

    if (core_quiet() && wht_tvalid !== 1'b0)
      mismatch("wht_tvalid is not low while the core reset is asserted (specification, Resets)");
    if (core_running() && $isunknown(wht_tvalid))
      mismatch("wht_tvalid is unknown after reset (specification, Resets)");

    // A beat offered and refused must stay as it was
    if (wht_last_stalled && core_running()) begin
      if (wht_tvalid !== 1'b1 || wht_tdata !== wht_last_data || wht_tlast !== wht_last_last
          || wht_tuser !== wht_last_user)
        mismatch("whitened beat changed or withdrawn while wht_tready was low (interface, Streams)");
    end

    wht_last_stalled = core_running() && wht_tvalid === 1'b1 && !ready;
    wht_last_data = wht_tdata;
    wht_last_last = wht_tlast;
    wht_last_user = wht_tuser;
    if (core_running() && wht_tvalid === 1'b1 && ready) output_beat(wht_tdata, wht_tlast, wht_tuser);
  end

  // Register handshake checker, run by the host before it drives
  logic ack_before = 1'b0;

  function automatic void check_handshake();
    if (cfg_quiet() && reg_ack !== 1'b0)
      mismatch("reg_ack is not low while the config reset is asserted (interface, Register port)");
    if (cfg_running()) begin
      if ($isunknown(reg_ack)) mismatch("reg_ack is unknown after reset (specification, Resets)");
      if (reg_ack === 1'b1 && ack_before === 1'b0 && reg_req !== 1'b1)
        mismatch("reg_ack rose with no request (interface, Register port)");
      if (reg_ack === 1'b0 && ack_before === 1'b1 && reg_req !== 1'b0)
        mismatch("reg_ack fell while the request was still high (interface, Register port)");
    end
    ack_before = reg_ack;
  endfunction

  // Register host: a four-phase handshake on cfg_clk, reset with the config domain
  class reg_command;
    bit write;
    bit [7:0] address;
    bit [31:0] data;
    bit [31:0] read_data;
    bit done;
    bit aborted;
    real request_ns;
    real ack_ns;
    real drop_ns;
    real done_ns;
  endclass

  typedef enum int {
    HOST_IDLE,
    HOST_WAIT_ACK,
    HOST_WAIT_RELEASE
  } host_state_t;

  reg_command host_queue[$];
  reg_command host_command = null;
  host_state_t host_state = HOST_IDLE;
  int host_waited = 0;
  localparam int HOST_LIMIT = 4000;

  initial forever begin
    @(negedge cfg_clk or negedge cfg_rst_n);
    check_handshake();
    if (cfg_rst_n !== 1'b1) begin
      reg_req <= 1'b0;
      if (host_command != null) begin
        host_command.aborted = 1;
        host_command.done = 1;
        host_command = null;
      end
      host_state = HOST_IDLE;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (host_queue.size() > 0) begin
            host_command = host_queue.pop_front();
            reg_addr <= host_command.address;
            reg_we <= host_command.write;
            reg_wdata <= host_command.write ? host_command.data : host_rng.next();
            reg_req <= 1'b1;
            host_command.request_ns = $realtime / 1ns;
            host_waited = 0;
            host_state = HOST_WAIT_ACK;
          end
        end
        HOST_WAIT_ACK: begin
          host_waited++;
          if (reg_ack === 1'b1) begin
            host_command.read_data = reg_rdata;
            host_command.ack_ns = $realtime / 1ns;
            if (host_command.write && reg_rdata !== 32'h0)
              mismatch($sformatf("reg_rdata is %h during a write acknowledge (interface, Register port)", reg_rdata));
            reg_req <= 1'b0;
            host_command.drop_ns = $realtime / 1ns;
            host_waited = 0;
            host_state = HOST_WAIT_RELEASE;
          end else if (host_waited > HOST_LIMIT) begin
            mismatch($sformatf("no acknowledge for register %h within %0d cfg_clk cycles (interface, Register port)",
                               host_command.address, HOST_LIMIT));
            reg_req <= 1'b0;
            host_command.aborted = 1;
            host_command.done = 1;
            host_command = null;
            host_state = HOST_IDLE;
          end
        end
        default: begin
          host_waited++;
          if (reg_ack === 1'b0) begin
            host_command.done_ns = $realtime / 1ns;
            host_command.done = 1;
            host_command = null;
            host_state = HOST_IDLE;
          end else if (host_waited > HOST_LIMIT) begin
            mismatch("reg_ack stays high after the request fell (interface, Register port)");
            host_command.aborted = 1;
            host_command.done = 1;
            host_command = null;
            host_state = HOST_IDLE;
          end
        end
      endcase
    end
  end

  task automatic reg_access(reg_command command);
    command.done = 0;
    command.aborted = 0;
    host_queue.push_back(command);
    while (!command.done) @(negedge cfg_clk);
  endtask

  function automatic reg_command make_command(bit write, bit [7:0] address, bit [31:0] data);
    reg_command command = new();
    command.ack_ns = -1.0;
    command.write = write;
    command.address = address;
    command.data = data;
    return command;
  endfunction

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    reg_command command = make_command(1, address, data);
    reg_access(command);
    if (command.aborted) begin
      mismatch($sformatf("write of register %h was abandoned", address));
      return;
    end
    if (is_setting(address)) shadow = with_setting(shadow, address, data);
    if (address == REG_FLAGS) begin
      if (data[0]) receiver.residual_saturated = 0;
      if (data[1]) receiver.covariance_saturated = 0;
      if (data[2]) receiver.factor_saturated = 0;
      if (data[3]) whitened_saturated = 0;
    end
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] data);
    reg_command command = make_command(0, address, 0);
    reg_access(command);
    if (command.aborted) mismatch($sformatf("read of register %h was abandoned", address));
    data = command.read_data;
  endtask

  task automatic reg_expect(bit [7:0] address, bit [31:0] want, string rule);
    bit [31:0] got;
    bit [31:0] mask = field_mask(address);
    reg_read(address, got);
    if ((got & mask) !== (want & mask))
      mismatch($sformatf("register %h reads %h, model %h (%s)", address, got & mask, want & mask, rule));
  endtask

  task automatic load_settings(settings_t s);
    reg_write(REG_COMB, s.comb);
    reg_write(REG_ZC_LEN, s.zc_len);
    reg_write(REG_ZC_SCALE, s.zc_scale);
    reg_write(REG_ZC_ROOT, s.zc_root);
    reg_write(REG_HYP0, s.hyp0);
    reg_write(REG_HYP1, s.hyp1);
    reg_write(REG_HYP_SEL, s.hyp_sel);
    reg_write(REG_OCCASION, s.occasion);
    reg_write(REG_SCALE, s.scale);
    reg_write(REG_CTRL, s.ctrl);
    note($sformatf("settings: K=%0d N=%0d C=%0d q=%0d c=%0d a=%0d active=%b symbols=%0d B=%0d Y=%0d",
                   comb_size(s), zc_length(s), zc_constant(s), zc_root(s), comb_offset(s), cyclic_shift(s),
                   active_subbands(s), symbols_per_occasion(s), residual_shift(s), whitening_shift(s)));
  endtask

  task automatic check_reset_values();
    settings_t initial_settings = reset_settings();
    bit [31:0] got;
    reg_expect(REG_ID, ID_VALUE, "interface, Register map");
    for (int a = int'(REG_CTRL); a <= int'(REG_SCALE); a++)
      reg_expect(8'(a), setting_value(initial_settings, 8'(a)), "interface, Register map reset value");
    reg_read(REG_HWCFG, got);
    lanes = int'(got[2:0]);
    if (lanes < 1 || lanes > 4) begin
      mismatch($sformatf("HWCFG gives %0d lanes, outside 1 to 4 (interface, Register map)", lanes));
      lanes = 2;
    end
    for (int a = int'(REG_STATUS); a <= int'(REG_PASS_CYCLES); a++)
      reg_expect(8'(a), 0, "interface, Register map reset value");
    note($sformatf("reset values read back, %0d covariance lanes", lanes));
  endtask

  task automatic check_register_access();
    bit [31:0] got;
    bit [7:0] unlisted[5] = '{8'h0B, 8'h0E, 8'h1A, 8'h80, 8'hFF};
    settings_t saved = shadow;
    for (int a = int'(REG_CTRL); a <= int'(REG_SCALE); a++) begin
      if (a == int'(REG_CTRL)) continue;
      reg_write(8'(a), 32'hFFFF_FFFF);
      reg_expect(8'(a), 32'hFFFF_FFFF, "interface, Register map fields");
      reg_write(8'(a), 32'h0);
      reg_expect(8'(a), 32'h0, "interface, Register map fields");
    end
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "interface, Register map: read-only");
    reg_write(REG_HWCFG, 32'h0);
    reg_expect(REG_HWCFG, 32'(lanes), "interface, Register map: read-only");
    reg_write(REG_SYM_DROP, 32'hFFFF);
    reg_expect(REG_SYM_DROP, 0, "interface, Register map: read-only");
    reg_write(REG_PASS_CYCLES, 32'hFFFF);
    reg_expect(REG_PASS_CYCLES, 0, "interface, Register map: read-only");
    foreach (unlisted[k]) begin
      reg_write(unlisted[k], 32'hFFFF_FFFF);
      reg_read(unlisted[k], got);
      if (got !== 32'h0)
        mismatch($sformatf("unlisted address %h reads %h (interface, Register map)", unlisted[k], got));
    end
    load_settings(saved);
    note("register fields, read-only registers and unlisted addresses checked");
  endtask

  // Resets
  task automatic core_reset_released();
    receiver.reset();
    factor_list.delete();
    factor_symbols.delete();
    factor_cursor = 0;
    expected_vectors.delete();
    out_estimate = null;
    out_expected = null;
    est_rx_beats.delete();
    est_drop_model = 0;
    est_inactive_model = 0;
    whitened_saturated = 0;
    shadow = reset_settings();

    // The SRS source restarts with the block, so the symbol it was sending is lost
    if (srs_current != null) srs_current.abandoned = 1;
    foreach (srs_queue[i]) srs_queue[i].abandoned = 1;
    srs_queue.delete();
    srs_current = null;
    srs_holding = 0;
    est_block_from = cycle;
    est_block_until = NEVER;
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      repeat (64) @(posedge clk);
      repeat (8) @(posedge cfg_clk);
    join
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    core_reset_released();
    repeat (8) @(posedge clk);
    note("out of reset");
  endtask

  // Assert the core reset for exactly length clk cycles, starting mid-cycle
  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    core_reset_released();
  endtask

  task automatic cfg_reset(int length);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (length) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // Symbols and occasions
  int symbol_count = 0;

  function automatic srs_symbol new_symbol(bit marker);
    srs_symbol sym = new(symbol_count);
    symbol_count++;
    sym.marker = marker;
    return sym;
  endfunction

  // Queue a symbol that the block will see with the given settings at its first beat
  task automatic enqueue_symbol_as(srs_symbol sym, settings_t current);
    bit first;
    ice_factor made;
    if (sym.shape == SHAPE_HEADLESS) begin
      sym.outcome = SYMBOL_IGNORED;
      srs_queue.push_back(sym);
      return;
    end
    sym.outcome = receiver.symbol(sym.marker, sym.well_formed(), sym.shape == SHAPE_STRAY, current, sym, first, made);
    sym.first_of_occasion = first;
    sym.made = made;
    if (made != null) begin
      factor_list.push_back(made);
      factor_symbols.push_back(sym);
    end
    srs_queue.push_back(sym);
    if (sym.outcome == SYMBOL_COUNTED)
      note($sformatf("SRS symbol %0d queued, residual peaks %0d %0d %0d %0d", sym.number,
                     receiver.last_residuals.peak[0], receiver.last_residuals.peak[1],
                     receiver.last_residuals.peak[2], receiver.last_residuals.peak[3]));
  endtask

  task automatic enqueue_symbol(srs_symbol sym);
    enqueue_symbol_as(sym, shadow);
  endtask

  task automatic wait_symbol(srs_symbol sym);
    while (!sym.done && !sym.abandoned) @(posedge clk);
  endtask

  task automatic wait_started(srs_symbol sym);
    while (!sym.started && !sym.abandoned) @(posedge clk);
  endtask

  // Poll STATUS until the factor is valid with the model's parity, then check it
  task automatic wait_factor(ice_factor f, int limit);
    bit [31:0] status;
    longint start = cycle;
    bit [3:0] npp_bits;
    do begin
      repeat (100) @(posedge clk);
      reg_read(REG_STATUS, status);
      if (cycle - start > longint'(limit)) begin
        dump_registers();
        mismatch($sformatf("factor with parity %0d not valid %0d cycles after its occasion: STATUS %h (specification, Factor and whitening)",
                           f.parity, limit, status));
        return;
      end
    end while (!(status[0] === 1'b1 && status[1] === 1'(f.parity)));
    npp_bits = status[7:4];
    if (npp_bits !== f.npp)
      mismatch($sformatf("STATUS non-positive pivot flags %b, model %b (specification, Factorization)", npp_bits, f.npp));
    reg_expect(REG_EXPONENT, f.exponent_word(), "specification, Covariance and exponent");
    note($sformatf("factor with parity %0d valid, exponents %0d %0d %0d %0d, pivot flags %b",
                   f.parity, f.exponent[0], f.exponent[1], f.exponent[2], f.exponent[3], f.npp));
  endtask

  // Print every listed register, to show where a stuck run stands
  task automatic dump_registers();
    bit [31:0] value;
    string line = "registers:";
    for (int a = 0; a <= int'(REG_PASS_CYCLES); a++) begin
      if (field_mask(8'(a)) == 0) continue;
      reg_read(8'(a), value);
      line = {line, $sformatf(" %h=%h", a, value)};
    end
    note(line);
  endtask

  task automatic check_counters();
    reg_expect(REG_SYM_DROP, counter_reading(receiver.sym_drop), "specification, Occasions and symbols");
    reg_expect(REG_FRAME_ERR, counter_reading(receiver.frame_err), "specification, Occasions and symbols");
    reg_expect(REG_OCC_ABORT, counter_reading(receiver.occ_abort), "specification, Occasions and symbols");
    reg_expect(REG_OVERRUN, 0, "specification, Covariance pass");
    reg_expect(REG_EST_DROP, counter_reading(est_drop_model), "specification, Estimate framing");
    reg_expect(REG_EST_INACTIVE, counter_reading(est_inactive_model), "specification, Whitening");
    note($sformatf("counters: dropped %0d, framing %0d, abandoned %0d, estimate groups discarded %0d, inactive %0d",
                   counter_reading(receiver.sym_drop), counter_reading(receiver.frame_err),
                   counter_reading(receiver.occ_abort), counter_reading(est_drop_model),
                   counter_reading(est_inactive_model)));
  endtask

  function automatic bit [31:0] flags_model();
    return {28'b0, whitened_saturated, receiver.factor_saturated, receiver.covariance_saturated,
            receiver.residual_saturated};
  endfunction

  task automatic check_flags();
    reg_expect(REG_FLAGS, flags_model(), "interface, Register map: saturation flags");
    note($sformatf("saturation flags %b", flags_model()));
  endtask

  task automatic check_pass_cycles();
    reg_expect(REG_PASS_CYCLES, expected_pass_cycles(), "specification, Covariance pass");
  endtask

  // Wait until every estimate sent has come out
  task automatic wait_drain(int limit);
    longint start = cycle;
    while (est_queue.size() > 0 || est_current != null || expected_vectors.size() > 0 || out_estimate != null) begin
      @(posedge clk);
      if (cycle - start > longint'(limit)) begin
        mismatch($sformatf("%0d estimate vectors still waiting after %0d cycles (specification, Factor and whitening)",
                           expected_vectors.size() + est_queue.size(), limit));
        return;
      end
    end
  endtask

  task automatic queue_estimates(int count, bit [3:0] subbands, int amplitude);
    for (int i = 0; i < count; i++) begin
      est_group group = new();
      group.make(est_rng, 8, pick_subband(subbands), amplitude, est_scramble_user);
      est_queue.push_back(group);
    end
  endtask

  task automatic queue_odd_group(int beats, int subband);
    est_group group = new();
    group.make(est_rng, beats, subband, 3000, 0);
    est_queue.push_back(group);
  endtask

  function automatic settings_t random_settings(bit comb4, int symbols, bit [3:0] active);
    settings_t s = reset_settings();
    int n;
    int comb = comb4 ? 4 : 2;
    int shifts = comb4 ? 12 : 8;
    s.ctrl = 1;
    s.comb = 32'(comb4);
    case (rng.range(0, 3))
      0: n = comb4 ? 811 : 1627;
      1: n = 401;
      default: n = 2 * rng.range(129, 1023) + 1;
    endcase
    s.zc_len = n;
    s.zc_scale = rng.chance(850) ? 32'((64'd4294967296 + 64'(n / 2)) / 64'(n)) : (rng.next() & 32'h00FF_FFFF);
    s.zc_root = rng.range(0, n - 1);
    s.hyp0 = (rng.range(0, shifts - 1) << 4) | rng.range(0, comb - 1);
    s.hyp1 = (rng.range(0, shifts - 1) << 4) | rng.range(0, comb - 1);
    s.hyp_sel = rng.range(0, 1);
    s.occasion = ((symbols - 1) << 8) | 32'(active);
    s.scale = (rng.range(0, 7) << 8) | rng.range(12, 20);
    return s;
  endfunction

  // Tests
  function automatic srs_symbol make_symbol(bit marker, srs_scene scene, settings_t s, real scale, int gap);
    srs_symbol sym = new_symbol(marker);
    scene.fill(sym, rng, s, scale);
    sym.gap_per_mille = gap;
    return sym;
  endfunction

  function automatic srs_symbol malformed_symbol(bit marker, shape_t shape, int beats);
    srs_symbol sym = new_symbol(marker);
    sym.set_shape(shape, beats);
    for (int i = 0; i < SUBCARRIERS * PORTS; i++) begin
      sym.re[i] = rng.range(-200, 200);
      sym.im[i] = rng.range(-200, 200);
    end
    return sym;
  endfunction

  task automatic check_occasion_bit(bit want, string when);
    bit [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[2] !== want)
      mismatch($sformatf("STATUS occasion in progress is %0d %s (interface, Register map)", status[2], when));
  endtask

  task automatic finish_checks();
    check_counters();
    check_flags();
    check_pass_cycles();
  endtask

  // Sustained workload: two two-symbol occasions back to back, whitening at
  // full rate from the end of the first
  task automatic test_workload();
    settings_t s;
    srs_scene scene;
    srs_symbol first[2];
    srs_symbol second[2];
    longint window_start;
    longint window_first = -1;
    longint window_last = -1;
    int window_vectors = 0;
    bit [31:0] pass_cycles;
    int whiten_cycles = 0;
    watchdog_cycles = 180000;
    power_on_reset();
    check_reset_values();
    s = reset_settings();
    s.ctrl = 1;
    s.occasion = 'h10F;
    s.scale = (2 << 8) | 16;
    load_settings(s);
    scene = new(rng);
    for (int b = 0; b < SUBBANDS; b++) scene.set_peak(b, 1400.0, s);
    est_auto_subbands = 4'hF;
    est_amplitude = 3000;
    est_gap_per_mille = 0;
    wht_ready_per_mille = 1000;
    srs_count_stalls = 1;
    for (int n = 0; n < 2; n++) begin
      first[n] = make_symbol(n == 0, scene, s, 1.0, 0);
      enqueue_symbol(first[n]);
    end
    for (int n = 0; n < 2; n++) begin
      second[n] = make_symbol(n == 0, scene, s, 1.0, 0);
      enqueue_symbol(second[n]);
    end
    wait_symbol(first[1]);
    est_auto = 1;
    wait_factor(first[1].made, 40000);
    reg_read(REG_PASS_CYCLES, pass_cycles);
    window_start = cycle + 1000;
    wait_symbol(second[0]);

    // Measure the steady state while the first factor is valid
    foreach (tlast_cycles[i]) begin
      if (tlast_cycles[i] >= window_start && tlast_cycles[i] <= second[0].done_cycle) begin
        if (window_first < 0) window_first = tlast_cycles[i];
        window_last = tlast_cycles[i];
        window_vectors++;
      end
    end
    if (window_vectors < 16) begin
      mismatch($sformatf("only %0d whitened vectors in the measurement window (specification, Factor and whitening)",
                         window_vectors));
    end else begin
      whiten_cycles = int'((window_last - window_first + longint'(window_vectors) - 2) / longint'(window_vectors - 1));
      note($sformatf("%0d vectors from cycle %0d to %0d", window_vectors, window_first, window_last));
    end

    wait_symbol(second[1]);
    srs_count_stalls = 0;
    wait_factor(second[1].made, 40000);
    repeat (2000) @(posedge clk);
    est_auto = 0;
    wait_drain(20000);
    finish_checks();
    check_occasion_bit(0, "after the last occasion");

    $display("FIGURE whiten_cycles_per_vector %0d", whiten_cycles);
    $display("FIGURE srs_stall_cycles %0d", srs_stall_cycles);
    $display("FIGURE cov_cycles_per_symbol %0d", pass_cycles[15:0]);
    $display("FIGURE cov_lanes %0d", lanes);
    if (whiten_cycles > 68)
      mismatch($sformatf("whitening takes %0d cycles per vector, more than 68 (specification, Factor and whitening)",
                         whiten_cycles));
    if (srs_stall_cycles > 0)
      mismatch($sformatf("the SRS stream stalled for %0d cycles (specification, Occasions and symbols)", srs_stall_cycles));
    if (int'(pass_cycles[15:0]) * lanes > 9248)
      mismatch($sformatf("a pass takes %0d cycles at %0d lanes, more than 9248 lane-cycles (specification, Covariance pass)",
                         pass_cycles[15:0], lanes));
  endtask

  // Random settings; seed 1 gives a four-symbol occasion at comb 2, seed 2 two
  // one-symbol occasions at comb 4, and every seed writes settings during its
  // first occasion
  task automatic test_random(int seed);
    settings_t s;
    settings_t next;
    bit comb4;
    int symbols;
    int occasions;
    srs_symbol last;
    srs_symbol sym;
    srs_scene scene;
    ice_factor made[$];
    watchdog_cycles = 160000;
    case (seed)
      1: begin
        comb4 = 0;
        symbols = 4;
        occasions = 1;
      end
      2: begin
        comb4 = 1;
        symbols = 1;
        occasions = 2;
      end
      default: begin
        comb4 = 1'(rng.range(0, 1));
        symbols = rng.range(1, 4);
        occasions = 1;
      end
    endcase
    s = random_settings(comb4, symbols, 4'(rng.range(1, 15)));
    power_on_reset();
    check_reset_values();
    if (seed == 1) check_register_access();
    load_settings(s);
    est_scramble_user = 1;
    est_gap_per_mille = 100;
    est_amplitude = rng.range(500, 20000);
    wht_ready_per_mille = 700;

    // Estimates sent before any factor wait for it
    queue_estimates(6, 4'hF, est_amplitude);
    for (int o = 0; o < occasions; o++) begin
      scene = new(rng);
      for (int b = 0; b < SUBBANDS; b++) scene.set_peak(b, real'(rng.range(100, 2300)), s);
      for (int n = 0; n < symbols; n++) begin
        real scale = (n == 0 && seed == 1) ? 0.05 : 0.3 + 0.7 * real'(rng.range(0, 1000)) / 1000.0;
        int gap = (n >= 2) ? 20 : 0;
        sym = make_symbol(n == 0, scene, s, scale, gap);
        enqueue_symbol(sym);
        if (sym.made != null) made.push_back(sym.made);
        last = sym;

        // Write settings during the occasion: the running occasion and its
        // whitening keep their copy
        if (o == 0 && n == 0) begin
          wait_started(sym);
          next = s;
          next.scale = (rng.range(0, 7) << 8) | rng.range(12, 20);
          next.hyp_sel = s.hyp_sel ^ 1;
          reg_write(REG_SCALE, next.scale);
          reg_write(REG_HYP_SEL, next.hyp_sel);
          note($sformatf("settings written during the occasion: B=%0d Y=%0d hypothesis %0d",
                         residual_shift(next), whitening_shift(next), next.hyp_sel));
          s = next;
          est_auto = 1;
        end
      end
    end
    wait_symbol(last);
    if (made.size() > 0) wait_factor(made[made.size() - 1], 40000);
    repeat (6000) @(posedge clk);
    est_auto = 0;
    wait_drain(30000);
    finish_checks();
    check_occasion_bit(0, "after the last occasion");
  endtask

  // Back-to-back symbols, so residual writes meet vector reads (R1), with a
  // weak first symbol and stronger later ones (R3)
  task automatic test_exponent();
    settings_t s;
    srs_scene scene;
    srs_symbol sym;
    real targets[4][4] = '{'{64.0, 1900.0, 1900.0, 1900.0},
                           '{40.0, 300.0, 1000.0, 1900.0},
                           '{1900.0, 64.0, 64.0, 64.0},
                           '{800.0, 800.0, 800.0, 800.0}};
    watchdog_cycles = 150000;
    s = random_settings(1, 4, 4'hF);
    s.scale = (3 << 8) | 16;
    power_on_reset();
    check_reset_values();
    load_settings(s);
    scene = new(rng);
    est_gap_per_mille = 50;
    est_amplitude = 4000;
    wht_ready_per_mille = 800;
    queue_estimates(4, 4'hF, est_amplitude);
    for (int n = 0; n < 4; n++) begin
      for (int b = 0; b < SUBBANDS; b++) scene.set_peak(b, targets[b][n], s);
      sym = make_symbol(n == 0, scene, s, 1.0, 0);
      enqueue_symbol(sym);
      note($sformatf("symbol %0d queued: bit lengths %0d %0d %0d %0d", n,
                     receiver.last_residuals.bits[0], receiver.last_residuals.bits[1],
                     receiver.last_residuals.bits[2], receiver.last_residuals.bits[3]));
    end
    est_auto = 1;
    wait_symbol(sym);
    wait_factor(sym.made, 40000);
    repeat (6000) @(posedge clk);
    est_auto = 0;
    wait_drain(30000);
    finish_checks();
    if (receiver.covariance_saturated)
      mismatch("the model saturated the covariance although the exponent rises (specification, Covariance and exponent)");
  endtask

  // Every kind of malformed symbol, abandoned occasions and a core reset
  // mid-occasion, then a clean two-symbol occasion (R2)
  task automatic test_framing();
    settings_t s;
    srs_scene scene;
    srs_symbol outside;
    srs_symbol a1;
    srs_symbol a2;
    srs_symbol b1;
    srs_symbol b2;
    srs_symbol headless;
    srs_symbol h1;
    srs_symbol disabled;
    srs_symbol no_last;
    srs_symbol f1;
    srs_symbol f2;
    watchdog_cycles = 240000;
    s = random_settings(1'(rng.range(0, 1)), 2, 4'hF);
    power_on_reset();
    check_reset_values();
    load_settings(s);
    scene = new(rng);
    for (int b = 0; b < SUBBANDS; b++) scene.set_peak(b, 1200.0, s);

    // A symbol outside any occasion, cut short by the next occasion's marker;
    // the occasion's second symbol then ends on a beat with srs_tuser[1] alone
    outside = malformed_symbol(0, SHAPE_CUT, 500);
    enqueue_symbol(outside);
    a1 = make_symbol(1, scene, s, 1.0, 0);
    enqueue_symbol(a1);
    a2 = malformed_symbol(0, SHAPE_LONE_MARKER, 700);
    enqueue_symbol(a2);
    b1 = make_symbol(1, scene, s, 1.0, 10);
    enqueue_symbol(b1);
    wait_started(b1);
    repeat (2000) @(posedge clk);
    check_occasion_bit(1, "during an occasion");
    check_counters();
    b2 = make_symbol(0, scene, s, 1.0, 0);
    enqueue_symbol(b2);
    wait_started(b2);
    repeat (8000) @(posedge clk);

    // Core reset in the middle of the occasion's last symbol
    note("core reset during the second symbol of an occasion");
    core_reset(64);
    reg_expect(REG_CTRL, 0, "specification, Resets");
    reg_expect(REG_OCCASION, 'h00F, "specification, Resets");
    reg_expect(REG_STATUS, 0, "specification, Resets");
    check_counters();
    load_settings(s);

    // Beats with no symbol start after the reset are ignored
    headless = malformed_symbol(0, SHAPE_HEADLESS, 300);
    enqueue_symbol(headless);

    // A marker while disabled abandons the occasion in progress, and ends early
    h1 = make_symbol(1, scene, s, 1.0, 0);
    enqueue_symbol(h1);
    wait_started(h1);
    reg_write(REG_CTRL, 0);
    disabled = malformed_symbol(1, SHAPE_SHORT, 600);
    enqueue_symbol(disabled);
    wait_started(disabled);
    reg_write(REG_CTRL, 1);

    // A symbol without srs_tlast, then a clean occasion whose last symbol is
    // followed by a stray beat
    no_last = malformed_symbol(0, SHAPE_NO_LAST, 0);
    enqueue_symbol(no_last);
    f1 = make_symbol(1, scene, s, 1.0, 0);
    enqueue_symbol(f1);
    f2 = make_symbol(0, scene, s, 0.7, 0);
    f2.set_shape(SHAPE_STRAY, 0);
    enqueue_symbol(f2);
    est_gap_per_mille = 30;
    est_amplitude = 5000;
    wht_ready_per_mille = 900;
    est_auto = 1;
    wait_symbol(f2);
    wait_factor(f2.made, 40000);
    repeat (6000) @(posedge clk);
    est_auto = 0;
    wait_drain(30000);
    finish_checks();
  endtask

  // Long backpressure on the whitened stream across an occasion boundary (R5),
  // with estimates waiting for the first factor and for each new one
  task automatic test_backpressure();
    settings_t s;
    srs_scene scene;
    srs_symbol a;
    srs_symbol b;
    srs_symbol c;
    longint hold_start;
    watchdog_cycles = 160000;
    s = random_settings(0, 1, 4'hF);
    power_on_reset();
    check_reset_values();
    load_settings(s);
    scene = new(rng);
    for (int k = 0; k < SUBBANDS; k++) scene.set_peak(k, 1000.0, s);
    est_gap_per_mille = 30;
    est_amplitude = 3000;
    wht_ready_per_mille = 800;

    // Estimates sent before any factor wait for it
    queue_estimates(5, 4'hF, est_amplitude);
    a = make_symbol(1, scene, s, 1.0, 0);
    enqueue_symbol(a);
    b = make_symbol(1, scene, s, 0.8, 0);
    enqueue_symbol(b);
    c = make_symbol(1, scene, s, 1.2, 0);
    enqueue_symbol(c);
    wait_symbol(a);
    if (est_beats_accepted != 0)
      mismatch("estimates were accepted before any factor existed (interface, Estimate stream)");
    est_auto = 1;
    wait_factor(a.made, 40000);

    // Hold wht_tready low from the middle of the next occasion's symbol until
    // well after its factor is valid
    while (cycle < b.start_cycle + 18000) @(posedge clk);
    wht_hold_low = 1;
    hold_start = cycle;
    note("wht_tready held low");
    wait_symbol(b);
    wait_factor(b.made, 40000);
    repeat (3000) @(posedge clk);
    wht_hold_low = 0;
    note($sformatf("wht_tready released after %0d cycles, %0d estimate beats accepted so far",
                   cycle - hold_start, est_beats_accepted));
    wait_symbol(c);
    wait_factor(c.made, 40000);
    repeat (2000) @(posedge clk);
    est_auto = 0;
    wait_drain(30000);
    finish_checks();
    if (parity_counts[0] == 0)
      mismatch("no vector used the factor of the occasion during the backpressure");
  endtask

  // Saturation at every stage, non-positive pivots and estimate framing
  task automatic test_saturation();
    settings_t s;
    srs_scene scene;
    srs_symbol short_symbol;
    srs_symbol first;
    srs_symbol second;
    int comb_count;
    bit [31:0] want;
    watchdog_cycles = 120000;
    s = random_settings(0, 2, 4'h7);
    s.scale = (3 << 8) | 14;
    s.hyp_sel = 0;
    s.hyp0 = (rng.range(0, 7) << 4) | rng.range(0, 1);
    power_on_reset();
    check_reset_values();
    load_settings(s);

    // An occasion whose first symbol ends early
    short_symbol = malformed_symbol(1, SHAPE_SHORT, 600);
    enqueue_symbol(short_symbol);

    // Subband 0 saturates its residuals, subband 1 has silent ports, subband 2
    // leaks the sequence into ports 0 and 1, subband 3 is inactive
    scene = new(rng);
    scene.set_peak(0, 6000.0, s);
    scene.set_peak(1, 1200.0, s);
    scene.silent[1] = 16'h1088;
    scene.set_peak(2, 900.0, s);
    scene.leak[2] = 1;
    comb_count = GROUP_SIZE / comb_size(s);
    scene.leak_level[2] = 1850.0 * real'(64'd1 << residual_shift(s)) / (0.7071 * real'(comb_count) * 2047.0);
    scene.set_peak(3, 1500.0, s);
    first = make_symbol(1, scene, s, 1.0, 0);
    enqueue_symbol(first);
    second = make_symbol(0, scene, s, 1.0, 0);
    enqueue_symbol(second);
    wait_symbol(second);
    wait_factor(second.made, 40000);
    note($sformatf("model: residual %0d, covariance %0d, factor %0d saturation", receiver.residual_saturated,
                   receiver.covariance_saturated, receiver.factor_saturated));

    // Vectors, odd groups and inactive subbands
    est_scramble_user = 1;
    wht_ready_per_mille = 600;
    queue_estimates(8, 4'hF, 30000);
    queue_odd_group(7, 1);
    queue_estimates(3, 4'h7, 2000);
    queue_odd_group(9, 2);
    queue_estimates(3, 4'hF, 30000);
    queue_odd_group(1, 0);
    queue_estimates(4, 4'h8, 3000);
    wait_drain(30000);
    finish_checks();
    if (!(receiver.residual_saturated && receiver.factor_saturated && whitened_saturated))
      mismatch($sformatf("the stimulus did not saturate every stage it aims at (flags %b)", flags_model()));
    if (second.made.npp == 0)
      mismatch("the stimulus gave no non-positive pivot");

    // Sticky flags clear by writing 1
    want = flags_model();
    reg_write(REG_FLAGS, 32'h1);
    reg_expect(REG_FLAGS, want & ~32'h1, "interface, Register map: flags clear by writing 1");
    reg_write(REG_FLAGS, 32'hE);
    reg_expect(REG_FLAGS, 0, "interface, Register map: flags clear by writing 1");
  endtask

  // Each reset alone and both together: in mid-traffic, and at every cycle
  // of a register transfer (R4, R12)
  localparam bit [7:0] WITNESS = REG_ZC_ROOT;

  // A core reset at least one cfg_clk cycle before reg_req falls must let a
  // write take effect; one after the second bound acts as a reset after the
  // access. Between them either stands.
  function automatic real performed_until_ns(real drop_ns);
    return drop_ns - cfg_period_ns;
  endfunction

  function automatic real lost_after_ns(real drop_ns);
    return drop_ns + 4.0 * cfg_period_ns;
  endfunction

  // A reset this early takes hold before the request can reach the core
  function automatic bit before_request(real reset_ns, real request_ns);
    return reset_ns < request_ns + cfg_period_ns / 2.0 - clk_period_ns;
  endfunction
  localparam bit [31:0] WITNESS_RESET = 1;

  // Queue an access so that the host raises reg_req at the next cfg_clk
  // falling edge, and return that edge's time
  task automatic start_access(reg_command command, output real request_ns);
    @(posedge cfg_clk);
    command.done = 0;
    command.aborted = 0;
    host_queue.push_back(command);
    request_ns = $realtime / 1ns + cfg_period_ns / 2.0;
  endtask

  task automatic finish_access(reg_command command);
    while (!command.done) @(negedge cfg_clk);
  endtask

  task automatic delay_until(real time_ns);
    real now_ns = $realtime / 1ns;
    if (time_ns > now_ns) #((time_ns - now_ns) * 1ns);
  endtask

  // Core reset input low for exactly 64 clk periods, from time at_ns
  real core_release_ns = 0.0;

  task automatic core_reset_at(real at_ns, reg_command after);
    delay_until(at_ns);
    rst_n = 1'b0;
    #(64.0 * clk_period_ns * 1ns);
    rst_n = 1'b1;
    core_release_ns = $realtime / 1ns;
    core_reset_released();
    if (after != null) host_queue.push_back(after);
  endtask

  task automatic cfg_reset_at(real at_ns, reg_command after);
    delay_until(at_ns);
    cfg_rst_n = 1'b0;
    #(8.0 * cfg_period_ns * 1ns);
    if (after != null) host_queue.push_back(after);
    cfg_rst_n = 1'b1;
  endtask

  task automatic sweep_core_reset(real transfer_ns);
    int steps = int'(transfer_ns / clk_period_ns) + 4;
    int write_either = 0;
    int read_either = 0;
    real offsets[$];

    // Every clk cycle of the transfer, then a few points after it has ended
    for (int k = -4; k <= steps; k++) offsets.push_back((real'(k) + 0.3) * clk_period_ns);
    offsets.push_back(transfer_ns + 20.0);
    offsets.push_back(transfer_ns + 35.0);
    offsets.push_back(transfer_ns + 50.0);
    foreach (offsets[k]) begin
      reg_command write = make_command(1, WITNESS, 32'h100 + k);
      reg_command read = make_command(0, WITNESS, 0);
      reg_command after = make_command(0, REG_CTRL, 0);
      reg_command setup = make_command(1, WITNESS, 32'h7AB);
      real request_ns;
      real reset_ns;
      bit [31:0] got;
      bit early;

      // Write with the reset swept over the transfer
      start_access(write, request_ns);
      reset_ns = request_ns + offsets[k];
      fork
        finish_access(write);
        core_reset_at(reset_ns, after);
      join
      finish_access(after);
      if (after.read_data !== 32'h0)
        mismatch($sformatf("CTRL reads %h after a core reset (specification, Resets)", after.read_data));
      reg_read(WITNESS, got);
      // A reset that starts before the request can have crossed holds the
      // access until the reset ends
      early = before_request(reset_ns, request_ns);
      if (early && write.ack_ns < core_release_ns)
        mismatch($sformatf("write acknowledged at %0.1f ns, before the core reset that held it ended at %0.1f ns (interface, Resets and the register handshake)",
                           write.ack_ns, core_release_ns));
      if (reset_ns < performed_until_ns(write.drop_ns)) begin
        if (got !== write.data)
          mismatch($sformatf("write with core reset %0.1f ns into the transfer, reg_req fell at %0.1f ns: witness %h, want %h (interface, Resets and the register handshake)",
                             reset_ns - request_ns, write.drop_ns - request_ns, got, write.data));
      end else if (reset_ns > lost_after_ns(write.drop_ns)) begin
        if (got !== WITNESS_RESET)
          mismatch($sformatf("write with core reset %0.1f ns into the transfer, reg_req fell at %0.1f ns: witness %h, want the reset value (interface, Resets and the register handshake)",
                             reset_ns - request_ns, write.drop_ns - request_ns, got));
      end else begin
        write_either++;
        if (got !== write.data && got !== WITNESS_RESET)
          mismatch($sformatf("witness %h is neither the write nor the reset value (interface, Resets and the register handshake)", got));
      end

      // Read with the reset swept over the transfer
      reg_access(setup);
      after = make_command(0, REG_CTRL, 0);
      start_access(read, request_ns);
      reset_ns = request_ns + offsets[k];
      fork
        finish_access(read);
        core_reset_at(reset_ns, after);
      join
      finish_access(after);
      early = before_request(reset_ns, request_ns);
      if (early && read.ack_ns < core_release_ns)
        mismatch($sformatf("read acknowledged at %0.1f ns, before the core reset that held it ended at %0.1f ns (interface, Resets and the register handshake)",
                           read.ack_ns, core_release_ns));
      if (early) begin
        if (read.read_data !== WITNESS_RESET)
          mismatch($sformatf("read held by a core reset returned %h, want the value after the reset (interface, Resets and the register handshake)",
                             read.read_data));
      end else if (reset_ns > read.ack_ns) begin
        if (read.read_data !== 32'h7AB)
          mismatch($sformatf("read acknowledged before a core reset returned %h, want the value before it (interface, Resets and the register handshake)",
                             read.read_data));
      end else begin
        read_either++;
        if (read.read_data !== 32'h7AB && read.read_data !== WITNESS_RESET)
          mismatch($sformatf("read returned %h, neither value (interface, Resets and the register handshake)", read.read_data));
      end
    end
    note($sformatf("core reset swept over %0d points of a transfer; %0d writes and %0d reads in the window where either outcome stands",
                   offsets.size(), write_either, read_either));
  endtask

  task automatic sweep_cfg_reset(real transfer_ns, bit with_core);
    int steps = int'(transfer_ns / cfg_period_ns) + 2;
    int performed = 0;
    for (int k = 0; k <= steps; k++) begin
      reg_command write = make_command(1, WITNESS, 32'h200 + k);
      reg_command after = make_command(0, WITNESS, 0);
      reg_command setup = make_command(1, WITNESS, 32'h5CD);
      real request_ns;
      real reset_ns;
      bit [31:0] length_before;
      bit [31:0] got;
      if (!with_core) reg_access(setup);
      reg_read(REG_ZC_LEN, length_before);
      start_access(write, request_ns);
      reset_ns = request_ns + (real'(k) + 0.25) * cfg_period_ns;
      if (with_core) begin
        fork
          finish_access(write);
          cfg_reset_at(reset_ns, after);
          core_reset_at(reset_ns, null);
        join
      end else begin
        fork
          finish_access(write);
          cfg_reset_at(reset_ns, after);
        join
      end
      finish_access(after);
      got = after.read_data;
      if (with_core) begin
        if (got !== WITNESS_RESET)
          mismatch($sformatf("witness %h after both resets at %0.1f ns into a write, want the reset value (interface, Resets and the register handshake)",
                             got, reset_ns - request_ns));
      end else begin
        if (got == write.data) performed++;
        if (write.ack_ns >= 0.0 && reset_ns > write.ack_ns && got !== write.data)
          mismatch($sformatf("acknowledged write not in effect after a config reset: witness %h (interface, Resets and the register handshake)", got));
        if (got !== write.data && got !== 32'h5CD)
          mismatch($sformatf("witness %h after a config reset, neither value (interface, Resets and the register handshake)", got));
        reg_expect(REG_ZC_LEN, length_before, "interface, Resets and the register handshake: no other register changes");
      end
    end
    note($sformatf("%s swept over %0d cfg_clk cycles of a write; %0d writes took effect",
                   with_core ? "both resets" : "config reset", steps + 1, performed));
  endtask

  task automatic test_resets();
    settings_t s;
    srs_scene scene;
    srs_symbol a;
    srs_symbol b;
    srs_symbol c;
    srs_symbol d;
    srs_symbol e;
    reg_command probe;
    reg_command timing;
    real request_ns;
    real transfer_ns;
    watchdog_cycles = 260000;
    s = random_settings(0, 1, 4'hF);
    power_on_reset();
    check_reset_values();
    check_register_access();
    load_settings(s);
    scene = new(rng);
    for (int k = 0; k < SUBBANDS; k++) scene.set_peak(k, 1000.0, s);
    est_gap_per_mille = 100;
    est_amplitude = 3000;
    wht_ready_per_mille = 400;
    a = make_symbol(1, scene, s, 1.0, 0);
    enqueue_symbol(a);
    est_auto = 1;
    wait_symbol(a);
    wait_factor(a.made, 40000);
    b = make_symbol(0, scene, s, 1.0, 5);
    enqueue_symbol(b);
    wait_started(b);
    repeat (3000) @(posedge clk);

    // Config reset alone in mid-traffic, with an access in its first cycle after
    note("config reset alone in mid-traffic");
    probe = make_command(0, REG_ZC_LEN, 0);
    cfg_reset_at($realtime / 1ns + 1.3, probe);
    finish_access(probe);
    if (probe.read_data !== shadow.zc_len)
      mismatch($sformatf("ZC_LEN reads %h after a config reset, want %h (specification, Resets)", probe.read_data, shadow.zc_len));
    for (int k = int'(REG_CTRL); k <= int'(REG_SCALE); k++)
      reg_expect(8'(k), setting_value(shadow, 8'(k)), "specification, Resets: a config reset leaves the core running");
    repeat (2000) @(posedge clk);

    // Core reset alone in mid-traffic
    note("core reset alone in mid-traffic");
    probe = make_command(0, REG_CTRL, 0);
    core_reset_at($realtime / 1ns + 0.4, probe);
    finish_access(probe);
    if (probe.read_data !== 32'h0)
      mismatch($sformatf("CTRL reads %h after a core reset (specification, Resets)", probe.read_data));
    check_counters();
    reg_expect(REG_STATUS, 0, "specification, Resets");
    load_settings(s);
    c = make_symbol(1, scene, s, 1.0, 0);
    enqueue_symbol(c);
    wait_symbol(c);
    wait_factor(c.made, 40000);
    d = make_symbol(0, scene, s, 1.0, 5);
    enqueue_symbol(d);
    wait_started(d);
    repeat (2000) @(posedge clk);

    // Both resets together in mid-traffic
    note("both resets together in mid-traffic");
    probe = make_command(0, REG_CTRL, 0);
    fork
      core_reset_at($realtime / 1ns + 0.7, null);
      cfg_reset_at($realtime / 1ns + 0.7, probe);
    join
    finish_access(probe);
    if (probe.read_data !== 32'h0)
      mismatch($sformatf("CTRL reads %h after both resets (specification, Resets)", probe.read_data));
    est_auto = 0;
    est_queue.delete();
    est_current = null;
    est_holding = 0;

    // Time one quiet transfer, then sweep each reset over it
    timing = make_command(1, WITNESS, 32'h33);
    start_access(timing, request_ns);
    finish_access(timing);
    transfer_ns = $realtime / 1ns - request_ns;
    note($sformatf("a register write takes %0.1f ns from request to the end of the acknowledge", transfer_ns));
    sweep_core_reset(transfer_ns);
    sweep_cfg_reset(transfer_ns, 0);
    sweep_cfg_reset(transfer_ns, 1);

    // A clean occasion after all of it
    load_settings(s);
    e = make_symbol(1, scene, s, 1.0, 0);
    enqueue_symbol(e);
    queue_estimates(20, 4'hF, 3000);
    wait_symbol(e);
    wait_factor(e.made, 40000);
    wait_drain(30000);
    finish_checks();
  endtask

  // Settings written near the first beats of one-symbol occasions. The ports
  // show only that a write lands after reg_req rises and before reg_ack rises,
  // so no first beat is placed between the two, which also keeps the write in
  // the first beat's own cycle out of the sweep.
  localparam int SETTINGS_OCCASIONS = 11;

  // Release the held SRS source so that the first beat transfers at first_ns
  task automatic release_first_beat(srs_symbol sym, real first_ns);
    @(posedge clk);
    while ($realtime / 1ns + 1.5 * clk_period_ns < first_ns) @(posedge clk);
    srs_hold = 0;
    wait_started(sym);
  endtask

  // Write a setting offset cycles after the first beat of sym
  task automatic write_after_first_beat(srs_symbol sym, srs_symbol previous, int offset, bit [7:0] address,
                                        bit [31:0] value);
    reg_command command = make_command(1, address, value);
    real earliest_ns;
    real request_ns;
    real first_ns;
    real measured;

    // Wait for the last beats of the previous symbol
    if (previous != null) begin
      wait_started(previous);
      while (cycle < previous.start_cycle + longint'(BEATS_PER_SYMBOL) - 200) @(posedge clk);
    end
    @(posedge cfg_clk);
    earliest_ns = $realtime / 1ns + 3.0 * clk_period_ns;
    if (previous != null && previous.start_ns + real'(BEATS_PER_SYMBOL) * clk_period_ns > earliest_ns)
      earliest_ns = previous.start_ns + real'(BEATS_PER_SYMBOL) * clk_period_ns;

    // Plan the request on a cfg_clk edge and the first beat offset cycles ahead of it
    request_ns = $realtime / 1ns + cfg_period_ns / 2.0;
    while (request_ns - real'(offset) * clk_period_ns < earliest_ns) request_ns += cfg_period_ns;
    first_ns = request_ns - real'(offset) * clk_period_ns;
    fork
      release_first_beat(sym, first_ns);
      begin
        while ($realtime / 1ns + cfg_period_ns < request_ns) @(posedge cfg_clk);
        reg_access(command);
      end
    join
    if (command.aborted) mismatch($sformatf("write of register %h was abandoned", address));
    shadow = with_setting(shadow, address, value);

    // Check the bench's own timing, which the expectation rests on
    measured = (command.request_ns - sym.start_ns) / clk_period_ns;
    if (measured < 0.5)
      mismatch($sformatf("reg_req rose %0.2f cycles after the first beat, planned %0d", measured, offset));
    note($sformatf("register %h written with %h, requested %0.2f cycles after the first beat of symbol %0d, %0d cycles after the previous symbol",
                   address, value, measured, sym.number,
                   previous == null ? -1 : int'(sym.start_cycle - previous.done_cycle)));
  endtask

  // Write a setting and send the first beat of sym once reg_ack is high
  task automatic write_before_first_beat(srs_symbol sym, srs_symbol previous, bit [7:0] address, bit [31:0] value);
    reg_command command = make_command(1, address, value);
    real ack_seen_ns = 0.0;
    if (previous != null) wait_symbol(previous);
    fork
      reg_access(command);
      begin
        do @(posedge clk); while (reg_ack !== 1'b1);
        ack_seen_ns = $realtime / 1ns;
        srs_hold = 0;
        wait_started(sym);
      end
    join
    if (command.aborted) mismatch($sformatf("write of register %h was abandoned", address));
    shadow = with_setting(shadow, address, value);
    note($sformatf("register %h written with %h, first beat of symbol %0d %0.2f cycles after reg_ack was seen high",
                   address, value, sym.number, (sym.start_ns - ack_seen_ns) / clk_period_ns));
  endtask

  // One write in each occasion, alternately of the active subbands and the
  // whitening shift, with the previous factor checked while the next occasion streams
  task automatic test_settings();
    int request_offsets[SETTINGS_OCCASIONS] = '{0, 1, 2, 3, 5, 7, 10, 14, 20, 30, 0};
    bit [3:0] masks[6] = '{4'h5, 4'h3, 4'h6, 4'hE, 4'hB, 4'h1};
    settings_t s;
    settings_t copy;
    srs_scene scene;
    srs_symbol sym;
    srs_symbol previous = null;
    bit [7:0] address;
    bit [31:0] value;
    int shift;
    watchdog_cycles = 340000;
    s = random_settings(1'(rng.range(0, 1)), 1, 4'hF);
    s.scale = (2 << 8) | residual_shift(s);
    power_on_reset();
    check_reset_values();
    load_settings(s);
    scene = new(rng);
    for (int b = 0; b < SUBBANDS; b++) scene.set_peak(b, real'(rng.range(600, 1800)), s);
    est_auto_subbands = 4'hF;
    est_amplitude = 2500;
    est_gap_per_mille = 20;
    wht_ready_per_mille = 900;
    est_auto = 1;
    for (int i = 0; i < SETTINGS_OCCASIONS; i++) begin
      if (i % 2 == 0) begin
        address = REG_OCCASION;
        value = 32'(masks[i / 2]);
      end else begin
        address = REG_SCALE;
        do shift = rng.range(0, 5); while (shift == whitening_shift(shadow));
        value = 32'((shift << 8) | residual_shift(shadow));
      end

      // The model takes the new value only where the write is acknowledged first
      copy = request_offsets[i] == 0 ? with_setting(shadow, address, value) : shadow;
      srs_hold = 1;
      sym = make_symbol(1, scene, copy, 0.7 + 0.3 * real'(rng.range(0, 1000)) / 1000.0, 0);
      enqueue_symbol_as(sym, copy);
      if (request_offsets[i] == 0) write_before_first_beat(sym, previous, address, value);
      else write_after_first_beat(sym, previous, request_offsets[i], address, value);
      note($sformatf("occasion %0d runs with active subbands %b and Y=%0d", i, active_subbands(copy),
                     whitening_shift(copy)));
      if (previous != null) wait_factor(previous.made, 40000);
      previous = sym;
    end
    wait_symbol(previous);
    wait_factor(previous.made, 40000);
    repeat (4000) @(posedge clk);
    est_auto = 0;
    wait_drain(30000);
    for (int a = int'(REG_CTRL); a <= int'(REG_SCALE); a++)
      reg_expect(8'(a), setting_value(shadow, 8'(a)), "interface, Register map");
    finish_checks();
  endtask

  // One-symbol occasions, each starting a planned number of idle cycles
  // after the last beat of the one before, with new settings written while
  // that one streams. The two runs that use it cover 0 to 16 idle cycles.
  localparam int HANDOVER_MAX_GAP = 16;

  task automatic check_gap(srs_symbol sym, srs_symbol previous);
    longint gap = sym.start_cycle - previous.done_cycle - 1;
    if (gap != longint'(sym.lead_idle))
      mismatch($sformatf("symbol %0d started %0d idle cycles after the previous occasion's last beat, planned %0d",
                         sym.number, gap, sym.lead_idle));
  endtask

  // Run occasions with first_gap to last_gap idle cycles before them, and
  // leave estimates drained with the last factor valid
  task automatic handover_sweep(int first_gap, int last_gap, bit comb4);
    bit [3:0] masks[HANDOVER_MAX_GAP + 2] = '{4'h1, 4'h2, 4'h5, 4'h8, 4'h3, 4'h4, 4'hA, 4'h1, 4'hC,
                                              4'h2, 4'h9, 4'h4, 4'h6, 4'h8, 4'h1, 4'hE, 4'h2, 4'h4};
    int count = last_gap - first_gap + 2;
    settings_t s;
    srs_scene scene;
    srs_symbol occasions[$];
    srs_symbol sym;
    int base_shift;
    int shift;
    int whitening;
    int comb;
    int shifts;
    real scale;
    s = random_settings(comb4, 1, masks[first_gap]);
    base_shift = residual_shift(s);

    // Put both hypotheses on the comb's last offset, so that the last RE of
    // every symbol is on the comb and its last group ends as late as it can
    comb = comb_size(s);
    shifts = comb4 ? 12 : 8;
    s.hyp0 = (s.hyp0 & 32'hF0) | 32'(comb - 1);
    s.hyp1 = (s.hyp1 & 32'hF0) | 32'(comb - 1);
    if (s.hyp0 >> 4 == s.hyp1 >> 4) s.hyp1 = (32'(((s.hyp1 >> 4) + 1) % shifts) << 4) | 32'(comb - 1);
    power_on_reset();
    check_reset_values();
    load_settings(s);
    scene = new(rng);
    for (int b = 0; b < SUBBANDS; b++) scene.set_peak(b, real'(rng.range(700, 1600)), s);
    est_auto_subbands = 4'hF;
    est_amplitude = 2500;
    est_gap_per_mille = 20;
    wht_ready_per_mille = 900;
    est_auto = 1;
    for (int i = 0; i < count; i++) begin
      if (i > 0) begin
        wait_started(occasions[i - 1]);
        if (i > 1) check_gap(occasions[i - 1], occasions[i - 2]);

        // Change both handed-over fields and two that are copied at the first beat
        do whitening = rng.range(0, 5); while (whitening == whitening_shift(shadow));
        do shift = base_shift + rng.range(-1, 1); while (shift == residual_shift(shadow));
        reg_write(REG_OCCASION, 32'(masks[first_gap + i]));
        reg_write(REG_SCALE, 32'((whitening << 8) | shift));
        reg_write(REG_HYP_SEL, shadow.hyp_sel ^ 1);
        if (occasions[i - 1].done)
          mismatch($sformatf("the settings of occasion %0d were written after the previous occasion ended", i));
      end

      // Keep the residual peaks where the scene put them at the first shift
      scale = (0.7 + 0.3 * real'(rng.range(0, 1000)) / 1000.0)
            * real'(64'd1 << (residual_shift(shadow) + 1 - base_shift)) / 2.0;
      sym = make_symbol(1, scene, shadow, scale, 0);
      sym.lead_idle = i == 0 ? 0 : first_gap + i - 1;
      enqueue_symbol(sym);
      occasions.push_back(sym);
      note($sformatf("occasion %0d%s: active subbands %b, B=%0d, Y=%0d, hypothesis %0d", i,
                     i == 0 ? "" : $sformatf(", %0d idle cycles after the previous one", sym.lead_idle),
                     active_subbands(shadow), residual_shift(shadow), whitening_shift(shadow), shadow.hyp_sel));
      if (i > 1) wait_factor(occasions[i - 2].made, 40000);
    end
    wait_started(sym);
    check_gap(sym, occasions[count - 2]);
    wait_factor(occasions[count - 2].made, 40000);
    wait_symbol(sym);
    wait_factor(sym.made, 40000);
    repeat (2000) @(posedge clk);
    est_auto = 0;
    wait_drain(30000);

    // Every factor must have whitened enough vectors to show its settings
    foreach (occasions[k]) begin
      if (occasions[k].whitened < 8)
        mismatch($sformatf("only %0d vectors used the factor of occasion %0d", occasions[k].whitened, k));
    end
    for (int a = int'(REG_CTRL); a <= int'(REG_SCALE); a++)
      reg_expect(8'(a), setting_value(shadow, 8'(a)), "interface, Register map");
    finish_checks();
  endtask

  task automatic test_handover();
    watchdog_cycles = 340000;
    handover_sweep(0, 9, 0);
  endtask

  // Event counters past bit 14 and on to their stop. A one-beat symbol with
  // the marker counts a dropped symbol, a framing error and an abandoned
  // occasion, and a one-beat estimate group a discarded group, so both
  // streams give one event of each kind per cycle.
  task automatic send_events(int symbols, int groups);
    srs_burst_left = symbols > 0 ? symbols : 0;
    est_short_left = groups > 0 ? groups : 0;
    while (srs_burst_left > 0 || est_short_left > 0 || est_current != null) @(posedge clk);

    // Let the last events reach the counters
    repeat (20) @(posedge clk);
  endtask

  // The rest of the handover sweep makes the factor that estimate groups need
  task automatic test_counters();
    int targets[3] = '{'h5A5A, 'hA5A5, COUNTER_TOP};
    settings_t s;
    watchdog_cycles = 340000;
    handover_sweep(10, HANDOVER_MAX_GAP, 1);
    s = shadow;

    // Read every counter at each target; the first has bit 14 set and bit 15 clear
    srs_burst_marker = 1;
    foreach (targets[k]) begin
      send_events(targets[k] - receiver.occ_abort, targets[k] - est_drop_model);
      if (receiver.sym_drop != targets[k] || receiver.frame_err != targets[k]
          || receiver.occ_abort != targets[k] || est_drop_model != targets[k])
        mismatch($sformatf("the stimulus missed its target of %0d events: %0d %0d %0d %0d", targets[k],
                           receiver.sym_drop, receiver.frame_err, receiver.occ_abort, est_drop_model));
      check_counters();
    end

    // Further events leave every counter at its stop
    send_events(5, 5);
    check_counters();

    // Writes and a config reset leave the counters as they are
    for (int a = int'(REG_SYM_DROP); a <= int'(REG_EST_INACTIVE); a++) reg_write(8'(a), 32'h0);
    cfg_reset(8);
    check_counters();

    // Estimates after the discarded groups come out as before
    queue_estimates(8, active_subbands(s), est_amplitude);
    queue_estimates(4, 4'hF, est_amplitude);
    wait_drain(8000);
    finish_checks();

    // Only the core reset clears them, and they count again from zero
    note("core reset with every driven counter at its stop");
    core_reset(64);
    check_counters();
    reg_expect(REG_PASS_CYCLES, 0, "interface, Register map reset value");
    load_settings(s);
    send_events(1, 0);
    check_counters();
  endtask

  task automatic run_test();
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    case (test_name)
      "workload": test_workload();
      "random": test_random(seed);
      "exponent": test_exponent();
      "framing": test_framing();
      "resets": test_resets();
      "backpressure": test_backpressure();
      "saturation": test_saturation();
      "settings": test_settings();
      "counters": test_counters();
      "handover": test_handover();
      default: mismatch($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Watchdog
  initial begin
    forever begin
      repeat (1000) @(posedge clk);
      if (cycle > watchdog_cycles) begin
        mismatch($sformatf("watchdog: the run is still going after %0d cycles", watchdog_cycles));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin
    static int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(longint'(seed) * 7919 + 1);
    srs_rng = new(longint'(seed) * 7919 + 2);
    est_rng = new(longint'(seed) * 7919 + 3);
    wht_rng = new(longint'(seed) * 7919 + 4);
    host_rng = new(longint'(seed) * 7919 + 5);
    receiver = new();
    shadow = reset_settings();
    parity_counts[0] = 0;
    parity_counts[1] = 0;
    #1ps;
    note($sformatf("seed %0d, clk period %0.5f ns", seed, clk_period_ns));
    run_test();
    note($sformatf("%0d vectors whitened (parity 0: %0d, parity 1: %0d), %0d SRS beats",
                   vectors_out, parity_counts[0], parity_counts[1], srs_beats_accepted));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
