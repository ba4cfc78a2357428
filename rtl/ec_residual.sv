// Residual

module ec_residual
  import ec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Lane sums, complete in the sum_load clock
  input  logic [LANES-1:0][31:0] lane_sum_i,
  input  logic [LANES-1:0][31:0] lane_sum_q,
  input  logic                   sum_load,

  // Received sample and strobe events
  input  logic [11:0]            rx_sample_i,
  input  logic [11:0]            rx_sample_q,
  input  logic                   rx_strobe,
  input  logic                   pair_start,
  input  logic                   config_clear,
  input  logic                   cancel_en,

  // East edge outputs
  output logic [11:0]            res_i,
  output logic [11:0]            res_q,
  output logic                   res_valid,

  // ECO 1: a residual that the clamp changed leaves in this clock
  output logic                   clip
);

  localparam int SUM_WIDTH = 36;

  logic signed [SUM_WIDTH-1:0] total_i;
  logic signed [SUM_WIDTH-1:0] total_q;
  logic [SUM_WIDTH-1:13]       estimate_i;
  logic [SUM_WIDTH-1:13]       estimate_q;
  logic                        estimate_clk;
  logic [1:0]                  clear_wait;
  logic [6:0]                  bypass_left;
  logic                        bypass_start;
  logic                        bypass;
  logic [11:0]                 error_i;
  logic [11:0]                 error_q;
  logic [11:0]                 received_i;
  logic [11:0]                 received_q;
  logic                        error_bypass;
  logic                        error_valid;
  logic                        error_clk;
  logic [11:0]                 crossing_i;
  logic [11:0]                 crossing_q;
  logic                        crossing_valid;
  logic                        crossing_clk;
  logic                        output_clk;
  logic                        error_clip;
  logic                        crossing_clip;

  // Round r - ((a + 2^13) >>> 14) and clamp it to 12 bits
  function automatic logic [11:0] cancel(input logic signed [11:0] received,
                                         input logic [SUM_WIDTH-1:13] estimate);
    logic signed [SUM_WIDTH-15:0] scaled;
    logic signed [SUM_WIDTH-13:0] difference;
    scaled = estimate[SUM_WIDTH-1:14];
    difference = (SUM_WIDTH-12)'(received) - (SUM_WIDTH-12)'(scaled) - (SUM_WIDTH-12)'(estimate[13]);
    if (difference > 2047) begin
      return 12'h7ff;
    end else if (difference < -2048) begin
      return 12'h800;
    end else begin
      return difference[11:0];
    end
  endfunction

  // ECO 1: whether sat12 clamps the difference of cancel()
  function automatic logic clamps(input logic signed [11:0] received,
                                  input logic [SUM_WIDTH-1:13] estimate);
    logic signed [SUM_WIDTH-15:0] scaled;
    logic signed [SUM_WIDTH-13:0] difference;
    scaled = estimate[SUM_WIDTH-1:14];
    difference = (SUM_WIDTH-12)'(received) - (SUM_WIDTH-12)'(scaled) - (SUM_WIDTH-12)'(estimate[13]);
    return difference > 2047 || difference < -2048;
  endfunction

  // Add the lane sums
  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total_i = total_i + SUM_WIDTH'(signed'(lane_sum_i[lane]));
      total_q = total_q + SUM_WIDTH'(signed'(lane_sum_q[lane]));
    end
  end

  ec_clock_gate u_estimate_gate (
    .clk     (clk),
    .enable  (sum_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (estimate_clk)
  );

  // Keep the bits that the rounding uses
  always_ff @(posedge estimate_clk) begin
    estimate_i <= total_i[SUM_WIDTH-1:13];
    estimate_q <= total_q[SUM_WIDTH-1:13];
  end

  // Start the TAPS + 4 uncancelled strobes at a first or rephasing strobe,
  // and at the second strobe after a clear, which is sample n + 4
  assign bypass_start = pair_start | (rx_strobe & (clear_wait == 2'd1));
  assign bypass = bypass_start | (bypass_left != 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_wait <= 2'd0;
      bypass_left <= 7'd0;
    end else begin
      if (config_clear) begin
        clear_wait <= 2'd2;
      end else if (rx_strobe && clear_wait != 2'd0) begin
        clear_wait <= clear_wait - 2'd1;
      end
      if (rx_strobe) begin
        if (bypass_start) begin
          bypass_left <= 7'(BYPASS_STROBES - 1);
        end else if (bypass_left != 7'd0) begin
          bypass_left <= bypass_left - 7'd1;
        end
      end
    end
  end

  // Subtract the estimate in stage 2
  ec_clock_gate u_error_gate (
    .clk     (clk),
    .enable  (rx_strobe | ~rst_n),
    .scan_en (scan_en),
    .gclk    (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_i <= cancel(rx_sample_i, estimate_i);
    error_q <= cancel(rx_sample_q, estimate_q);
    received_i <= rx_sample_i;
    received_q <= rx_sample_q;
    error_bypass <= bypass;
    error_clip <= clamps(rx_sample_i, estimate_i) || clamps(rx_sample_q, estimate_q);
  end

  // Pass the received sample in stage 3 when uncancelled. cancel_en is
  // taken in the clock after rx_strobe, so that a switch made at that
  // strobe already applies to it.
  ec_clock_gate u_crossing_gate (
    .clk     (clk),
    .enable  (error_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (crossing_clk)
  );

  always_ff @(posedge crossing_clk) begin
    if (error_bypass || !cancel_en) begin
      crossing_i <= received_i;
      crossing_q <= received_q;
    end else begin
      crossing_i <= error_i;
      crossing_q <= error_q;
    end
    crossing_clip <= error_clip && !error_bypass && cancel_en;
  end

  // ECO 1: count a clamped residual in the clock at which it leaves
  assign clip = crossing_valid && crossing_clip;

  // Load the east output registers
  ec_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (crossing_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_i <= '0;
      res_q <= '0;
    end else begin
      res_i <= crossing_i;
      res_q <= crossing_q;
    end
  end

  // Carry the strobe through the four stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      crossing_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      error_valid <= rx_strobe;
      crossing_valid <= error_valid;
      res_valid <= crossing_valid;
    end
  end

endmodule
