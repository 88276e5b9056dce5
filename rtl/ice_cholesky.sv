// Cholesky factorization sequencer and diagonal path

module ice_cholesky
  import ice_pkg::*;
(
  input  logic                      clk,
  input  logic                      gated_clk,
  input  logic                      rst_n,

  input  logic                      factor_start,
  input  logic [SUBBANDS-1:0]       fac_active,
  output logic                      factor_busy,
  output logic                      factor_done,
  output logic [SUBBANDS-1:0]       factor_npp,
  output logic                      ev_sat_fac,

  // store requests, each driven by a flip-flop
  output logic [1:0]                rd_en,
  output logic [1:0][8:0]           rd_addr,
  input  logic [1:0][63:0]          rd_data,
  output logic [1:0]                wr_en,
  output logic [1:0][8:0]           wr_addr,
  output logic [1:0][63:0]          wr_data,
  output logic [1:0][1:0]           wr_mask,

  // lane operands for the next slot, and lane results
  output logic [1:0][31:0]          operand_a,
  output logic [1:0][16:0]          operand_b_re,
  output logic [1:0][15:0]          operand_b_im,
  output logic [4:0]                scale_shift,
  output logic [1:0][31:0]          update_old,
  input  logic [1:0][31:0]          scale_result,
  input  logic [1:0]                scale_saturated,
  input  logic [1:0][31:0]          update_result,
  input  logic [1:0]                update_saturated,

  // scaled row, kept in the whitener's w registers
  output logic [1:0]                row_write,
  output logic [3:0]                row_write_col,
  output logic [1:0][3:0]           row_read_col,
  input  logic [1:0][31:0]          row_value,

  // reciprocal diagonals
  output logic [5:0]                reciprocal_select,
  input  logic [18:0]               reciprocal_value,
  output logic                      reciprocal_write,
  output logic [5:0]                reciprocal_write_index,
  output logic [14:0]               pivot,
  input  logic [15:0]               root,
  input  logic [2:0]                root_shift
);

  // Lane operations are issued one cycle after their decision and read the store in that cycle.
  // A scaling uses the multipliers 4 cycles later and writes 7 cycles later, an update uses
  // them 1 cycle later and writes 4 cycles later, and the diagonal path writes 15 cycles after
  // its read. The issue rules below keep every multiplier slot and store channel to one user.
  localparam int STAGES = 7;
  localparam int SCALE_WRITE = 6;
  localparam int UPDATE_WRITE = 3;
  localparam int DIAG_STAGES = 16;
  localparam int DIAG_BLOCKS_SCALE = 7;
  localparam int DIAG_BLOCKS_UPDATE = 10;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } state_t;

  state_t                          state_q;
  logic [SUBBANDS-1:0]             active_q;
  logic [3:0]                      round_q;
  logic [1:0]                      band_q;
  logic                            update_q;
  logic [3:0]                      col_j_q;
  logic [3:0]                      col_l_q;
  logic [4:0]                      scaled_q;
  logic [SUBBANDS-1:0]             pivot_wait_q;
  logic [SUBBANDS-1:0]             pivot_ready_q;
  logic [SUBBANDS-1:0][4:0]        diag_count_q;
  logic                            done_q;

  // issued lane operations by stage (stage 0 is the read cycle)
  logic [STAGES-1:0]               op_valid_q;
  logic [STAGES-1:0]               op_scale_q;
  logic [STAGES-1:0]               op_pair_q;
  logic [STAGES-1:0]               op_pivot_q;
  logic [STAGES-1:0][1:0]          op_band_q;
  logic [STAGES-1:0][7:0]          op_entry_q;
  logic [3:0][3:0]                 op_row_q;
  logic [STAGES-1:0][3:0]          op_col_q;
  logic [3:0]                      op_j_q;

  // diagonal path tags by stage (stage 0 is the read cycle)
  logic [DIAG_STAGES-1:0]          diag_valid_q;
  logic [DIAG_STAGES-1:0][1:0]     diag_band_q;
  logic [DIAG_STAGES-1:0][3:0]     diag_row_q;
  logic [3:0]                      diag_upper_q;

  // diagonal path data
  logic [14:0]                     diag_s4_d;
  logic [14:0]                     diag_s5_d;
  logic [14:0]                     diag_s6_d;
  logic [14:0]                     diag_s7_d;
  logic [14:0]                     diag_s8_d;
  logic [14:0]                     diag_s9_d;
  logic [14:0]                     diag_s10_d;
  logic [14:0]                     diag_s11_d;
  logic [14:0]                     diag_s12_d;
  logic [22:0]                     diag_s13_product_low;
  logic [22:0]                     diag_s13_product_high;
  logic [31:0]                     diag_product;
  logic [2:0]                      diag_s13_z;
  logic [31:0]                     diag_s14_round;
  logic [2:0]                      diag_s14_z;

  // write tags for the pivot bookkeeping
  logic                            wr_pivot_q;
  logic                            wr_diag_q;
  logic [1:0]                      wr_band_q;

  logic [31:0]                     row_head_q;
  logic                            row_first;

  // next lane operation
  logic [3:0]                      next_row;
  logic [3:0]                      next_col;
  logic [7:0]                      next_entry;
  logic                            next_pair;
  logic                            next_pivot;
  logic [8:0]                      next_word;
  logic                            next_second;
  logic [3:0]                      next_need;
  logic                            next_ready;
  logic                            next_last;
  logic                            hazard;
  logic                            issue;

  // next diagonal
  logic                            diag_go;
  logic [1:0]                      diag_band;
  logic [3:0]                      diag_row;
  logic [8:0]                      diag_word;

  // writes loaded this cycle
  logic [1:0]                      wr_en_next;
  logic [1:0][8:0]                 wr_addr_next;
  logic [1:0][63:0]                wr_data_next;
  logic [1:0][1:0]                 wr_mask_next;
  logic                            scale_writes;
  logic                            update_writes;
  logic                            diag_writes;

  // sequencer step
  logic [1:0]                      following_band;
  logic                            following_band_found;
  logic [1:0]                      first_band;
  logic                            any_active;
  logic                            finished;

  logic [1:0][31:0]                stage3_entry;
  logic [15:0]                     diag_entry;
  logic [15:0]                     diag_v;
  logic [4:0]                      diag_scale_shift;
  logic                            diag_clamp;
  logic [7:0]                      diag_first;
  logic [1:0]                      lowest_band;

  // Find the first entry of row r: 16r - r(r-1)/2
  function automatic logic [7:0] row_start(input logic [3:0] r);
    case (r)
      4'd0: return 8'd0;
      4'd1: return 8'd16;
      4'd2: return 8'd31;
      4'd3: return 8'd45;
      4'd4: return 8'd58;
      4'd5: return 8'd70;
      4'd6: return 8'd81;
      4'd7: return 8'd91;
      4'd8: return 8'd100;
      4'd9: return 8'd108;
      4'd10: return 8'd115;
      4'd11: return 8'd121;
      4'd12: return 8'd126;
      4'd13: return 8'd130;
      4'd14: return 8'd133;
      default: return 8'd135;
    endcase
  endfunction

  // Place a subband's word in the store
  function automatic logic [8:0] store_word(input logic [1:0] band, input logic [6:0] word);
    return {1'b0, band, 6'd0} + {5'd0, band, 2'd0} + {2'd0, word};
  endfunction

  // Find the active subbands above and at the start
  always_comb begin
    following_band = band_q;
    following_band_found = 1'b0;
    for (int b = SUBBANDS - 1; b >= 0; b--) begin
      if (active_q[b] && 2'(b) > band_q) begin
        following_band = 2'(b);
        following_band_found = 1'b1;
      end
    end
  end

  always_comb begin
    first_band = 2'd0;
    lowest_band = 2'd0;
    for (int b = SUBBANDS - 1; b >= 0; b--) begin
      if (fac_active[b]) begin
        first_band = 2'(b);
      end
      if (active_q[b]) begin
        lowest_band = 2'(b);
      end
    end
  end

  assign any_active = |fac_active;

  // Describe the next operation: a scaling covers row i from column j, an update row j from column l
  always_comb begin
    if (update_q) begin
      next_row = col_j_q;
      next_col = col_l_q;
    end
    else begin
      next_row = round_q;
      next_col = col_j_q;
    end
    next_entry = row_start(next_row) + 8'(next_col - next_row);
    next_pair = (next_col != 4'd15);
    next_pivot = update_q && (col_j_q == round_q + 4'd1) && (col_l_q == col_j_q);
    next_word = store_word(band_q, next_entry[7:1]);
    next_second = next_entry[0] && next_pair;
    next_need = (next_pair ? next_col + 4'd1 : next_col) - round_q;
    if (update_q) begin
      next_last = (col_j_q == 4'd15);
    end
    else begin
      next_last = (col_j_q >= 4'd14);
    end
  end

  // Pick the diagonal to launch, lowest subband first
  always_comb begin
    diag_band = 2'd0;
    for (int b = SUBBANDS - 1; b >= 0; b--) begin
      if (pivot_wait_q[b]) begin
        diag_band = 2'(b);
      end
    end
    diag_row = diag_count_q[diag_band][3:0];
    diag_first = row_start(diag_row);
    diag_word = store_word(diag_band, diag_first[7:1]);
  end

  // Assemble the writes that load this cycle
  assign scale_writes = op_valid_q[SCALE_WRITE] && op_scale_q[SCALE_WRITE];
  assign update_writes = op_valid_q[UPDATE_WRITE] && !op_scale_q[UPDATE_WRITE];
  assign diag_writes = diag_valid_q[DIAG_STAGES - 2];

  always_comb begin
    logic [7:0]       entry;
    logic [1:0]       band;
    logic             pair;
    logic [1:0][31:0] result;
    wr_en_next = '0;
    wr_addr_next = '0;
    wr_data_next = '0;
    wr_mask_next = '0;
    entry = op_entry_q[UPDATE_WRITE];
    band = op_band_q[UPDATE_WRITE];
    pair = op_pair_q[UPDATE_WRITE];
    result = update_result;
    if (scale_writes) begin
      entry = op_entry_q[SCALE_WRITE];
      band = op_band_q[SCALE_WRITE];
      pair = op_pair_q[SCALE_WRITE];
      result = scale_result;
    end
    if (scale_writes || update_writes) begin
      wr_en_next[0] = 1'b1;
      wr_addr_next[0] = store_word(band, entry[7:1]);
      if (!entry[0]) begin
        wr_data_next[0] = {result[1], result[0]};
        wr_mask_next[0] = {pair, 1'b1};
      end
      else begin
        wr_data_next[0] = {result[0], 32'd0};
        wr_mask_next[0] = 2'b10;
        wr_en_next[1] = pair;
        wr_addr_next[1] = store_word(band, entry[7:1]) + 9'd1;
        wr_data_next[1] = {32'd0, result[1]};
        wr_mask_next[1] = 2'b01;
      end
    end
    if (diag_writes) begin
      entry = row_start(diag_row_q[DIAG_STAGES - 2]);
      wr_en_next[0] = 1'b1;
      wr_addr_next[0] = store_word(diag_band_q[DIAG_STAGES - 2], entry[7:1]);
      wr_data_next[0] = entry[0] ? {16'd0, diag_v, 32'd0} : {32'd0, 16'd0, diag_v};
      wr_mask_next[0] = entry[0] ? 2'b10 : 2'b01;
    end
  end

  // Keep a read off any word that is written in the same cycle
  always_comb begin
    hazard = 1'b0;
    for (int channel = 0; channel < 2; channel++) begin
      if (wr_en_next[channel] && wr_addr_next[channel] == next_word) begin
        hazard = 1'b1;
      end
      if (wr_en_next[channel] && next_second && wr_addr_next[channel] == next_word + 9'd1) begin
        hazard = 1'b1;
      end
    end
  end

  // Decide the next issue
  always_comb begin
    diag_go = (state_q != IDLE) && (pivot_wait_q != '0);
    for (int channel = 0; channel < 2; channel++) begin
      if (wr_en_next[channel] && wr_addr_next[channel] == diag_word) begin
        diag_go = 1'b0;
      end
    end
    if (update_q) begin
      next_ready = ({1'b0, next_need} <= scaled_q)
                   && !(op_valid_q[2] && op_scale_q[2])
                   && !diag_valid_q[DIAG_BLOCKS_UPDATE];
    end
    else begin
      next_ready = pivot_ready_q[band_q]
                   && !diag_valid_q[DIAG_BLOCKS_SCALE];
    end
    issue = (state_q == RUN) && next_ready && !hazard && !diag_go;
  end

  // Step through the jobs: per round, each active subband's scaling and then its update
  assign finished = (state_q == DRAIN)
                    && !(|diag_valid_q)
                    && !(|pivot_wait_q)
                    && !(|op_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      pivot_wait_q <= '0;
      pivot_ready_q <= '0;
      factor_npp <= '0;
      done_q <= 1'b0;
    end
    else begin
      done_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (factor_start) begin
            active_q <= fac_active;
            round_q <= 4'd0;
            band_q <= first_band;
            update_q <= 1'b0;
            col_j_q <= 4'd1;
            col_l_q <= 4'd1;
            pivot_wait_q <= fac_active;
            pivot_ready_q <= '0;
            factor_npp <= '0;
            for (int b = 0; b < SUBBANDS; b++) begin
              diag_count_q[b] <= 5'd0;
            end
            state_q <= any_active ? RUN : DRAIN;
          end
        end
        RUN: begin
          if (issue && !update_q) begin
            if (next_last) begin
              pivot_ready_q[band_q] <= 1'b0;
              update_q <= 1'b1;
              col_j_q <= round_q + 4'd1;
              col_l_q <= round_q + 4'd1;
            end
            else begin
              col_j_q <= col_j_q + 4'd2;
            end
          end
          else if (issue && !next_last) begin
            if (col_l_q < 4'd14) begin
              col_l_q <= col_l_q + 4'd2;
            end
            else begin
              col_j_q <= col_j_q + 4'd1;
              col_l_q <= col_j_q + 4'd1;
            end
          end
          else if (issue) begin
            update_q <= 1'b0;
            if (following_band_found) begin
              band_q <= following_band;
              col_j_q <= round_q + 4'd1;
            end
            else if (round_q == 4'd14) begin
              state_q <= DRAIN;
            end
            else begin
              round_q <= round_q + 4'd1;
              band_q <= lowest_band;
              col_j_q <= round_q + 4'd2;
            end
          end
        end
        DRAIN: begin
          if (finished) begin
            state_q <= IDLE;
            done_q <= 1'b1;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase

      // Launch the diagonal path and track the pivots
      if (diag_go) begin
        pivot_wait_q[diag_band] <= 1'b0;
        diag_count_q[diag_band] <= diag_count_q[diag_band] + 5'd1;
      end
      if (wr_pivot_q) begin
        pivot_wait_q[wr_band_q] <= 1'b1;
      end
      if (wr_diag_q) begin
        pivot_ready_q[wr_band_q] <= 1'b1;
      end
      if (diag_valid_q[3] && diag_clamp) begin
        factor_npp[diag_band_q[3]] <= 1'b1;
      end
    end
  end

  // Count the scaled entries of the current row; an update job has drained every scaling
  always_ff @(posedge clk) begin
    if (issue && !update_q && col_j_q == round_q + 4'd1) begin
      scaled_q <= 5'd0;
    end
    else if (scale_writes) begin
      scaled_q <= scaled_q + (op_pair_q[SCALE_WRITE] ? 5'd2 : 5'd1);
    end
  end

  assign factor_busy = (state_q != IDLE);
  assign factor_done = done_q;

  // Follow the issued operations and the diagonals down their pipelines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_q <= '0;
      diag_valid_q <= '0;
    end
    else begin
      op_valid_q <= {op_valid_q[STAGES-2:0], issue};
      diag_valid_q <= {diag_valid_q[DIAG_STAGES-2:0], diag_go};
    end
  end

  always_ff @(posedge clk) begin
    op_scale_q <= {op_scale_q[STAGES-2:0], !update_q};
    op_pair_q <= {op_pair_q[STAGES-2:0], next_pair};
    op_pivot_q <= {op_pivot_q[STAGES-2:0], next_pivot};
    op_band_q <= {op_band_q[STAGES-2:0], band_q};
    op_entry_q <= {op_entry_q[STAGES-2:0], next_entry};
    op_row_q <= {op_row_q[2:0], round_q};
    op_col_q <= {op_col_q[STAGES-2:0], next_col};
    op_j_q <= col_j_q;
    diag_band_q <= {diag_band_q[DIAG_STAGES-2:0], diag_band};
    diag_row_q <= {diag_row_q[DIAG_STAGES-2:0], diag_row};
    diag_upper_q <= {diag_upper_q[2:0], diag_first[0]};
  end

  // Drive the store requests from flip-flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= '0;
      wr_en <= '0;
      wr_pivot_q <= 1'b0;
      wr_diag_q <= 1'b0;
    end
    else begin
      rd_en[0] <= diag_go || issue;
      rd_en[1] <= issue && next_second;
      wr_en <= wr_en_next;
      wr_pivot_q <= update_writes && op_pivot_q[UPDATE_WRITE];
      wr_diag_q <= diag_writes;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr[0] <= diag_go ? diag_word : next_word;
    rd_addr[1] <= next_word + 9'd1;
    wr_addr <= wr_addr_next;
    wr_data <= wr_data_next;
    wr_mask <= wr_mask_next;
    wr_band_q <= diag_writes ? diag_band_q[DIAG_STAGES - 2] : op_band_q[UPDATE_WRITE];
  end

  // Pick the two entries of a pair from the read words
  assign stage3_entry[0] = op_entry_q[3][0] ? rd_data[0][63:32] : rd_data[0][31:0];
  assign stage3_entry[1] = op_entry_q[3][0] ? rd_data[1][31:0] : rd_data[0][63:32];

  // Feed the lanes: a scaling takes its entries at stage 3, an update its row values at stage 0.
  // V(i,j) is lane 0's V(i,l) in the first operation of update row j, and is held for the rest.
  assign row_read_col[0] = op_col_q[0];
  assign row_read_col[1] = op_pair_q[0] ? op_col_q[0] + 4'd1 : op_col_q[0];
  assign row_first = (op_col_q[0] == op_j_q);

  always_ff @(posedge gated_clk) begin
    if (row_first) begin
      row_head_q <= row_value[0];
    end
  end

  always_comb begin
    reciprocal_select = {op_band_q[3], op_row_q[3]};
    scale_shift = 5'd15 - {2'd0, reciprocal_value[2:0]};
    for (int lane = 0; lane < 2; lane++) begin
      update_old[lane] = stage3_entry[lane];
      if (op_valid_q[3] && op_scale_q[3]) begin
        operand_a[lane] = stage3_entry[lane];
        operand_b_re[lane] = {1'b0, reciprocal_value[18:3]};
        operand_b_im[lane] = 16'd0;
      end
      else begin
        operand_a[lane] = row_first ? row_value[0] : row_head_q;
        operand_b_re[lane] = {row_value[lane][15], row_value[lane][15:0]};
        operand_b_im[lane] = row_value[lane][31:16];
      end
    end
  end

  // Keep the scaled row for the update
  assign row_write = {scale_writes && op_pair_q[SCALE_WRITE], scale_writes};
  assign row_write_col = op_col_q[SCALE_WRITE];

  // Report saturated scalings and updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_sat_fac <= 1'b0;
    end
    else begin
      ev_sat_fac <= (scale_writes && (scale_saturated[0] || (op_pair_q[SCALE_WRITE] && scale_saturated[1])))
                    || (update_writes && (update_saturated[0] || (op_pair_q[UPDATE_WRITE] && update_saturated[1])));
    end
  end

  // Clamp the pivot: a = A(i,i).re, d = 1 when a <= 0
  assign diag_entry = diag_upper_q[3] ? rd_data[0][47:32] : rd_data[0][15:0];
  assign diag_clamp = diag_entry[15] || (diag_entry == 16'd0);

  always_ff @(posedge gated_clk) begin
    diag_s4_d <= diag_clamp ? 15'd1 : diag_entry[14:0];
  end

  assign pivot = diag_s4_d;

  // Carry d to the scaling of the diagonal
  always_ff @(posedge gated_clk) begin
    diag_s5_d <= diag_s4_d;
    diag_s6_d <= diag_s5_d;
    diag_s7_d <= diag_s6_d;
    diag_s8_d <= diag_s7_d;
    diag_s9_d <= diag_s8_d;
    diag_s10_d <= diag_s9_d;
    diag_s11_d <= diag_s10_d;
    diag_s12_d <= diag_s11_d;
  end

  // Store the reciprocal diagonal as soon as it is known
  assign reciprocal_write = diag_valid_q[12];
  assign reciprocal_write_index = {diag_band_q[12], diag_row_q[12]};

  // Scale the diagonal: V(i,i) = rne(d * y1, 15 - z), at most 23,169 for any pivot
  always_ff @(posedge gated_clk) begin
    diag_s13_product_low <= diag_s12_d * root[7:0];
    diag_s13_product_high <= diag_s12_d * root[15:8];
    diag_s13_z <= root_shift;
  end

  assign diag_product = 32'(diag_s13_product_low) + {1'b0, diag_s13_product_high, 8'd0};

  assign diag_scale_shift = 5'd15 - {2'd0, diag_s13_z};

  always_ff @(posedge gated_clk) begin
    diag_s14_round <= diag_product + ((32'd1 << (diag_scale_shift - 5'd1)) - 32'd1)
                      + 32'(diag_product[diag_scale_shift]);
    diag_s14_z <= diag_s13_z;
  end

  assign diag_v = 16'(diag_s14_round >> (4'd15 - {1'b0, diag_s14_z}));

endmodule
