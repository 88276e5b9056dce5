// Silkworm-ICE top level

module silkworm_ice
  import ice_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  // SRS stream
  input  logic [63:0] srs_tdata,
  input  logic        srs_tvalid,
  output logic        srs_tready,
  input  logic        srs_tlast,
  input  logic [1:0]  srs_tuser,

  // estimate stream
  input  logic [63:0] est_tdata,
  input  logic        est_tvalid,
  output logic        est_tready,
  input  logic        est_tlast,
  input  logic [1:0]  est_tuser,

  // whitened stream
  output logic [63:0] wht_tdata,
  output logic        wht_tvalid,
  input  logic        wht_tready,
  output logic        wht_tlast,
  output logic [2:0]  wht_tuser,

  // register port
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // scan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Chains are stitched in the layout, so the RTL leaves scan_in and scan_en unread
  assign scan_out = '0;

  // resets
  logic                     core_reset_n;
  logic                     core_port_reset_n;
  logic                     cfg_reset_n;
  logic                     cfg_port_reset_n;

  // register access
  logic                     acc_valid;
  logic                     acc_we;
  logic [7:0]               acc_addr;
  logic [31:0]              acc_wdata;
  logic [31:0]              acc_rdata;

  // settings
  logic                     set_enable;
  logic                     set_comb4;
  logic [10:0]              set_zc_len;
  logic [23:0]              set_zc_scale;
  logic [10:0]              set_zc_root;
  logic [1:0][1:0]          set_hyp_offset;
  logic [1:0][3:0]          set_hyp_shift;
  logic                     set_hyp_sel;
  logic [3:0]               set_active;
  logic [1:0]               set_symbols;
  logic [4:0]               set_res_shift;
  logic [2:0]               set_wht_shift;

  // occasion copy
  logic                     occ_comb4;
  logic [10:0]              occ_zc_len;
  logic [23:0]              occ_zc_scale;
  logic [10:0]              occ_zc_root;
  logic [1:0][1:0]          occ_hyp_offset;
  logic [1:0][3:0]          occ_hyp_shift;
  logic                     occ_hyp_sel;
  logic [3:0]               occ_active;
  logic [4:0]               occ_res_shift;
  logic [2:0]               occ_wht_shift;
  logic                     occ_busy;

  // beats
  logic                     beat_valid;
  logic [63:0]              beat_data;
  logic [2:0]               beat_pair;
  logic [11:0]              beat_re;
  logic                     beat_first;
  logic                     beat_last;
  logic                     sym_abort;
  logic                     sym_bank;
  logic                     sym_first;
  logic                     sym_final;

  // sequence samples
  logic                     seq_take;
  logic                     seq_valid;
  logic [1:0][11:0]         seq_re;
  logic [1:0][11:0]         seq_im;

  // residual writes
  logic                     res_wr_valid;
  logic                     res_wr_bank;
  logic [6:0]               res_wr_index;
  logic [VEC_BITS-1:0]      res_wr_data;

  // completed symbols
  logic                     sym_done;
  logic                     sym_done_bank;
  logic                     sym_done_first;
  logic                     sym_done_final;
  logic [3:0][3:0]          sym_done_bits;

  // residual reads
  logic                     vec_req;
  logic                     vec_bank;
  logic [6:0]               vec_index;
  logic                     vec_valid;
  logic [VEC_BITS-1:0]      vec_data;

  // pass control
  logic                     pass_start;
  logic                     pass_bank;
  logic                     pass_first;
  logic [3:0][4:0]          pass_exp;
  logic [3:0][4:0]          pass_rescale;
  logic                     pass_busy;
  logic                     pass_done;
  logic [15:0]              pass_cycles;

  // covariance store clients
  logic                     store_owner;
  logic [1:0]               cov_rd_en;
  logic [1:0][8:0]          cov_rd_addr;
  logic [1:0][63:0]         cov_rd_data;
  logic [1:0]               cov_wr_en;
  logic [1:0][8:0]          cov_wr_addr;
  logic [1:0][63:0]         cov_wr_data;
  logic [1:0][1:0]          cov_wr_mask;
  logic [1:0]               fac_rd_en;
  logic [1:0][8:0]          fac_rd_addr;
  logic [1:0][63:0]         fac_rd_data;
  logic [1:0]               fac_wr_en;
  logic [1:0][8:0]          fac_wr_addr;
  logic [1:0][63:0]         fac_wr_data;
  logic [1:0][1:0]          fac_wr_mask;

  // factor control
  logic                     factor_start;
  logic [3:0]               fac_active;
  logic [2:0]               fac_wht_shift;
  logic [1:0][2:0]          fac_lane_shift;
  logic                     whiten_enable;
  logic                     factor_parity;
  logic                     factor_busy;
  logic                     factor_done;
  logic [3:0]               factor_npp;
  logic                     whiten_idle;

  // estimate channel
  logic                     est_beat_valid;
  logic [2:0]               est_beat_index;
  logic [63:0]              est_beat_data;
  logic                     est_beat_commit;
  logic [1:0]               est_beat_subband;
  logic                     est_slot_free;
  logic                     est_open;

  // whitened channel
  logic                     wht_beat_valid;
  logic [63:0]              wht_beat_data;
  logic                     wht_beat_last;
  logic [2:0]               wht_beat_user;
  logic                     wht_reserve;
  logic                     wht_room;

  // status
  logic                     st_factor_valid;
  logic                     st_factor_parity;
  logic [3:0]               st_npp;
  logic [3:0][4:0]          st_exp;

  // events
  logic                     ev_sym_drop;
  logic                     ev_frame_err;
  logic                     ev_occ_abort;
  logic                     ev_overrun;
  logic                     ev_est_drop;
  logic                     ev_est_inactive;
  logic                     ev_sat_res;
  logic                     ev_sat_cov;
  logic                     ev_sat_fac;
  logic                     ev_sat_wht;

  // Synchronize the resets
  ice_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n   (rst_n),
    .rst_out_n  (core_reset_n),
    .rst_port_n (core_port_reset_n)
  );

  ice_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_in_n   (cfg_rst_n),
    .rst_out_n  (cfg_reset_n),
    .rst_port_n (cfg_port_reset_n)
  );

  // Registers
  ice_reg_bridge u_reg_bridge (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_reset_n),
    .cfg_rst_port_n (cfg_port_reset_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .clk       (clk),
    .rst_n     (core_reset_n),
    .acc_valid (acc_valid),
    .acc_we    (acc_we),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_rdata (acc_rdata)
  );

  ice_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .acc_valid        (acc_valid),
    .acc_we           (acc_we),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_rdata        (acc_rdata),
    .set_enable       (set_enable),
    .set_comb4        (set_comb4),
    .set_zc_len       (set_zc_len),
    .set_zc_scale     (set_zc_scale),
    .set_zc_root      (set_zc_root),
    .set_hyp_offset   (set_hyp_offset),
    .set_hyp_shift    (set_hyp_shift),
    .set_hyp_sel      (set_hyp_sel),
    .set_active       (set_active),
    .set_symbols      (set_symbols),
    .set_res_shift    (set_res_shift),
    .set_wht_shift    (set_wht_shift),
    .occ_busy         (occ_busy),
    .st_factor_valid  (st_factor_valid),
    .st_factor_parity (st_factor_parity),
    .st_npp           (st_npp),
    .st_exp           (st_exp),
    .pass_done        (pass_done),
    .pass_cycles      (pass_cycles),
    .ev_sym_drop      (ev_sym_drop),
    .ev_frame_err     (ev_frame_err),
    .ev_occ_abort     (ev_occ_abort),
    .ev_overrun       (ev_overrun),
    .ev_est_drop      (ev_est_drop),
    .ev_est_inactive  (ev_est_inactive),
    .ev_sat_res       (ev_sat_res),
    .ev_sat_cov       (ev_sat_cov),
    .ev_sat_fac       (ev_sat_fac),
    .ev_sat_wht       (ev_sat_wht)
  );

  // Front end
  ice_srs_rx u_srs_rx (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .rst_port_n     (core_port_reset_n),
    .srs_tdata      (srs_tdata),
    .srs_tvalid     (srs_tvalid),
    .srs_tready     (srs_tready),
    .srs_tlast      (srs_tlast),
    .srs_tuser      (srs_tuser),
    .set_enable     (set_enable),
    .set_comb4      (set_comb4),
    .set_zc_len     (set_zc_len),
    .set_zc_scale   (set_zc_scale),
    .set_zc_root    (set_zc_root),
    .set_hyp_offset (set_hyp_offset),
    .set_hyp_shift  (set_hyp_shift),
    .set_hyp_sel    (set_hyp_sel),
    .set_active     (set_active),
    .set_symbols    (set_symbols),
    .set_res_shift  (set_res_shift),
    .set_wht_shift  (set_wht_shift),
    .occ_comb4      (occ_comb4),
    .occ_zc_len     (occ_zc_len),
    .occ_zc_scale   (occ_zc_scale),
    .occ_zc_root    (occ_zc_root),
    .occ_hyp_offset (occ_hyp_offset),
    .occ_hyp_shift  (occ_hyp_shift),
    .occ_hyp_sel    (occ_hyp_sel),
    .occ_active     (occ_active),
    .occ_symbols    (),
    .occ_res_shift  (occ_res_shift),
    .occ_wht_shift  (occ_wht_shift),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_pair      (beat_pair),
    .beat_re        (beat_re),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .sym_abort      (sym_abort),
    .sym_bank       (sym_bank),
    .sym_first      (sym_first),
    .sym_final      (sym_final),
    .occ_start      (),
    .occ_busy       (occ_busy),
    .ev_sym_drop    (ev_sym_drop),
    .ev_frame_err   (ev_frame_err),
    .ev_occ_abort   (ev_occ_abort)
  );

  ice_zc_gen u_zc_gen (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .test_en       (scan_mode),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .occ_comb4     (occ_comb4),
    .occ_zc_len    (occ_zc_len),
    .occ_zc_scale  (occ_zc_scale),
    .occ_zc_root   (occ_zc_root),
    .occ_hyp_shift (occ_hyp_shift),
    .occ_hyp_sel   (occ_hyp_sel),
    .seq_take      (seq_take),
    .seq_valid     (seq_valid),
    .seq_re        (seq_re),
    .seq_im        (seq_im)
  );

  ice_despread u_despread (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .test_en        (scan_mode),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_pair      (beat_pair),
    .beat_re        (beat_re),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .sym_abort      (sym_abort),
    .sym_bank       (sym_bank),
    .sym_first      (sym_first),
    .sym_final      (sym_final),
    .occ_comb4      (occ_comb4),
    .occ_hyp_offset (occ_hyp_offset),
    .occ_hyp_sel    (occ_hyp_sel),
    .occ_res_shift  (occ_res_shift),
    .seq_valid      (seq_valid),
    .seq_re         (seq_re),
    .seq_im         (seq_im),
    .seq_take       (seq_take),
    .res_wr_valid   (res_wr_valid),
    .res_wr_bank    (res_wr_bank),
    .res_wr_index   (res_wr_index),
    .res_wr_data    (res_wr_data),
    .sym_done       (sym_done),
    .sym_done_bank  (sym_done_bank),
    .sym_done_first (sym_done_first),
    .sym_done_final (sym_done_final),
    .sym_done_bits  (sym_done_bits),
    .ev_sat_res     (ev_sat_res)
  );

  // Residual store
  ice_res_store u_res_store (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .res_wr_valid (res_wr_valid),
    .res_wr_bank  (res_wr_bank),
    .res_wr_index (res_wr_index),
    .res_wr_data  (res_wr_data),
    .vec_req      (vec_req),
    .vec_bank     (vec_bank),
    .vec_index    (vec_index),
    .vec_valid    (vec_valid),
    .vec_data     (vec_data)
  );

  // Sequencer
  ice_ctrl u_ctrl (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .occ_active       (occ_active),
    .occ_wht_shift    (occ_wht_shift),
    .sym_done         (sym_done),
    .sym_done_bank    (sym_done_bank),
    .sym_done_first   (sym_done_first),
    .sym_done_final   (sym_done_final),
    .sym_done_bits    (sym_done_bits),
    .pass_start       (pass_start),
    .pass_bank        (pass_bank),
    .pass_first       (pass_first),
    .pass_exp         (pass_exp),
    .pass_rescale     (pass_rescale),
    .pass_busy        (pass_busy),
    .pass_done        (pass_done),
    .store_owner      (store_owner),
    .factor_start     (factor_start),
    .fac_active       (fac_active),
    .fac_wht_shift    (fac_wht_shift),
    .fac_lane_shift   (fac_lane_shift),
    .whiten_enable    (whiten_enable),
    .factor_parity    (factor_parity),
    .factor_busy      (factor_busy),
    .factor_done      (factor_done),
    .factor_npp       (factor_npp),
    .whiten_idle      (whiten_idle),
    .ev_overrun       (ev_overrun),
    .st_factor_valid  (st_factor_valid),
    .st_factor_parity (st_factor_parity),
    .st_npp           (st_npp),
    .st_exp           (st_exp)
  );

  // Covariance engine and store
  ice_cov_engine #(
    .LANES (LANES)
  ) u_cov_engine (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .test_en      (scan_mode),
    .pass_start   (pass_start),
    .pass_bank    (pass_bank),
    .pass_first   (pass_first),
    .pass_exp     (pass_exp),
    .pass_rescale (pass_rescale),
    .pass_busy    (pass_busy),
    .pass_done    (pass_done),
    .pass_cycles  (pass_cycles),
    .ev_sat_cov   (ev_sat_cov),
    .vec_req      (vec_req),
    .vec_bank     (vec_bank),
    .vec_index    (vec_index),
    .vec_valid    (vec_valid),
    .vec_data     (vec_data),
    .cov_rd_en    (cov_rd_en),
    .cov_rd_addr  (cov_rd_addr),
    .cov_rd_data  (cov_rd_data),
    .cov_wr_en    (cov_wr_en),
    .cov_wr_addr  (cov_wr_addr),
    .cov_wr_data  (cov_wr_data),
    .cov_wr_mask  (cov_wr_mask)
  );

  ice_cov_store u_cov_store (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .store_owner (store_owner),
    .cov_rd_en   (cov_rd_en),
    .cov_rd_addr (cov_rd_addr),
    .cov_rd_data (cov_rd_data),
    .cov_wr_en   (cov_wr_en),
    .cov_wr_addr (cov_wr_addr),
    .cov_wr_data (cov_wr_data),
    .cov_wr_mask (cov_wr_mask),
    .fac_rd_en   (fac_rd_en),
    .fac_rd_addr (fac_rd_addr),
    .fac_rd_data (fac_rd_data),
    .fac_wr_en   (fac_wr_en),
    .fac_wr_addr (fac_wr_addr),
    .fac_wr_data (fac_wr_data),
    .fac_wr_mask (fac_wr_mask)
  );

  // Factor engine, whitener and streams
  ice_est_rx u_est_rx (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .rst_port_n       (core_port_reset_n),
    .est_tdata        (est_tdata),
    .est_tvalid       (est_tvalid),
    .est_tready       (est_tready),
    .est_tlast        (est_tlast),
    .est_tuser        (est_tuser),
    .est_beat_valid   (est_beat_valid),
    .est_beat_index   (est_beat_index),
    .est_beat_data    (est_beat_data),
    .est_beat_commit  (est_beat_commit),
    .est_beat_subband (est_beat_subband),
    .est_slot_free    (est_slot_free),
    .est_open         (est_open),
    .ev_est_drop      (ev_est_drop)
  );

  ice_factor u_factor (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .test_en          (scan_mode),
    .factor_start     (factor_start),
    .fac_active       (fac_active),
    .fac_wht_shift    (fac_wht_shift),
    .fac_lane_shift   (fac_lane_shift),
    .whiten_enable    (whiten_enable),
    .factor_parity    (factor_parity),
    .factor_busy      (factor_busy),
    .factor_done      (factor_done),
    .factor_npp       (factor_npp),
    .whiten_idle      (whiten_idle),
    .fac_rd_en        (fac_rd_en),
    .fac_rd_addr      (fac_rd_addr),
    .fac_rd_data      (fac_rd_data),
    .fac_wr_en        (fac_wr_en),
    .fac_wr_addr      (fac_wr_addr),
    .fac_wr_data      (fac_wr_data),
    .fac_wr_mask      (fac_wr_mask),
    .est_beat_valid   (est_beat_valid),
    .est_beat_index   (est_beat_index),
    .est_beat_data    (est_beat_data),
    .est_beat_commit  (est_beat_commit),
    .est_beat_subband (est_beat_subband),
    .est_slot_free    (est_slot_free),
    .est_open         (est_open),
    .wht_beat_valid   (wht_beat_valid),
    .wht_beat_data    (wht_beat_data),
    .wht_beat_last    (wht_beat_last),
    .wht_beat_user    (wht_beat_user),
    .wht_reserve      (wht_reserve),
    .wht_room         (wht_room),
    .ev_sat_fac       (ev_sat_fac),
    .ev_sat_wht       (ev_sat_wht),
    .ev_est_inactive  (ev_est_inactive)
  );

  ice_wht_tx u_wht_tx (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .rst_port_n     (core_port_reset_n),
    .wht_beat_valid (wht_beat_valid),
    .wht_beat_data  (wht_beat_data),
    .wht_beat_last  (wht_beat_last),
    .wht_beat_user  (wht_beat_user),
    .wht_reserve    (wht_reserve),
    .wht_room       (wht_room),
    .wht_tdata      (wht_tdata),
    .wht_tvalid     (wht_tvalid),
    .wht_tready     (wht_tready),
    .wht_tlast      (wht_tlast),
    .wht_tuser      (wht_tuser)
  );

endmodule
