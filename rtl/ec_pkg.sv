// Echo canceller constants

package ec_pkg;

  // Sizing
  localparam int LANES = 4;
  localparam int TAPS = 8 * LANES;

  // Sample schedule
  localparam int SLOT_CLOCKS = 9;

  // Loop delay limits in samples
  localparam int DELAY_MIN = 4;
  localparam int DELAY_MAX = 1020;

  // Bypassed strobes after a reset, rephase or delay change
  localparam int BYPASS_STROBES = TAPS + 4;

  // Spectrum and transform size
  localparam int BINS = 512;

endpackage
