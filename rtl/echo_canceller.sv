// Echo canceller top level

// History depth in samples, 1,024 or 512
`ifndef EC_HISTORY_DEPTH
`define EC_HISTORY_DEPTH 1024
`endif

module echo_canceller #(
  parameter int HISTORY_DEPTH = `EC_HISTORY_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // Received samples
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  input  logic        rx_valid,

  // Transmitted samples
  input  logic [11:0] tx_i,
  input  logic [11:0] tx_q,
  input  logic        tx_valid,

  // Residual
  output logic [11:0] res_i,
  output logic [11:0] res_q,
  output logic        res_valid,

  // Pilot link
  input  logic        pil_valid,
  output logic        pil_ready,
  input  logic [11:0] pil_i,
  input  logic [11:0] pil_q,
  input  logic [14:0] pil_carrier,
  input  logic        pil_p2,
  input  logic        pil_ref,
  input  logic        pil_last,
  input  logic        pil_symbol_start,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import ec_pkg::*;

  // Longest loop delay that the history holds
  localparam int DELAY_LIMIT = HISTORY_DEPTH - 4;

  // Stop elaboration on a history depth other than one or two banks
  if (HISTORY_DEPTH != 512 && HISTORY_DEPTH != 1024) begin : g_depth_check
    $error("echo_canceller: HISTORY_DEPTH is %0d, not 512 or 1024", HISTORY_DEPTH);
  end

  // Resets
  logic rst_n_clk;

  // Sample path
  logic [11:0] rx_sample_i;
  logic [11:0] rx_sample_q;
  logic        rx_strobe;
  logic [11:0] tx_sample_i;
  logic [11:0] tx_sample_q;
  logic        tx_strobe;
  logic        boundary;
  logic        rephase;
  logic        tx_rephase;
  logic        tx_drop;
  logic        pair_start;
  logic        swap_point;
  logic [10:0] pair_count;
  logic [2:0]  tap_select;
  logic        tap_valid;
  logic        history_read;
  logic        window_shift;
  logic        sum_load;
  logic [23:0] window_sample;
  logic [TAPS-1:0][23:0] window;
  logic [LANES-1:0][31:0] lane_coeff;
  logic [LANES-1:0][31:0] lane_sum_i;
  logic [LANES-1:0][31:0] lane_sum_q;

  // Coefficient bank
  logic        coeff_swap;
  logic        shadow_we;
  logic [5:0]  shadow_index;
  logic [31:0] shadow_data;
  logic [5:0]  base_index;
  logic [31:0] base_tap;
  logic [5:0]  readback_index;
  logic [31:0] readback_tap;

  // Register set
  ec_config_t  active;
  ec_config_t  committed;
  logic        config_clear;
  logic        commit;
  logic        commit_busy;
  logic        sync_busy;
  logic        clk_reset;

  // Pilot path
  logic        hold_pilots;
  logic        clearing;
  logic        last_done;
  logic        last_accepted;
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
  logic [31:0] gain0;
  logic [31:0] gain1;

  // Transform and update
  logic        xf_start;
  logic        xf_abort;
  logic        xf_busy;
  logic        xf_spectra_read;
  logic        xf_rd_en;
  logic        xf_rd_class;
  logic [8:0]  xf_rd_addr;
  logic [31:0] xf_rd_data;
  logic        xf_tap_valid;
  logic        xf_tap_class;
  logic [31:0] xf_tap_data;
  logic        miss;
  logic        update_done;
  logic        clip;         // ECO 1

  // Bus
  logic        bus_write;
  logic [3:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;
  logic        read_start;
  logic        read_status;
  logic [5:0]  read_index;
  logic        read_done;
  logic [31:0] read_data;

  // Core reset
  ec_reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_clk)
  );

  // Sample path
  ec_sample_in u_sample_in (
    .clk              (clk),
    .rst_n            (rst_n_clk),
    .scan_en          (scan_en),
    .rx_i             (rx_i),
    .rx_q             (rx_q),
    .rx_valid         (rx_valid),
    .tx_i             (tx_i),
    .tx_q             (tx_q),
    .tx_valid         (tx_valid),
    .pil_symbol_start (pil_symbol_start),
    .rx_sample_i      (rx_sample_i),
    .rx_sample_q      (rx_sample_q),
    .rx_strobe        (rx_strobe),
    .tx_sample_i      (tx_sample_i),
    .tx_sample_q      (tx_sample_q),
    .tx_strobe        (tx_strobe),
    .boundary         (boundary),
    .rephase          (rephase),
    .tx_rephase       (tx_rephase),
    .tx_drop          (tx_drop),
    .pair_start       (pair_start),
    .swap_point       (swap_point),
    .pair_count       (pair_count),
    .tap_select       (tap_select),
    .tap_valid        (tap_valid),
    .history_read     (history_read),
    .window_shift     (window_shift),
    .sum_load         (sum_load)
  );

  ec_history #(
    .DEPTH       (HISTORY_DEPTH),
    .DELAY_LIMIT (DELAY_LIMIT)
  ) u_history (
    .clk           (clk),
    .rst_n         (rst_n_clk),
    .scan_en       (scan_en),
    .tx_sample_i   (tx_sample_i),
    .tx_sample_q   (tx_sample_q),
    .tx_strobe     (tx_strobe),
    .tx_drop       (tx_drop),
    .history_read  (history_read),
    .rx_strobe     (rx_strobe),
    .pair_start    (pair_start),
    .pair_count    (pair_count),
    .loop_delay    (active.loop_delay),
    .window_sample (window_sample)
  );

  ec_delay_line u_delay_line (
    .clk           (clk),
    .scan_en       (scan_en),
    .window_shift  (window_shift),
    .window_sample (window_sample),
    .window        (window)
  );

  ec_coeff_bank u_coeff_bank (
    .clk            (clk),
    .rst_n          (rst_n_clk),
    .scan_en        (scan_en),
    .tap_select     (tap_select),
    .lane_coeff     (lane_coeff),
    .coeff_swap     (coeff_swap),
    .config_clear   (config_clear),
    .shadow_we      (shadow_we),
    .shadow_index   (shadow_index),
    .shadow_data    (shadow_data),
    .base_index     (base_index),
    .base_tap       (base_tap),
    .readback_index (readback_index),
    .readback_tap   (readback_tap)
  );

  // FIR lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ec_fir_lane u_lane (
      .clk        (clk),
      .tap_select (tap_select),
      .tap_valid  (tap_valid),
      .coeff      (lane_coeff[lane]),
      .samples    (window[8*lane +: 8]),
      .lane_sum_i (lane_sum_i[lane]),
      .lane_sum_q (lane_sum_q[lane])
    );
  end

  ec_residual u_residual (
    .clk          (clk),
    .rst_n        (rst_n_clk),
    .scan_en      (scan_en),
    .lane_sum_i   (lane_sum_i),
    .lane_sum_q   (lane_sum_q),
    .sum_load     (sum_load),
    .rx_sample_i  (rx_sample_i),
    .rx_sample_q  (rx_sample_q),
    .rx_strobe    (rx_strobe),
    .pair_start   (pair_start),
    .config_clear (config_clear),
    .cancel_en    (active.cancel_en),
    .res_i        (res_i),
    .res_q        (res_q),
    .res_valid    (res_valid),
    .clip         (clip)
  );

  // Pilot path
  ec_pilot_in #(
    .DELAY_LIMIT (DELAY_LIMIT)
  ) u_pilot_in (
    .clk             (clk),
    .rst_n           (rst_n_clk),
    .scan_en         (scan_en),
    .pil_valid       (pil_valid),
    .pil_ready       (pil_ready),
    .pil_i           (pil_i),
    .pil_q           (pil_q),
    .pil_carrier     (pil_carrier),
    .pil_p2          (pil_p2),
    .pil_ref         (pil_ref),
    .pil_last        (pil_last),
    .active          (active),
    .config_clear    (config_clear),
    .hold_pilots     (hold_pilots),
    .clearing        (clearing),
    .last_done       (last_done),
    .last_accepted   (last_accepted),
    .pilot_valid     (pilot_valid),
    .pilot_unrotated (pilot_unrotated),
    .pilot_phase     (pilot_phase),
    .pilot_bin       (pilot_bin),
    .pilot_carrier   (pilot_carrier),
    .pilot_p2        (pilot_p2),
    .pilot_last      (pilot_last),
    .pilot_miso      (pilot_miso),
    .pilot_dx_shift  (pilot_dx_shift),
    .pilot_average   (pilot_average)
  );

  ec_miso_split u_miso_split (
    .clk             (clk),
    .rst_n           (rst_n_clk),
    .scan_en         (scan_en),
    .config_clear    (config_clear),
    .pilot_valid     (pilot_valid),
    .pilot_unrotated (pilot_unrotated),
    .pilot_phase     (pilot_phase),
    .pilot_bin       (pilot_bin),
    .pilot_carrier   (pilot_carrier),
    .pilot_p2        (pilot_p2),
    .pilot_last      (pilot_last),
    .pilot_miso      (pilot_miso),
    .pilot_dx_shift  (pilot_dx_shift),
    .pilot_average   (pilot_average),
    .split_valid     (split_valid),
    .split_class     (split_class),
    .split_rotated   (split_rotated),
    .split_bin       (split_bin),
    .split_last      (split_last),
    .split_average   (split_average),
    .gain0           (gain0),
    .gain1           (gain1)
  );

  ec_spectrum u_spectrum (
    .clk           (clk),
    .rst_n         (rst_n_clk),
    .scan_en       (scan_en),
    .config_clear  (config_clear),
    .pilot_valid   (split_valid),
    .pilot_class   (split_class),
    .pilot_rotated (split_rotated),
    .pilot_bin     (split_bin),
    .pilot_last    (split_last),
    .pilot_average (split_average),
    .xf_rd_en      (xf_rd_en),
    .xf_rd_class   (xf_rd_class),
    .xf_rd_addr    (xf_rd_addr),
    .xf_rd_data    (xf_rd_data),
    .clearing      (clearing),
    .last_done     (last_done)
  );

  // Transform and update
  ec_transform u_transform (
    .clk          (clk),
    .rst_n        (rst_n_clk),
    .scan_en      (scan_en),
    .start        (xf_start),
    .abort        (xf_abort),
    .busy         (xf_busy),
    .spectra_read (xf_spectra_read),
    .xf_rd_en     (xf_rd_en),
    .xf_rd_class  (xf_rd_class),
    .xf_rd_addr   (xf_rd_addr),
    .xf_rd_data   (xf_rd_data),
    .tap_valid    (xf_tap_valid),
    .tap_class    (xf_tap_class),
    .tap_data     (xf_tap_data)
  );

  ec_update u_update (
    .clk             (clk),
    .rst_n           (rst_n_clk),
    .scan_en         (scan_en),
    .active          (active),
    .config_clear    (config_clear),
    .last_accepted   (last_accepted),
    .last_done       (last_done),
    .gain0           (gain0),
    .gain1           (gain1),
    .hold_pilots     (hold_pilots),
    .boundary        (boundary),
    .swap_point      (swap_point),
    .coeff_swap      (coeff_swap),
    .miss            (miss),
    .update_done     (update_done),
    .base_index      (base_index),
    .base_tap        (base_tap),
    .shadow_we       (shadow_we),
    .shadow_index    (shadow_index),
    .shadow_data     (shadow_data),
    .xf_start        (xf_start),
    .xf_abort        (xf_abort),
    .xf_spectra_read (xf_spectra_read),
    .tap_valid       (xf_tap_valid),
    .tap_class       (xf_tap_class),
    .tap_data        (xf_tap_data)
  );

  // Bus and registers
  ec_ahb_slave u_ahb_slave (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_rdata   (bus_rdata),
    .commit_busy (commit_busy),
    .clk_reset   (clk_reset),
    .read_start  (read_start),
    .read_status (read_status),
    .read_index  (read_index),
    .read_done   (read_done),
    .read_data   (read_data)
  );

  ec_regs #(
    .HISTORY_DEPTH (HISTORY_DEPTH)
  ) u_regs (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .scan_en     (scan_en),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_rdata   (bus_rdata),
    .commit_busy (commit_busy),
    .sync_busy   (sync_busy),
    .clk_reset   (clk_reset),
    .commit      (commit),
    .committed   (committed)
  );

  ec_regs_sync u_regs_sync (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .commit         (commit),
    .committed      (committed),
    .sync_busy      (sync_busy),
    .clk_reset      (clk_reset),
    .read_start     (read_start),
    .read_status    (read_status),
    .read_index     (read_index),
    .read_done      (read_done),
    .read_data      (read_data),
    .clk            (clk),
    .rst_n          (rst_n_clk),
    .rst_n_async    (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rx_strobe      (rx_strobe),
    .boundary       (boundary),
    .swap_point     (swap_point),
    .rephase        (rephase),
    .tx_rephase     (tx_rephase),
    .miss           (miss),
    .update_done    (update_done),
    .clip           (clip),
    .readback_index (readback_index),
    .readback_tap   (readback_tap),
    .active         (active),
    .config_clear   (config_clear)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 8'h00;

endmodule
