// Coefficient bank

module ec_coeff_bank
  import ec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Lane read
  input  logic [2:0]             tap_select,
  output logic [LANES-1:0][31:0] lane_coeff,

  // Swap and clear at the swap point
  input  logic                   coeff_swap,
  input  logic                   config_clear,

  // Shadow write from the update
  input  logic                   shadow_we,
  input  logic [5:0]             shadow_index,
  input  logic [31:0]            shadow_data,

  // Base read for the update
  input  logic [5:0]             base_index,
  output logic [31:0]            base_tap,

  // Tap readback
  input  logic [5:0]             readback_index,
  output logic [31:0]            readback_tap
);

  logic [TAPS-1:0][31:0] active;
  logic [TAPS-1:0][31:0] shadow;
  logic [LANES-1:0]      active_clk;
  logic [TAPS-1:0]       shadow_clk;
  logic                  active_load;

  // Write one shadow tap, or clear them all
  // Every gate of the bank also opens while rst_n is asserted. Where a
  // simulation starts with the reset synchronizer at 0, rst_n never falls,
  // and the taps then take their reset at a clock edge, as silicon takes it
  // from the level of rst_n.
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_shadow
    ec_clock_gate u_gate (
      .clk     (clk),
      .enable  (config_clear | (shadow_we & (shadow_index == 6'(tap))) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (shadow_clk[tap])
    );

    logic [31:0] value;

    always_ff @(posedge shadow_clk[tap] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= config_clear ? 32'd0 : shadow_data;
      end
    end

    assign shadow[tap] = value;
  end

  // Copy the shadow set, or clear, at the end of the swap point
  assign active_load = coeff_swap | config_clear;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_active
    ec_clock_gate u_gate (
      .clk     (clk),
      .enable  (active_load | ~rst_n),
      .scan_en (scan_en),
      .gclk    (active_clk[lane])
    );

    logic [7:0][31:0] taps;

    always_ff @(posedge active_clk[lane] or negedge rst_n) begin
      if (!rst_n) begin
        taps <= '0;
      end else if (config_clear) begin
        taps <= '0;
      end else begin
        taps <= shadow[8 * lane +: 8];
      end
    end

    assign active[8 * lane +: 8] = taps;

    // Select the tap of the lane schedule
    assign lane_coeff[lane] = active[8 * lane + int'(tap_select)];
  end

  // Register the base and readback reads
  always_ff @(posedge clk) begin
    base_tap <= (base_index < 6'(TAPS)) ? active[base_index] : 32'd0;
    readback_tap <= (readback_index < 6'(TAPS)) ? active[readback_index] : 32'd0;
  end

endmodule
