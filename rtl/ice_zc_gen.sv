// Zadoff-Chu sequence generator

module ice_zc_gen
  import ice_sine_table::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  input  logic             beat_valid,
  input  logic             beat_first,

  input  logic             occ_comb4,
  input  logic [10:0]      occ_zc_len,
  input  logic [23:0]      occ_zc_scale,
  input  logic [10:0]      occ_zc_root,
  input  logic [1:0][3:0]  occ_hyp_shift,
  input  logic             occ_hyp_sel,

  input  logic             seq_take,
  output logic             seq_valid,
  output logic [1:0][11:0] seq_re,
  output logic [1:0][11:0] seq_im
);

  // round(2^32 / 12), the ramp of one cyclic shift at comb size 4
  localparam logic [31:0] SHIFT_TURN_COMB4 = 32'd357913941;

  function automatic logic [10:0] add_mod(input logic [10:0] a, input logic [10:0] b,
                                          input logic [10:0] modulus);
    logic [11:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= {1'b0, modulus}) ? 11'(sum - {1'b0, modulus}) : sum[10:0];
  endfunction

  logic restart;

  assign restart = beat_valid && beat_first;

  // Advance the valid bits, restarting with each symbol
  logic stepped;
  logic phased;
  logic converted;
  logic turned;
  logic read_first;
  logic read_second;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      stepped <= 1'b0;
      phased <= 1'b0;
      converted <= 1'b0;
      turned <= 1'b0;
      read_first <= 1'b0;
      read_second <= 1'b0;
    end else begin
      stepped <= seq_take;
      phased <= stepped;
      converted <= phased;
      turned <= converted;
      read_first <= turned;
      read_second <= read_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
    end else if (restart || read_second) begin
      seq_valid <= 1'b1;
    end else if (seq_take) begin
      seq_valid <= 1'b0;
    end
  end

  // Gate the clock between samples
  logic gated_clk;

  ice_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (restart || seq_take || stepped || phased || converted || turned || read_first
                || read_second || !rst_n),
    .test_en   (test_en),
    .gated_clk (gated_clk)
  );

  // Take the symbol's settings
  logic [10:0] length;
  logic [23:0] scale;
  logic [10:0] root;
  logic [31:0] ramp_step;
  logic [3:0]  cyclic_shift;

  assign cyclic_shift = occ_hyp_shift[occ_hyp_sel];

  always_ff @(posedge gated_clk) begin
    if (restart) begin
      length <= occ_zc_len;
      scale <= occ_zc_scale;
      root <= occ_zc_root;
      ramp_step <= occ_comb4 ? 32'(cyclic_shift) * SHIFT_TURN_COMB4 : {cyclic_shift[2:0], 29'd0};
    end
  end

  // Step the quadratic phase and the ramp
  logic [10:0] phase_step;
  logic [10:0] phase;
  logic [10:0] product_phase;
  logic [31:0] ramp;

  always_ff @(posedge gated_clk) begin
    if (restart) begin
      phase_step <= 11'd0;
      ramp <= 32'd0;
    end else if (seq_take) begin
      phase_step <= add_mod(phase_step, root, length);
      ramp <= ramp + ramp_step;
    end
  end

  // Keep a copy of the phase for the conversion multiply
  // The copy takes the multiply's loads off the accumulator loop (run 006).
  always_ff @(posedge gated_clk) begin
    if (restart) begin
      phase <= 11'd0;
      product_phase <= 11'd0;
    end else if (stepped) begin
      phase <= add_mod(phase, phase_step, length);
      product_phase <= add_mod(phase, phase_step, length);
    end
  end

  // Convert the phase to turns
  logic [31:0] conversion;

  always_ff @(posedge gated_clk) begin
    if (phased) begin
      conversion <= 32'(product_phase * scale);
    end
  end

  // Subtract from the ramp, keeping the top ten bits
  logic [9:0] turn;

  always_ff @(posedge gated_clk) begin
    if (converted) begin
      turn <= 10'((ramp - conversion) >> 22);
    end
  end

  // Read the sine magnitude, then the cosine magnitude, from one table
  logic [7:0]  table_index;
  logic [10:0] table_value;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;

  assign table_index = (turn[8] ^ read_first) ? ~turn[7:0] : turn[7:0];
  assign table_value = quarter_sine(table_index);

  always_ff @(posedge gated_clk) begin
    if (turned) begin
      sine_magnitude <= table_value;
    end
    if (read_first) begin
      cosine_magnitude <= table_value;
    end
  end

  // Apply the quadrant signs
  // Each of the despreader's two ports gets its own copy of the sample (run 006).
  for (genvar copy = 0; copy < 2; copy++) begin : g_sample
    always_ff @(posedge gated_clk) begin
      if (restart) begin
        seq_re[copy] <= {1'b0, quarter_sine(8'd255)};
        seq_im[copy] <= {1'b0, quarter_sine(8'd0)};
      end else if (read_second) begin
        seq_im[copy] <= turn[9] ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
        seq_re[copy] <= (turn[9] ^ turn[8]) ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
      end
    end
  end

  // Take only a finished sample
  always_ff @(posedge clk) begin
    if (rst_n && seq_take && !restart) begin
      assert (seq_valid);
    end
  end

endmodule
