// Factor engine and whitener

module ice_factor
  import ice_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_en,

  // sequencer
  input  logic                      factor_start,
  input  logic [SUBBANDS-1:0]       fac_active,
  input  logic [2:0]                fac_wht_shift,
  input  logic [1:0][2:0]           fac_lane_shift,
  input  logic                      whiten_enable,
  input  logic                      factor_parity,
  output logic                      factor_busy,
  output logic                      factor_done,
  output logic [SUBBANDS-1:0]       factor_npp,
  output logic                      whiten_idle,

  // covariance store, factor port
  output logic [1:0]                fac_rd_en,
  output logic [1:0][8:0]           fac_rd_addr,
  input  logic [1:0][63:0]          fac_rd_data,
  output logic [1:0]                fac_wr_en,
  output logic [1:0][8:0]           fac_wr_addr,
  output logic [1:0][63:0]          fac_wr_data,
  output logic [1:0][1:0]           fac_wr_mask,

  // estimate channel from the receiver
  input  logic                      est_beat_valid,
  input  logic [2:0]                est_beat_index,
  input  logic [63:0]               est_beat_data,
  input  logic                      est_beat_commit,
  input  logic [1:0]                est_beat_subband,
  output logic                      est_slot_free,
  output logic                      est_open,

  // whitened channel to the output FIFO
  output logic                      wht_beat_valid,
  output logic [63:0]               wht_beat_data,
  output logic                      wht_beat_last,
  output logic [2:0]                wht_beat_user,
  output logic                      wht_reserve,
  input  logic                      wht_room,

  // events
  output logic                      ev_sat_fac,
  output logic                      ev_sat_wht,
  output logic                      ev_est_inactive
);

  localparam int RECIPROCALS = SUBBANDS * PORTS;

  logic                             gated_clk;
  logic                             whiten_busy;

  // cholesky side
  logic [1:0]                       cholesky_rd_en;
  logic [1:0][8:0]                  cholesky_rd_addr;
  logic [1:0][31:0]                 cholesky_operand_a;
  logic [1:0][16:0]                 cholesky_operand_b_re;
  logic [1:0][15:0]                 cholesky_operand_b_im;
  logic [4:0]                       cholesky_scale_shift;
  logic [1:0][31:0]                 update_old;
  logic [5:0]                       cholesky_reciprocal_select;
  logic [1:0]                       row_write;
  logic [3:0]                       row_write_col;
  logic [1:0][3:0]                  row_read_col;
  logic [1:0][31:0]                 row_value;
  logic                             reciprocal_write;
  logic [5:0]                       reciprocal_write_index;
  logic [14:0]                      pivot;
  logic [15:0]                      root;
  logic [2:0]                       root_shift;

  // whitener side
  logic [1:0]                       whiten_rd_en;
  logic [1:0][8:0]                  whiten_rd_addr;
  logic [1:0][31:0]                 whiten_operand_a;
  logic [1:0]                       whiten_use_v;
  logic [1:0][16:0]                 whiten_operand_b_re;
  logic [1:0][15:0]                 whiten_operand_b_im;
  logic [1:0][4:0]                  whiten_scale_shift;
  logic [5:0]                       whiten_reciprocal_select;
  logic [1:0][73:0]                 whiten_acc_operand;
  logic [1:0][73:0]                 acc_operand;

  // lanes
  logic [1:0][31:0]                 operand_a;
  logic [1:0]                       use_v;
  logic [1:0][16:0]                 operand_b_re;
  logic [1:0][15:0]                 operand_b_im;
  logic [1:0][4:0]                  scale_shift;
  logic [1:0][73:0]                 acc_next;
  logic [1:0][31:0]                 update_result;
  logic [1:0]                       update_saturated;
  logic [1:0][31:0]                 scale_result;
  logic [1:0]                       scale_saturated;
  logic [1:0]                       v_saturated;
  logic [1:0][3:0]                  prescale_shift;

  logic [RECIPROCALS-1:0][18:0]     reciprocal_q;
  logic [18:0]                      reciprocal_value;

  // Gate the datapath clock while neither factoring nor whitening; open in reset
  ice_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (factor_busy || factor_start || whiten_busy || !rst_n),
    .test_en   (test_en),
    .gated_clk (gated_clk)
  );

  ice_cholesky u_cholesky (
    .clk                    (clk),
    .gated_clk              (gated_clk),
    .rst_n                  (rst_n),
    .factor_start           (factor_start),
    .fac_active             (fac_active),
    .factor_busy            (factor_busy),
    .factor_done            (factor_done),
    .factor_npp             (factor_npp),
    .ev_sat_fac             (ev_sat_fac),
    .rd_en                  (cholesky_rd_en),
    .rd_addr                (cholesky_rd_addr),
    .rd_data                (fac_rd_data),
    .wr_en                  (fac_wr_en),
    .wr_addr                (fac_wr_addr),
    .wr_data                (fac_wr_data),
    .wr_mask                (fac_wr_mask),
    .operand_a              (cholesky_operand_a),
    .operand_b_re           (cholesky_operand_b_re),
    .operand_b_im           (cholesky_operand_b_im),
    .scale_shift            (cholesky_scale_shift),
    .update_old             (update_old),
    .scale_result           (scale_result),
    .scale_saturated        (scale_saturated),
    .update_result          (update_result),
    .update_saturated       (update_saturated),
    .row_write              (row_write),
    .row_write_col          (row_write_col),
    .row_read_col           (row_read_col),
    .row_value              (row_value),
    .reciprocal_select      (cholesky_reciprocal_select),
    .reciprocal_value       (reciprocal_value),
    .reciprocal_write       (reciprocal_write),
    .reciprocal_write_index (reciprocal_write_index),
    .pivot                  (pivot),
    .root                   (root),
    .root_shift             (root_shift)
  );

  ice_rsqrt u_rsqrt (
    .clk   (gated_clk),
    .pivot (pivot),
    .root  (root),
    .shift (root_shift)
  );

  ice_whiten u_whiten (
    .clk               (clk),
    .gated_clk         (gated_clk),
    .rst_n             (rst_n),
    .whiten_enable     (whiten_enable),
    .fac_active        (fac_active),
    .fac_wht_shift     (fac_wht_shift),
    .factor_parity     (factor_parity),
    .whiten_idle       (whiten_idle),
    .whiten_busy       (whiten_busy),
    .beat_valid        (est_beat_valid),
    .beat_index        (est_beat_index),
    .beat_data         (est_beat_data),
    .beat_commit       (est_beat_commit),
    .beat_subband      (est_beat_subband),
    .slot_free         (est_slot_free),
    .est_open          (est_open),
    .out_valid         (wht_beat_valid),
    .out_data          (wht_beat_data),
    .out_last          (wht_beat_last),
    .out_user          (wht_beat_user),
    .out_reserve       (wht_reserve),
    .out_room          (wht_room),
    .rd_en             (whiten_rd_en),
    .rd_addr           (whiten_rd_addr),
    .rd_data           (fac_rd_data),
    .factor_mode       (factor_busy),
    .row_write         (row_write),
    .row_write_col     (row_write_col),
    .row_read_col      (row_read_col),
    .row_value         (row_value),
    .operand_a         (whiten_operand_a),
    .use_v             (whiten_use_v),
    .operand_b_re      (whiten_operand_b_re),
    .operand_b_im      (whiten_operand_b_im),
    .scale_shift       (whiten_scale_shift),
    .acc_operand       (whiten_acc_operand),
    .acc_next          (acc_next),
    .scale_result      (scale_result),
    .scale_saturated   (scale_saturated),
    .v_saturated       (v_saturated),
    .reciprocal_select (whiten_reciprocal_select),
    .reciprocal_value  (reciprocal_value),
    .ev_sat_wht        (ev_sat_wht),
    .ev_est_inactive   (ev_est_inactive)
  );

  // Keep the reciprocal diagonals of all rows
  always_ff @(posedge gated_clk) begin
    if (reciprocal_write) begin
      reciprocal_q[reciprocal_write_index] <= {root, root_shift};
    end
  end

  // Share the lanes and the store port; factoring and whitening never overlap. An update
  // accumulates onto 2^13, its rounding half. The whitener never scales on both lanes at once.
  assign reciprocal_value = reciprocal_q[factor_busy ? cholesky_reciprocal_select : whiten_reciprocal_select];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      acc_operand[lane] = factor_busy ? {37'sd8192, 37'sd8192} : whiten_acc_operand[lane];
      operand_a[lane] = factor_busy ? cholesky_operand_a[lane] : whiten_operand_a[lane];
      use_v[lane] = !factor_busy && whiten_use_v[lane];
      operand_b_re[lane] = factor_busy ? cholesky_operand_b_re[lane] : whiten_operand_b_re[lane];
      operand_b_im[lane] = factor_busy ? cholesky_operand_b_im[lane] : whiten_operand_b_im[lane];
      scale_shift[lane] = factor_busy ? cholesky_scale_shift : whiten_scale_shift[lane];
      fac_rd_addr[lane] = factor_busy ? cholesky_rd_addr[lane] : whiten_rd_addr[lane];
    end
  end

  assign fac_rd_en = cholesky_rd_en | whiten_rd_en;
  assign prescale_shift[0] = 4'd7 + {1'b0, fac_lane_shift[0]};
  assign prescale_shift[1] = 4'd7 + {1'b0, fac_lane_shift[1]};

  ice_factor_lane u_lane_0 (
    .clk              (gated_clk),
    .operand_a        (operand_a[0]),
    .use_v            (use_v[0]),
    .operand_b_re     (operand_b_re[0]),
    .operand_b_im     (operand_b_im[0]),
    .scale_shift      (scale_shift[0]),
    .prescale_shift   (prescale_shift[0]),
    .acc_operand      (acc_operand[0]),
    .acc_next         (acc_next[0]),
    .update_old       (update_old[0]),
    .update_result    (update_result[0]),
    .update_saturated (update_saturated[0]),
    .scale_result     (scale_result[0]),
    .scale_saturated  (scale_saturated[0]),
    .v_saturated      (v_saturated[0])
  );

  ice_factor_lane u_lane_1 (
    .clk              (gated_clk),
    .operand_a        (operand_a[1]),
    .use_v            (use_v[1]),
    .operand_b_re     (operand_b_re[1]),
    .operand_b_im     (operand_b_im[1]),
    .scale_shift      (scale_shift[1]),
    .prescale_shift   (prescale_shift[1]),
    .acc_operand      (acc_operand[1]),
    .acc_next         (acc_next[1]),
    .update_old       (update_old[1]),
    .update_result    (update_result[1]),
    .update_saturated (update_saturated[1]),
    .scale_result     (scale_result[1]),
    .scale_saturated  (scale_saturated[1]),
    .v_saturated      (v_saturated[1])
  );

endmodule
