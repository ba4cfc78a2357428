// Clock gate cell, simulation model

// Stands in for the kit's sdlclkp_4 in the bench's own build. The latch is
// open while CLK is low, so the enable cannot change under a high clock.
module sky130_fd_sc_hd__sdlclkp_4 (
  output logic GCLK,
  input  logic SCE,
  input  logic GATE,
  input  logic CLK
);

  logic enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
