// Whitened stream output FIFO

module ice_wht_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_port_n,

  // channel from the whitener
  input  logic        wht_beat_valid,
  input  logic [63:0] wht_beat_data,
  input  logic        wht_beat_last,
  input  logic [2:0]  wht_beat_user,
  input  logic        wht_reserve,
  output logic        wht_room,

  // whitened stream
  output logic [63:0] wht_tdata,
  output logic        wht_tvalid,
  input  logic        wht_tready,
  output logic        wht_tlast,
  output logic [2:0]  wht_tuser
);

  // The entries count the beats in the storage and in the output register together, so
  // two vectors in flight can reserve all of them.
  localparam int DEPTH = 16;
  localparam int BEATS = 8;

  logic [DEPTH-1:0][67:0] fifo_q;
  logic [3:0]             write_q;
  logic [3:0]             read_q;
  logic [4:0]             stored_q;
  logic [4:0]             reserved_q;
  logic [4:0]             reserved_next;
  logic                   leave;
  logic                   load;

  // Send a beat when the output register is free or its beat leaves
  assign leave = wht_tvalid && wht_tready;
  assign load = (stored_q != 5'd0) && (!wht_tvalid || wht_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 4'd0;
      read_q <= 4'd0;
      stored_q <= 5'd0;
    end
    else begin
      if (wht_beat_valid) begin
        write_q <= write_q + 4'd1;
      end
      if (load) begin
        read_q <= read_q + 4'd1;
      end
      stored_q <= stored_q + 5'(wht_beat_valid) - 5'(load);
    end
  end

  // Offer a beat
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      wht_tvalid <= 1'b0;
    end
    else if (load) begin
      wht_tvalid <= 1'b1;
    end
    else if (leave) begin
      wht_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wht_beat_valid) begin
      fifo_q[write_q] <= {wht_beat_user, wht_beat_last, wht_beat_data};
    end
    if (load) begin
      wht_tdata <= fifo_q[read_q][63:0];
    end
  end

  // Reset the sideband outputs too, since they are control outputs that a neighbour may sample
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      wht_tlast <= 1'b0;
      wht_tuser <= 3'd0;
    end
    else if (load) begin
      {wht_tuser, wht_tlast} <= fifo_q[read_q][67:64];
    end
  end

  // Reserve eight entries for each vector as it starts and free one as each beat leaves
  assign reserved_next = reserved_q + (wht_reserve ? 5'(BEATS) : 5'd0) - 5'(leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= 5'd0;
      wht_room <= 1'b0;
    end
    else begin
      reserved_q <= reserved_next;
      wht_room <= (reserved_next <= 5'(DEPTH - BEATS));
    end
  end

  // Check that no beat arrives without its reserved entry
  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reserved_q <= 5'(DEPTH));

endmodule
