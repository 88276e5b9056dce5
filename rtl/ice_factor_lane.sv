// Factor and whitener multiply lane

module ice_factor_lane (
  input  logic               clk,

  // operands for the next slot
  input  logic [31:0]        operand_a,
  input  logic               use_v,
  input  logic signed [16:0] operand_b_re,
  input  logic signed [15:0] operand_b_im,
  input  logic [4:0]         scale_shift,
  input  logic [3:0]         prescale_shift,

  // whitening accumulator, one cycle after the slot
  input  logic [73:0]        acc_operand,
  output logic [73:0]        acc_next,

  // factor update entry, two cycles after the slot
  input  logic [31:0]        update_old,
  output logic [31:0]        update_result,
  output logic               update_saturated,

  // scaling result, two cycles after the slot
  output logic [31:0]        scale_result,
  output logic               scale_saturated,

  // rounded accumulator of the next scaling, loaded into the operand
  output logic               v_saturated
);

  logic signed [15:0] a_re_q;
  logic signed [15:0] a_im_q;
  logic signed [16:0] b_re_q;
  logic signed [15:0] b_im_q;
  logic [4:0]         shift_q;

  logic signed [32:0] product_rr_q;
  logic signed [31:0] product_ii_q;
  logic signed [31:0] product_ri_q;
  logic signed [32:0] product_ir_q;
  logic [4:0]         shift_re_qq;
  logic [4:0]         shift_im_qq;

  logic signed [33:0] round_re_q;
  logic signed [33:0] round_im_q;
  logic [4:0]         shift_qqq;
  logic signed [36:0] sum_re_q;
  logic signed [36:0] sum_im_q;
  logic signed [37:0] prescale_re_q;
  logic signed [37:0] prescale_im_q;

  logic [31:0]        v;

  // Round x / 2^s half to even by adding 2^(s-1) - 1 and bit s, then shifting
  function automatic logic signed [33:0] scale_round(input logic signed [32:0] x, input logic [4:0] s);
    logic signed [33:0] bias;
    bias = (34'sd1 <<< (s - 5'd1)) - 34'sd1;
    return 34'(x) + bias + 34'(x[{1'b0, s}]);
  endfunction

  function automatic logic signed [37:0] prescale_round(input logic signed [36:0] x, input logic [3:0] s);
    logic signed [37:0] bias;
    bias = (38'sd1 <<< (s - 4'd1)) - 38'sd1;
    return 38'(x) + bias + 38'(x[{2'b0, s}]);
  endfunction

  // Shift right and saturate to 16 bits
  function automatic logic [15:0] scale_narrow(input logic signed [33:0] x, input logic [4:0] s, output logic saturated);
    logic signed [33:0] shifted;
    shifted = x >>> s;
    saturated = (shifted[33:15] != {19{shifted[15]}});
    if (!saturated) begin
      return shifted[15:0];
    end
    return shifted[33] ? 16'h8000 : 16'h7fff;
  endfunction

  function automatic logic [15:0] prescale_narrow(input logic signed [37:0] x, input logic [3:0] s, output logic saturated);
    logic signed [37:0] shifted;
    shifted = x >>> s;
    saturated = (shifted[37:15] != {23{shifted[15]}});
    if (!saturated) begin
      return shifted[15:0];
    end
    return shifted[37] ? 16'h8000 : 16'h7fff;
  endfunction

  // Add rne(-p, 14) = -rne(p, 14) to the entry and saturate; the sum holds 2^13 - p, so a
  // floor division rounds half up, and a tie is mended to even
  function automatic logic [15:0] update_narrow(input logic signed [15:0] old, input logic signed [33:0] y, output logic saturated);
    logic signed [19:0] quotient;
    logic signed [20:0] sum;
    quotient = y[33:14];
    if (y[13:0] == 14'd0) begin
      quotient[0] = 1'b0;
    end
    sum = 21'(old) + 21'(quotient);
    saturated = (sum[20:15] != {6{sum[15]}});
    if (!saturated) begin
      return sum[15:0];
    end
    return sum[20] ? 16'h8000 : 16'h7fff;
  endfunction

  // Load the operands
  always_ff @(posedge clk) begin
    a_re_q <= use_v ? v[15:0] : operand_a[15:0];
    a_im_q <= use_v ? v[31:16] : operand_a[31:16];
    b_re_q <= operand_b_re;
    b_im_q <= operand_b_im;
    shift_q <= scale_shift;
  end

  // Multiply
  always_ff @(posedge clk) begin
    product_rr_q <= 33'(a_re_q) * 33'(b_re_q);
    product_ii_q <= 32'(a_im_q) * 32'(b_im_q);
    product_ri_q <= 32'(a_re_q) * 32'(b_im_q);
    product_ir_q <= 33'(a_im_q) * 33'(b_re_q);
    // Copy the shift for each rounding
    // Each copy drives half the shifters, so that the select needs no buffer tree (run 006).
    shift_re_qq <= shift_q;
    shift_im_qq <= shift_q;
  end

  // Accumulate acc - conj(a) * b; a factor update starts from 2^13
  assign acc_next[36:0] = acc_operand[36:0] - 37'(product_rr_q) - 37'(product_ii_q);
  assign acc_next[73:37] = acc_operand[73:37] - 37'(product_ri_q) + 37'(product_ir_q);

  always_ff @(posedge clk) begin
    sum_re_q <= acc_next[36:0];
    sum_im_q <= acc_next[73:37];
  end

  // Round the scaling
  always_ff @(posedge clk) begin
    round_re_q <= scale_round(product_rr_q, shift_re_qq);
    round_im_q <= scale_round(product_ir_q, shift_im_qq);
    shift_qqq <= shift_re_qq;
  end

  // Narrow the scaling and the update
  always_comb begin
    logic saturated_re;
    logic saturated_im;
    scale_result[15:0] = scale_narrow(round_re_q, shift_qqq, saturated_re);
    scale_result[31:16] = scale_narrow(round_im_q, shift_qqq, saturated_im);
    scale_saturated = saturated_re || saturated_im;
  end

  always_comb begin
    logic saturated_re;
    logic saturated_im;
    update_result[15:0] = update_narrow(update_old[15:0], sum_re_q[33:0], saturated_re);
    update_result[31:16] = update_narrow(update_old[31:16], sum_im_q[33:0], saturated_im);
    update_saturated = saturated_re || saturated_im;
  end

  // Round the accumulator of a finished row into v
  always_ff @(posedge clk) begin
    prescale_re_q <= prescale_round(sum_re_q, prescale_shift);
    prescale_im_q <= prescale_round(sum_im_q, prescale_shift);
  end

  always_comb begin
    logic saturated_re;
    logic saturated_im;
    v[15:0] = prescale_narrow(prescale_re_q, prescale_shift, saturated_re);
    v[31:16] = prescale_narrow(prescale_im_q, prescale_shift, saturated_im);
    v_saturated = saturated_re || saturated_im;
  end

endmodule
