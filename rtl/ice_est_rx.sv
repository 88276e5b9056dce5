// Estimate stream receiver

module ice_est_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_port_n,

  // estimate stream
  input  logic [63:0] est_tdata,
  input  logic        est_tvalid,
  output logic        est_tready,
  input  logic        est_tlast,
  input  logic [1:0]  est_tuser,

  // channel to the factor engine
  output logic        est_beat_valid,
  output logic [2:0]  est_beat_index,
  output logic [63:0] est_beat_data,
  output logic        est_beat_commit,
  output logic [1:0]  est_beat_subband,
  input  logic        est_slot_free,
  input  logic        est_open,

  output logic        ev_est_drop
);

  localparam int DEPTH = 4;
  localparam int STAGES = 3;
  localparam int BEATS = 8;

  // input registers next to the pins
  logic               in_valid_q;
  logic               in_ready_q;
  logic [63:0]        in_data_q;
  logic               in_last_q;
  logic [1:0]         in_user_q;
  logic               accepted;

  // framing
  logic [3:0]         count_q;
  logic [1:0]         subband_q;
  logic               keep;
  logic               commit;
  logic [1:0]         subband;

  // skid buffer
  logic [DEPTH-1:0][63:0] fifo_data_q;
  logic [DEPTH-1:0][2:0]  fifo_index_q;
  logic [DEPTH-1:0]       fifo_commit_q;
  logic [DEPTH-1:0][1:0]  fifo_subband_q;
  logic [1:0]             write_q;
  logic [1:0]             read_q;
  logic [2:0]             count_fifo_q;
  logic [2:0]             count_fifo_next;
  logic                   push;
  logic                   pop;
  logic                   credit_q;

  // channel stages along the south edge, forward and back
  logic [STAGES-1:0]        forward_valid_q;
  logic [STAGES-1:0][63:0]  forward_data_q;
  logic [STAGES-1:0][2:0]   forward_index_q;
  logic [STAGES-1:0]        forward_commit_q;
  logic [STAGES-1:0][1:0]   forward_subband_q;
  logic [STAGES-1:0]        back_free_q;
  logic [STAGES-1:0]        back_open_q;

  // Sample the stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_ready_q <= 1'b0;
    end
    else begin
      in_valid_q <= est_tvalid;
      in_ready_q <= est_tready;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= est_tdata;
    in_last_q <= est_tlast;
    in_user_q <= est_tuser;
  end

  assign accepted = in_valid_q && in_ready_q;

  // Frame the groups: beats 0 to 7 go on, a group that does not end on beat 7 is discarded
  assign keep = (count_q < 4'(BEATS));
  assign commit = in_last_q && (count_q == 4'(BEATS - 1));
  assign subband = (count_q == 4'd0) ? in_user_q : subband_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 4'd0;
      ev_est_drop <= 1'b0;
    end
    else begin
      ev_est_drop <= accepted && in_last_q && !commit;
      if (accepted) begin
        if (in_last_q) begin
          count_q <= 4'd0;
        end
        else if (keep) begin
          count_q <= count_q + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accepted && count_q == 4'd0) begin
      subband_q <= in_user_q;
    end
  end

  // Buffer the kept beats until the factor engine has a free slot
  assign push = accepted && keep;
  assign pop = credit_q && (count_fifo_q != 3'd0);
  assign count_fifo_next = count_fifo_q + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 2'd0;
      read_q <= 2'd0;
      count_fifo_q <= 3'd0;
      credit_q <= 1'b1;
    end
    else begin
      if (push) begin
        write_q <= write_q + 2'd1;
      end
      if (pop) begin
        read_q <= read_q + 2'd1;
      end
      count_fifo_q <= count_fifo_next;
      if (pop && fifo_commit_q[read_q]) begin
        credit_q <= 1'b0;
      end
      else if (back_free_q[STAGES-1]) begin
        credit_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data_q[write_q] <= in_data_q;
      fifo_index_q[write_q] <= count_q[2:0];
      fifo_commit_q[write_q] <= commit;
      fifo_subband_q[write_q] <= subband;
    end
  end

  // Take a beat only if the buffer can hold it and the ones already on their way; count a
  // beat in every ready cycle, so that est_tvalid goes to nothing but its input register
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      est_tready <= 1'b0;
    end
    else begin
      est_tready <= back_open_q[STAGES-1] && (count_fifo_next + 3'(est_tready) <= 3'(DEPTH - 1));
    end
  end

  // Carry the beats to the factor engine and the slot credit back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid_q <= '0;
      back_free_q <= '0;
      back_open_q <= '0;
    end
    else begin
      forward_valid_q <= {forward_valid_q[STAGES-2:0], pop};
      back_free_q <= {back_free_q[STAGES-2:0], est_slot_free};
      back_open_q <= {back_open_q[STAGES-2:0], est_open};
    end
  end

  always_ff @(posedge clk) begin
    forward_data_q <= {forward_data_q[STAGES-2:0], fifo_data_q[read_q]};
    forward_index_q <= {forward_index_q[STAGES-2:0], fifo_index_q[read_q]};
    forward_commit_q <= {forward_commit_q[STAGES-2:0], fifo_commit_q[read_q]};
    forward_subband_q <= {forward_subband_q[STAGES-2:0], fifo_subband_q[read_q]};
  end

  assign est_beat_valid = forward_valid_q[STAGES-1];
  assign est_beat_data = forward_data_q[STAGES-1];
  assign est_beat_index = forward_index_q[STAGES-1];
  assign est_beat_commit = forward_commit_q[STAGES-1];
  assign est_beat_subband = forward_subband_q[STAGES-1];

endmodule
