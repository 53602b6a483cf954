// pdsch_rx constants

package pdsch_pkg;

  localparam int LANES = 2;
  localparam int SUBCARRIERS = 72;
  localparam int SYMBOLS = 14;
  localparam int BEATS_PER_SYMBOL = 18;
  localparam int BEATS_PER_SUBFRAME = 252;
  localparam int PILOT_GRID = 24;
  localparam int PHASE_BITS = 24;
  localparam int BEAT_BITS = 160;
  localparam int OUT_DEPTH = 16;

endpackage
