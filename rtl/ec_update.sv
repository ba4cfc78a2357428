// Coefficient update sequencer

module ec_update
  import ec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Register set
  input  ec_config_t  active,
  input  logic        config_clear,

  // Pilot path
  input  logic        last_accepted,
  input  logic        last_done,
  input  logic [31:0] gain0,
  input  logic [31:0] gain1,
  output logic        hold_pilots,

  // Symbol boundary
  input  logic        boundary,
  input  logic        swap_point,
  output logic        coeff_swap,
  output logic        miss,
  output logic        update_done,

  // Coefficient bank
  output logic [5:0]  base_index,
  input  logic [31:0] base_tap,
  output logic        shadow_we,
  output logic [5:0]  shadow_index,
  output logic [31:0] shadow_data,

  // Transform
  output logic        xf_start,
  output logic        xf_abort,
  input  logic        xf_spectra_read,
  input  logic        tap_valid,
  input  logic        tap_class,
  input  logic [31:0] tap_data
);

  logic        armed;
  logic        busy;
  logic        running;
  logic        hold;
  logic        ready;
  logic        swap_pending;
  logic        arm;
  logic        start;
  logic        finish;

  logic        config_clk;
  logic        gain_clk;
  logic        shift_clk;
  logic        buffer_clk;
  logic        datapath_clk;
  logic        miso;
  logic [6:0]  window;
  logic [3:0]  step;
  logic [31:0] gain0_q;
  logic [31:0] gain1_q;
  logic signed [15:0] main0_i;
  logic signed [15:0] main0_q;
  logic signed [15:0] main1_i;
  logic signed [15:0] main1_q;
  logic [4:0]  shift0;
  logic [4:0]  shift1;
  logic [4:0]  prepare;

  logic [31:0] class0_taps [TAPS];
  logic        group_tap;
  logic signed [15:0] group0_i;
  logic signed [15:0] group0_q;
  logic signed [15:0] group1_i;
  logic signed [15:0] group1_q;
  logic signed [15:0] group1_hold_i;
  logic signed [15:0] group1_hold_q;

  // Normalization pipeline, valid and group per stage
  logic        in_valid;
  logic        in_group;
  logic        prod_valid;
  logic        prod_group;
  logic        raw_valid;
  logic        raw_group;
  logic        norm_valid;
  logic        norm_group;
  logic        step_valid;
  logic signed [15:0] in_s_i;
  logic signed [15:0] in_s_q;
  logic signed [15:0] in_m_i;
  logic signed [15:0] in_m_q;
  logic signed [31:0] prod_ii;
  logic signed [31:0] prod_qq;
  logic signed [31:0] prod_qi;
  logic signed [31:0] prod_iq;
  logic signed [32:0] raw_i;
  logic signed [32:0] raw_q;
  logic signed [15:0] norm_i;
  logic signed [15:0] norm_q;
  logic signed [15:0] norm0_i;
  logic signed [15:0] norm0_q;
  logic signed [15:0] delta_i;
  logic signed [15:0] delta_q;
  logic [5:0]  tap_index;
  logic        shadow_we_q;

  function automatic logic signed [15:0] sat16(input logic signed [32:0] value);
    if (value > 33'sd32767) begin
      return 16'sh7fff;
    end else if (value < -33'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Shift of the normalization, max(floor(log2 P) - 14, 0)
  function automatic logic [4:0] power_shift(input logic [31:0] power);
    logic [4:0] shift;
    shift = 5'd0;
    for (int bit_index = 15; bit_index < 32; bit_index++) begin
      if (power[bit_index]) begin
        shift = 5'(bit_index - 14);
      end
    end
    return shift;
  endfunction

  function automatic logic signed [15:0] half_sum(input logic signed [15:0] a,
                                                  input logic signed [15:0] b);
    logic signed [16:0] sum;
    sum = a + b;
    return sum[16:1];
  endfunction

  function automatic logic signed [15:0] half_difference(input logic signed [15:0] a,
                                                         input logic signed [15:0] b);
    logic signed [16:0] difference;
    difference = a - b;
    return difference[16:1];
  endfunction

  // Start on the pil_last pilot, run and finish
  assign running = armed | busy;
  assign arm = last_accepted & active.update_en & ~running & ~config_clear;
  assign start = last_done & (armed | arm) & ~config_clear;
  assign finish = shadow_we_q & (shadow_index == 6'(TAPS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      busy <= 1'b0;
      hold <= 1'b0;
      ready <= 1'b0;
      swap_pending <= 1'b0;
      xf_start <= 1'b0;
      miss <= 1'b0;
      update_done <= 1'b0;
    end else begin
      xf_start <= start;
      miss <= boundary & running & ~config_clear;
      update_done <= finish & ~config_clear;
      if (config_clear) begin
        armed <= 1'b0;
        busy <= 1'b0;
        hold <= 1'b0;
        ready <= 1'b0;
        swap_pending <= 1'b0;
      end else begin
        if (arm) begin
          armed <= 1'b1;
          hold <= 1'b1;
        end
        if (start) begin
          armed <= 1'b0;
          busy <= 1'b1;
        end
        if (xf_spectra_read) begin
          hold <= 1'b0;
        end
        if (finish) begin
          busy <= 1'b0;
        end

        // Sample the ready set at the boundary and swap it at the lane schedule
        if (arm | coeff_swap) begin
          ready <= 1'b0;
          swap_pending <= 1'b0;
        end else begin
          if (finish) begin
            ready <= 1'b1;
          end
          if (boundary) begin
            swap_pending <= ready;
          end
        end
      end
    end
  end

  // Hold pilots from the pil_last pilot until the transform has read both spectra
  assign hold_pilots = last_accepted | hold;
  assign coeff_swap = swap_point & swap_pending & ~arm;
  assign xf_abort = config_clear;

  // Latch the register set at the start
  // Each gate of the sequencer also opens while rst_n is asserted, so that
  // no register behind it is left unclocked in reset.
  ec_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (arm | ~rst_n),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    miso <= active.miso;
    window <= active.window;
    step <= active.step;
  end

  // Latch the class gains once the last pilot has been written
  ec_clock_gate u_gain_gate (
    .clk     (clk),
    .enable  (start | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain0_q <= gain0;
    gain1_q <= gain1;
  end

  // Form the main-path gain of each group
  always_comb begin
    if (miso) begin
      main0_i = half_sum(gain0_q[15:0], gain1_q[15:0]);
      main0_q = half_sum(gain0_q[31:16], gain1_q[31:16]);
    end else begin
      main0_i = gain0_q[15:0];
      main0_q = gain0_q[31:16];
    end
    main1_i = half_difference(gain0_q[15:0], gain1_q[15:0]);
    main1_q = half_difference(gain0_q[31:16], gain1_q[31:16]);
  end

  // Square the gains through the multiplier and keep the shifts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare <= 5'd0;
    end else if (config_clear) begin
      prepare <= 5'd0;
    end else begin
      prepare <= {prepare[3:0], start};
    end
  end

  ec_clock_gate u_shift_gate (
    .clk     (clk),
    .enable  (prepare[3] | prepare[4] | ~rst_n),
    .scan_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (prepare[3]) begin
      shift0 <= power_shift(raw_i[31:0]);
    end
    if (prepare[4]) begin
      shift1 <= power_shift(raw_i[31:0]);
    end
  end

  // Buffer the class 0 window taps
  ec_clock_gate u_buffer_gate (
    .clk     (clk),
    .enable  (tap_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int t = 0; t < TAPS - 1; t++) begin
      class0_taps[t] <= class0_taps[t + 1];
    end
    class0_taps[TAPS - 1] <= tap_data;
  end

  // Separate the groups
  assign group_tap = tap_valid & tap_class;

  always_comb begin
    logic signed [15:0] h0_i;
    logic signed [15:0] h0_q;
    logic signed [15:0] h1_i;
    logic signed [15:0] h1_q;
    h0_i = class0_taps[0][15:0];
    h0_q = class0_taps[0][31:16];
    h1_i = tap_data[15:0];
    h1_q = tap_data[31:16];
    if (miso) begin
      group0_i = half_sum(h0_i, h1_i);
      group0_q = half_sum(h0_q, h1_q);
    end else begin
      group0_i = h0_i;
      group0_q = h0_q;
    end
    group1_i = half_difference(h0_i, h1_i);
    group1_q = half_difference(h0_q, h1_q);
  end

  // Keep the datapath clock running only during an update
  ec_clock_gate u_datapath_gate (
    .clk     (clk),
    .enable  (busy | ~rst_n),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_group <= 1'b0;
      prod_valid <= 1'b0;
      prod_group <= 1'b0;
      raw_valid <= 1'b0;
      raw_group <= 1'b0;
      norm_valid <= 1'b0;
      norm_group <= 1'b0;
      step_valid <= 1'b0;
      shadow_we_q <= 1'b0;
    end else if (config_clear) begin
      in_valid <= 1'b0;
      prod_valid <= 1'b0;
      raw_valid <= 1'b0;
      norm_valid <= 1'b0;
      step_valid <= 1'b0;
      shadow_we_q <= 1'b0;
    end else begin
      in_valid <= busy & (group_tap | (in_valid & ~in_group));
      in_group <= ~group_tap;
      prod_valid <= in_valid;
      prod_group <= in_group;
      raw_valid <= prod_valid;
      raw_group <= prod_group;
      norm_valid <= raw_valid;
      norm_group <= raw_group;
      step_valid <= norm_valid & norm_group;
      shadow_we_q <= step_valid;
    end
  end

  // Multiply each group's taps by the conjugate of its gain
  always_ff @(posedge datapath_clk) begin
    if (prepare[0]) begin
      in_s_i <= main0_i;
      in_s_q <= main0_q;
      in_m_i <= main0_i;
      in_m_q <= main0_q;
    end else if (prepare[1]) begin
      in_s_i <= main1_i;
      in_s_q <= main1_q;
      in_m_i <= main1_i;
      in_m_q <= main1_q;
    end else if (group_tap) begin
      in_s_i <= group0_i;
      in_s_q <= group0_q;
      in_m_i <= main0_i;
      in_m_q <= main0_q;
    end else begin
      in_s_i <= group1_hold_i;
      in_s_q <= group1_hold_q;
      in_m_i <= main1_i;
      in_m_q <= main1_q;
    end
    if (group_tap) begin
      group1_hold_i <= group1_i;
      group1_hold_q <= group1_q;
    end

    prod_ii <= in_s_i * in_m_i;
    prod_qq <= in_s_q * in_m_q;
    prod_qi <= in_s_q * in_m_i;
    prod_iq <= in_s_i * in_m_q;

    raw_i <= 33'(prod_ii) + 33'(prod_qq);
    raw_q <= 33'(prod_qi) - 33'(prod_iq);

    norm_i <= sat16(raw_i >>> (raw_group ? shift1 : shift0));
    norm_q <= sat16(raw_q >>> (raw_group ? shift1 : shift0));
    if (norm_valid & ~norm_group) begin
      norm0_i <= norm_i;
      norm0_q <= norm_q;
    end
  end

  // Combine the groups and apply the step
  always_ff @(posedge datapath_clk) begin
    logic signed [15:0] mean_i;
    logic signed [15:0] mean_q;
    if (miso) begin
      mean_i = half_sum(norm0_i, norm_i);
      mean_q = half_sum(norm0_q, norm_q);
    end else begin
      mean_i = norm0_i;
      mean_q = norm0_q;
    end
    if (norm_valid & norm_group) begin
      delta_i <= mean_i >>> step;
      delta_q <= mean_q >>> step;
    end
  end

  // Add the base set inside the window
  always_ff @(posedge datapath_clk) begin
    logic signed [15:0] sum_i;
    logic signed [15:0] sum_q;
    sum_i = sat16(33'($signed(base_tap[15:0])) + 33'(delta_i));
    sum_q = sat16(33'($signed(base_tap[31:16])) + 33'(delta_q));
    if (step_valid) begin
      shadow_index <= tap_index;
      if (7'(tap_index) < window) begin
        shadow_data <= {sum_q, sum_i};
      end else begin
        shadow_data <= 32'h0000_0000;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_index <= 6'd0;
    end else if (start | config_clear) begin
      tap_index <= 6'd0;
    end else if (step_valid) begin
      tap_index <= tap_index + 6'd1;
    end
  end

  assign base_index = tap_index;
  assign shadow_we = shadow_we_q & ~config_clear;

endmodule
