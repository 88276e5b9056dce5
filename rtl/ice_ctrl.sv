// Pass and factor sequencer

module ice_ctrl
  import ice_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // occasion settings copy
  input  logic [SUBBANDS-1:0]      occ_active,
  input  logic [2:0]               occ_wht_shift,

  // symbols from the despreader
  input  logic                     sym_done,
  input  logic                     sym_done_bank,
  input  logic                     sym_done_first,
  input  logic                     sym_done_final,
  input  logic [SUBBANDS-1:0][3:0] sym_done_bits,

  // covariance pass
  output logic                     pass_start,
  output logic                     pass_bank,
  output logic                     pass_first,
  output logic [SUBBANDS-1:0][4:0] pass_exp,
  output logic [SUBBANDS-1:0][4:0] pass_rescale,
  input  logic                     pass_busy,
  input  logic                     pass_done,
  output logic                     store_owner,

  // factor engine and whitener
  output logic                     factor_start,
  output logic [SUBBANDS-1:0]      fac_active,
  output logic [2:0]               fac_wht_shift,
  output logic [1:0][2:0]          fac_lane_shift,
  output logic                     whiten_enable,
  output logic                     factor_parity,
  input  logic                     factor_busy,
  input  logic                     factor_done,
  input  logic [SUBBANDS-1:0]      factor_npp,
  input  logic                     whiten_idle,

  // status
  output logic                     ev_overrun,
  output logic                     st_factor_valid,
  output logic                     st_factor_parity,
  output logic [SUBBANDS-1:0]      st_npp,
  output logic [SUBBANDS-1:0][4:0] st_exp
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    PASS_START,
    PASS_RUN,
    FACTOR_OWN,
    FACTOR_START,
    FACTOR_RUN
  } state_t;

  state_t                     state_q;

  // pending pass request
  logic                       request_valid_q;
  logic                       request_bank_q;
  logic                       request_first_q;
  logic                       request_final_q;
  logic [SUBBANDS-1:0][4:0]   request_exp_q;
  logic [SUBBANDS-1:0][4:0]   request_rescale_q;
  logic [SUBBANDS-1:0]        request_active_q;
  logic [2:0]                 request_wht_shift_q;

  // running pass
  logic                       pass_final_q;
  logic [SUBBANDS-1:0]        pass_active_q;
  logic [2:0]                 pass_wht_shift_q;

  logic                       factor_valid_q;
  logic                       parity_q;

  logic                       pass_running;
  logic                       overrun;
  logic                       accept;
  logic                       drain_ready;
  logic                       validate;
  logic [SUBBANDS-1:0][4:0]   symbol_exp;
  logic [SUBBANDS-1:0][4:0]   raised_exp;
  logic [SUBBANDS-1:0][4:0]   rise;

  // Derive the symbol's exponent and the rise over the occasion's exponent
  for (genvar b = 0; b < SUBBANDS; b++) begin : g_exponent
    assign symbol_exp[b] = (sym_done_bits[b] >= 4'd4) ? {sym_done_bits[b], 1'b0} - 5'd7 : 5'd0;
    assign raised_exp[b] = (sym_done_first || symbol_exp[b] > request_exp_q[b]) ? symbol_exp[b] : request_exp_q[b];
    assign rise[b] = sym_done_first ? 5'd0 : raised_exp[b] - request_exp_q[b];
  end

  // Drop a symbol whose bank is still to be read, or that finds a request waiting
  assign pass_running = (state_q == PASS_START) || (state_q == PASS_RUN);
  assign overrun = request_valid_q || (pass_running && pass_bank == sym_done_bank);
  assign accept = sym_done && !overrun;

  // A vector started in the last cycle of whiten_enable already shows in whiten_idle, and the
  // drain begins at least a cycle after whiten_enable falls, so it needs no guard time
  assign drain_ready = whiten_idle && !factor_busy;

  // Keep the factor only if no symbol has come to overwrite it
  assign validate = (state_q == FACTOR_RUN) && factor_done && !request_valid_q && !accept;

  // Queue the pass request; the request exponent is also the occasion's exponent
  always_ff @(posedge clk) begin
    if (accept) begin
      request_bank_q <= sym_done_bank;
      request_first_q <= sym_done_first;
      request_final_q <= sym_done_final;
      request_exp_q <= raised_exp;
      request_rescale_q <= rise;
      request_active_q <= occ_active;
      request_wht_shift_q <= occ_wht_shift;
    end
  end

  // Sequence the pass and the factor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      request_valid_q <= 1'b0;
      store_owner <= 1'b0;
      pass_start <= 1'b0;
      factor_start <= 1'b0;
    end
    else begin
      pass_start <= 1'b0;
      factor_start <= 1'b0;
      if (accept) begin
        request_valid_q <= 1'b1;
      end
      case (state_q)
        IDLE: begin
          if (request_valid_q) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_ready) begin
            store_owner <= 1'b0;
            request_valid_q <= 1'b0;
            state_q <= PASS_START;
          end
        end
        PASS_START: begin
          pass_start <= 1'b1;
          state_q <= PASS_RUN;
        end
        PASS_RUN: begin
          if (pass_done) begin
            state_q <= pass_final_q ? FACTOR_OWN : IDLE;
          end
        end
        FACTOR_OWN: begin
          if (!pass_busy) begin
            store_owner <= 1'b1;
            state_q <= FACTOR_START;
          end
        end
        FACTOR_START: begin
          factor_start <= 1'b1;
          state_q <= FACTOR_RUN;
        end
        FACTOR_RUN: begin
          if (factor_done) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Load the pass settings, stable for the whole pass
  always_ff @(posedge clk) begin
    if (state_q == DRAIN && drain_ready) begin
      pass_bank <= request_bank_q;
      pass_first <= request_first_q;
      pass_final_q <= request_final_q;
      pass_exp <= request_exp_q;
      pass_rescale <= request_rescale_q;
      pass_active_q <= request_active_q;
      pass_wht_shift_q <= request_wht_shift_q;
    end
  end

  // Load the factor settings, stable while the factor is valid
  always_ff @(posedge clk) begin
    if (state_q == FACTOR_OWN && !pass_busy) begin
      fac_active <= pass_active_q;
      fac_wht_shift <= pass_wht_shift_q;
    end
  end

  // Copy the whitening shift for each factor lane
  // A copy sits beside each lane's prescaler, so that no buffer tree spans the die (run 006).
  always_ff @(posedge clk) begin
    if (state_q == FACTOR_OWN && !pass_busy) begin
      fac_lane_shift <= {2{pass_wht_shift_q}};
    end
  end

  // Track the factor: any accepted symbol overwrites the store in place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_valid_q <= 1'b0;
      parity_q <= 1'b0;
      st_npp <= '0;
      st_exp <= '0;
      ev_overrun <= 1'b0;
    end
    else begin
      ev_overrun <= sym_done && overrun;
      if (accept) begin
        factor_valid_q <= 1'b0;
      end
      else if (validate) begin
        factor_valid_q <= 1'b1;
        parity_q <= !parity_q;
        st_npp <= factor_npp;
        st_exp <= pass_exp;
      end
    end
  end

  assign whiten_enable = factor_valid_q;
  assign st_factor_valid = factor_valid_q;
  assign factor_parity = parity_q;
  assign st_factor_parity = parity_q;

endmodule
