// Pilot path of the top level, as echo_canceller connects it

module pilot_path
  import ec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pil_valid,
  output logic        pil_ready,
  input  logic [11:0] pil_i,
  input  logic [11:0] pil_q,
  input  logic [14:0] pil_carrier,
  input  logic        pil_p2,
  input  logic        pil_ref,
  input  logic        pil_last,
  input  ec_config_t  active,
  input  logic        config_clear,
  input  logic        hold_pilots,
  output logic        last_accepted,
  output logic [31:0] gain0,
  output logic [31:0] gain1,
  input  logic        xf_rd_en,
  input  logic        xf_rd_class,
  input  logic [8:0]  xf_rd_addr,
  output logic [31:0] xf_rd_data,
  output logic        clearing,
  output logic        last_done
);

  logic        pilot_valid;
  logic [31:0] pilot_unrotated;
  logic [8:0]  pilot_phase;
  logic [8:0]  pilot_bin;
  logic [14:0] pilot_carrier;
  logic        pilot_p2;
  logic        pilot_last;
  logic        pilot_miso;
  logic [1:0]  pilot_dx_shift;
  logic [3:0]  pilot_average;
  logic        split_valid;
  logic        split_class;
  logic [31:0] split_rotated;
  logic [8:0]  split_bin;
  logic        split_last;
  logic [3:0]  split_average;

  ec_pilot_in u_pilot_in (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .pil_valid(pil_valid), .pil_ready(pil_ready), .pil_i(pil_i), .pil_q(pil_q),
    .pil_carrier(pil_carrier), .pil_p2(pil_p2), .pil_ref(pil_ref), .pil_last(pil_last),
    .active(active), .config_clear(config_clear), .hold_pilots(hold_pilots),
    .clearing(clearing), .last_done(last_done), .last_accepted(last_accepted),
    .pilot_valid(pilot_valid), .pilot_unrotated(pilot_unrotated), .pilot_phase(pilot_phase),
    .pilot_bin(pilot_bin), .pilot_carrier(pilot_carrier), .pilot_p2(pilot_p2),
    .pilot_last(pilot_last), .pilot_miso(pilot_miso), .pilot_dx_shift(pilot_dx_shift),
    .pilot_average(pilot_average)
  );

  ec_miso_split u_miso_split (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .config_clear(config_clear),
    .pilot_valid(pilot_valid), .pilot_unrotated(pilot_unrotated), .pilot_phase(pilot_phase),
    .pilot_bin(pilot_bin), .pilot_carrier(pilot_carrier), .pilot_p2(pilot_p2),
    .pilot_last(pilot_last), .pilot_miso(pilot_miso), .pilot_dx_shift(pilot_dx_shift),
    .pilot_average(pilot_average),
    .split_valid(split_valid), .split_class(split_class), .split_rotated(split_rotated),
    .split_bin(split_bin), .split_last(split_last), .split_average(split_average),
    .gain0(gain0), .gain1(gain1)
  );

  ec_spectrum u_spectrum (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .config_clear(config_clear),
    .pilot_valid(split_valid), .pilot_class(split_class), .pilot_rotated(split_rotated),
    .pilot_bin(split_bin), .pilot_last(split_last), .pilot_average(split_average),
    .xf_rd_en(xf_rd_en), .xf_rd_class(xf_rd_class), .xf_rd_addr(xf_rd_addr),
    .xf_rd_data(xf_rd_data), .clearing(clearing), .last_done(last_done)
  );

endmodule
