// Whitener: forward substitution of two vectors in flight

module ice_whiten
  import ice_pkg::*;
  import ice_whiten_schedule::*;
(
  input  logic                      clk,
  input  logic                      gated_clk,
  input  logic                      rst_n,

  // settings of the valid factor
  input  logic                      whiten_enable,
  input  logic [SUBBANDS-1:0]       fac_active,
  input  logic [2:0]                fac_wht_shift,
  input  logic                      factor_parity,
  output logic                      whiten_idle,
  output logic                      whiten_busy,

  // estimate beats from the receiver, and the slot credit back
  input  logic                      beat_valid,
  input  logic [2:0]                beat_index,
  input  logic [63:0]               beat_data,
  input  logic                      beat_commit,
  input  logic [1:0]                beat_subband,
  output logic                      slot_free,
  output logic                      est_open,

  // whitened beats to the output FIFO
  output logic                      out_valid,
  output logic [63:0]               out_data,
  output logic                      out_last,
  output logic [2:0]                out_user,
  output logic                      out_reserve,
  input  logic                      out_room,

  // store reads of the factor
  output logic [1:0]                rd_en,
  output logic [1:0][8:0]           rd_addr,
  input  logic [1:0][63:0]          rd_data,

  // scaled row of the factorization, in the w registers of context 0
  input  logic                      factor_mode,
  input  logic [1:0]                row_write,
  input  logic [3:0]                row_write_col,
  input  logic [1:0][3:0]           row_read_col,
  output logic [1:0][31:0]          row_value,

  // lanes
  output logic [1:0][31:0]          operand_a,
  output logic [1:0]                use_v,
  output logic [1:0][16:0]          operand_b_re,
  output logic [1:0][15:0]          operand_b_im,
  output logic [1:0][4:0]           scale_shift,
  output logic [1:0][73:0]          acc_operand,
  input  logic [1:0][73:0]          acc_next,
  input  logic [1:0][31:0]          scale_result,
  input  logic [1:0]                scale_saturated,
  input  logic [1:0]                v_saturated,
  output logic [5:0]                reciprocal_select,
  input  logic [18:0]               reciprocal_value,

  output logic                      ev_sat_wht,
  output logic                      ev_est_inactive
);

  // A vector starts in cycle START_PHASE of a frame, 6 cycles before its offset 0, and the
  // schedule is read LOOKAHEAD cycles ahead of each slot. Within a lane, a slot at offset t
  // reads the store at t-4, loads its operands at the end of t-1, accumulates in t+1 and
  // delivers a scaling result in t+2.
  localparam int BEATS = 8;
  localparam int PIPE = 7;
  localparam int READ = 0;
  localparam int LOAD = 3;
  localparam int SLOT = 4;
  localparam int ACCUMULATE = 5;
  localparam int RESULT = 6;
  localparam int SHARED = SHARED_ROWS / 2;
  localparam int PRIVATE = BEATS - SHARED;

  // frame and contexts
  logic [6:0]                      phase_q;
  logic                            young_q;
  logic [1:0]                      ctx_valid_q;
  logic                            pending_q;
  logic [1:0][1:0]                 ctx_band_q;
  logic [1:0]                      ctx_parity_q;
  logic [1:0]                      ctx_inactive_q;
  logic                            start;
  logic                            boundary;

  // input slot
  logic [BEATS-1:0][63:0]          slot_q;
  logic                            slot_full_q;
  logic [1:0]                      slot_band_q;

  // schedule lookup
  logic [6:0]                      look_residue;
  logic                            look_next;
  logic                            look_young;
  logic [1:0]                      look_valid;
  logic [48:0]                     look_entry;
  logic [1:0][21:0]                lane_op;
  logic [4:0]                      push;

  // per-lane pipeline from the read (stage 0) to the scaling result (stage 6)
  logic [PIPE-1:0][1:0]            op_valid_q;
  logic [PIPE-1:0][1:0]            op_scale_q;
  logic [PIPE-1:0][1:0]            op_ctx_q;
  logic [PIPE-1:0][1:0][3:0]       op_k_q;
  logic [PIPE-1:0][1:0][3:0]       op_i_q;
  logic [PIPE-1:0][1:0]            op_upper_q;
  logic [PIPE-1:0][1:0]            op_acc_bypass_q;
  logic [PIPE-1:0][1:0]            op_w_bypass_q;

  // accumulators of the rows on each lane, and the outputs
  logic [1:0][SHARED-1:0][73:0]    shared_q;
  logic [1:0][1:0][PRIVATE-1:0][73:0] private_q;
  logic [1:0][73:0]                acc_operand_q;
  logic [1:0][73:0]                bank_value;
  logic [1:0][PORTS-1:0][31:0]     w_q;

  logic [1:0]                      look_ctx;
  logic [1:0][8:0]                 look_word;
  logic [4:0]                      whiten_shift_base;
  logic [1:0]                      unload_lane;
  logic [2:0]                      unload_beat;
  logic                            unloading;
  logic [63:0]                     unload_data;
  logic [1:0][73:0]                unload_value;
  logic                            reciprocal_lane;
  logic                            look_push_ctx;
  logic                            look_push_valid;
  logic [LOOKAHEAD-1:0]            push_valid_q;
  logic [LOOKAHEAD-1:0]            push_ctx_q;
  logic [LOOKAHEAD-1:0][2:0]       push_beat_q;
  logic                            push_ctx;
  logic [2:0]                      push_beat;
  logic [1:0]                      load_active;
  logic [1:0]                      result_active;

  // Read the schedule ahead; from cycle 63 on it describes the next frame
  assign look_next = (phase_q >= 7'(PERIOD - LOOKAHEAD));
  assign look_residue = look_next ? phase_q - 7'(PERIOD - LOOKAHEAD) : phase_q + 7'(LOOKAHEAD);
  assign look_young = look_next ? !young_q : young_q;

  assign look_entry = schedule_entry(look_residue);
  assign lane_op = look_entry[43:0];
  assign push = look_entry[48:44];

  // Resolve each lane's vector to its context
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      look_ctx[lane] = lane_op[lane][19] ? !look_young : look_young;
      if (look_next) begin
        look_valid[lane] = lane_op[lane][21] && (lane_op[lane][19] ? ctx_valid_q[young_q] : pending_q);
      end
      else begin
        look_valid[lane] = lane_op[lane][21] && ctx_valid_q[look_ctx[lane]];
      end
      look_word[lane] = {1'b0, ctx_band_q[look_ctx[lane]], 6'd0} + {5'd0, ctx_band_q[look_ctx[lane]], 2'd0}
                        + {2'd0, lane_op[lane][10:4]};
    end
  end

  // Count the frame; with nothing in flight, wait in the start cycle
  assign boundary = (phase_q == 7'(PERIOD - 1));
  assign start = (phase_q == 7'(START_PHASE)) && slot_full_q && whiten_enable && out_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 7'(START_PHASE);
      young_q <= 1'b0;
      ctx_valid_q <= '0;
      pending_q <= 1'b0;
      slot_full_q <= 1'b0;
    end
    else begin
      if (ctx_valid_q == '0 && !pending_q && !start) begin
        phase_q <= 7'(START_PHASE);
      end
      else if (boundary) begin
        phase_q <= 7'd0;
      end
      else begin
        phase_q <= phase_q + 7'd1;
      end
      if (start) begin
        pending_q <= 1'b1;
        slot_full_q <= 1'b0;
      end
      if (boundary) begin
        young_q <= !young_q;
        ctx_valid_q[!young_q] <= pending_q;
        pending_q <= 1'b0;
      end
      if (beat_valid && beat_commit) begin
        slot_full_q <= 1'b1;
      end
    end
  end

  // Stamp the new vector with the factor it starts on
  always_ff @(posedge clk) begin
    if (start) begin
      ctx_band_q[!young_q] <= slot_band_q;
      ctx_parity_q[!young_q] <= factor_parity;
      ctx_inactive_q[!young_q] <= !fac_active[slot_band_q];
    end
  end

  // Collect the estimate beats in the slot
  always_ff @(posedge gated_clk) begin
    if (beat_valid) begin
      slot_q[beat_index] <= beat_data;
    end
    if (beat_valid && beat_commit) begin
      slot_band_q <= beat_subband;
    end
  end

  // Report the start, the inactive subbands and the credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_reserve <= 1'b0;
      ev_est_inactive <= 1'b0;
      slot_free <= 1'b0;
      est_open <= 1'b0;
    end
    else begin
      out_reserve <= start;
      ev_est_inactive <= start && !fac_active[slot_band_q];
      slot_free <= ctx_valid_q[young_q] && phase_q == 7'(BEATS);
      est_open <= whiten_enable;
    end
  end

  assign whiten_idle = (ctx_valid_q == '0) && !pending_q;
  assign whiten_busy = !whiten_idle || beat_valid;

  // Follow each lane's operation from its read to its result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_q <= '0;
      rd_en <= '0;
    end
    else begin
      op_valid_q <= {op_valid_q[PIPE-2:0], look_valid};
      for (int lane = 0; lane < 2; lane++) begin
        rd_en[lane] <= look_valid[lane] && !lane_op[lane][20];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      rd_addr[lane] <= look_word[lane];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      op_scale_q[READ][lane] <= lane_op[lane][20];
      op_ctx_q[READ][lane] <= look_ctx[lane];
      op_k_q[READ][lane] <= lane_op[lane][18:15];
      op_i_q[READ][lane] <= lane_op[lane][14:11];
      op_upper_q[READ][lane] <= lane_op[lane][3];
      op_acc_bypass_q[READ][lane] <= lane_op[lane][2];
      op_w_bypass_q[READ][lane] <= lane_op[lane][1];
    end
    for (int stage = 1; stage < PIPE; stage++) begin
      op_scale_q[stage] <= op_scale_q[stage-1];
      op_ctx_q[stage] <= op_ctx_q[stage-1];
      op_k_q[stage] <= op_k_q[stage-1];
      op_i_q[stage] <= op_i_q[stage-1];
      op_upper_q[stage] <= op_upper_q[stage-1];
      op_acc_bypass_q[stage] <= op_acc_bypass_q[stage-1];
      op_w_bypass_q[stage] <= op_w_bypass_q[stage-1];
    end
  end

  // Load the operands: a MAC takes V(k,i) from the store and w_k, a scaling v_i and y1_i
  assign whiten_shift_base = 5'd22 - {2'd0, fac_wht_shift};

  assign reciprocal_lane = op_scale_q[LOAD][1];
  assign reciprocal_select = {ctx_band_q[op_ctx_q[LOAD][reciprocal_lane]], op_i_q[LOAD][reciprocal_lane]};

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [1:0]  k;
      logic [3:0]  i;
      logic [31:0] w;
      k = op_k_q[LOAD][lane][1:0];
      i = op_i_q[LOAD][lane];
      scale_shift[lane] = whiten_shift_base - {2'd0, reciprocal_value[2:0]};
      use_v[lane] = op_scale_q[LOAD][lane] && (i != 4'd0);
      if (op_w_bypass_q[LOAD][lane]) begin
        w = scale_result[(k[1] ^ k[0]) ? 1 : 0];
      end
      else begin
        w = row_value[lane];
      end
      if (op_scale_q[LOAD][lane]) begin
        operand_a[lane] = slot_q[0][31:0];
        operand_b_re[lane] = {1'b0, reciprocal_value[18:3]};
        operand_b_im[lane] = 16'd0;
      end
      else begin
        operand_a[lane] = op_upper_q[LOAD][lane] ? rd_data[lane][63:32] : rd_data[lane][31:0];
        operand_b_re[lane] = {w[15], w[15:0]};
        operand_b_im[lane] = w[31:16];
      end
    end
  end

  // Load the rows' accumulators from the slot in the first eight cycles of a vector
  assign unloading = ctx_valid_q[young_q] && (phase_q < 7'(BEATS));
  assign unload_beat = phase_q[2:0];
  assign unload_data = slot_q[unload_beat];
  assign unload_lane = {unload_beat[0], !unload_beat[0]};

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic signed [36:0] re;
      logic signed [36:0] im;
      re = 37'(signed'(unload_data[32*half +: 16])) <<< (7 + fac_wht_shift);
      im = 37'(signed'(unload_data[32*half + 16 +: 16])) <<< (7 + fac_wht_shift);
      unload_value[half] = {im, re};
    end
  end

  // Accumulate; a MAC right after one of the same row takes the sum before it is stored.
  // Rows 0 to 9 (index 0 to 4 on each lane) finish before their vector turns old, so the
  // two vectors share them; rows 10 to 15 have an accumulator per vector. Index 0 holds
  // row 1 on lane 1 and nothing on lane 0, whose row 0 has no MAC.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic       ctx;
      ctx = op_ctx_q[SLOT][lane];
      case (op_i_q[SLOT][lane][3:1])
        3'd0: bank_value[lane] = shared_q[1][0];
        3'd1: bank_value[lane] = shared_q[lane][1];
        3'd2: bank_value[lane] = shared_q[lane][2];
        3'd3: bank_value[lane] = shared_q[lane][3];
        3'd4: bank_value[lane] = shared_q[lane][4];
        3'd5: bank_value[lane] = private_q[lane][ctx][0];
        3'd6: bank_value[lane] = private_q[lane][ctx][1];
        default: bank_value[lane] = private_q[lane][ctx][2];
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      acc_operand_q[lane] <= op_acc_bypass_q[SLOT][lane] ? acc_next[lane] : bank_value[lane];
    end
  end

  assign acc_operand = acc_operand_q;

  // Row 2p of beat p goes to lane p mod 2 and row 2p+1 to the other lane, both at index p;
  // row 0 needs no accumulator, since its scaling takes h_0 straight from the slot
  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int index = 0; index < BEATS; index++) begin
        logic        load;
        logic        add;
        logic [73:0] initial_value;
        load = unloading && unload_beat == 3'(index);
        add = op_valid_q[ACCUMULATE][lane] && !op_scale_q[ACCUMULATE][lane]
              && op_i_q[ACCUMULATE][lane][3:1] == 3'(index);
        initial_value = unload_lane[lane] ? unload_value[0] : unload_value[1];
        if (index < SHARED && !(lane == 0 && index == 0)) begin
          if (add) begin
            shared_q[lane][index] <= acc_next[lane];
          end
          else if (load) begin
            shared_q[lane][index] <= initial_value;
          end
        end
        else if (index >= SHARED) begin
          if (load) begin
            private_q[lane][young_q][index - SHARED] <= initial_value;
          end
          if (add) begin
            private_q[lane][op_ctx_q[ACCUMULATE][lane]][index - SHARED] <= acc_next[lane];
          end
        end
      end
    end
  end

  // Keep every w for the later MACs and the output; while factoring, keep the scaled row
  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (factor_mode) begin
        if (row_write[lane]) begin
          w_q[0][row_write_col + 4'(lane)] <= scale_result[lane];
        end
      end
      else if (op_valid_q[RESULT][lane] && op_scale_q[RESULT][lane]) begin
        w_q[op_ctx_q[RESULT][lane]][op_i_q[RESULT][lane]] <= scale_result[lane];
      end
    end
  end

  // Read w_k for each lane's MAC, or the row for the factor update
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (factor_mode) begin
        row_value[lane] = w_q[0][row_read_col[lane]];
      end
      else begin
        row_value[lane] = w_q[op_ctx_q[LOAD][lane]][op_k_q[LOAD][lane]];
      end
    end
  end

  // Report saturation of v and w on active vectors
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      load_active[lane] = op_valid_q[LOAD][lane] && use_v[lane] && !ctx_inactive_q[op_ctx_q[LOAD][lane]];
      result_active[lane] = op_valid_q[RESULT][lane] && op_scale_q[RESULT][lane]
                            && !ctx_inactive_q[op_ctx_q[RESULT][lane]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_sat_wht <= 1'b0;
    end
    else begin
      ev_sat_wht <= |(load_active & v_saturated) || |(result_active & scale_saturated);
    end
  end

  // Push the output beats, looked up with the operations; inactive subbands give zeros
  assign look_push_ctx = push[3] ? !look_young : look_young;
  assign look_push_valid = push[4] && (look_next ? (push[3] ? ctx_valid_q[young_q] : pending_q)
                                                 : ctx_valid_q[look_push_ctx]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid_q <= '0;
      out_valid <= 1'b0;
    end
    else begin
      push_valid_q <= {push_valid_q[LOOKAHEAD-2:0], look_push_valid};
      out_valid <= push_valid_q[LOOKAHEAD-1];
    end
  end

  always_ff @(posedge gated_clk) begin
    push_ctx_q <= {push_ctx_q[LOOKAHEAD-2:0], look_push_ctx};
    push_beat_q <= {push_beat_q[LOOKAHEAD-2:0], push[2:0]};
  end

  assign push_ctx = push_ctx_q[LOOKAHEAD-1];
  assign push_beat = push_beat_q[LOOKAHEAD-1];

  always_ff @(posedge gated_clk) begin
    if (ctx_inactive_q[push_ctx]) begin
      out_data <= 64'd0;
    end
    else begin
      out_data <= {w_q[push_ctx][{push_beat, 1'b1}], w_q[push_ctx][{push_beat, 1'b0}]};
    end
    out_last <= (push_beat == 3'd7);
    out_user <= {ctx_parity_q[push_ctx], ctx_band_q[push_ctx]};
  end

endmodule
