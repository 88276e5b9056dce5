// Port energy monitor

module ice_energy_monitor (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 res_wr_valid,
  input  logic [6:0]           res_wr_index,
  input  logic [383:0]         res_wr_data,
  input  logic                 sym_done,
  input  logic [3:0][27:0]     sym_done_energy
);

  localparam int PORTS = 16;
  localparam int GROUPS_PER_SUBBAND = 17;

  longint port_sum[PORTS];
  longint expected[4];
  bit     known[4];
  bit     check_next = 0;
  int     symbols = 0;
  int     mismatches = 0;

  // Sum each port's energy from the residual words as the despreader writes them
  always @(posedge clk) begin
    if (rst_n === 1'b1 && res_wr_valid === 1'b1) begin
      int group;
      int subband;
      longint largest;
      longint part_re;
      longint part_im;
      group = int'(res_wr_index);
      subband = group / GROUPS_PER_SUBBAND;
      largest = 0;
      for (int p = 0; p < PORTS; p++) begin
        part_re = longint'($signed(res_wr_data[24 * p +: 12]));
        part_im = longint'($signed(res_wr_data[24 * p + 12 +: 12]));
        if (group % GROUPS_PER_SUBBAND == 0) port_sum[p] = 0;
        port_sum[p] += part_re * part_re + part_im * part_im;
        if (port_sum[p] > largest) largest = port_sum[p];
      end
      if (group % GROUPS_PER_SUBBAND == GROUPS_PER_SUBBAND - 1) begin
        expected[subband] = largest;
        known[subband] = 1;
      end
    end
  end

  // Compare the despreader's largest sums in the cycle after sym_done, from which they are valid
  always @(posedge clk) begin
    if (check_next) begin
      symbols++;
      for (int b = 0; b < 4; b++) begin
        if (!known[b] || longint'(sym_done_energy[b]) != expected[b]) begin
          mismatches++;
          if (mismatches <= 10)
            $display("energy: FAIL: symbol %0d subband %0d: the despreader gives %0d, its residual words %0d",
                     symbols, b, sym_done_energy[b], known[b] ? expected[b] : -1);
        end
      end
    end
    check_next = rst_n === 1'b1 && sym_done === 1'b1;
  end

  // Report at the end of the run
  final begin
    $display("energy: %0d symbols checked, %0d subband mismatches", symbols, mismatches);
    if (symbols == 0) $display("energy: FAIL: no symbol completed");
    else if (mismatches == 0) $display("energy: PASS");
  end

endmodule
