// SRS despreader

module ice_despread
  import ice_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,

  input  logic                 beat_valid,
  input  logic [63:0]          beat_data,
  input  logic [2:0]           beat_pair,
  input  logic [11:0]          beat_re,
  input  logic                 beat_first,
  input  logic                 beat_last,
  input  logic                 sym_abort,
  input  logic                 sym_bank,
  input  logic                 sym_first,
  input  logic                 sym_final,

  input  logic                 occ_comb4,
  input  logic [1:0][1:0]      occ_hyp_offset,
  input  logic                 occ_hyp_sel,
  input  logic [4:0]           occ_res_shift,

  input  logic                 seq_valid,
  input  logic [1:0][11:0]     seq_re,
  input  logic [1:0][11:0]     seq_im,
  output logic                 seq_take,

  output logic                 res_wr_valid,
  output logic                 res_wr_bank,
  output logic [6:0]           res_wr_index,
  output logic [VEC_BITS-1:0]  res_wr_data,

  output logic                 sym_done,
  output logic                 sym_done_bank,
  output logic                 sym_done_first,
  output logic                 sym_done_final,
  output logic [3:0][3:0]      sym_done_bits,

  output logic                 ev_sat_res
);

  localparam logic [6:0] LAST_GROUP = 7'(GROUPS - 1);
  localparam logic [4:0] LAST_SUBBAND_GROUP = 5'(GROUPS_PER_SUBBAND - 1);
  localparam logic [2:0] LAST_PAIR = 3'(PAIRS - 1);
  localparam int PAIR_BITS = 4 * RES_BITS;

  // RE within its group, k mod 48 = 16 * (k[11:4] mod 3) + k[3:0]
  function automatic logic [5:0] group_position(input logic [11:0] re);
    logic [3:0] digit_sum;
    logic [2:0] folded;
    logic [1:0] remainder;
    digit_sum = 4'(re[11:10]) + 4'(re[9:8]) + 4'(re[7:6]) + 4'(re[5:4]);
    folded = 3'(digit_sum[3:2]) + 3'(digit_sum[1:0]);
    if (folded >= 3'd6) begin
      remainder = 2'(folded - 3'd6);
    end else if (folded >= 3'd3) begin
      remainder = 2'(folded - 3'd3);
    end else begin
      remainder = folded[1:0];
    end
    return {remainder, re[3:0]};
  endfunction

  function automatic logic [3:0] bit_length(input logic [11:0] value);
    logic [3:0] length;
    length = 4'd0;
    for (int i = 0; i < RES_BITS; i++) begin
      if (value[i]) begin
        length = 4'(i + 1);
      end
    end
    return length;
  endfunction

  // Place the beat on the comb and in its group
  logic [1:0] comb_offset;
  logic [5:0] position;
  logic       on_comb;
  logic       comb_empty;
  logic       flush;
  logic       group_open;
  logic       group_close;
  logic       despread_beat;

  assign comb_offset = occ_hyp_offset[occ_hyp_sel];
  assign position = group_position(beat_re);
  assign on_comb = occ_comb4 ? (beat_re[1:0] == comb_offset)
                             : (!comb_offset[1] && beat_re[0] == comb_offset[0]);
  assign group_open = occ_comb4 ? (position < 6'd4) : (position < 6'd2);
  assign group_close = occ_comb4 ? (position >= 6'd44) : (position >= 6'd46);
  assign despread_beat = beat_valid && (on_comb || flush);

  // An offset beyond the comb selects no RE, so each group ends at its last RE with zero sums
  assign comb_empty = !occ_comb4 && comb_offset[1];
  assign flush = comb_empty && position == 6'd47;

  // Hand the sample back after the RE's last port pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_take <= 1'b0;
    end else begin
      seq_take <= beat_valid && on_comb && beat_pair == LAST_PAIR;
    end
  end

  // Advance the valid bits
  logic good;
  logic kill;
  logic in_valid;
  logic product_valid;
  logic sum_valid;
  logic sum_close;
  logic total_valid;
  logic round_valid;
  logic [2:0] round_pair;
  logic stored_valid;

  // An abort while a finished symbol drains leaves the pipeline to that symbol
  assign kill = sym_abort && !good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      total_valid <= 1'b0;
      round_valid <= 1'b0;
      stored_valid <= 1'b0;
      res_wr_valid <= 1'b0;
    end else begin
      in_valid <= despread_beat;
      product_valid <= in_valid && !kill;
      sum_valid <= product_valid && !kill;
      total_valid <= sum_valid && sum_close && !kill;
      round_valid <= total_valid && !kill;
      stored_valid <= round_valid && !kill;
      res_wr_valid <= round_valid && round_pair == LAST_PAIR && !kill;
    end
  end

  // Gate the clock while no beat is in flight
  logic gated_clk;

  ice_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (beat_valid || in_valid || product_valid || sum_valid || total_valid || round_valid
                || stored_valid || !rst_n),
    .test_en   (test_en),
    .gated_clk (gated_clk)
  );

  // Register the beat
  logic [63:0] in_data;
  logic [2:0]  in_pair;
  logic        in_open;
  logic        in_close;
  logic        in_flush;

  always_ff @(posedge gated_clk) begin
    if (despread_beat) begin
      in_data <= beat_data;
      in_pair <= beat_pair;
      in_open <= group_open || flush;
      in_close <= group_close || flush;
      in_flush <= flush;
    end
  end

  // Carry the beat flags beside the products
  logic [2:0]         product_pair;
  logic               product_open;
  logic               product_close;
  logic               product_flush;

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      product_pair <= in_pair;
      product_open <= in_open;
      product_close <= in_close;
      product_flush <= in_flush;
    end
  end

  // Multiply, add and accumulate per port of the pair
  logic [2:0]       sum_pair;
  logic             sum_flush;
  logic [3:0][33:0] total;
  logic [2:0]       total_pair;
  logic             total_flush;
  logic [4:0]       group_shift;

  for (genvar j = 0; j < 2; j++) begin : g_port
    logic signed [11:0]          sample_re;
    logic signed [11:0]          sample_im;
    logic signed [15:0]          x_re;
    logic signed [15:0]          x_im;
    logic signed [27:0]          product_rr;
    logic signed [27:0]          product_ii;
    logic signed [27:0]          product_ri;
    logic signed [27:0]          product_ir;
    logic signed [28:0]          sum_re;
    logic signed [28:0]          sum_im;
    logic [33:0]                 base_re;
    logic [33:0]                 base_im;
    logic [33:0]                 total_re;
    logic [33:0]                 total_im;
    logic [PAIRS-1:0][33:0]      acc_re;
    logic [PAIRS-1:0][33:0]      acc_im;
    logic [33:0]                 final_re;
    logic [33:0]                 final_im;

    assign sample_re = seq_re[j];
    assign sample_im = seq_im[j];
    assign x_re = in_data[32*j +: 16];
    assign x_im = in_data[32*j+16 +: 16];

    always_ff @(posedge gated_clk) begin
      if (in_valid) begin
        product_rr <= 28'(sample_re) * 28'(x_re);
        product_ii <= 28'(sample_im) * 28'(x_im);
        product_ri <= 28'(sample_re) * 28'(x_im);
        product_ir <= 28'(sample_im) * 28'(x_re);
      end
    end

    // Add the product parts and fetch the running sum beside them
    always_ff @(posedge gated_clk) begin
      if (product_valid) begin
        sum_re <= 29'(product_rr) + 29'(product_ii);
        sum_im <= 29'(product_ri) - 29'(product_ir);
        base_re <= product_open ? 34'd0 : acc_re[product_pair];
        base_im <= product_open ? 34'd0 : acc_im[product_pair];
      end
    end

    // Accumulate, and hold the group's final sums for rounding
    assign total_re = base_re + 34'(sum_re);
    assign total_im = base_im + 34'(sum_im);

    always_ff @(posedge gated_clk) begin
      if (sum_valid) begin
        acc_re[sum_pair] <= total_re;
        acc_im[sum_pair] <= total_im;
      end
      if (sum_valid && sum_close) begin
        final_re <= total_re;
        final_im <= total_im;
      end
    end

    assign total[2*j] = final_re;
    assign total[2*j+1] = final_im;
  end

  always_ff @(posedge gated_clk) begin
    if (product_valid) begin
      sum_pair <= product_pair;
      sum_close <= product_close;
      sum_flush <= product_flush;
    end
    if (sum_valid && sum_close) begin
      total_pair <= sum_pair;
      total_flush <= sum_flush;
    end
  end

  // Take the group's shift and bank with its first port pair
  always_ff @(posedge gated_clk) begin
    if (sum_valid && sum_close && sum_pair == 3'd0) begin
      group_shift <= occ_res_shift;
      res_wr_bank <= sym_bank;
    end
  end

  // Round half to even, first the shift
  logic [33:0] sticky_mask;
  logic        round_flush;
  logic [3:0][11:0] rounded;
  logic [3:0]       saturating;

  assign sticky_mask = 34'(((35'd1 << group_shift) - 35'd1) >> 1);

  always_ff @(posedge gated_clk) begin
    if (total_valid) begin
      round_pair <= total_pair;
      round_flush <= total_flush;
    end
  end

  for (genvar v = 0; v < 4; v++) begin : g_round
    logic signed [34:0] scaled;
    logic [33:0]        quotient;
    logic               half;
    logic               sticky;
    logic signed [12:0] round_low;
    logic               round_wide;
    logic               round_negative;
    logic               round_up;
    logic signed [13:0] adjusted;
    logic               above;
    logic               below;

    assign scaled = $signed({total[v], 1'b0}) >>> group_shift;
    assign quotient = scaled[34:1];
    assign half = scaled[0];
    assign sticky = |(total[v] & sticky_mask);

    always_ff @(posedge gated_clk) begin
      if (total_valid) begin
        round_low <= quotient[12:0];
        round_wide <= !((&quotient[33:12]) || !(|quotient[33:12]));
        round_negative <= quotient[33];
        round_up <= half && (sticky || quotient[0]);
      end
    end

    // Then the increment and the saturation
    assign adjusted = 14'(round_low) + 14'(round_up);
    assign above = round_wide ? !round_negative : (adjusted > 14'sd2047);
    assign below = round_wide ? round_negative : (adjusted < -14'sd2048);
    assign saturating[v] = !round_flush && (above || below);
    assign rounded[v] = round_flush ? 12'd0
                      : above ? 12'h7FF
                      : below ? 12'h800
                      : adjusted[11:0];
  end

  // Collect the group's residual word, port pair 0 ending lowest
  logic [2:0] stored_pair;

  always_ff @(posedge gated_clk) begin
    if (round_valid) begin
      res_wr_data <= {rounded, res_wr_data[VEC_BITS-1:PAIR_BITS]};
      stored_pair <= round_pair;
    end
  end

  // Count the groups written
  logic [4:0] subband_group;
  logic [1:0] subband;

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      res_wr_index <= 7'd0;
      subband_group <= 5'd0;
      subband <= 2'd0;
    end else if (res_wr_valid) begin
      res_wr_index <= (res_wr_index == LAST_GROUP) ? 7'd0 : res_wr_index + 7'd1;
      if (subband_group == LAST_SUBBAND_GROUP) begin
        subband_group <= 5'd0;
        subband <= subband + 2'd1;
      end else begin
        subband_group <= subband_group + 5'd1;
      end
    end
  end

  // Track the subband peak as the union of magnitudes, which has the same bit length
  logic [3:0][11:0] stored_values;
  logic [11:0]      magnitudes;
  logic [11:0]      peak;
  logic [11:0]      peak_next;

  assign stored_values = res_wr_data[VEC_BITS-1 -: PAIR_BITS];

  always_comb begin
    magnitudes = 12'd0;
    for (int v = 0; v < 4; v++) begin
      magnitudes = magnitudes | (stored_values[v][11] ? -stored_values[v] : stored_values[v]);
    end
  end

  assign peak_next = (subband_group == 5'd0 && stored_pair == 3'd0) ? magnitudes : peak | magnitudes;

  always_ff @(posedge gated_clk) begin
    if (stored_valid) begin
      peak <= peak_next;
      if (stored_pair == LAST_PAIR && subband_group == LAST_SUBBAND_GROUP) begin
        sym_done_bits[subband] <= bit_length(peak_next);
      end
    end
  end

  // Finish a good symbol once its last beat and its last group are through
  logic last_written;
  logic complete;
  logic saturated;

  assign complete = good && last_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      good <= 1'b0;
      last_written <= 1'b0;
      saturated <= 1'b0;
      sym_done <= 1'b0;
      ev_sat_res <= 1'b0;
    end else begin
      sym_done <= complete;
      ev_sat_res <= complete && saturated;
      if (beat_valid && beat_last) begin
        good <= 1'b1;
      end else if (complete) begin
        good <= 1'b0;
      end
      if (kill || complete) begin
        last_written <= 1'b0;
      end else if (stored_valid && stored_pair == LAST_PAIR && res_wr_index == LAST_GROUP) begin
        last_written <= 1'b1;
      end
      if (kill || complete) begin
        saturated <= 1'b0;
      end else if (round_valid && saturating != 4'd0) begin
        saturated <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_last) begin
      sym_done_bank <= sym_bank;
      sym_done_first <= sym_first;
      sym_done_final <= sym_final;
    end
  end

  // Check the beat order and the sample handshake
  always_ff @(posedge clk) begin
    if (rst_n && beat_valid && beat_first) begin
      assert (beat_pair == 3'd0 && beat_re == 12'd0);
    end
    if (rst_n && in_valid && !in_flush) begin
      assert (seq_valid);
    end
  end

endmodule
