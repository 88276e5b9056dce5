// Macro clock gate testbench

`timescale 1ns/1ps

module macro_gates_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_en = 1'b0;

  // residual macro wrapper
  logic         res_ce = 1'b0;
  logic         res_we = 1'b0;
  logic [7:0]   res_addr = '0;
  logic [127:0] res_wr_data = '0;
  logic [127:0] res_rd_data;

  // register file wrapper
  logic        cov_rd_en = 1'b0;
  logic [6:0]  cov_rd_addr = '0;
  logic [63:0] cov_rd_data;
  logic        cov_wr_en = 1'b0;
  logic [6:0]  cov_wr_addr = '0;
  logic [63:0] cov_wr_data = '0;
  logic [63:0] cov_wr_mask = '0;

  ice_res_ram u_res (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .ce      (res_ce),
    .we      (res_we),
    .addr    (res_addr),
    .wr_data (res_wr_data),
    .rd_data (res_rd_data)
  );

  ice_cov_ram u_cov (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .rd_en   (cov_rd_en),
    .rd_addr (cov_rd_addr),
    .rd_data (cov_rd_data),
    .wr_en   (cov_wr_en),
    .wr_addr (cov_wr_addr),
    .wr_data (cov_wr_data),
    .wr_mask (cov_wr_mask)
  );

  always #0.5 clk = ~clk;

  // Count the edges at each macro clock pin
  localparam int PINS = 3;
  string pin_name [PINS] = '{"u_res.u_macro.clk", "u_cov.u_macro.rclk", "u_cov.u_macro.wclk"};
  int pulses [PINS] = '{0, 0, 0};

  always @(posedge u_res.u_macro.clk) pulses[0]++;
  always @(posedge u_cov.u_macro.rclk) pulses[1]++;
  always @(posedge u_cov.u_macro.wclk) pulses[2]++;

  // Reference contents; a word never written is not checked
  logic [127:0] res_memory [256];
  bit           res_known [256];
  logic [63:0]  cov_memory [128];
  logic [63:0]  cov_known [128];

  int errors = 0;
  int pin_errors [PINS] = '{0, 0, 0};
  int reset_errors [PINS] = '{0, 0, 0};
  int reset_cycles = 0;
  int data_errors = 0;
  int cycles = 0;
  int accesses [PINS] = '{0, 0, 0};
  int data_checks = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("[%0d] MISMATCH %s", cycles, text);
  endfunction

  // Pending read results: the residual word two edges after its read, the register file word one
  bit           res_expect_next = 0;
  bit           res_expect_now = 0;
  logic [127:0] res_value_next;
  logic [127:0] res_value_now;
  bit           res_value_known_next;
  bit           res_value_known_now;
  logic [127:0] res_held;
  bit           res_held_known = 0;
  logic [63:0]  cov_held;
  logic [63:0]  cov_held_mask = '0;

  // Run one cycle: drive at the falling edge, then check the pins and data after the rising edge
  task automatic step(bit access_ce, bit access_we, bit read, bit write);
    int pulses_before [PINS];
    bit expected [PINS];
    logic [7:0] res_word;
    logic [6:0] read_row;
    logic [6:0] write_row;
    logic [63:0] mask;
    logic [63:0] data;
    @(negedge clk);
    res_word = 8'($urandom_range(0, 255));
    read_row = 7'($urandom_range(0, 127));
    do write_row = 7'($urandom_range(0, 127)); while (read && write && write_row == read_row);
    mask = {$urandom, $urandom};
    data = {$urandom, $urandom};
    res_ce = access_ce;
    res_we = access_we;
    res_addr = res_word;
    res_wr_data = {$urandom, $urandom, $urandom, $urandom};
    cov_rd_en = read;
    cov_rd_addr = read_row;
    cov_wr_en = write;
    cov_wr_addr = write_row;
    cov_wr_data = data;
    cov_wr_mask = mask;
    expected[0] = access_ce || !rst_n || test_en;
    expected[1] = read || !rst_n || test_en;
    expected[2] = write || !rst_n || test_en;
    for (int p = 0; p < PINS; p++) pulses_before[p] = pulses[p];
    @(posedge clk);
    #0.25;
    cycles++;
    reset_cycles += int'(!rst_n);
    accesses[0] += int'(access_ce);
    accesses[1] += int'(read);
    accesses[2] += int'(write);

    // Check that each pin pulsed exactly when it had to
    for (int p = 0; p < PINS; p++) begin
      if (pulses[p] - pulses_before[p] != int'(expected[p])) begin
        pin_errors[p]++;
        reset_errors[p] += int'(!rst_n);
        fail($sformatf("%s pulsed %0d times, expected %0d (access %0b, rst_n %0b, test_en %0b)", pin_name[p],
                       pulses[p] - pulses_before[p], expected[p], p == 0 ? access_ce : p == 1 ? read : write, rst_n,
                       test_en));
      end
    end

    // Check the residual read register: the word read two edges ago, else the held one
    res_expect_now = res_expect_next;
    res_value_now = res_value_next;
    res_value_known_now = res_value_known_next;
    if (res_expect_now) begin
      res_held = res_value_now;
      res_held_known = res_value_known_now;
    end

    // The read register's gate is open in reset and scan mode too, and then takes whatever the macro
    // last gave, a write's old word included, so its value is checked again only after the next read
    if (!rst_n || test_en) begin
      res_held_known = 1'b0;
    end
    if (res_held_known && res_rd_data !== res_held) begin
      data_errors++;
      fail($sformatf("residual read data %h, expected %h", res_rd_data, res_held));
    end
    else if (res_held_known) begin
      data_checks++;
    end
    res_expect_next = access_ce && !access_we;
    res_value_next = res_memory[res_word];
    res_value_known_next = res_known[res_word];
    if (access_ce && access_we) begin
      res_memory[res_word] = res_wr_data;
      res_known[res_word] = 1'b1;
    end

    // Check the register file read, which leaves the macro at once and holds until the next
    if (read) begin
      cov_held = cov_memory[read_row];
      cov_held_mask = cov_known[read_row];
    end
    if (((cov_rd_data ^ cov_held) & cov_held_mask) != 64'd0 || ^(cov_rd_data & cov_held_mask) === 1'bx) begin
      data_errors++;
      fail($sformatf("register file read data %h, expected %h under %h", cov_rd_data, cov_held, cov_held_mask));
    end
    else if (cov_held_mask != 64'd0) begin
      data_checks++;
    end
    if (write) begin
      cov_memory[write_row] = (cov_memory[write_row] & ~mask) | (data & mask);
      cov_known[write_row] = cov_known[write_row] | mask;
    end
  endtask

  // Run a phase of random accesses and idle cycles at a given access rate in percent
  task automatic phase(string name, int length, int rate);
    int start_errors = errors;
    bit ce;
    for (int i = 0; i < length; i++) begin
      ce = $urandom_range(0, 99) < rate;
      step(ce, ce && $urandom_range(0, 1), $urandom_range(0, 99) < rate, $urandom_range(0, 99) < rate);
    end
    $display("macro gates: %s: %0d cycles, %0d mismatches", name, length, errors - start_errors);
  endtask

  initial begin
    int seed = 1;
    int start_errors;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int w = 0; w < 256; w++) res_known[w] = 1'b0;
    for (int w = 0; w < 128; w++) cov_known[w] = '0;
    $display("macro gates: seed %0d", seed);

    // Reset with the ports idle, then fill some words
    rst_n = 1'b0;
    for (int i = 0; i < 8; i++) step(0, 0, 0, 0);
    $display("macro gates: reset: 8 cycles, %0d mismatches", errors);
    rst_n = 1'b1;
    for (int w = 0; w < 64; w++) begin
      step(1, 1, 0, 1);
    end
    phase("sparse accesses", 2000, 5);
    phase("dense accesses", 2000, 60);

    // Scan mode opens every gate
    test_en = 1'b1;
    phase("scan mode", 300, 30);
    test_en = 1'b0;
    phase("after scan mode", 500, 20);

    // Reset in mid-traffic, then an access in the first cycle after it
    start_errors = errors;
    rst_n = 1'b0;
    for (int i = 0; i < 5; i++) step(0, 0, 0, 0);
    $display("macro gates: reset in mid-traffic: 5 cycles, %0d mismatches", errors - start_errors);
    rst_n = 1'b1;
    step(1, 0, 1, 1);
    phase("after reset", 2000, 10);

    // Idle long enough that any leak shows
    phase("idle", 1000, 0);

    for (int p = 0; p < PINS; p++) begin
      $display("macro gates: %s: %0d accesses, %0d pulses, %0d wrong cycles, %0d of %0d reset cycles wrong",
               pin_name[p], accesses[p], pulses[p], pin_errors[p], reset_errors[p], reset_cycles);
    end
    $display("macro gates: %0d cycles, %0d data checks, %0d data mismatches", cycles, data_checks, data_errors);
    if (data_checks < 1000) fail($sformatf("only %0d data checks", data_checks));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
