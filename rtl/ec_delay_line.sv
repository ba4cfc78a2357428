// Window delay line

module ec_delay_line
  import ec_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  window_shift,
  input  logic [23:0]           window_sample,
  output logic [TAPS-1:0][23:0] window
);

  logic [TAPS-1:0][23:0] shifted;
  logic [LANES-1:0]      shift_clk;

  // Shift once per slot, newest sample in tap 0
  assign shifted = {window[TAPS-2:0], window_sample};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_group
    ec_clock_gate u_gate (
      .clk     (clk),
      .enable  (window_shift),
      .scan_en (scan_en),
      .gclk    (shift_clk[lane])
    );

    logic [7:0][23:0] taps;

    always_ff @(posedge shift_clk[lane]) begin
      taps <= shifted[8 * lane +: 8];
    end

    assign window[8 * lane +: 8] = taps;
  end

endmodule
