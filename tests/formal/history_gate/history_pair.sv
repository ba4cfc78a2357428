// History read path with the original and the mutant history

module history_pair
  import ec_pkg::*;
#(
  parameter int DEPTH = 1024
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  input  logic        rx_valid,
  input  logic [11:0] tx_i,
  input  logic [11:0] tx_q,
  input  logic        tx_valid,
  input  logic        pil_symbol_start,
  input  logic [9:0]  loop_delay,
  output logic        rx_strobe,
  output logic        pair_start,
  output logic        history_read,
  output logic        window_shift,
  output logic [23:0] original_sample,
  output logic [23:0] mutant_sample,
  output logic        original_drop,
  output logic        mutant_drop
);

  logic [11:0] tx_sample_i;
  logic [11:0] tx_sample_q;
  logic        tx_strobe;
  logic [10:0] pair_count;

  ec_sample_in u_sample_in (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .rx_i(rx_i), .rx_q(rx_q), .rx_valid(rx_valid),
    .tx_i(tx_i), .tx_q(tx_q), .tx_valid(tx_valid),
    .pil_symbol_start(pil_symbol_start), .tx_drop(original_drop),
    .rx_sample_i(), .rx_sample_q(), .rx_strobe(rx_strobe),
    .tx_sample_i(tx_sample_i), .tx_sample_q(tx_sample_q), .tx_strobe(tx_strobe),
    .boundary(), .rephase(), .tx_rephase(), .pair_start(pair_start), .swap_point(),
    .pair_count(pair_count), .tap_select(), .tap_valid(), .history_read(history_read),
    .window_shift(window_shift), .sum_load()
  );

  ec_history #(
    .DEPTH       (DEPTH),
    .DELAY_LIMIT (DEPTH - 4)
  ) u_original (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .tx_sample_i(tx_sample_i), .tx_sample_q(tx_sample_q), .tx_strobe(tx_strobe),
    .tx_drop(original_drop), .history_read(history_read), .rx_strobe(rx_strobe),
    .pair_start(pair_start), .pair_count(pair_count),
    .loop_delay(loop_delay), .window_sample(original_sample)
  );

  ec_history_mutant #(
    .DEPTH       (DEPTH),
    .DELAY_LIMIT (DEPTH - 4)
  ) u_mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .tx_sample_i(tx_sample_i), .tx_sample_q(tx_sample_q), .tx_strobe(tx_strobe),
    .tx_drop(mutant_drop), .history_read(history_read), .rx_strobe(rx_strobe),
    .pair_start(pair_start), .pair_count(pair_count),
    .loop_delay(loop_delay), .window_sample(mutant_sample)
  );

endmodule
