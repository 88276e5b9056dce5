// Unknown-output check after reset

`timescale 1ns/1ps

module xcheck_tb;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 800;
  localparam int WAIT_LIMIT = 200;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCALE = 8'h0A;
  localparam logic [31:0] ID_VALUE = 32'h1CE0_0100;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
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

  // Run clk near its 983 MHz target and cfg_clk at 100 MHz
  always #0.509 clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;

  wire [14:0] controls = {srs_tready, est_tready, wht_tvalid, wht_tlast, wht_tuser, reg_ack, scan_out};
  bit checking = 1'b0;
  int unknown = 0;
  string unknown_names [$];
  int errors = 0;
  int samples = 0;
  int core_cycles = 0;

  function automatic void note_unknown(string name, bit is_unknown);
    if (is_unknown && !(name inside {unknown_names})) unknown_names.push_back(name);
  endfunction

  // Check the control outputs on every change and in the middle of every cycle
  task automatic check_controls(string when);
    if (!checking) return;
    samples++;
    if ($isunknown(controls)) begin
      unknown++;
      note_unknown("srs_tready", $isunknown(srs_tready));
      note_unknown("est_tready", $isunknown(est_tready));
      note_unknown("wht_tvalid", $isunknown(wht_tvalid));
      note_unknown("wht_tlast", $isunknown(wht_tlast));
      note_unknown("wht_tuser", $isunknown(wht_tuser));
      note_unknown("reg_ack", $isunknown(reg_ack));
      note_unknown("scan_out", $isunknown(scan_out));
      if (unknown <= 10)
        $display("xcheck: %s at %0.1f ns: unknown control output: srs_tready=%b est_tready=%b wht_tvalid=%b wht_tlast=%b wht_tuser=%b reg_ack=%b scan_out=%b",
                 when, $realtime, srs_tready, est_tready, wht_tvalid, wht_tlast, wht_tuser, reg_ack, scan_out);
    end
  endtask

  always @(controls) check_controls("change");
  always @(negedge clk) begin
    check_controls("clk");
    if (checking) core_cycles++;
  end
  always @(negedge cfg_clk) check_controls("cfg_clk");

  // Check read data whenever an access is acknowledged
  always @(posedge cfg_clk) begin
    if (checking && reg_ack === 1'b1 && !reg_we && $isunknown(reg_rdata)) begin
      errors++;
      $display("xcheck: reg_rdata is unknown while reg_ack is high for address %h", reg_addr);
    end
  end

  // Run one access through the four-phase handshake
  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(negedge cfg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("xcheck: no acknowledge for address %h within %0d cfg_clk cycles", address, WAIT_LIMIT);
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < WAIT_LIMIT) begin
      @(negedge cfg_clk);
      waited++;
    end
  endtask

  // Send SRS beats, each held until the block takes it
  task automatic srs_beats(int count);
    for (int beat = 0; beat < count; beat++) begin
      int waited = 0;
      @(negedge clk);
      srs_tvalid = 1'b1;
      srs_tdata = {32'(beat * 32'h0101_0101), 32'hA5A5_0000 + 32'(beat)};
      srs_tlast = beat == count - 1;
      srs_tuser = beat == 0 ? 2'b01 : 2'b00;
      do begin
        @(posedge clk);
        waited++;
      end while (srs_tready !== 1'b1 && waited < WAIT_LIMIT);
      if (srs_tready !== 1'b1) $display("xcheck: SRS beat %0d not taken within %0d cycles", beat, WAIT_LIMIT);
    end
    @(negedge clk);
    srs_tvalid = 1'b0;
    srs_tlast = 1'b0;
  endtask

  initial begin
    logic [31:0] read_data;

    // Hold both resets for their minimum lengths
    $display("xcheck: resets for %0d clk and %0d cfg_clk cycles", CORE_RESET_CYCLES, CFG_RESET_CYCLES);
    fork
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    join
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("xcheck: resets released at %0.1f ns, checking from here", $realtime);
    check_controls("release");

    // Write and read back a setting, then read the identifier
    repeat (16) @(posedge clk);
    reg_access(1'b1, REG_SCALE, 32'h0000_0003, read_data);
    reg_access(1'b0, REG_SCALE, '0, read_data);
    $display("xcheck: SCALE reads %h", read_data);
    reg_access(1'b0, REG_ID, '0, read_data);
    $display("xcheck: ID reads %h", read_data);
    if (read_data !== ID_VALUE) begin
      errors++;
      $display("xcheck: ID reads %h, not %h", read_data, ID_VALUE);
    end

    // Send a few SRS beats, with the output stream stalled now and then
    srs_beats(8);
    fork
      repeat (RUN_CYCLES) begin
        @(negedge clk);
        wht_tready = $urandom_range(3) != 0;
      end
    join
    wht_tready = 1'b1;

    $display("xcheck: %0d clk cycles after reset, %0d samples, %0d with an unknown control output",
             core_cycles, samples, unknown);
    foreach (unknown_names[index]) $display("xcheck: %s was unknown after reset", unknown_names[index]);
    if (unknown != 0 || errors != 0) $fatal(1, "xcheck: FAIL");
    $display("xcheck: PASS");
    $finish;
  end

endmodule
