// Reciprocal square root of the pivot

module ice_rsqrt
  import ice_rsqrt_table::*;
(
  input  logic        clk,
  input  logic [14:0] pivot,
  output logic [15:0] root,
  output logic [2:0]  shift
);

  // Every 15-bit pivot keeps t1, t2, t3 and y1 inside the widths used below (t3 is 32,274 to
  // 33,265 and y1 at most 46,325), so no step saturates and none is built.

  logic [2:0]  normal_shift;
  logic [14:0] normal;
  logic        square_up;
  logic [14:0] square_rounded;
  logic        product_up;
  logic [15:0] correction;
  logic        root_up;

  logic [14:0] diag_s5_m;
  logic [2:0]  diag_s5_z;
  logic [15:0] diag_s6_y0;
  logic [14:0] diag_s6_m;
  logic [2:0]  diag_s6_z;
  logic [30:0] square;
  logic [23:0] diag_s7_square_low;
  logic [23:0] diag_s7_square_high;
  logic [15:0] diag_s7_y0;
  logic [14:0] diag_s7_m;
  logic [2:0]  diag_s7_z;
  logic [14:0] diag_s8_t1;
  logic [15:0] diag_s8_y0;
  logic [14:0] diag_s8_m;
  logic [2:0]  diag_s8_z;
  logic [29:0] product;
  logic [22:0] diag_s9_product_low;
  logic [21:0] diag_s9_product_high;
  logic [15:0] diag_s9_y0;
  logic [2:0]  diag_s9_z;
  logic [15:0] diag_s10_t3;
  logic [15:0] diag_s10_y0;
  logic [2:0]  diag_s10_z;
  logic [30:0] root_product;
  logic [23:0] diag_s11_product_low;
  logic [23:0] diag_s11_product_high;
  logic [2:0]  diag_s11_z;
  logic [15:0] diag_s12_y1;
  logic [2:0]  diag_s12_z;

  // Normalize to m = d * 4^z in [2^13, 2^15)
  always_comb begin
    if (pivot[14:13] != 2'b00) begin
      normal_shift = 3'd0;
    end
    else if (pivot[12:11] != 2'b00) begin
      normal_shift = 3'd1;
    end
    else if (pivot[10:9] != 2'b00) begin
      normal_shift = 3'd2;
    end
    else if (pivot[8:7] != 2'b00) begin
      normal_shift = 3'd3;
    end
    else if (pivot[6:5] != 2'b00) begin
      normal_shift = 3'd4;
    end
    else if (pivot[4:3] != 2'b00) begin
      normal_shift = 3'd5;
    end
    else if (pivot[2:1] != 2'b00) begin
      normal_shift = 3'd6;
    end
    else begin
      normal_shift = 3'd7;
    end
  end

  assign normal = pivot << {normal_shift, 1'b0};

  always_ff @(posedge clk) begin
    diag_s5_m <= normal;
    diag_s5_z <= normal_shift;
  end

  // Look up the seed
  always_ff @(posedge clk) begin
    diag_s6_y0 <= rsqrt_seed(diag_s5_m[14:9]);
    diag_s6_m <= diag_s5_m;
    diag_s6_z <= diag_s5_z;
  end

  // Square the seed, in two halves that the next stage adds
  always_ff @(posedge clk) begin
    diag_s7_square_low <= diag_s6_y0 * diag_s6_y0[7:0];
    diag_s7_square_high <= diag_s6_y0 * diag_s6_y0[15:8];
    diag_s7_y0 <= diag_s6_y0;
    diag_s7_m <= diag_s6_m;
    diag_s7_z <= diag_s6_z;
  end

  // Round t1 = rne(y0 * y0, 16)
  assign square = 31'(diag_s7_square_low) + 31'({diag_s7_square_high, 8'd0});
  assign square_up = square[15] && ((square[14:0] != 15'd0) || square[16]);
  assign square_rounded = square[30:16] + 15'(square_up);

  always_ff @(posedge clk) begin
    diag_s8_t1 <= square_rounded;
    diag_s8_y0 <= diag_s7_y0;
    diag_s8_m <= diag_s7_m;
    diag_s8_z <= diag_s7_z;
  end

  // Multiply t1 by m, in two halves that the next stage adds
  always_ff @(posedge clk) begin
    diag_s9_product_low <= diag_s8_t1 * diag_s8_m[7:0];
    diag_s9_product_high <= diag_s8_t1 * diag_s8_m[14:8];
    diag_s9_y0 <= diag_s8_y0;
    diag_s9_z <= diag_s8_z;
  end

  // Form t3 = 49152 - rne(t1 * m, 14) in one subtraction
  assign product = 30'(diag_s9_product_low) + {diag_s9_product_high, 8'd0};
  assign product_up = product[13] && ((product[12:0] != 13'd0) || product[14]);
  assign correction = 16'd49152 - product[29:14] - 16'(product_up);

  always_ff @(posedge clk) begin
    diag_s10_t3 <= correction;
    diag_s10_y0 <= diag_s9_y0;
    diag_s10_z <= diag_s9_z;
  end

  // Multiply y0 by t3, in two halves that the next stage adds
  always_ff @(posedge clk) begin
    diag_s11_product_low <= diag_s10_y0 * diag_s10_t3[7:0];
    diag_s11_product_high <= diag_s10_y0 * diag_s10_t3[15:8];
    diag_s11_z <= diag_s10_z;
  end

  // Round y1 = rne(y0 * t3, 15)
  assign root_product = 31'(diag_s11_product_low) + 31'({diag_s11_product_high, 8'd0});
  assign root_up = root_product[14] && ((root_product[13:0] != 14'd0) || root_product[15]);

  always_ff @(posedge clk) begin
    diag_s12_y1 <= root_product[30:15] + 16'(root_up);
    diag_s12_z <= diag_s11_z;
  end

  assign root = diag_s12_y1;
  assign shift = diag_s12_z;

endmodule
