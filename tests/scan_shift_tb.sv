// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 48;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        srs_tvalid = 1'b0;
  logic        srs_tlast = 1'b0;
  logic [63:0] srs_tdata = '0;
  logic [1:0]  srs_tuser = '0;
  wire         srs_tready;
  logic        est_tvalid = 1'b0;
  logic        est_tlast = 1'b0;
  logic [63:0] est_tdata = '0;
  logic [1:0]  est_tuser = '0;
  wire         est_tready;
  wire         wht_tvalid;
  wire         wht_tlast;
  wire  [63:0] wht_tdata;
  wire  [2:0]  wht_tuser;
  logic        wht_tready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire  [31:0] reg_rdata;
  wire         reg_ack;

  silkworm_ice dut (.*);

  // Run both clocks at 100 MHz
  always #5 clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;

  int delay [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][PATTERN];
  int fill;
  int cycles;
  int errors [CHAINS];
  int checked [CHAINS];

  // Give each chain its own pattern, so that crossed chains show
  function automatic bit pattern_bit(int chain, int index);
    if (index < 16) return index % 2 == 0;
    if (index < 32) return index - 16 == 4 + chain;
    return index - 32 != 11 - chain;
  endfunction

  function automatic bit input_bit(int chain, int cycle);
    if (cycle < fill || cycle >= fill + PATTERN) return 1'b0;
    return pattern[chain][cycle - fill];
  endfunction

  initial begin
    fill = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("delay%0d=%%d", chain), delay[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "scan shift: no +delay%0d or +invert%0d given", chain, chain);
      end
      if (delay[chain] < 1) $fatal(1, "scan shift: chain %0d has delay %0d", chain, delay[chain]);
      for (int index = 0; index < PATTERN; index++) pattern[chain][index] = pattern_bit(chain, index);
      if (delay[chain] > fill) fill = delay[chain];
      $display("scan shift: chain %0d expects its input after %0d cycles, %s", chain, delay[chain],
               invert[chain] ? "inverted" : "not inverted");
    end
    cycles = 2 * fill + PATTERN + 8;
    $display("scan shift: %0d cycles of zeros, then the patterns, %0d cycles in all", fill, cycles);

    // Sample and drive a quarter cycle after each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #2.5;
      if (cycle >= fill) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          logic expected;
          expected = input_bit(chain, cycle - delay[chain]) ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 5)
              $display("scan shift: chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = input_bit(chain, cycle);
      if (cycle % 1000 == 0) $display("scan shift: cycle %0d of %0d", cycle, cycles);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d: %0d of %0d cycles wrong", chain, errors[chain], checked[chain]);
    end
    if (errors.sum() != 0) $fatal(1, "scan shift: FAIL");
    $display("scan shift: PASS");
    $finish;
  end

endmodule
