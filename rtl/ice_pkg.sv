// Silkworm-ICE shared constants

package ice_pkg;

  // stream and vector sizes
  localparam int PORTS = 16;
  localparam int PAIRS = 8;
  localparam int RES_BITS = 12;
  localparam int VEC_BITS = PORTS * 2 * RES_BITS;

  // symbol framing
  localparam int RES_PER_SYMBOL = 3264;
  localparam int BEATS_PER_SYMBOL = RES_PER_SYMBOL * PAIRS;
  localparam int RES_PER_GROUP = 48;
  localparam int GROUPS = 68;
  localparam int GROUPS_PER_SUBBAND = 17;
  localparam int SUBBANDS = 4;

  // covariance store
  localparam int ENTRIES = 136;
  localparam int WORDS_PER_SUBBAND = 68;
  localparam int STORE_WORDS = SUBBANDS * WORDS_PER_SUBBAND;
  localparam int STORE_RD_LAT = 3;

  // residual store banks
  localparam int BANK_B_BASE = 128;

  // reset lengths in cycles of each domain
  localparam int CORE_RESET_CYCLES = 64;
  localparam int CFG_RESET_CYCLES = 8;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_COMB = 8'h02;
  localparam logic [7:0] REG_ZC_LEN = 8'h03;
  localparam logic [7:0] REG_ZC_SCALE = 8'h04;
  localparam logic [7:0] REG_ZC_ROOT = 8'h05;
  localparam logic [7:0] REG_HYP0 = 8'h06;
  localparam logic [7:0] REG_HYP1 = 8'h07;
  localparam logic [7:0] REG_HYP_SEL = 8'h08;
  localparam logic [7:0] REG_OCCASION = 8'h09;
  localparam logic [7:0] REG_SCALE = 8'h0A;
  localparam logic [7:0] REG_HWCFG = 8'h0F;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_FLAGS = 8'h11;
  localparam logic [7:0] REG_EXPONENT = 8'h12;
  localparam logic [7:0] REG_SYM_DROP = 8'h13;
  localparam logic [7:0] REG_FRAME_ERR = 8'h14;
  localparam logic [7:0] REG_OCC_ABORT = 8'h15;
  localparam logic [7:0] REG_OVERRUN = 8'h16;
  localparam logic [7:0] REG_EST_DROP = 8'h17;
  localparam logic [7:0] REG_EST_INACTIVE = 8'h18;
  localparam logic [7:0] REG_PASS_CYCLES = 8'h19;

  localparam logic [31:0] ID_VALUE = 32'h1CE0_0100;

endpackage
