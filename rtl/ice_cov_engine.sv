// Covariance engine

module ice_cov_engine
  import ice_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,

  // pass control
  input  logic                pass_start,
  input  logic                pass_bank,
  input  logic                pass_first,
  input  logic [3:0][4:0]     pass_exp,
  input  logic [3:0][4:0]     pass_rescale,
  output logic                pass_busy,
  output logic                pass_done,
  output logic [15:0]         pass_cycles,
  output logic                ev_sat_cov,

  // residual store
  output logic                vec_req,
  output logic                vec_bank,
  output logic [6:0]          vec_index,
  input  logic                vec_valid,
  input  logic [VEC_BITS-1:0] vec_data,

  // covariance store
  output logic [1:0]          cov_rd_en,
  output logic [1:0][8:0]     cov_rd_addr,
  input  logic [1:0][63:0]    cov_rd_data,
  output logic [1:0]          cov_wr_en,
  output logic [1:0][8:0]     cov_wr_addr,
  output logic [1:0][63:0]    cov_wr_data,
  output logic [1:0][1:0]     cov_wr_mask
);

  localparam int STEPS = ENTRIES / LANES;
  localparam int STEP_BITS = $clog2(STEPS);
  localparam int WORD_LOW = LANES == 4 ? 1 : 0;
  localparam int WORD_BITS = 9 - WORD_LOW;

  // A lane count that does not divide the 136 entries would need a pass that carries across vectors
  if (LANES != 1 && LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("ice_cov_engine: LANES is %0d, but must be 1, 2 or 4 so that the 136 entries of a vector divide evenly among the lanes", LANES);
  end

  logic                   gated_clk;

  logic                   pass_first_q;
  logic [3:0][4:0]        exponent_table_q;
  logic [3:0][4:0]        rescale_table_q;

  logic                   cursor_active_q;
  logic [STEP_BITS-1:0]   step_q;
  logic [6:0]             group_q;
  logic [4:0]             member_q;
  logic [1:0]             subband_q;
  logic                   vector_ready_q;
  logic                   counting_q;
  logic                   issue;
  logic                   load;
  logic                   last_step;
  logic                   last_group;
  logic                   last_member;
  logic [8:WORD_LOW]      word;
  logic [LANES-1:0][7:0]  ports;

  logic [VEC_BITS-1:0]    held_vector_q;
  logic [LANES-1:0][3:0]  select_i_q;
  logic [LANES-1:0][3:0]  select_j_q;

  logic [6:0]             valid_q;
  logic [6:0]             last_q;
  logic [8:WORD_LOW]      word_q [7];
  logic [1:0]             subband_stage_q [4];
  logic [3:0]             first_stage_q;
  logic                   read_q;
  logic [4:0]             exponent_re_q;
  logic [4:0]             exponent_im_q;
  logic [4:0]             old_shift_q;
  logic                   old_zero_q;

  logic [LANES-1:0][31:0] old_entry;
  logic [LANES-1:0][31:0] lane_entry;
  logic [LANES-1:0]       lane_saturated;

  // Map an entry index to its port pair (i, j), counting row by row
  function automatic logic [7:0] entry_ports(input logic [7:0] entry);
    logic [3:0] row;
    logic [7:0] start;
    row = 4'd0;
    start = 8'd0;
    for (int i = 1; i < PORTS; i++) begin
      if (entry >= 8'(PORTS * i - i * (i - 1) / 2)) begin
        row = 4'(i);
        start = 8'(PORTS * i - i * (i - 1) / 2);
      end
    end
    return {row, 4'(entry - start + 8'(row))};
  endfunction

  // Gate the lanes outside a pass
  ice_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (pass_busy || !rst_n),
    .test_en   (test_en),
    .gated_clk (gated_clk)
  );

  // Capture the pass settings
  always_ff @(posedge clk) begin
    if (pass_start) begin
      vec_bank <= pass_bank;
      pass_first_q <= pass_first;
      exponent_table_q <= pass_exp;
      rescale_table_q <= pass_rescale;
    end
  end

  // Issue while the held vector is valid
  assign last_step = step_q == STEP_BITS'(STEPS - 1);
  assign last_group = group_q == 7'(GROUPS - 1);
  assign last_member = member_q == 5'(GROUPS_PER_SUBBAND - 1);
  assign issue = cursor_active_q && (step_q != '0 || vector_ready_q || vec_valid);
  assign load = issue && step_q == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor_active_q <= 1'b0;
      vector_ready_q <= 1'b0;
      counting_q <= 1'b0;
    end
    else if (pass_start) begin
      cursor_active_q <= 1'b1;
      vector_ready_q <= 1'b0;
      counting_q <= 1'b0;
    end
    else begin
      cursor_active_q <= cursor_active_q && !(issue && last_step && last_group);
      vector_ready_q <= (vector_ready_q || vec_valid) && !load;
      counting_q <= (counting_q || issue) && !(issue && last_step && last_group);
    end
  end

  // Step through the entries and vectors
  always_ff @(posedge clk) begin
    if (pass_start) begin
      step_q <= '0;
      group_q <= '0;
      member_q <= '0;
      subband_q <= '0;
    end
    else if (issue) begin
      step_q <= last_step ? '0 : step_q + 1'b1;
      if (last_step) begin
        group_q <= group_q + 1'b1;
        member_q <= last_member ? '0 : member_q + 1'b1;
        subband_q <= subband_q + 2'(last_member);
      end
    end
  end

  // Prefetch the next vector as soon as the held one is loaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_req <= 1'b0;
    end
    else begin
      vec_req <= pass_start || (load && !last_group);
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      vec_index <= '0;
    end
    else if (load) begin
      vec_index <= group_q + 1'b1;
    end
  end

  // Hold the vector for the lanes
  always_ff @(posedge gated_clk) begin
    if (load) begin
      held_vector_q <= vec_data;
    end
  end

  // Select the port pairs and store word of the step
  assign word = WORD_BITS'((WORDS_PER_SUBBAND * subband_q + LANES * step_q / 2) >> WORD_LOW);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      ports[lane] = entry_ports(8'(LANES * step_q + lane));
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      select_i_q[lane] <= ports[lane][7:4];
      select_j_q[lane] <= ports[lane][3:0];
    end
  end

  // Advance the pipeline controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      read_q <= 1'b0;
    end
    else begin
      valid_q <= {valid_q[5:0], issue};
      read_q <= valid_q[0] && !(pass_first_q && first_stage_q[0]);
    end
  end

  always_ff @(posedge clk) begin
    last_q <= {last_q[5:0], last_step && last_group};
    first_stage_q <= {first_stage_q[2:0], member_q == '0};
    word_q[0] <= word;
    for (int stage = 1; stage < 7; stage++) begin
      word_q[stage] <= word_q[stage - 1];
    end
    subband_stage_q[0] <= subband_q;
    for (int stage = 1; stage < 4; stage++) begin
      subband_stage_q[stage] <= subband_stage_q[stage - 1];
    end
  end

  // Look up the subband exponent and rescale
  always_ff @(posedge clk) begin
    // Keep one copy of the exponent for each half of the shifters (run 006)
    exponent_re_q <= exponent_table_q[subband_stage_q[2]];
    exponent_im_q <= exponent_table_q[subband_stage_q[2]];
    old_shift_q <= (first_stage_q[3] && !pass_first_q) ? rescale_table_q[subband_stage_q[3]] : 5'd0;
    old_zero_q <= first_stage_q[3] && pass_first_q;
  end

  // Finish the pass when the last write leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_busy <= 1'b0;
      pass_done <= 1'b0;
      ev_sat_cov <= 1'b0;
      pass_cycles <= '0;
    end
    else begin
      pass_busy <= pass_start || (pass_busy && !(valid_q[6] && last_q[6]));
      pass_done <= valid_q[6] && last_q[6];
      ev_sat_cov <= valid_q[5] && |lane_saturated;
      if (pass_start) begin
        pass_cycles <= '0;
      end
      else if (issue || counting_q) begin
        pass_cycles <= pass_cycles + 1'b1;
      end
    end
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ice_cov_lane u_lane (
      .clk         (gated_clk),
      .vector      (held_vector_q),
      .select_i    (select_i_q[lane]),
      .select_j    (select_j_q[lane]),
      .exponent_re (exponent_re_q),
      .exponent_im (exponent_im_q),
      .old_entry   (old_entry[lane]),
      .old_shift   (old_shift_q),
      .entry       (lane_entry[lane]),
      .saturated   (lane_saturated[lane])
    );
  end

  // Route the store words to and from the lanes
  if (LANES == 1) begin : g_route_1
    logic [6:0] half_q;
    logic       unused_read;

    always_ff @(posedge clk) begin
      half_q <= {half_q[5:0], step_q[0]};
    end

    assign old_entry[0] = old_zero_q ? 32'd0 : half_q[4] ? cov_rd_data[0][63:32] : cov_rd_data[0][31:0];
    assign cov_rd_en = {1'b0, read_q};
    assign cov_rd_addr = {9'd0, word_q[1]};
    assign cov_wr_en = {1'b0, valid_q[6]};
    assign cov_wr_addr = {9'd0, word_q[6]};
    assign cov_wr_data = {64'd0, lane_entry[0], lane_entry[0]};
    assign cov_wr_mask = {2'b00, half_q[6], !half_q[6]};
    assign unused_read = ^cov_rd_data[1];
  end
  else if (LANES == 2) begin : g_route_2
    logic unused_read;

    assign old_entry = old_zero_q ? 64'd0 : cov_rd_data[0];
    assign cov_rd_en = {1'b0, read_q};
    assign cov_rd_addr = {9'd0, word_q[1]};
    assign cov_wr_en = {1'b0, valid_q[6]};
    assign cov_wr_addr = {9'd0, word_q[6]};
    assign cov_wr_data = {64'd0, lane_entry};
    assign cov_wr_mask = {2'b00, 2'b11};
    assign unused_read = ^cov_rd_data[1];
  end
  else begin : g_route_4
    // Consecutive words of a subband always lie in different macros
    assign old_entry = old_zero_q ? 128'd0 : cov_rd_data;
    assign cov_rd_en = {read_q, read_q};
    assign cov_rd_addr = {word_q[1], 1'b1, word_q[1], 1'b0};
    assign cov_wr_en = {valid_q[6], valid_q[6]};
    assign cov_wr_addr = {word_q[6], 1'b1, word_q[6], 1'b0};
    assign cov_wr_data = lane_entry;
    assign cov_wr_mask = {2'b11, 2'b11};
  end

  // Check that passes do not overlap
  pass_start_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(pass_start && pass_busy));

endmodule
