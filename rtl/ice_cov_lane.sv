// Covariance lane

module ice_cov_lane
  import ice_pkg::*;
(
  input  logic                clk,
  input  logic [VEC_BITS-1:0] vector,
  input  logic [3:0]          select_i,
  input  logic [3:0]          select_j,
  input  logic [4:0]          exponent_re,
  input  logic [4:0]          exponent_im,
  input  logic [31:0]         old_entry,
  input  logic [4:0]          old_shift,
  output logic [31:0]         entry,
  output logic                saturated
);

  logic [2*RES_BITS-1:0] port_i_q;
  logic [2*RES_BITS-1:0] port_j_q;
  logic signed [11:0]    i_re;
  logic signed [11:0]    i_im;
  logic signed [11:0]    j_re;
  logic signed [11:0]    j_im;

  logic signed [23:0]    product_rr_q;
  logic signed [23:0]    product_ii_q;
  logic signed [23:0]    product_ir_q;
  logic signed [23:0]    product_ri_q;

  logic signed [24:0]    sum_re_q;
  logic signed [24:0]    sum_im_q;

  logic [25:0]           scaled_re;
  logic [25:0]           scaled_im;
  logic [24:0]           quotient_re_q;
  logic [24:0]           quotient_im_q;
  logic                  round_re_q;
  logic                  round_im_q;

  logic [16:0]           term_re;
  logic [16:0]           term_im;
  logic [15:0]           term_re_q;
  logic [15:0]           term_im_q;
  logic                  term_saturated_q;

  logic [16:0]           old_scaled_re;
  logic [16:0]           old_scaled_im;
  logic [15:0]           old_re_q;
  logic [15:0]           old_im_q;
  logic                  old_round_re_q;
  logic                  old_round_im_q;

  logic [16:0]           entry_re;
  logic [16:0]           entry_im;

  // Shift right by a count and return the floor quotient over the round-up bit (half to even)
  function automatic logic [25:0] shift_round(input logic signed [24:0] value, input logic [4:0] count);
    logic signed [25:0] doubled;
    logic [25:0]        shifted;
    logic [25:0]        below;
    logic               round_up;
    doubled = {value, 1'b0};
    shifted = doubled >>> count;
    below = doubled & ~({26{1'b1}} << count);
    round_up = shifted[0] && (|below || shifted[1]);
    return {shifted[25:1], round_up};
  endfunction

  // Saturate to 16 bits, returning the flag over the value
  function automatic logic [16:0] saturate(input logic signed [25:0] value);
    if (value > 26'sd32767) begin
      return {1'b1, 16'h7fff};
    end
    if (value < -26'sd32768) begin
      return {1'b1, 16'h8000};
    end
    return {1'b0, value[15:0]};
  endfunction

  // Select the two ports
  always_ff @(posedge clk) begin
    port_i_q <= vector[2 * RES_BITS * select_i +: 2 * RES_BITS];
    port_j_q <= vector[2 * RES_BITS * select_j +: 2 * RES_BITS];
  end

  assign i_re = port_i_q[11:0];
  assign i_im = port_i_q[23:12];
  assign j_re = port_j_q[11:0];
  assign j_im = port_j_q[23:12];

  // Multiply
  always_ff @(posedge clk) begin
    product_rr_q <= 24'(i_re) * 24'(j_re);
    product_ii_q <= 24'(i_im) * 24'(j_im);
    product_ir_q <= 24'(i_im) * 24'(j_re);
    product_ri_q <= 24'(i_re) * 24'(j_im);
  end

  // Form conj(r(j)) * r(i)
  always_ff @(posedge clk) begin
    sum_re_q <= 25'(product_rr_q) + 25'(product_ii_q);
    sum_im_q <= 25'(product_ir_q) - 25'(product_ri_q);
  end

  // Shift by the subband exponent
  assign scaled_re = shift_round(sum_re_q, exponent_re);
  assign scaled_im = shift_round(sum_im_q, exponent_im);

  always_ff @(posedge clk) begin
    quotient_re_q <= scaled_re[25:1];
    round_re_q <= scaled_re[0];
    quotient_im_q <= scaled_im[25:1];
    round_im_q <= scaled_im[0];
  end

  // Round and saturate the product
  assign term_re = saturate(26'(signed'(quotient_re_q)) + 26'(round_re_q));
  assign term_im = saturate(26'(signed'(quotient_im_q)) + 26'(round_im_q));

  always_ff @(posedge clk) begin
    term_re_q <= term_re[15:0];
    term_im_q <= term_im[15:0];
    term_saturated_q <= term_re[16] || term_im[16];
  end

  // Rescale the old entry, whose quotient keeps to 16 bits
  assign old_scaled_re = 17'(shift_round(25'(signed'(old_entry[15:0])), old_shift));
  assign old_scaled_im = 17'(shift_round(25'(signed'(old_entry[31:16])), old_shift));

  always_ff @(posedge clk) begin
    old_re_q <= old_scaled_re[16:1];
    old_round_re_q <= old_scaled_re[0];
    old_im_q <= old_scaled_im[16:1];
    old_round_im_q <= old_scaled_im[0];
  end

  // Accumulate with the rounding carried in
  assign entry_re = saturate(26'(signed'(old_re_q)) + 26'(signed'(term_re_q)) + 26'(old_round_re_q));
  assign entry_im = saturate(26'(signed'(old_im_q)) + 26'(signed'(term_im_q)) + 26'(old_round_im_q));

  always_ff @(posedge clk) begin
    entry <= {entry_im[15:0], entry_re[15:0]};
  end

  assign saturated = term_saturated_q || entry_re[16] || entry_im[16];

endmodule
