// Clock and load duty monitor

module ice_duty_monitor (
  input  logic        clk,
  input  logic        rst_n,

  // macro clock pins and their accesses
  input  logic [2:0]  res_access,
  input  logic [2:0]  res_clk,
  input  logic [2:0]  cov_read,
  input  logic [2:0]  cov_rclk,
  input  logic [2:0]  cov_write,
  input  logic [2:0]  cov_wclk,

  // despreader gate and banks
  input  logic        despread_open,
  input  logic        despread_clk,
  input  logic        in_valid,
  input  logic        product_valid,
  input  logic        sum_valid,
  input  logic [2:0]  sum_pair,
  input  logic        sum_close,
  input  logic        round_valid,
  input  logic        product_clk,
  input  logic        sum_clk,
  input  logic [7:0]  pair_clk,
  input  logic        final_clk,
  input  logic        word_clk,

  // whitened stream FIFO
  input  logic        wht_push,
  input  logic [3:0]  wht_write,
  input  logic [15:0] wht_entry_clk,

  // residual store
  input  logic        res_write,
  input  logic        res_write_clk,
  input  logic [2:0]  res_read,
  input  logic [2:0]  res_read_clk,

  // estimate stream buffer and stages
  input  logic        est_push,
  input  logic [1:0]  est_write,
  input  logic [3:0]  est_entry_clk,
  input  logic [2:0]  est_forward,
  input  logic [2:0]  est_stage_clk,

  // covariance store registers
  input  logic [1:0]  store_write,
  input  logic [1:0]  store_write_clk,
  input  logic [1:0]  store_read,
  input  logic [1:0]  store_read_clk,

  // factor engine write data
  input  logic [1:0]  cholesky_write,
  input  logic [1:0]  cholesky_write_clk,

  // SRS input registers
  input  logic        srs_take,
  input  logic        srs_in_clk,
  input  logic        srs_beat,
  input  logic        srs_beat_clk
);

  localparam int UNITS = 57;
  localparam int ROWS = 25;

  // Each row is a macro clock pin, an existing gate or a bank, and takes units first to last
  string row_name [ROWS] = '{
    "u_res_store.u_ram_0 clk", "u_res_store.u_ram_1 clk", "u_res_store.u_ram_2 clk",
    "u_cov_store.u_ram_0 rclk", "u_cov_store.u_ram_1 rclk", "u_cov_store.u_ram_2 rclk",
    "u_cov_store.u_ram_0 wclk", "u_cov_store.u_ram_1 wclk", "u_cov_store.u_ram_2 wclk",
    "u_despread.u_clock_gate (existing)",
    "u_despread.g_port products", "u_despread.g_port sums and bases",
    "u_despread.g_port acc_re/acc_im, per pair", "u_despread.g_port final_re/final_im",
    "u_despread.res_wr_data", "u_wht_tx.fifo_q, per entry", "u_res_store.write_data_q",
    "u_res_store.u_ram_N.rd_data, per macro", "u_est_rx.fifo_data_q, per entry",
    "u_est_rx.forward_data_q, per stage", "u_cov_store.wr_data_q, per channel",
    "u_cov_store.rd_word_q, per channel", "u_factor.u_cholesky.wr_data, per channel", "u_srs_rx.in_data",
    "u_srs_rx.beat_data"
  };
  int row_flops [ROWS] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 224, 252, 136, 136, 384, 68, 384, 128, 64, 64, 64, 64,
                           64, 64, 64};
  int row_units [ROWS] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 8, 1, 1, 16, 1, 3, 4, 3, 2, 2, 2, 1, 1};

  // Name the revision's gate of each row, by unit. The existing despreader gate and the SRS input
  // registers have none.
  string row_gate [ROWS] = '{
    "u_res_store.u_ram_0.u_clock_gate", "u_res_store.u_ram_1.u_clock_gate", "u_res_store.u_ram_2.u_clock_gate",
    "u_cov_store.u_ram_0.u_read_gate", "u_cov_store.u_ram_1.u_read_gate", "u_cov_store.u_ram_2.u_read_gate",
    "u_cov_store.u_ram_0.u_write_gate", "u_cov_store.u_ram_1.u_write_gate", "u_cov_store.u_ram_2.u_write_gate",
    "",
    "u_despread.u_product_gate", "u_despread.u_sum_gate",
    "u_despread.g_pair[%0d].u_clock_gate", "u_despread.u_final_gate",
    "u_despread.u_word_gate", "u_wht_tx.g_entry[%0d].u_clock_gate", "u_res_store.u_write_gate",
    "u_res_store.u_ram_%0d.u_data_gate", "u_est_rx.g_entry[%0d].u_clock_gate",
    "u_est_rx.g_stage[%0d].u_clock_gate", "u_cov_store.g_write[%0d].u_clock_gate",
    "u_cov_store.g_word[%0d].u_clock_gate", "u_factor.u_cholesky.g_write[%0d].u_clock_gate", "",
    ""
  };
  localparam int GATES = 54;

  logic [UNITS-1:0] load;
  logic [UNITS-1:0] unit_clk;
  logic [7:0]       pair_load;
  logic [15:0]      wht_load;
  logic [3:0]       est_load;

  // Decode the per-unit loads
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      pair_load[p] = sum_valid && sum_pair == 3'(p);
    end
    for (int e = 0; e < 16; e++) begin
      wht_load[e] = wht_push && wht_write == 4'(e);
    end
    for (int e = 0; e < 4; e++) begin
      est_load[e] = est_push && est_write == 2'(e);
    end
  end

  // List the units, first row lowest
  assign load = {srs_beat, srs_take, cholesky_write, store_read, store_write, est_forward, est_load, res_read,
                 res_write, wht_load, round_valid, sum_valid && sum_close, pair_load, product_valid, in_valid,
                 despread_open, cov_write, cov_read, res_access};
  assign unit_clk = {srs_beat_clk, srs_in_clk, cholesky_write_clk, store_read_clk, store_write_clk, est_stage_clk,
                     est_entry_clk, res_read_clk, res_write_clk, wht_entry_clk, word_clk, final_clk, pair_clk, sum_clk,
                     product_clk, despread_clk, cov_wclk, cov_rclk, res_clk};

  // Count from the end of the core reset to the end of the run. The window is taken at the falling
  // edge, so that every clock edge of a cycle sees the same value.
  logic    in_window = 1'b0;
  longint  window = 0;
  longint  first_cycle = -1;
  longint  cycle = 0;
  longint  loads [UNITS];
  longint  pulses [UNITS];

  // Count the cycles of the core reset and each unit's clock pulses in them, taken as the window is
  logic    in_reset = 1'b0;
  longint  reset_cycles = 0;
  longint  reset_pulses [UNITS];

  initial begin
    for (int u = 0; u < UNITS; u++) begin
      loads[u] = 0;
      pulses[u] = 0;
      reset_pulses[u] = 0;
    end
  end

  always @(negedge clk) begin
    in_window <= rst_n === 1'b1;
    in_reset <= rst_n === 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_reset) begin
      reset_cycles <= reset_cycles + 1;
    end
    if (in_window) begin
      if (first_cycle < 0) begin
        first_cycle <= cycle;
      end
      window <= window + 1;
      for (int u = 0; u < UNITS; u++) begin
        if (load[u] === 1'b1) begin
          loads[u] <= loads[u] + 1;
        end
      end
      if ((window + 1) % 20000 == 0) begin
        $display("duty: %0d cycles counted", window + 1);
      end
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    always @(posedge unit_clk[u]) begin
      if (in_window) begin
        pulses[u] <= pulses[u] + 1;
      end
      if (in_reset) begin
        reset_pulses[u] <= reset_pulses[u] + 1;
      end
    end
  end

  // Print one row: its loads and clock pulses summed over its units
  function automatic string row_line(string name, int flops, int units, int first, output bit empty);
    longint row_loads = 0;
    longint row_pulses = 0;
    real load_duty;
    real clock_duty;
    for (int u = first; u < first + units; u++) begin
      row_loads += loads[u];
      row_pulses += pulses[u];
    end
    load_duty = 100.0 * real'(row_loads) / (real'(window) * real'(units));
    clock_duty = 100.0 * real'(row_pulses) / (real'(window) * real'(units));
    empty = row_loads == 0 || row_pulses == 0;
    return $sformatf("%-44s %5s %5d %9d %7.3f %10d %7.3f", name, flops == 0 ? "-" : $sformatf("%0d", flops * units),
                     units, row_loads, load_duty, row_pulses, clock_duty);
  endfunction

  // Write the table and check that every count can be trusted
  final begin
    string report_file = "duty.txt";
    string lines [$];
    string failures [$];
    int file;
    int first = 0;
    int gates;
    string gate;
    bit empty;
    void'($value$plusargs("duty_report=%s", report_file));
    lines.push_back($sformatf("window: %0d cycles of clk, from cycle %0d (first cycle after the core reset) to cycle %0d (end of the run)",
                              window, first_cycle, cycle));
    lines.push_back($sformatf("%-44s %5s %5s %9s %7s %10s %7s", "pin, gate or bank", "flops", "units", "loads",
                              "load %", "clock", "clock %"));
    for (int r = 0; r < ROWS; r++) begin
      lines.push_back(row_line(row_name[r], row_flops[r], row_units[r], first, empty));
      if (empty) failures.push_back($sformatf("no load or no clock pulse in %s", row_name[r]));
      first += row_units[r];
    end
    if (first != UNITS) failures.push_back($sformatf("the rows take %0d units of %0d", first, UNITS));
    if (window == 0) failures.push_back("the window is empty");

`ifdef LOW_POWER
    // Check that every gate of the revision is open in every cycle of the core reset
    first = 0;
    gates = 0;
    for (int r = 0; r < ROWS; r++) begin
      for (int u = first; u < first + row_units[r] && row_gate[r] != ""; u++) begin
        gate = row_units[r] > 1 ? $sformatf(row_gate[r], u - first) : row_gate[r];
        gates++;
        if (reset_pulses[u] < reset_cycles) begin
          failures.push_back($sformatf("%s closed in reset, %0d clock pulses in %0d reset cycles", gate,
                                       reset_pulses[u], reset_cycles));
        end
        else if (reset_pulses[u] > reset_cycles) begin
          failures.push_back($sformatf("%s gave %0d clock pulses in %0d reset cycles", gate, reset_pulses[u],
                                       reset_cycles));
        end
      end
      first += row_units[r];
    end
    if (gates != GATES) failures.push_back($sformatf("%0d gates checked in reset, of %0d", gates, GATES));
    if (reset_cycles == 0) failures.push_back("no cycle of the core reset was counted");
    $display("duty: reset: %0d cycles of the core reset, %0d gates checked open in each", reset_cycles, gates);
`endif
    file = $fopen(report_file, "w");
    if (file == 0) failures.push_back($sformatf("cannot write %s", report_file));
    foreach (lines[i]) begin
      $display("duty: %s", lines[i]);
      if (file != 0) $fdisplay(file, "%s", lines[i]);
    end
    if (file != 0) $fclose(file);
    foreach (failures[i]) begin
      $display("duty: FAIL: %s", failures[i]);
    end
    if (failures.size() == 0) $display("duty: PASS, %0d rows written to %s", ROWS, report_file);
  end

endmodule
