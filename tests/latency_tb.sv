// Port latency testbench

`timescale 1ns/1ps

module latency_tb;

  localparam int SYMBOL_BEATS = 26112;
  localparam int VECTOR_BEATS = 8;
  localparam int TIMEOUT_CYCLES = 60000;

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

  // Watch the factor engine where the RTL is simulated
`ifndef LATENCY_NETLIST
  int unsigned factor_start_cycle = 0;
  int unsigned factor_done_cycle = 0;
  always @(posedge clk) begin
    if (dut.u_factor.factor_start) factor_start_cycle <= cycle;
    if (dut.u_factor.factor_done) factor_done_cycle <= cycle;
  end
`endif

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
  int          errors = 0;

  initial begin
    if (!$value$plusargs("whiten_latency=%d", whiten_expected)) whiten_expected = 120;
    if (!$value$plusargs("factor_latency=%d", factor_expected)) $fatal(1, "latency: FAIL: +factor_latency=N is not given");
    if (!$value$plusargs("factor_busy=%d", busy_expected)) busy_expected = 647;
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

    // Send one SRS symbol that opens and closes the occasion
    $display("latency: SRS symbol starts at cycle %0d", cycle);
    @(negedge clk);
    for (int beat = 0; beat < SYMBOL_BEATS; beat++) begin
      srs_tdata <= {16'(beat * 7), 16'(beat * 3), 16'(beat * 5), 16'(beat)};
      srs_tuser <= (beat == 0) ? 2'b11 : 2'b00;
      srs_tlast <= (beat == SYMBOL_BEATS - 1);
      srs_tvalid <= 1'b1;
      while (srs_tready !== 1'b1) @(negedge clk);
      srs_last_cycle = cycle;
      @(negedge clk);
    end
    srs_tvalid <= 1'b0;
    srs_tlast <= 1'b0;
    $display("latency: last SRS beat at cycle %0d", srs_last_cycle);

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

    // Compare with the architected figures
    $display("latency: %s whitening %0d %0d cycles, factorization %0d cycles", view, whiten_latency[0],
             whiten_latency[1], factor_latency);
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
    if (errors != 0) $fatal(1, "latency: FAIL: %s, %0d latencies differ", view, errors);
    $display("latency: PASS: %s", view);
    $finish;
  end

endmodule
