// Reset synchronizer

module ice_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n,
  output logic rst_port_n
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;

  // Sample the raw reset on both edges, so no flop here uses it asynchronously
  always_ff @(posedge clk) begin
    stage1_q <= rst_in_n;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  assign rst_out_n = stage3_q;

  // Clear the port handshake flops one edge early, so that they are already low
  // in the first cycle of reset and rise only as the reset ends
  assign rst_port_n = stage2_q;

endmodule
