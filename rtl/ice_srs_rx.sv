// SRS stream receiver

module ice_srs_rx
  import ice_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_port_n,

  input  logic [63:0]     srs_tdata,
  input  logic            srs_tvalid,
  output logic            srs_tready,
  input  logic            srs_tlast,
  input  logic [1:0]      srs_tuser,

  input  logic            set_enable,
  input  logic            set_comb4,
  input  logic [10:0]     set_zc_len,
  input  logic [23:0]     set_zc_scale,
  input  logic [10:0]     set_zc_root,
  input  logic [1:0][1:0] set_hyp_offset,
  input  logic [1:0][3:0] set_hyp_shift,
  input  logic            set_hyp_sel,
  input  logic [3:0]      set_active,
  input  logic [1:0]      set_symbols,
  input  logic [4:0]      set_res_shift,
  input  logic [2:0]      set_wht_shift,

  output logic            occ_comb4,
  output logic [10:0]     occ_zc_len,
  output logic [23:0]     occ_zc_scale,
  output logic [10:0]     occ_zc_root,
  output logic [1:0][1:0] occ_hyp_offset,
  output logic [1:0][3:0] occ_hyp_shift,
  output logic            occ_hyp_sel,
  output logic [3:0]      occ_active,
  output logic [1:0]      occ_symbols,
  output logic [4:0]      occ_res_shift,
  output logic [2:0]      occ_wht_shift,

  output logic            beat_valid,
  output logic [63:0]     beat_data,
  output logic [2:0]      beat_pair,
  output logic [11:0]     beat_re,
  output logic            beat_first,
  output logic            beat_last,
  output logic            sym_abort,
  output logic            sym_bank,
  output logic            sym_first,
  output logic            sym_final,

  output logic            occ_start,
  output logic            occ_busy,
  output logic            ev_sym_drop,
  output logic            ev_frame_err,
  output logic            ev_occ_abort
);

  localparam logic [11:0] LAST_RE = 12'(RES_PER_SYMBOL - 1);
  localparam logic [2:0] LAST_PAIR = 3'(PAIRS - 1);

  // Register the port
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_last;
  logic [1:0]  in_user;

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      srs_tready <= 1'b0;
    end else begin
      srs_tready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= srs_tvalid && srs_tready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= srs_tdata;
    in_last <= srs_tlast;
    in_user <= srs_tuser;
  end

  // Follow the symbol framing
  logic        tracking;
  logic        accepted;
  logic        expect_start;
  logic [2:0]  next_pair;
  logic [11:0] next_re;
  logic [1:0]  symbols_left;

  logic start;
  logic marker;
  logic at_end;
  logic continuing;
  logic broken_previous;
  logic orphan;
  logic frame_error;
  logic good_end;

  assign start = in_user[0];
  assign marker = in_user[1];
  assign at_end = (next_re == LAST_RE) && (next_pair == LAST_PAIR);
  assign continuing = in_valid && !start && tracking;
  assign broken_previous = in_valid && start && tracking;
  assign orphan = in_valid && !start && !tracking && expect_start;
  assign frame_error = continuing && ((in_last != at_end) || marker);
  assign good_end = continuing && in_last && at_end && !marker;

  // Classify a first beat
  logic begins;
  logic opens;
  logic joins;
  logic accepts;
  logic admitted;
  logic one_beat;

  assign begins = in_valid && start;
  assign opens = begins && marker && set_enable;
  assign joins = begins && !marker && occ_busy && !tracking;
  assign accepts = opens || joins;
  assign admitted = accepts && !in_last;
  assign one_beat = begins && in_last;

  // Find the lost symbols and the occasion's end
  logic lost_previous;
  logic lost_current;
  logic ends_occasion;

  assign lost_previous = broken_previous && accepted;
  assign lost_current = frame_error && accepted;
  assign ends_occasion = occ_busy && (lost_previous || lost_current || orphan || (begins && marker)
                                      || (joins && in_last) || (good_end && accepted && sym_final));

  // Count the beat's events
  logic [1:0] frame_error_count;
  logic [1:0] drop_count;
  logic [1:0] abandon_count;

  assign frame_error_count = 2'(broken_previous) + 2'(frame_error || one_beat || orphan);
  assign drop_count = 2'(lost_previous || lost_current || orphan) + 2'(begins && !admitted);
  assign abandon_count = 2'(occ_busy && (lost_previous || lost_current || orphan || (begins && marker)))
                       + 2'(accepts && in_last);

  // Track the symbol in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      accepted <= 1'b0;
      expect_start <= 1'b0;
    end else if (begins) begin
      tracking <= !in_last;
      accepted <= admitted;
      expect_start <= 1'b0;
    end else if (continuing) begin
      tracking <= !(frame_error || good_end);
      expect_start <= good_end;
    end else if (orphan) begin
      expect_start <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (begins) begin
      next_pair <= 3'd1;
      next_re <= 12'd0;
    end else if (continuing) begin
      next_pair <= next_pair + 3'd1;
      if (next_pair == LAST_PAIR) begin
        next_re <= next_re + 12'd1;
      end
    end
  end

  // Track the occasion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occ_busy <= 1'b0;
      occ_start <= 1'b0;
      sym_bank <= 1'b0;
    end else begin
      occ_start <= admitted && opens;
      if (admitted) begin
        occ_busy <= 1'b1;
      end else if (ends_occasion) begin
        occ_busy <= 1'b0;
      end
      if (beat_last) begin
        sym_bank <= !sym_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && occ_busy && !tracking) begin
      assert (symbols_left != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (admitted) begin
      symbols_left <= opens ? set_symbols : symbols_left - 2'd1;
      sym_first <= opens;
      sym_final <= opens ? (set_symbols == 2'd0) : (symbols_left == 2'd1);
    end
  end

  // Copy the settings at an occasion's first beat
  logic [3:0] pending_active;
  logic [2:0] pending_wht_shift;

  always_ff @(posedge clk) begin
    if (admitted && opens) begin
      occ_comb4 <= set_comb4;
      occ_zc_len <= set_zc_len;
      occ_zc_scale <= set_zc_scale;
      occ_zc_root <= set_zc_root;
      occ_hyp_offset <= set_hyp_offset;
      occ_hyp_shift <= set_hyp_shift;
      occ_hyp_sel <= set_hyp_sel;
      occ_symbols <= set_symbols;
      occ_res_shift <= set_res_shift;
      pending_active <= set_active;
      pending_wht_shift <= set_wht_shift;
    end
  end

  // The sequencer takes the active subbands and the whitening shift at each sym_done, and the
  // previous occasion's last one comes up to 8 cycles after this occasion starts, so hand
  // these two fields over 16 cycles later.
  localparam logic [4:0] HANDOVER_CYCLES = 5'd16;

  logic [4:0] handover_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handover_count <= 5'd0;
    end else if (admitted && opens) begin
      handover_count <= HANDOVER_CYCLES;
    end else if (handover_count != 5'd0) begin
      handover_count <= handover_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (handover_count == 5'd1) begin
      occ_active <= pending_active;
      occ_wht_shift <= pending_wht_shift;
    end
  end

  // Forward the beats of accepted symbols
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      sym_abort <= 1'b0;
    end else begin
      beat_valid <= admitted || (continuing && accepted && !frame_error);
      beat_first <= admitted;
      beat_last <= good_end && accepted;
      sym_abort <= lost_previous || lost_current;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
    beat_pair <= start ? 3'd0 : next_pair;
    beat_re <= start ? 12'd0 : next_re;
  end

  // Pulse the events, carrying a second event of a beat to the next cycle
  logic [2:0][1:0] event_count;
  logic [2:0][1:0] event_pending;
  logic [2:0]      event_pulse;

  assign event_count = {abandon_count, frame_error_count, drop_count};

  for (genvar e = 0; e < 3; e++) begin : g_event
    logic [2:0] event_total;

    assign event_total = 3'(event_pending[e]) + 3'(event_count[e]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        event_pulse[e] <= 1'b0;
        event_pending[e] <= 2'd0;
      end else begin
        event_pulse[e] <= event_total != 3'd0;
        event_pending[e] <= 2'(event_total - 3'(event_total != 3'd0));
      end
    end

    // A beat brings at most two events of a kind, never on two beats in a row
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (event_total <= 3'd3);
      end
    end
  end

  assign ev_sym_drop = event_pulse[0];
  assign ev_frame_err = event_pulse[1];
  assign ev_occ_abort = event_pulse[2];

endmodule
