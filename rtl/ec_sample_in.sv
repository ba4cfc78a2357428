// Sample input and slot schedule

module ec_sample_in
  import ec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // West edge inputs
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  input  logic        rx_valid,
  input  logic [11:0] tx_i,
  input  logic [11:0] tx_q,
  input  logic        tx_valid,
  input  logic        pil_symbol_start,

  // Transmitted strobe that the history drops
  input  logic        tx_drop,

  // Registered samples
  output logic [11:0] rx_sample_i,
  output logic [11:0] rx_sample_q,
  output logic        rx_strobe,
  output logic [11:0] tx_sample_i,
  output logic [11:0] tx_sample_q,
  output logic        tx_strobe,

  // Strobe events
  output logic        boundary,
  output logic        rephase,
  output logic        tx_rephase,
  output logic        pair_start,
  output logic        swap_point,

  // Transmitted samples at or before the current received sample
  output logic [10:0] pair_count,

  // Slot schedule
  output logic [2:0]  tap_select,
  output logic        tap_valid,
  output logic        history_read,
  output logic        window_shift,
  output logic        sum_load
);

  // Phases of the nine-clock slot, 0 in the rx_strobe clock
  localparam logic [3:0] LAST_PHASE = 4'd8;
  localparam logic [3:0] READ_PHASE = 4'd2;
  localparam logic [3:0] SHIFT_PHASE = 4'd5;
  localparam logic [3:0] FIRST_TAP_PHASE = 4'd6;
  localparam logic [3:0] SUM_PHASE = 4'd8;

  logic       symbol_start;
  logic [3:0] slot_phase;
  logic [3:0] phase_count;
  logic       slot_live;
  logic       started;
  logic       paired;
  logic       on_schedule;
  logic       off_schedule;
  logic [10:0] tx_seen;
  logic [1:0] swap_wait;
  logic [10:0] tx_count;
  logic       tx_clk;
  logic       pair_clk;
  logic [3:0] tx_gap;
  logic       tx_gap_hold;
  logic       tx_slip;
  logic       tx_taken;

  // Count with a sticky wrap bit above ten bits of sample number
  function automatic logic [10:0] advance(input logic [10:0] count);
    return {count[10] | (&count[9:0]), count[9:0] + 10'd1};
  endfunction

  // Register the west inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_strobe <= 1'b0;
      tx_strobe <= 1'b0;
    end else begin
      rx_strobe <= rx_valid;
      tx_strobe <= tx_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_sample_i <= rx_i;
    rx_sample_q <= rx_q;
    tx_sample_i <= tx_i;
    tx_sample_q <= tx_q;
    symbol_start <= pil_symbol_start;
  end

  assign boundary = rx_strobe & symbol_start;

  // Check the schedule against the previous accepted strobe
  assign on_schedule = slot_live & (phase_count == 4'd0);
  assign off_schedule = rx_strobe & ~on_schedule;
  assign rephase = off_schedule & started;

  // Check the transmitted schedule. tx_gap counts the clocks since the
  // previous accepted tx_valid strobe, 1 in the clock after it. It is 0
  // until the first strobe after rst_n, which is exempt, and holds from 10
  // on, where every strobe is late.
  assign tx_gap_hold = (tx_gap == 4'd0) | (tx_gap[3] & tx_gap[1]);
  assign tx_rephase = tx_strobe & (tx_gap != 4'd0) & (tx_gap != 4'd9);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_gap <= 4'd0;
    end else if (tx_strobe) begin
      tx_gap <= 4'd1;
    end else if (!tx_gap_hold) begin
      tx_gap <= tx_gap + 4'd1;
    end
  end

  // Remember an off-schedule transmitted strobe until the next received one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_slip <= 1'b0;
    end else if (rx_strobe) begin
      tx_slip <= 1'b0;
    end else if (tx_rephase) begin
      tx_slip <= 1'b1;
    end
  end

  // Fix the pairing again at every strobe until a transmitted sample has
  // come, since a count fixed before the first one would lead for good, and
  // at the first received strobe at or after a transmitted slip
  assign tx_taken = tx_strobe & ~tx_drop;
  assign tx_seen = tx_taken ? advance(tx_count) : tx_count;
  assign pair_start = rx_strobe & (off_schedule | ~paired | tx_slip | tx_rephase);

  // Keep the slot counter phased to rx_strobe
  assign slot_phase = rx_strobe ? 4'd0 : phase_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_count <= 4'd0;
      slot_live <= 1'b0;
      started <= 1'b0;
    end else begin
      phase_count <= (slot_phase == LAST_PHASE) ? 4'd0 : slot_phase + 4'd1;
      if (rx_strobe) begin
        slot_live <= 1'b1;
      end else if (phase_count == 4'd0) begin
        slot_live <= 1'b0;
      end
      if (rx_strobe) begin
        started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      paired <= 1'b0;
    end else if (pair_start) begin
      paired <= (tx_seen != 11'd0);
    end
  end

  // Decode the lane, history and residual clocks
  always_comb begin
    if (slot_phase >= FIRST_TAP_PHASE) begin
      tap_select = 3'(slot_phase - FIRST_TAP_PHASE);
    end else begin
      tap_select = 3'(slot_phase + 4'd3);
    end
  end

  assign tap_valid = (slot_phase != SHIFT_PHASE);
  assign history_read = (slot_phase == READ_PHASE);
  assign window_shift = (slot_phase == SHIFT_PHASE);
  assign sum_load = (slot_phase == SUM_PHASE);

  // Count the transmitted samples that the history takes
  ec_clock_gate u_tx_gate (
    .clk     (clk),
    .enable  (tx_taken | ~rst_n),
    .scan_en (scan_en),
    .gclk    (tx_clk)
  );

  always_ff @(posedge tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_count <= '0;
    end else begin
      tx_count <= advance(tx_count);
    end
  end

  // Fix the pairing at a first or rephasing strobe, then count it
  ec_clock_gate u_pair_gate (
    .clk     (clk),
    .enable  (rx_strobe | ~rst_n),
    .scan_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= '0;
    end else if (!pair_start) begin
      pair_count <= advance(pair_count);
    end else begin
      pair_count <= tx_seen;
    end
  end

  // Place the swap point in the third idle clock after the boundary. The
  // last tap of sample n+3 is read before it and the first of n+4 after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_wait <= 2'd0;
    end else if (boundary) begin
      swap_wait <= 2'd3;
    end else if (window_shift && swap_wait != 2'd0) begin
      swap_wait <= swap_wait - 2'd1;
    end
  end

  assign swap_point = window_shift & (swap_wait == 2'd1);

endmodule
