// Sequence generator unit testbench

module zc_gen_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ice_model::*;

  localparam int SAMPLE_DELAY = 7;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             beat_valid = 1'b0;
  logic             beat_first = 1'b0;
  logic             occ_comb4 = 1'b0;
  logic [10:0]      occ_zc_len = '0;
  logic [23:0]      occ_zc_scale = '0;
  logic [10:0]      occ_zc_root = '0;
  logic [1:0][3:0]  occ_hyp_shift = '0;
  logic             occ_hyp_sel = 1'b0;
  logic             seq_take = 1'b0;
  logic             seq_valid;
  logic [1:0][11:0] seq_re;
  logic [1:0][11:0] seq_im;

  ice_zc_gen dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (1'b0),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .occ_comb4     (occ_comb4),
    .occ_zc_len    (occ_zc_len),
    .occ_zc_scale  (occ_zc_scale),
    .occ_zc_root   (occ_zc_root),
    .occ_hyp_shift (occ_hyp_shift),
    .occ_hyp_sel   (occ_hyp_sel),
    .seq_take      (seq_take),
    .seq_valid     (seq_valid),
    .seq_re        (seq_re),
    .seq_im        (seq_im)
  );

  always #0.5 clk = !clk;

  int errors = 0;
  int checked = 0;
  longint cycle = 0;

  // expected sequence of the symbol in progress
  ice_sequence expected;
  int take_count = 0;
  longint ready_cycle = -1;
  bit tracking = 0;

  // take request one cycle after an on-comb RE's last pair, as the despreader raises it
  bit take_next = 0;

  // Print the first mismatches; the run stops with one error at its end
  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("zc_gen: MISMATCH %s", text);
  endfunction

  // Check the sample against s(n) while it must be ready
  function automatic void check_sample(string when);
    int want_re;
    int want_im;
    if (!tracking || take_count >= expected.length) return;
    if (cycle < ready_cycle) return;
    want_re = expected.re[take_count];
    want_im = expected.im[take_count];
    checked++;
    if (seq_valid !== 1'b1) begin
      fail($sformatf("cycle %0d: %s: seq_valid low for s(%0d)", cycle, when, take_count));
    end
    else begin
      // Check both copies, one for each port of the despreader
      for (int copy = 0; copy < 2; copy++) begin
        if ($signed(seq_re[copy]) != want_re || $signed(seq_im[copy]) != want_im) begin
          fail($sformatf("cycle %0d: %s: copy %0d of s(%0d) is (%0d, %0d), model (%0d, %0d)", cycle, when, copy,
                         take_count, $signed(seq_re[copy]), $signed(seq_im[copy]), want_re, want_im));
        end
      end
    end
  endfunction

  // Count cycles at the rising edge, so that checks at the falling edge see a stable count
  always @(posedge clk) cycle++;

  // Hold the outputs to the model in every cycle
  always @(negedge clk) check_sample("held");

  // Build the model's settings of one symbol
  function automatic settings_t symbol_settings(int comb, int length, int root, int offset, int shift,
                                                bit select);
    settings_t s = reset_settings();
    int unsigned hypothesis = (shift << 4) | offset;
    int unsigned other = $urandom & 32'hF3;
    s.comb = comb == 4 ? 1 : 0;
    s.zc_len = length;
    s.zc_scale = int'((64'd1 << 32) / length + (((64'd1 << 32) % length) * 2 >= length ? 1 : 0));
    s.zc_root = root;
    s.hyp_sel = select;
    s.hyp0 = select ? other : hypothesis;
    s.hyp1 = select ? hypothesis : other;
    return s;
  endfunction

  // Send one symbol's beats; abort_after cuts it short after that many REs
  task automatic send_symbol(settings_t s, int gap_percent, int abort_after);
    int comb = comb_size(s);
    int offset = comb_offset(s);
    int last_re = abort_after > 0 ? abort_after : SUBCARRIERS;
    for (int k = 0; k < last_re; k++) begin
      for (int pair = 0; pair < 8; pair++) begin
        while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
          beat_valid <= 1'b0;
          beat_first <= 1'b0;
          seq_take <= take_next;
          if (take_next) check_sample("take");
          if (take_next) begin
            take_count++;
            ready_cycle = cycle + SAMPLE_DELAY;
          end
          take_next = 0;
          @(negedge clk);
        end
        beat_valid <= 1'b1;
        beat_first <= k == 0 && pair == 0;
        seq_take <= take_next;

        // Restart on the first beat; a restart wins over a take in the same cycle
        if (k == 0 && pair == 0) begin
          if (take_next) check_sample("take");
          occ_comb4 <= comb == 4;
          occ_zc_len <= 11'(zc_length(s));
          occ_zc_scale <= 24'(zc_constant(s));
          occ_zc_root <= 11'(zc_root(s));
          occ_hyp_shift <= {4'(s.hyp1 >> 4), 4'(s.hyp0 >> 4)};
          occ_hyp_sel <= s.hyp_sel[0];
          expected = new(s);
          tracking = 1;
          take_count = 0;
          ready_cycle = cycle + 1;
        end
        else if (take_next) begin
          check_sample("take");
          take_count++;
          ready_cycle = cycle + SAMPLE_DELAY;
        end
        take_next = pair == 7 && k % comb == offset;
        @(negedge clk);
      end
    end
  endtask

  // Leave the stream idle, finishing a pending take
  task automatic idle(int cycles);
    for (int c = 0; c < cycles; c++) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      seq_take <= take_next;
      if (take_next) begin
        check_sample("take");
        take_count++;
        ready_cycle = cycle + SAMPLE_DELAY;
      end
      take_next = 0;
      @(negedge clk);
    end
  endtask

  // Run one symbol and report its count of checked samples
  task automatic run_symbol(int comb, int length, int root, int offset, int shift, bit select,
                            int gap_percent, int abort_after, int idle_after);
    settings_t s = symbol_settings(comb, length, root, offset, shift, select);
    int checks_at_start = checked;
    int errors_at_start = errors;
    send_symbol(s, gap_percent, abort_after);
    idle(idle_after);
    if (abort_after == 0 && take_count + int'(take_next) != SUBCARRIERS / comb) begin
      fail($sformatf("%0d samples taken, expected %0d", take_count + int'(take_next), SUBCARRIERS / comb));
    end
    $display("zc_gen: K=%0d N=%0d q=%0d c=%0d a=%0d gaps=%0d%% %s: %0d checks, %s", comb, length, root,
             offset, shift, gap_percent, abort_after > 0 ? "aborted" : "whole", checked - checks_at_start,
             errors == errors_at_start ? "ok" : "MISMATCH");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("zc_gen: seed %0d", seed);

    // Reset
    repeat (8) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);
    if (seq_valid !== 1'b0) fail("seq_valid not low after reset");

    // Cover both comb sizes, three lengths, roots, offsets and shifts
    run_symbol(2, 1627, 1, 0, 0, 0, 0, 0, 12);
    run_symbol(2, 1627, 1626, 1, 7, 1, 0, 0, 12);
    run_symbol(2, 811, 25, 0, 3, 0, 10, 0, 12);
    run_symbol(2, 401, 400, 1, 5, 1, 0, 0, 12);
    run_symbol(4, 1627, 813, 3, 11, 0, 0, 0, 12);
    run_symbol(4, 811, 2, 0, 1, 1, 0, 0, 12);
    run_symbol(4, 401, 137, 2, 6, 0, 15, 0, 12);
    run_symbol(4, 811, 810, 1, 9, 1, 0, 0, 12);

    // Run symbols back to back so the last take meets the next restart
    run_symbol(2, 401, 77, 1, 4, 0, 0, 0, 0);
    run_symbol(4, 1627, 1000, 3, 2, 1, 0, 0, 0);
    run_symbol(2, 811, 404, 1, 6, 0, 0, 0, 12);

    // Abort a symbol in flight and restart with other settings
    run_symbol(4, 811, 333, 3, 10, 0, 0, 1001, 0);
    run_symbol(2, 1627, 900, 0, 2, 1, 5, 0, 12);

    // Random roots, offsets and shifts
    for (int n = 0; n < 3; n++) begin
      int comb = $urandom_range(1) ? 4 : 2;
      int lengths[3] = '{1627, 811, 401};
      int length = lengths[$urandom_range(2)];
      run_symbol(comb, length, $urandom_range(length - 1), $urandom_range(comb - 1),
                 $urandom_range(comb == 4 ? 11 : 7), 1'($urandom_range(1)), $urandom_range(20), 0, 12);
    end

    if (checked == 0) fail("no sample was checked");
    $display("zc_gen: %0d sample checks, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
      $error("zc_gen: %0d mismatches", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #5ms;
    $display("BENCH FAIL");
    $error("zc_gen: time-out");
    $finish;
  end

endmodule
