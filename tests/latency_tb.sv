// Port and diagonal path latency testbench

`timescale 1ns/1ps

module latency_tb;

  localparam int SYMBOL_BEATS = 26112;
  localparam int VECTOR_BEATS = 8;
  localparam int TIMEOUT_CYCLES = 100000;
  localparam int SUBBANDS = 4;
  localparam int PORTS = 16;
  localparam int WORDS_PER_SUBBAND = 68;
  localparam int STORE_WORDS = SUBBANDS * WORDS_PER_SUBBAND;
  localparam int COV_MACROS = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;

  logic [63:0] srs_tdata = '0;
  logic        srs_tvalid = 1'b0;
  logic        srs_tready;
  logic        srs_tlast = 1'b0;
  logic [1:0]  srs_tuser = '0;

  logic [63:0] est_tdata = '0;
  logic        est_tvalid = 1'b0;
  logic        est_tready;
  logic        est_tlast = 1'b0;
  logic [1:0]  est_tuser = '0;

  logic [63:0] wht_tdata;
  logic        wht_tvalid;
  logic        wht_tlast;
  logic [2:0]  wht_tuser;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  silkworm_ice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .srs_tdata  (srs_tdata),
    .srs_tvalid (srs_tvalid),
    .srs_tready (srs_tready),
    .srs_tlast  (srs_tlast),
    .srs_tuser  (srs_tuser),
    .est_tdata  (est_tdata),
    .est_tvalid (est_tvalid),
    .est_tready (est_tready),
    .est_tlast  (est_tlast),
    .est_tuser  (est_tuser),
    .wht_tdata  (wht_tdata),
    .wht_tvalid (wht_tvalid),
    .wht_tready (1'b1),
    .wht_tlast  (wht_tlast),
    .wht_tuser  (wht_tuser),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // Clocks: the core period is scaled, since the netlist runs with zero delay
  always #0.5 clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;

  // Count core cycles
  int unsigned cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT_CYCLES) begin
      $fatal(1, "latency: FAIL: time-out after %0d cycles", cycle);
    end
  end

  // Write one register by the four-phase handshake
  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge cfg_clk);
    reg_addr <= address;
    reg_we <= 1'b1;
    reg_wdata <= data;
    reg_req <= 1'b1;
    while (reg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 100) $fatal(1, "latency: FAIL: no acknowledge for register %h", address);
    end
    reg_req <= 1'b0;
    while (reg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 200) $fatal(1, "latency: FAIL: acknowledge of register %h stays high", address);
    end
    $display("latency: register %h written with %h at cycle %0d", address, data, cycle);
  endtask

  // Send an estimate vector from a given beat, from a falling edge, and return the cycle of its last transfer.
  // Both sides change only at rising edges, so a beat offered while est_tready is high at a falling edge transfers
  // at the next rising edge, in the cycle that the counter shows.
  task automatic send_vector(input int index, input int first_beat, output int unsigned last_cycle);
    for (int beat = first_beat; beat < VECTOR_BEATS; beat++) begin
      est_tdata <= {16'(index), 16'(beat), 16'h0100, 16'h0200 + 16'(beat)};
      est_tuser <= 2'd0;
      est_tlast <= (beat == VECTOR_BEATS - 1);
      est_tvalid <= 1'b1;
      while (est_tready !== 1'b1) @(negedge clk);
      last_cycle = cycle;
      @(negedge clk);
    end
    est_tvalid <= 1'b0;
    est_tlast <= 1'b0;
  endtask

  // Find the first cycle with a whitened beat
  task automatic first_output(output int unsigned first_cycle);
    while (wht_tvalid !== 1'b1) @(negedge clk);
    first_cycle = cycle;
  endtask

  // Probe the pins of the covariance macros, whose instance names the netlist keeps
  logic [COV_MACROS-1:0]       macro_ren;
  logic [COV_MACROS-1:0][6:0]  macro_raddr;
  logic [COV_MACROS-1:0][63:0] macro_rdata;
  logic [COV_MACROS-1:0]       macro_wen;
  logic [COV_MACROS-1:0][6:0]  macro_waddr;
  logic [COV_MACROS-1:0][63:0] macro_wdata;
  logic [COV_MACROS-1:0][63:0] macro_wmask;

`ifdef LATENCY_NETLIST
  assign macro_ren[0] = dut.\u_cov_store.u_ram_0.u_macro .ren_in;
  assign macro_raddr[0] = dut.\u_cov_store.u_ram_0.u_macro .raddr_in;
  assign macro_rdata[0] = dut.\u_cov_store.u_ram_0.u_macro .rdata_out;
  assign macro_wen[0] = dut.\u_cov_store.u_ram_0.u_macro .wen_in;
  assign macro_waddr[0] = dut.\u_cov_store.u_ram_0.u_macro .waddr_in;
  assign macro_wdata[0] = dut.\u_cov_store.u_ram_0.u_macro .wdata_in;
  assign macro_wmask[0] = dut.\u_cov_store.u_ram_0.u_macro .wmask_in;
  assign macro_ren[1] = dut.\u_cov_store.u_ram_1.u_macro .ren_in;
  assign macro_raddr[1] = dut.\u_cov_store.u_ram_1.u_macro .raddr_in;
  assign macro_rdata[1] = dut.\u_cov_store.u_ram_1.u_macro .rdata_out;
  assign macro_wen[1] = dut.\u_cov_store.u_ram_1.u_macro .wen_in;
  assign macro_waddr[1] = dut.\u_cov_store.u_ram_1.u_macro .waddr_in;
  assign macro_wdata[1] = dut.\u_cov_store.u_ram_1.u_macro .wdata_in;
  assign macro_wmask[1] = dut.\u_cov_store.u_ram_1.u_macro .wmask_in;
  assign macro_ren[2] = dut.\u_cov_store.u_ram_2.u_macro .ren_in;
  assign macro_raddr[2] = dut.\u_cov_store.u_ram_2.u_macro .raddr_in;
  assign macro_rdata[2] = dut.\u_cov_store.u_ram_2.u_macro .rdata_out;
  assign macro_wen[2] = dut.\u_cov_store.u_ram_2.u_macro .wen_in;
  assign macro_waddr[2] = dut.\u_cov_store.u_ram_2.u_macro .waddr_in;
  assign macro_wdata[2] = dut.\u_cov_store.u_ram_2.u_macro .wdata_in;
  assign macro_wmask[2] = dut.\u_cov_store.u_ram_2.u_macro .wmask_in;
`else
  assign macro_ren[0] = dut.u_cov_store.u_ram_0.u_macro.ren_in;
  assign macro_raddr[0] = dut.u_cov_store.u_ram_0.u_macro.raddr_in;
  assign macro_rdata[0] = dut.u_cov_store.u_ram_0.u_macro.rdata_out;
  assign macro_wen[0] = dut.u_cov_store.u_ram_0.u_macro.wen_in;
  assign macro_waddr[0] = dut.u_cov_store.u_ram_0.u_macro.waddr_in;
  assign macro_wdata[0] = dut.u_cov_store.u_ram_0.u_macro.wdata_in;
  assign macro_wmask[0] = dut.u_cov_store.u_ram_0.u_macro.wmask_in;
  assign macro_ren[1] = dut.u_cov_store.u_ram_1.u_macro.ren_in;
  assign macro_raddr[1] = dut.u_cov_store.u_ram_1.u_macro.raddr_in;
  assign macro_rdata[1] = dut.u_cov_store.u_ram_1.u_macro.rdata_out;
  assign macro_wen[1] = dut.u_cov_store.u_ram_1.u_macro.wen_in;
  assign macro_waddr[1] = dut.u_cov_store.u_ram_1.u_macro.waddr_in;
  assign macro_wdata[1] = dut.u_cov_store.u_ram_1.u_macro.wdata_in;
  assign macro_wmask[1] = dut.u_cov_store.u_ram_1.u_macro.wmask_in;
  assign macro_ren[2] = dut.u_cov_store.u_ram_2.u_macro.ren_in;
  assign macro_raddr[2] = dut.u_cov_store.u_ram_2.u_macro.raddr_in;
  assign macro_rdata[2] = dut.u_cov_store.u_ram_2.u_macro.rdata_out;
  assign macro_wen[2] = dut.u_cov_store.u_ram_2.u_macro.wen_in;
  assign macro_waddr[2] = dut.u_cov_store.u_ram_2.u_macro.waddr_in;
  assign macro_wdata[2] = dut.u_cov_store.u_ram_2.u_macro.wdata_in;
  assign macro_wmask[2] = dut.u_cov_store.u_ram_2.u_macro.wmask_in;
`endif

  // Find the first entry of row i: 16i - i(i-1)/2
  function automatic int row_start(input int i);
    return 16 * i - (i * (i - 1)) / 2;
  endfunction

  // Map each word of a subband to the row whose pivot it holds, or -1
  int pivot_row_of_word[WORDS_PER_SUBBAND];
  initial begin
    foreach (pivot_row_of_word[word]) pivot_row_of_word[word] = -1;
    for (int row = 0; row < PORTS; row++) pivot_row_of_word[row_start(row) / 2] = row;
  end

  // Follow every store word's last read and every pivot entry's last write at the macro pins.
  // Global word G is in macro G mod 3 at address G div 3, and entry 2w + h of word w sits in bits 32h + 31 .. 32h.
  // Pins are sampled at the falling edge, so a request seen in cycle n is taken by the macro at the end of cycle n.
  // The last write of a pivot entry in a factorization is its result V(i, i), because row i is final after step 5,
  // and the last read of its word before that write is the pivot read: the updates of the rows above write the
  // entry earlier, and the scaling of row i reads the word only after the result is written.
  int unsigned last_read_cycle[STORE_WORDS];
  logic [63:0] last_read_data[STORE_WORDS];
  int          read_landing[COV_MACROS] = '{default: -1};
  int unsigned pivot_read_cycle[SUBBANDS][PORTS];
  int unsigned pivot_write_cycle[SUBBANDS][PORTS];
  logic [15:0] pivot_read_value[SUBBANDS][PORTS];
  logic [31:0] pivot_write_value[SUBBANDS][PORTS];
  int unsigned unknown_requests = 0;

  always @(negedge clk) begin
    int word;
    int band;
    int row;
    int half;

    // Take the data of the reads of the cycle before
    for (int macro = 0; macro < COV_MACROS; macro++) begin
      if (read_landing[macro] >= 0) last_read_data[read_landing[macro]] = macro_rdata[macro];
      read_landing[macro] = -1;
    end

    // Record the writes that cover a pivot entry, with the last read of their word
    for (int macro = 0; macro < COV_MACROS; macro++) begin
      if (macro_wen[macro] === 1'b1 && $isunknown(macro_waddr[macro])) unknown_requests++;
      else if (macro_wen[macro] === 1'b1) begin
        word = 3 * int'(macro_waddr[macro]) + macro;
        if (word < STORE_WORDS && pivot_row_of_word[word % WORDS_PER_SUBBAND] >= 0) begin
          band = word / WORDS_PER_SUBBAND;
          row = pivot_row_of_word[word % WORDS_PER_SUBBAND];
          half = row_start(row) % 2;
          if (macro_wmask[macro][32 * half] === 1'b1) begin
            pivot_write_cycle[band][row] = cycle;
            pivot_write_value[band][row] = macro_wdata[macro][32 * half +: 32];
            pivot_read_cycle[band][row] = last_read_cycle[word];
            pivot_read_value[band][row] = last_read_data[word][32 * half +: 16];
          end
        end
      end
    end

    // Record the reads
    for (int macro = 0; macro < COV_MACROS; macro++) begin
      if (macro_ren[macro] === 1'b1 && $isunknown(macro_raddr[macro])) unknown_requests++;
      else if (macro_ren[macro] === 1'b1) begin
        word = 3 * int'(macro_raddr[macro]) + macro;
        if (word < STORE_WORDS) begin
          last_read_cycle[word] = cycle;
          read_landing[macro] = word;
        end
      end
    end
  end

  // Round half to even after a right shift, and limit to a range
  function automatic longint round_even(input longint x, input int shift);
    longint quotient;
    longint remainder;
    if (shift <= 0) return x;
    quotient = x >>> shift;
    remainder = x - (quotient <<< shift);
    if (remainder > (64'sd1 <<< (shift - 1)) || (remainder == (64'sd1 <<< (shift - 1)) && quotient[0])) begin
      quotient++;
    end
    return quotient;
  endfunction

  function automatic longint limit(input longint x, input longint low, input longint high);
    return (x < low) ? low : (x > high) ? high : x;
  endfunction

  // Compute V(i, i) from the pivot by steps 1 to 5 of the specification's factorization
  function automatic logic [31:0] diagonal_result(input logic signed [15:0] pivot);
    longint d = (pivot <= 0) ? 1 : longint'(pivot);
    longint m = d;
    int z = 0;
    longint y0;
    longint t1;
    longint t2;
    longint y1;
    while (m < 8192) begin
      m = m * 4;
      z++;
    end
    y0 = longint'($rtoi(4194304.0 / $sqrt((real'(m >> 9) + 0.5) * 512.0) + 0.5));
    t1 = limit(round_even(y0 * y0, 16), 0, 65535);
    t2 = limit(round_even(t1 * m, 14), 0, 262143);
    y1 = limit(round_even(y0 * (49152 - t2), 15), 0, 65535);
    return {16'd0, 16'(limit(round_even(d * y1, 15 - z), -32768, 32767))};
  endfunction

  // Check the diagonal path of every pivot of the active subbands, factored after a given cycle
  int unsigned diagonal_expected;
  int unsigned diagonal_pivots = 0;
  int unsigned diagonal_shortest = '1;
  int unsigned diagonal_longest = 0;
  int unsigned diagonal_errors = 0;
  bit [SUBBANDS-1:0] diagonal_subbands = '0;

  task automatic check_diagonals(input logic [SUBBANDS-1:0] active, input int unsigned after_cycle);
    for (int band = 0; band < SUBBANDS; band++) begin
      int unsigned shortest = '1;
      int unsigned longest = 0;
      if (!active[band]) continue;
      for (int row = 0; row < PORTS; row++) begin
        int unsigned read_cycle = pivot_read_cycle[band][row];
        int unsigned write_cycle = pivot_write_cycle[band][row];
        int unsigned cycles = write_cycle - read_cycle + 1;
        logic [31:0] result = diagonal_result(pivot_read_value[band][row]);
        if (write_cycle <= after_cycle || read_cycle <= after_cycle || read_cycle >= write_cycle) begin
          $display("latency: subband %0d row %0d: no pivot read and write after cycle %0d (read %0d, write %0d)",
                   band, row, after_cycle, read_cycle, write_cycle);
          diagonal_errors++;
          continue;
        end
        if (pivot_write_value[band][row] !== result) begin
          $display("latency: subband %0d row %0d: pivot %0d read in cycle %0d gives V %h, but %h is written in cycle %0d",
                   band, row, $signed(pivot_read_value[band][row]), read_cycle, result,
                   pivot_write_value[band][row], write_cycle);
          diagonal_errors++;
        end
        if (cycles != diagonal_expected) begin
          $display("latency: diagonal path of subband %0d row %0d is %0d cycles, not %0d (read in cycle %0d, write in %0d)",
                   band, row, cycles, diagonal_expected, read_cycle, write_cycle);
          diagonal_errors++;
        end
        shortest = (cycles < shortest) ? cycles : shortest;
        longest = (cycles > longest) ? cycles : longest;
        diagonal_pivots++;
      end
      $display("latency: subband %0d, %0d pivots, row 0 read in cycle %0d, row 15 written in cycle %0d, %0d to %0d cycles",
               band, PORTS, pivot_read_cycle[band][0], pivot_write_cycle[band][PORTS - 1], shortest, longest);
      diagonal_shortest = (shortest < diagonal_shortest) ? shortest : diagonal_shortest;
      diagonal_longest = (longest > diagonal_longest) ? longest : diagonal_longest;
      diagonal_subbands[band] = 1'b1;
    end
    if (unknown_requests != 0) begin
      $display("latency: %0d covariance macro requests with an unknown address", unknown_requests);
      diagonal_errors++;
    end
  endtask

  // Watch the factor engine where the RTL is simulated
`ifndef LATENCY_NETLIST
  int unsigned factor_start_cycle = 0;
  int unsigned factor_done_cycle = 0;
  always @(posedge clk) begin
    if (dut.u_factor.factor_start) factor_start_cycle <= cycle;
    if (dut.u_factor.factor_done) factor_done_cycle <= cycle;
  end
`endif

  // Send one SRS symbol that opens and closes an occasion, and return the cycle of its last beat.
  // Pseudo-random data (xorshift) fill every port independently, so that the covariance has full rank and few
  // pivots clamp.
  task automatic send_symbol(input bit pseudo_random, output int unsigned last_cycle);
    logic [31:0] state = 32'h1234_5678;
    $display("latency: SRS symbol starts at cycle %0d", cycle);
    @(negedge clk);
    for (int beat = 0; beat < SYMBOL_BEATS; beat++) begin
      if (pseudo_random) begin
        for (int half = 0; half < 2; half++) begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          srs_tdata[32 * half +: 32] <= state;
        end
      end
      else begin
        srs_tdata <= {16'(beat * 7), 16'(beat * 3), 16'(beat * 5), 16'(beat)};
      end
      srs_tuser <= (beat == 0) ? 2'b11 : 2'b00;
      srs_tlast <= (beat == SYMBOL_BEATS - 1);
      srs_tvalid <= 1'b1;
      while (srs_tready !== 1'b1) @(negedge clk);
      last_cycle = cycle;
      @(negedge clk);
    end
    srs_tvalid <= 1'b0;
    srs_tlast <= 1'b0;
    $display("latency: last SRS beat at cycle %0d", last_cycle);
  endtask

  int unsigned whiten_expected;
  int unsigned factor_expected;
  int unsigned busy_expected;
  string       view;
  int unsigned srs_last_cycle;
  int unsigned ready_cycle;
  int unsigned est_last_cycle;
  int unsigned wht_first_cycle;
  int unsigned whiten_latency[2];
  int unsigned factor_latency;
  int unsigned factor_all_latency;
  int          errors = 0;
  string       diagonal_figure;
  string       diagonal_bands;

  initial begin
    if (!$value$plusargs("whiten_latency=%d", whiten_expected)) whiten_expected = 120;
    if (!$value$plusargs("factor_latency=%d", factor_expected)) $fatal(1, "latency: FAIL: +factor_latency=N is not given");
    if (!$value$plusargs("factor_busy=%d", busy_expected)) busy_expected = 647;
    if (!$value$plusargs("diagonal_latency=%d", diagonal_expected)) begin
      $fatal(1, "latency: FAIL: +diagonal_latency=N is not given");
    end
    if (!$value$plusargs("view=%s", view)) view = "rtl";

    // Hold both resets longer than their minimum lengths
    repeat (200) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    if (srs_tready !== 1'b1) $fatal(1, "latency: FAIL: srs_tready is %b after reset", srs_tready);
    if (est_tready !== 1'b0) $fatal(1, "latency: FAIL: est_tready is %b with no factor", est_tready);

    // Set one active subband, one symbol per occasion, and enable the block
    reg_write(8'h09, 32'h0000_0001);
    reg_write(8'h01, 32'h0000_0001);
    send_symbol(1'b0, srs_last_cycle);

    // Offer the first estimate beat and wait for the factor
    est_tdata <= {16'd0, 16'd0, 16'h0100, 16'h0200};
    est_tuser <= 2'd0;
    est_tlast <= 1'b0;
    est_tvalid <= 1'b1;
    while (est_tready !== 1'b1) @(negedge clk);
    ready_cycle = cycle;
    factor_latency = ready_cycle - srs_last_cycle;
    $display("latency: est_tready rises in cycle %0d", ready_cycle);
`ifndef LATENCY_NETLIST
    $display("latency: factor engine busy from cycle %0d to %0d, %0d cycles", factor_start_cycle + 1,
             factor_done_cycle - 1, factor_done_cycle - factor_start_cycle - 1);
    if (factor_done_cycle - factor_start_cycle - 1 != busy_expected) begin
      $display("latency: the factor engine is busy %0d cycles, not %0d", factor_done_cycle - factor_start_cycle - 1,
               busy_expected);
      errors++;
    end
`endif
    check_diagonals(4'b0001, srs_last_cycle);

    // Whiten two isolated vectors; the first one's beat 0 moves with est_tready rising
    @(negedge clk);
    for (int index = 0; index < 2; index++) begin
      send_vector(index, (index == 0) ? 1 : 0, est_last_cycle);
      first_output(wht_first_cycle);
      whiten_latency[index] = wht_first_cycle - est_last_cycle;
      $display("latency: vector %0d, est_tlast in cycle %0d, first wht_tvalid in cycle %0d", index, est_last_cycle,
               wht_first_cycle);
      repeat (300) @(negedge clk);
      if (wht_tvalid !== 1'b0) $fatal(1, "latency: FAIL: whitened stream still busy 300 cycles after vector %0d", index);
    end

    // Factor all four subbands in a second occasion; est_tready falls when its symbol is complete
    reg_write(8'h09, 32'h0000_000F);
    send_symbol(1'b1, srs_last_cycle);
    while (est_tready !== 1'b0) @(negedge clk);
    $display("latency: est_tready falls in cycle %0d", cycle);
    while (est_tready !== 1'b1) @(negedge clk);
    factor_all_latency = cycle - srs_last_cycle;
    $display("latency: est_tready rises in cycle %0d, four subbands factored", cycle);
`ifndef LATENCY_NETLIST
    $display("latency: factor engine busy from cycle %0d to %0d, %0d cycles", factor_start_cycle + 1,
             factor_done_cycle - 1, factor_done_cycle - factor_start_cycle - 1);
`endif
    check_diagonals(4'b1111, srs_last_cycle);

    // Compare with the architected figures
    $display("latency: %s whitening %0d %0d cycles, factorization %0d cycles, four subbands %0d cycles", view,
             whiten_latency[0], whiten_latency[1], factor_latency, factor_all_latency);
    if (diagonal_shortest == diagonal_longest) diagonal_figure = $sformatf("%0d cycles", diagonal_shortest);
    else diagonal_figure = $sformatf("%0d to %0d cycles", diagonal_shortest, diagonal_longest);
    diagonal_bands = "";
    for (int band = 0; band < SUBBANDS; band++) begin
      if (diagonal_subbands[band]) begin
        diagonal_bands = {diagonal_bands, (diagonal_bands == "") ? "" : " ", $sformatf("%0d", band)};
      end
    end
    if (diagonal_subbands == '1) diagonal_bands = $sformatf("0-%0d", SUBBANDS - 1);
    $display("latency: %s diagonal %s, %0d pivots, subbands %s", view, diagonal_figure, diagonal_pivots, diagonal_bands);
    foreach (whiten_latency[index]) begin
      if (whiten_latency[index] != whiten_expected) begin
        $display("latency: whitening latency of vector %0d is %0d cycles, not %0d", index, whiten_latency[index],
                 whiten_expected);
        errors++;
      end
    end
    if (factor_latency != factor_expected) begin
      $display("latency: factorization takes %0d cycles, not %0d", factor_latency, factor_expected);
      errors++;
    end
    errors += diagonal_errors;
    if (errors != 0) $fatal(1, "latency: FAIL: %s, %0d latencies differ", view, errors);
    $display("latency: PASS: %s", view);
    $finish;
  end

endmodule
