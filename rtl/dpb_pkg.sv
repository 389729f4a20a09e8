// Converter bank package

package dpb_pkg;

  // sizing
  localparam int LANES = 8;
  localparam int SLOTS = 8;
  localparam int TYPES = 8;

  // converter model
  localparam int STATES = 16;
  localparam int INPUTS = 4;
  localparam int OPERANDS = STATES + INPUTS;
  localparam int HARMONICS = 4;

  // number formats
  localparam int HALF_W = 22;
  localparam int PHASOR_W = 2 * HALF_W;
  localparam int COEF_HALF_W = 16;
  localparam int COEF_W = 2 * COEF_HALF_W;
  localparam int ACC_W = 44;
  localparam int WORD_W = 48;
  localparam int TAG_W = 10;

  // memories
  localparam int BUF_ADDR_W = 8;
  localparam int COEF_ADDR_W = 9;
  localparam int COEF_SRAMS = 5;
  localparam int SRAMS = 2 * LANES + COEF_SRAMS;

  // lane timing: edges from the lane sampling a row's last command to its write-back edge
  localparam int LANE_WB_LATENCY = 7;

  // scan
  localparam int CHAINS = 8;

endpackage
