// Register port bridge

module ice_reg_bridge (
  // config side
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_rst_port_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        acc_valid,
  output logic        acc_we,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  // A core reset reaches the config side two or three cycles late, so the request level is
  // held this many cycles after the host drops reg_req to catch a reset that came before.
  localparam logic [1:0] LINGER_CYCLES = 2'd2;

  // config side state
  logic        request_q;
  logic [1:0]  linger_q;
  logic        answered_q;
  logic        hold_we_q;
  logic [7:0]  hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic        core_ready;
  logic        core_answer;
  logic        start;
  logic        answer_new;

  // core side state
  logic        request_level;
  logic        answer_q;
  logic [31:0] hold_rdata_q;
  logic        take;

  // Watch the core reset and the core's answer
  ice_sync u_core_ready_sync (
    .clk      (cfg_clk),
    .data_in  (rst_n),
    .data_out (core_ready)
  );

  ice_sync u_answer_sync (
    .clk      (cfg_clk),
    .data_in  (answer_q),
    .data_out (core_answer)
  );

  // Start only with both sides out of reset and the handshake idle in both domains
  assign start = reg_req && !reg_ack && !request_q && !core_answer && core_ready;

  // Take an answer given since the request began or since the last core reset
  assign answer_new = request_q && core_answer && core_ready && !answered_q;

  // Run the host handshake
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request_q <= 1'b0;
      linger_q <= 2'd0;
      answered_q <= 1'b0;
    end
    else begin
      if (start) begin
        request_q <= 1'b1;
      end
      else if (answered_q && core_ready && !reg_req && linger_q == LINGER_CYCLES) begin
        request_q <= 1'b0;
      end

      if (reg_req || !answered_q || !core_ready) begin
        linger_q <= 2'd0;
      end
      else if (linger_q != LINGER_CYCLES) begin
        linger_q <= linger_q + 2'd1;
      end

      // A core reset makes the core side perform the access again
      if (start || !core_ready) begin
        answered_q <= 1'b0;
      end
      else if (answer_new) begin
        answered_q <= 1'b1;
      end

    end
  end

  // Acknowledge the host
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_port_n) begin
      reg_ack <= 1'b0;
    end
    else if (answer_new) begin
      reg_ack <= 1'b1;
    end
    else if (!request_q && !core_answer && !reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // Hold the access for the core side
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      hold_we_q <= reg_we;
      hold_addr_q <= reg_addr;
      hold_wdata_q <= reg_wdata;
    end
  end

  // Return read data with the first acknowledge only, so it stays stable while reg_ack is high
  always_ff @(posedge cfg_clk) begin
    if (answer_new && !reg_ack) begin
      reg_rdata <= hold_rdata_q;
    end
  end

  // Bring the request level into the core domain
  ice_sync u_request_sync (
    .clk      (clk),
    .data_in  (request_q),
    .data_out (request_level)
  );

  assign take = request_level && !answer_q && !acc_valid;

  // Perform the access once per request level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      answer_q <= 1'b0;
    end
    else begin
      acc_valid <= take;
      if (acc_valid) begin
        answer_q <= 1'b1;
      end
      else if (!request_level) begin
        answer_q <= 1'b0;
      end
    end
  end

  // Copy the held access, which is stable while the request level is high
  always_ff @(posedge clk) begin
    if (take) begin
      acc_we <= hold_we_q;
      acc_addr <= hold_addr_q;
      acc_wdata <= hold_wdata_q;
    end
  end

  // Hold read data while the answer is high; a write answers with zero
  always_ff @(posedge clk) begin
    if (acc_valid) begin
      hold_rdata_q <= acc_we ? 32'd0 : acc_rdata;
    end
  end

endmodule
