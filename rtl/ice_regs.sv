// Register file

module ice_regs
  import ice_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic            clk,
  input  logic            rst_n,

  // access from the bridge
  input  logic            acc_valid,
  input  logic            acc_we,
  input  logic [7:0]      acc_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     acc_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]     acc_rdata,

  // settings
  output logic            set_enable,
  output logic            set_comb4,
  output logic [10:0]     set_zc_len,
  output logic [23:0]     set_zc_scale,
  output logic [10:0]     set_zc_root,
  output logic [1:0][1:0] set_hyp_offset,
  output logic [1:0][3:0] set_hyp_shift,
  output logic            set_hyp_sel,
  output logic [3:0]      set_active,
  output logic [1:0]      set_symbols,
  output logic [4:0]      set_res_shift,
  output logic [2:0]      set_wht_shift,

  // status
  input  logic            occ_busy,
  input  logic            st_factor_valid,
  input  logic            st_factor_parity,
  input  logic [3:0]      st_npp,
  input  logic [3:0][4:0] st_exp,
  input  logic            pass_done,
  input  logic [15:0]     pass_cycles,

  // counted events
  input  logic            ev_sym_drop,
  input  logic            ev_frame_err,
  input  logic            ev_occ_abort,
  input  logic            ev_overrun,
  input  logic            ev_est_drop,
  input  logic            ev_est_inactive,

  // saturation events
  input  logic            ev_sat_res,
  input  logic            ev_sat_cov,
  input  logic            ev_sat_fac,
  input  logic            ev_sat_wht
);

  localparam int COUNTERS = 6;

  logic                         write;
  logic [3:0]                   flag_clear;
  logic [3:0]                   flags_q;
  logic [COUNTERS-1:0]          count_event;
  logic [COUNTERS-1:0][15:0]    counter_q;
  logic [15:0]                  pass_cycles_q;

  assign write = acc_valid && acc_we;

  // Hold the settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_enable <= 1'b0;
      set_comb4 <= 1'b0;
      set_zc_len <= 11'd1627;
      set_zc_scale <= 24'd2639808;
      set_zc_root <= 11'd1;
      set_hyp_offset[0] <= 2'd0;
      set_hyp_shift[0] <= 4'd4;
      set_hyp_offset[1] <= 2'd1;
      set_hyp_shift[1] <= 4'd0;
      set_hyp_sel <= 1'b0;
      set_active <= 4'hF;
      set_symbols <= 2'd0;
      set_res_shift <= 5'd16;
      set_wht_shift <= 3'd0;
    end
    else if (write) begin
      case (acc_addr)
        REG_CTRL: begin
          set_enable <= acc_wdata[0];
        end
        REG_COMB: begin
          set_comb4 <= acc_wdata[0];
        end
        REG_ZC_LEN: begin
          set_zc_len <= acc_wdata[10:0];
        end
        REG_ZC_SCALE: begin
          set_zc_scale <= acc_wdata[23:0];
        end
        REG_ZC_ROOT: begin
          set_zc_root <= acc_wdata[10:0];
        end
        REG_HYP0: begin
          set_hyp_offset[0] <= acc_wdata[1:0];
          set_hyp_shift[0] <= acc_wdata[7:4];
        end
        REG_HYP1: begin
          set_hyp_offset[1] <= acc_wdata[1:0];
          set_hyp_shift[1] <= acc_wdata[7:4];
        end
        REG_HYP_SEL: begin
          set_hyp_sel <= acc_wdata[0];
        end
        REG_OCCASION: begin
          set_active <= acc_wdata[3:0];
          set_symbols <= acc_wdata[9:8];
        end
        REG_SCALE: begin
          set_res_shift <= acc_wdata[4:0];
          set_wht_shift <= acc_wdata[10:8];
        end
        default: begin
        end
      endcase
    end
  end

  // Clear flags by writing ones; a flag set in the same cycle stays set
  assign flag_clear = (write && acc_addr == REG_FLAGS) ? acc_wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_q <= 4'd0;
    end
    else begin
      flags_q <= (flags_q & ~flag_clear) | {ev_sat_wht, ev_sat_fac, ev_sat_cov, ev_sat_res};
    end
  end

  // Count events, stopping at the top
  assign count_event = {ev_est_inactive, ev_est_drop, ev_overrun, ev_occ_abort, ev_frame_err, ev_sym_drop};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter_q[i] <= 16'd0;
      end
      else if (count_event[i] && counter_q[i] != 16'hFFFF) begin
        counter_q[i] <= counter_q[i] + 16'd1;
      end
    end
  end

  // Keep the last pass length
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_cycles_q <= 16'd0;
    end
    else if (pass_done) begin
      pass_cycles_q <= pass_cycles;
    end
  end

  // Select read data
  always_comb begin
    acc_rdata = 32'd0;
    case (acc_addr)
      REG_ID: begin
        acc_rdata = ID_VALUE;
      end
      REG_CTRL: begin
        acc_rdata[0] = set_enable;
      end
      REG_COMB: begin
        acc_rdata[0] = set_comb4;
      end
      REG_ZC_LEN: begin
        acc_rdata[10:0] = set_zc_len;
      end
      REG_ZC_SCALE: begin
        acc_rdata[23:0] = set_zc_scale;
      end
      REG_ZC_ROOT: begin
        acc_rdata[10:0] = set_zc_root;
      end
      REG_HYP0: begin
        acc_rdata[1:0] = set_hyp_offset[0];
        acc_rdata[7:4] = set_hyp_shift[0];
      end
      REG_HYP1: begin
        acc_rdata[1:0] = set_hyp_offset[1];
        acc_rdata[7:4] = set_hyp_shift[1];
      end
      REG_HYP_SEL: begin
        acc_rdata[0] = set_hyp_sel;
      end
      REG_OCCASION: begin
        acc_rdata[3:0] = set_active;
        acc_rdata[9:8] = set_symbols;
      end
      REG_SCALE: begin
        acc_rdata[4:0] = set_res_shift;
        acc_rdata[10:8] = set_wht_shift;
      end
      REG_HWCFG: begin
        acc_rdata[2:0] = 3'(LANES);
      end
      REG_STATUS: begin
        acc_rdata[0] = st_factor_valid;
        acc_rdata[1] = st_factor_parity;
        acc_rdata[2] = occ_busy;
        acc_rdata[7:4] = st_npp;
      end
      REG_FLAGS: begin
        acc_rdata[3:0] = flags_q;
      end
      REG_EXPONENT: begin
        acc_rdata[4:0] = st_exp[0];
        acc_rdata[12:8] = st_exp[1];
        acc_rdata[20:16] = st_exp[2];
        acc_rdata[28:24] = st_exp[3];
      end
      REG_SYM_DROP: begin
        acc_rdata[15:0] = counter_q[0];
      end
      REG_FRAME_ERR: begin
        acc_rdata[15:0] = counter_q[1];
      end
      REG_OCC_ABORT: begin
        acc_rdata[15:0] = counter_q[2];
      end
      REG_OVERRUN: begin
        acc_rdata[15:0] = counter_q[3];
      end
      REG_EST_DROP: begin
        acc_rdata[15:0] = counter_q[4];
      end
      REG_EST_INACTIVE: begin
        acc_rdata[15:0] = counter_q[5];
      end
      REG_PASS_CYCLES: begin
        acc_rdata[15:0] = pass_cycles_q;
      end
      default: begin
      end
    endcase
  end

endmodule
