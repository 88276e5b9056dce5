// Covariance store

module ice_cov_store
  import ice_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             store_owner,

  // covariance engine port
  input  logic [1:0]       cov_rd_en,
  input  logic [1:0][8:0]  cov_rd_addr,
  output logic [1:0][63:0] cov_rd_data,
  input  logic [1:0]       cov_wr_en,
  input  logic [1:0][8:0]  cov_wr_addr,
  input  logic [1:0][63:0] cov_wr_data,
  input  logic [1:0][1:0]  cov_wr_mask,

  // factor engine port
  input  logic [1:0]       fac_rd_en,
  input  logic [1:0][8:0]  fac_rd_addr,
  output logic [1:0][63:0] fac_rd_data,
  input  logic [1:0]       fac_wr_en,
  input  logic [1:0][8:0]  fac_wr_addr,
  input  logic [1:0][63:0] fac_wr_data,
  input  logic [1:0][1:0]  fac_wr_mask
);

  localparam int MACROS = 3;
  localparam int CHANNELS = 2;

  // The latency is one request register, the macro and the read register of the channel
  if (STORE_RD_LAT != 3) begin : g_latency_check
    $error("ice_cov_store: the store's read latency is 3 cycles, but STORE_RD_LAT is %0d", STORE_RD_LAT);
  end

  logic [CHANNELS-1:0]             rd_en;
  logic [CHANNELS-1:0][8:0]        rd_addr;
  logic [CHANNELS-1:0]             wr_en;
  logic [CHANNELS-1:0][8:0]        wr_addr;

  logic [CHANNELS-1:0]             rd_en_q;
  logic [CHANNELS-1:0][MACROS-1:0] rd_macro_q;
  logic [CHANNELS-1:0][6:0]        rd_low_q;
  logic [CHANNELS-1:0]             wr_en_q;
  logic [CHANNELS-1:0][MACROS-1:0] wr_macro_q;
  logic [CHANNELS-1:0][6:0]        wr_low_q;
  logic [CHANNELS-1:0][6:0]        rd_row;
  logic [CHANNELS-1:0][6:0]        wr_row;
  logic [CHANNELS-1:0][63:0]       wr_data_q;
  logic [CHANNELS-1:0][1:0]        wr_mask_q;

  logic [MACROS-1:0][CHANNELS-1:0] rd_hit;
  logic [MACROS-1:0][CHANNELS-1:0] wr_hit;
  logic [MACROS-1:0]               ram_rd_en;
  logic [MACROS-1:0][6:0]          ram_rd_addr;
  logic [MACROS-1:0]               ram_wr_en;
  logic [MACROS-1:0][6:0]          ram_wr_addr;
  logic [MACROS-1:0][63:0]         ram_wr_data;
  logic [MACROS-1:0][63:0]         ram_wr_mask;
  logic [MACROS-1:0][63:0]         ram_rd_data;

  logic [CHANNELS-1:0]             rd_en_out_q;
  logic [CHANNELS-1:0][MACROS-1:0] rd_macro_out_q;
  logic [CHANNELS-1:0][63:0]       rd_word_q;

  // Find the macro of a global word, one-hot; 4 is 1 modulo 3, so the base-4 digits sum to the residue
  function automatic logic [2:0] macro_of(input logic [8:0] word);
    logic [3:0] digits;
    digits = 4'(word[1:0]) + 4'(word[3:2]) + 4'(word[5:4]) + 4'(word[7:6]) + 4'(word[8]);
    case (digits)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12: return 3'b001;
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13: return 3'b010;
      default: return 3'b100;
    endcase
  endfunction

  // Find the row from the word's low bits and its macro; 43 is the inverse of 3 modulo 128
  function automatic logic [6:0] row_of(input logic [6:0] low, input logic [2:0] macro);
    logic [6:0] offset;
    case (macro)
      3'b010: offset = 7'd85;
      3'b100: offset = 7'd42;
      default: offset = 7'd0;
    endcase
    return 7'(low * 7'd43) + offset;
  endfunction

  // Take the owner's requests
  assign rd_en = store_owner ? fac_rd_en : cov_rd_en;
  assign rd_addr = store_owner ? fac_rd_addr : cov_rd_addr;
  assign wr_en = store_owner ? fac_wr_en : cov_wr_en;
  assign wr_addr = store_owner ? fac_wr_addr : cov_wr_addr;

  // Register the requests with their macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en_q <= '0;
      wr_en_q <= '0;
    end
    else begin
      rd_en_q <= rd_en;
      wr_en_q <= wr_en;
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      rd_macro_q[channel] <= macro_of(rd_addr[channel]);
      wr_macro_q[channel] <= macro_of(wr_addr[channel]);
      rd_low_q[channel] <= rd_addr[channel][6:0];
      wr_low_q[channel] <= wr_addr[channel][6:0];
    end
    wr_data_q <= store_owner ? fac_wr_data : cov_wr_data;
    wr_mask_q <= store_owner ? fac_wr_mask : cov_wr_mask;
  end

  // Divide by three beside the steering
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      rd_row[channel] = row_of(rd_low_q[channel], rd_macro_q[channel]);
      wr_row[channel] = row_of(wr_low_q[channel], wr_macro_q[channel]);
    end
  end

  // Steer each channel to its macro
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        rd_hit[macro][channel] = rd_en_q[channel] && rd_macro_q[channel][macro];
        wr_hit[macro][channel] = wr_en_q[channel] && wr_macro_q[channel][macro];
      end
      ram_rd_en[macro] = |rd_hit[macro];
      ram_rd_addr[macro] = rd_hit[macro][1] ? rd_row[1] : rd_row[0];
      ram_wr_en[macro] = |wr_hit[macro];
      ram_wr_addr[macro] = wr_hit[macro][1] ? wr_row[1] : wr_row[0];
      ram_wr_data[macro] = wr_hit[macro][1] ? wr_data_q[1] : wr_data_q[0];
      ram_wr_mask[macro] = wr_hit[macro][1] ? {{32{wr_mask_q[1][1]}}, {32{wr_mask_q[1][0]}}}
                                            : {{32{wr_mask_q[0][1]}}, {32{wr_mask_q[0][0]}}};
    end
  end

  ice_cov_ram u_ram_0 (
    .clk     (clk),
    .rd_en   (ram_rd_en[0]),
    .rd_addr (ram_rd_addr[0]),
    .rd_data (ram_rd_data[0]),
    .wr_en   (ram_wr_en[0]),
    .wr_addr (ram_wr_addr[0]),
    .wr_data (ram_wr_data[0]),
    .wr_mask (ram_wr_mask[0])
  );

  ice_cov_ram u_ram_1 (
    .clk     (clk),
    .rd_en   (ram_rd_en[1]),
    .rd_addr (ram_rd_addr[1]),
    .rd_data (ram_rd_data[1]),
    .wr_en   (ram_wr_en[1]),
    .wr_addr (ram_wr_addr[1]),
    .wr_data (ram_wr_data[1]),
    .wr_mask (ram_wr_mask[1])
  );

  ice_cov_ram u_ram_2 (
    .clk     (clk),
    .rd_en   (ram_rd_en[2]),
    .rd_addr (ram_rd_addr[2]),
    .rd_data (ram_rd_data[2]),
    .wr_en   (ram_wr_en[2]),
    .wr_addr (ram_wr_addr[2]),
    .wr_data (ram_wr_data[2]),
    .wr_mask (ram_wr_mask[2])
  );

  // Follow each read to its macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en_out_q <= '0;
    end
    else begin
      rd_en_out_q <= rd_en_q;
    end
  end

  always_ff @(posedge clk) begin
    rd_macro_out_q <= rd_macro_q;
  end

  // Register each channel's word from its macro
  // Select ahead of the register, so that the read data stage carries the select and the
  // wire from the column, as long as the stages around it.
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (rd_en_out_q[channel]) begin
        rd_word_q[channel] <= ({64{rd_macro_out_q[channel][0]}} & ram_rd_data[0])
                            | ({64{rd_macro_out_q[channel][1]}} & ram_rd_data[1])
                            | ({64{rd_macro_out_q[channel][2]}} & ram_rd_data[2]);
      end
    end
  end

  assign cov_rd_data = rd_word_q;
  assign fac_rd_data = rd_word_q;

  // Check the client rules
  read_macros_differ: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(&rd_en_q) || rd_macro_q[0] != rd_macro_q[1]);
  write_macros_differ: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(&wr_en_q) || wr_macro_q[0] != wr_macro_q[1]);
  read_write_words_differ: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(rd_en_q[0] && wr_en_q[0] && rd_macro_q[0] == wr_macro_q[0] && rd_row[0] == wr_row[0]) &&
    !(rd_en_q[0] && wr_en_q[1] && rd_macro_q[0] == wr_macro_q[1] && rd_row[0] == wr_row[1]) &&
    !(rd_en_q[1] && wr_en_q[0] && rd_macro_q[1] == wr_macro_q[0] && rd_row[1] == wr_row[0]) &&
    !(rd_en_q[1] && wr_en_q[1] && rd_macro_q[1] == wr_macro_q[1] && rd_row[1] == wr_row[1]));

endmodule
