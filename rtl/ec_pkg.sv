// Echo canceller constants

package ec_pkg;

  // Sizing
  localparam int LANES = 3;
  localparam int TAPS = 8 * LANES;

  // Sample schedule
  localparam int SLOT_CLOCKS = 9;

  // Shortest loop delay in samples
  localparam int DELAY_MIN = 4;

  // Bypassed strobes after a reset, rephase or delay change
  localparam int BYPASS_STROBES = TAPS + 4;

  // Spectrum and transform size
  localparam int BINS = 512;

  // Register set as committed by software
  typedef struct packed {
    logic        cancel_en;
    logic        update_en;
    logic        miso;
    logic [9:0]  loop_delay;
    logic [10:0] tx_delay;
    logic [6:0]  window;
    logic [3:0]  step;
    logic [3:0]  average;
    logic [2:0]  fft_log;
    logic [1:0]  dx_shift;
    logic [14:0] center;
    logic [15:0] gain_scattered;
    logic [15:0] gain_p2;
  } ec_config_t;

endpackage
