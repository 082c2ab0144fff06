// =============================================================================
// xte_pkg.sv : sizes, widths and register map of the block
// =============================================================================

package xte_pkg;

  // Sizes
  localparam int PATHS        = 32;
  localparam int TONES        = 2048;
  localparam int DECIMATION   = 64;
  localparam int DECIMATED    = 32;
  localparam int CANDIDATES   = 64;
  localparam int BANKS        = 4;

  // Widths
  localparam int ERROR_WIDTH      = 12;
  localparam int ACC_WIDTH        = 24;
  localparam int BANK_WIDTH       = 2 * ACC_WIDTH;
  localparam int TWIDDLE_WIDTH    = 12;
  localparam int DEROTATED_WIDTH  = 26;
  localparam int VALUE_WIDTH      = 32;
  localparam int PHASE_WIDTH      = 18;
  localparam int SINE_WIDTH       = 15;
  localparam int COEFFICIENT_WIDTH = 16;
  localparam int SCORE_WIDTH      = 32;
  localparam int RESULT_WIDTH     = 64;

  // Result word
  localparam int RESULT_DELAY_LSB = 0;
  localparam int RESULT_SCORE_LSB = 6;
  localparam int RESULT_PHASE_LSB = 38;

  // Sequencer states
  localparam logic [2:0] STATE_IDLE         = 3'd0;
  localparam logic [2:0] STATE_CLEARING     = 3'd1;
  localparam logic [2:0] STATE_ARMED        = 3'd2;
  localparam logic [2:0] STATE_ACCUMULATING = 3'd3;
  localparam logic [2:0] STATE_ESTIMATING   = 3'd4;

  // Register map, byte offsets
  localparam logic [11:0] ADDRESS_ID       = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL     = 12'h004;
  localparam logic [11:0] ADDRESS_CMD      = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS   = 12'h00C;
  localparam logic [11:0] ADDRESS_DROPPED  = 12'h010;
  localparam logic [11:0] ADDRESS_PARAM    = 12'h014;
  localparam logic [11:0] ADDRESS_PATH     = 12'h100;
  localparam logic [11:0] ADDRESS_PILOT    = 12'h200;
  localparam logic [11:0] ADDRESS_RESULT   = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h5854_4501;

  // Rotator
  localparam int ROTATOR_LATENCY = 5;

endpackage
