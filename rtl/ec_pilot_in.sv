// Pilot intake and phase index

module ec_pilot_in
  import ec_pkg::*;
#(
  parameter int DELAY_LIMIT = 1020
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Pilot link
  input  logic        pil_valid,
  output logic        pil_ready,
  input  logic [11:0] pil_i,
  input  logic [11:0] pil_q,
  input  logic [14:0] pil_carrier,
  input  logic        pil_p2,
  input  logic        pil_ref,
  input  logic        pil_last,

  // Control
  input  ec_config_t  active,
  input  logic        config_clear,
  input  logic        hold_pilots,
  input  logic        clearing,
  input  logic        last_done,
  output logic        last_accepted,

  // Pilot stream
  output logic        pilot_valid,
  output logic [31:0] pilot_unrotated,
  output logic [8:0]  pilot_phase,
  output logic [8:0]  pilot_bin,
  output logic [14:0] pilot_carrier,
  output logic        pilot_p2,
  output logic        pilot_last,
  output logic        pilot_miso,
  output logic [1:0]  pilot_dx_shift,
  output logic [3:0]  pilot_average
);

  // Port registers
  // Every pilot input, and the value of pil_ready on its pin, is registered
  // in every clock with no logic in front, so that each input has its share
  // of the period, less the wire from its pin, to reach its register.
  // The handshake is formed a clock later from these copies: a pilot that
  // the pins accept in clock t is taken in clock t+1, with the active set
  // of that clock.
  logic        port_valid;
  logic        port_ready;
  logic        port_clear;
  logic [11:0] port_i;
  logic [11:0] port_q;
  logic [14:0] port_carrier;
  logic        port_p2;
  logic        port_ref;
  logic        port_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
      port_clear <= 1'b0;
    end else begin
      port_valid <= pil_valid;
      port_ready <= pil_ready;
      port_clear <= config_clear;
    end
  end

  always_ff @(posedge clk) begin
    port_i <= pil_i;
    port_q <= pil_q;
    port_carrier <= pil_carrier;
    port_p2 <= pil_p2;
    port_ref <= pil_ref;
    port_last <= pil_last;
  end

  // Handshake
  // accept is the pins' acceptance of the clock before. A pilot accepted
  // in the clock of a config_clear is dropped, as one taken in the clock
  // after it is, so taken holds those that the pins accepted in a clock
  // without config_clear.
  logic accept;
  logic taken;
  logic phase;
  logic last_wait;
  logic last_done_seen;

  assign accept = port_valid & port_ready;
  assign taken = accept & ~port_clear;

  // Offer a slot every second clock only
  // Acceptances then lie an even number of clocks apart, which the
  // spectrum's read-modify-write relies on to keep reads and writes apart.
  // The last pilot of a symbol holds pil_ready low from the clock after
  // its copy is taken; the clock between has pil_ready low anyway, since
  // pil_ready is never high in two successive clocks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      pil_ready <= 1'b0;
    end else begin
      phase <= ~phase;
      pil_ready <= phase & ~clearing & ~config_clear & ~hold_pilots & ~last_wait & ~(taken & port_last);
    end
  end

  // Hold off pilots after the last one of a symbol
  // The wait ends one clock after last_done, by which time the update has
  // raised hold_pilots if it starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_wait <= 1'b0;
      last_done_seen <= 1'b0;
      last_accepted <= 1'b0;
    end else begin
      last_done_seen <= last_done;
      last_accepted <= taken & port_last & ~config_clear;
      if (config_clear || last_done_seen) begin
        last_wait <= 1'b0;
      end else if (taken && port_last) begin
        last_wait <= 1'b1;
      end
    end
  end

  // Stage valid bits
  logic [4:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (config_clear) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], taken};
    end
  end

  // Active set fields for this pilot
  logic [9:0]  loop_delay;
  logic [11:0] total_delay;
  logic [2:0]  shift;

  // Limit the loop delay
  always_comb begin
    if (active.loop_delay < 10'(DELAY_MIN)) begin
      loop_delay = 10'(DELAY_MIN);
    end else if (active.loop_delay > 10'(DELAY_LIMIT)) begin
      loop_delay = 10'(DELAY_LIMIT);
    end else begin
      loop_delay = active.loop_delay;
    end
  end

  assign total_delay = {2'b00, loop_delay} + {1'b0, active.tx_delay};

  // Convert the transform size to log2(N) - 9
  assign shift = (active.fft_log > 3'd5) ? 3'd6 : active.fft_log + 3'd1;

  // Stage 1: taken pilot
  // The stage gates also open while rst_n is asserted, so that no stage
  // register is left unclocked in reset.
  logic               taken_clk;
  logic signed [11:0] taken_i;
  logic signed [11:0] taken_q;
  logic [14:0]        taken_carrier;
  logic               taken_p2;
  logic               taken_reference;
  logic               taken_last;
  logic [15:0]        taken_gain;
  logic [14:0]        taken_center;
  logic [11:0]        taken_delay;
  logic [2:0]         taken_shift;
  logic               taken_miso;
  logic [1:0]         taken_dx_shift;
  logic [3:0]         taken_average;

  ec_clock_gate u_taken_gate (
    .clk     (clk),
    .enable  (accept | ~rst_n),
    .scan_en (scan_en),
    .gclk    (taken_clk)
  );

  always_ff @(posedge taken_clk) begin
    taken_i <= port_i;
    taken_q <= port_q;
    taken_carrier <= port_carrier;
    taken_p2 <= port_p2;
    taken_reference <= port_ref;
    taken_last <= port_last;
    taken_gain <= port_p2 ? active.gain_p2 : active.gain_scattered;
    taken_center <= active.center;
    taken_delay <= total_delay;
    taken_shift <= shift;
    taken_miso <= active.miso;
    taken_dx_shift <= active.dx_shift;
    taken_average <= active.average;
  end

  // Stage 2: boost removed, relative carrier
  logic               scaled_clk;
  logic signed [13:0] boost_i;
  logic signed [13:0] boost_q;
  logic signed [13:0] scaled_i;
  logic signed [13:0] scaled_q;
  logic [14:0]        scaled_relative;
  logic [14:0]        scaled_carrier;
  logic               scaled_p2;
  logic               scaled_reference;
  logic               scaled_last;
  logic [11:0]        scaled_delay;
  logic [2:0]         scaled_shift;
  logic               scaled_miso;
  logic [1:0]         scaled_dx_shift;
  logic [3:0]         scaled_average;

  // Multiply by the unsigned boost gain
  assign boost_i = 14'((29'(taken_i) * $signed({1'b0, taken_gain})) >>> 14);
  assign boost_q = 14'((29'(taken_q) * $signed({1'b0, taken_gain})) >>> 14);

  ec_clock_gate u_scaled_gate (
    .clk     (clk),
    .enable  (stage_valid[1] | ~rst_n),
    .scan_en (scan_en),
    .gclk    (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    scaled_i <= boost_i;
    scaled_q <= boost_q;
    scaled_relative <= taken_carrier - taken_center;
    scaled_carrier <= taken_carrier;
    scaled_p2 <= taken_p2;
    scaled_reference <= taken_reference;
    scaled_last <= taken_last;
    scaled_delay <= taken_delay;
    scaled_shift <= taken_shift;
    scaled_miso <= taken_miso;
    scaled_dx_shift <= taken_dx_shift;
    scaled_average <= taken_average;
  end

  // Stage 3: reference removed, phase product, bin
  logic               unrotated_clk;
  logic [14:0]        phase_product;
  logic [8:0]         bin;
  logic signed [15:0] unrotated_i;
  logic signed [15:0] unrotated_q;
  logic [14:0]        unrotated_phase;
  logic [8:0]         unrotated_bin;
  logic [14:0]        unrotated_carrier;
  logic               unrotated_p2;
  logic               unrotated_last;
  logic [2:0]         unrotated_shift;
  logic               unrotated_miso;
  logic [1:0]         unrotated_dx_shift;
  logic [3:0]         unrotated_average;

  // Keep kr and its product modulo 2^15
  // Both wrap at 512 after a shift of at most six, so bits 14:0 are all
  // that the bin and the phase index use.
  assign phase_product = scaled_relative * {3'b000, scaled_delay};

  // Take the bin from the shifted relative carrier
  assign bin = 9'(scaled_relative >> scaled_shift);

  ec_clock_gate u_unrotated_gate (
    .clk     (clk),
    .enable  (stage_valid[2] | ~rst_n),
    .scan_en (scan_en),
    .gclk    (unrotated_clk)
  );

  always_ff @(posedge unrotated_clk) begin
    unrotated_i <= scaled_reference ? -16'(scaled_i) : 16'(scaled_i);
    unrotated_q <= scaled_reference ? -16'(scaled_q) : 16'(scaled_q);
    unrotated_phase <= phase_product;
    unrotated_bin <= bin;
    unrotated_carrier <= scaled_carrier;
    unrotated_p2 <= scaled_p2;
    unrotated_last <= scaled_last;
    unrotated_shift <= scaled_shift;
    unrotated_miso <= scaled_miso;
    unrotated_dx_shift <= scaled_dx_shift;
    unrotated_average <= scaled_average;
  end

  // Stage 4: phase index
  logic indexed_clk;

  ec_clock_gate u_indexed_gate (
    .clk     (clk),
    .enable  (stage_valid[3] | ~rst_n),
    .scan_en (scan_en),
    .gclk    (indexed_clk)
  );

  always_ff @(posedge indexed_clk) begin
    pilot_phase <= 9'(unrotated_phase >> unrotated_shift);
    pilot_unrotated <= {unrotated_q, unrotated_i};
    pilot_bin <= unrotated_bin;
    pilot_carrier <= unrotated_carrier;
    pilot_p2 <= unrotated_p2;
    pilot_last <= unrotated_last;
    pilot_miso <= unrotated_miso;
    pilot_dx_shift <= unrotated_dx_shift;
    pilot_average <= unrotated_average;
  end

  assign pilot_valid = stage_valid[4];

endmodule
