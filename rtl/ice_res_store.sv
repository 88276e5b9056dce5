// Residual store

module ice_res_store
  import ice_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // despreader writes
  input  logic                res_wr_valid,
  input  logic                res_wr_bank,
  input  logic [6:0]          res_wr_index,
  input  logic [VEC_BITS-1:0] res_wr_data,

  // covariance engine reads
  input  logic                vec_req,
  input  logic                vec_bank,
  input  logic [6:0]          vec_index,
  output logic                vec_valid,
  output logic [VEC_BITS-1:0] vec_data
);

  logic                write_pending_q;
  logic [7:0]          write_addr_q;
  logic [VEC_BITS-1:0] write_data_q;
  logic                read_pending_q;
  logic [7:0]          read_addr_q;
  logic                read_issued_q;

  logic                ram_ce;
  logic [7:0]          ram_addr;

  // Bank B starts at word 128, so the bank is the top address bit
  if (BANK_B_BASE != 128) begin : g_bank_check
    $error("ice_res_store: bank B must start at word 128");
  end

  // Buffer the residual write
  always_ff @(posedge clk) begin
    if (res_wr_valid) begin
      write_addr_q <= {res_wr_bank, res_wr_index};
      write_data_q <= res_wr_data;
    end
  end

  // Hold the vector request
  always_ff @(posedge clk) begin
    if (vec_req) begin
      read_addr_q <= {vec_bank, vec_index};
    end
  end

  // Give the port to the write first; a read that meets it slips one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending_q <= 1'b0;
      read_pending_q <= 1'b0;
      read_issued_q <= 1'b0;
      vec_valid <= 1'b0;
    end
    else begin
      write_pending_q <= res_wr_valid;
      read_pending_q <= vec_req || (read_pending_q && write_pending_q);
      read_issued_q <= read_pending_q && !write_pending_q;
      vec_valid <= read_issued_q;
    end
  end

  assign ram_ce = write_pending_q || read_pending_q;
  assign ram_addr = write_pending_q ? write_addr_q : read_addr_q;

  ice_res_ram u_ram_0 (
    .clk     (clk),
    .ce      (ram_ce),
    .we      (write_pending_q),
    .addr    (ram_addr),
    .wr_data (write_data_q[127:0]),
    .rd_data (vec_data[127:0])
  );

  ice_res_ram u_ram_1 (
    .clk     (clk),
    .ce      (ram_ce),
    .we      (write_pending_q),
    .addr    (ram_addr),
    .wr_data (write_data_q[255:128]),
    .rd_data (vec_data[255:128])
  );

  ice_res_ram u_ram_2 (
    .clk     (clk),
    .ce      (ram_ce),
    .we      (write_pending_q),
    .addr    (ram_addr),
    .wr_data (write_data_q[383:256]),
    .rd_data (vec_data[383:256])
  );

  // Check the request spacing
  write_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(res_wr_valid && write_pending_q));
  read_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(vec_req && read_pending_q));

endmodule
