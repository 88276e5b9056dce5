// Residual store macro wrapper

module ice_res_ram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data
);

  logic         read_q;
  logic [127:0] macro_data;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (macro_data)
  );

  // Register the read next to the macro and hold it until the next read
  always_ff @(posedge clk) begin
    read_q <= ce && !we;
    if (read_q) begin
      rd_data <= macro_data;
    end
  end

endmodule
