// Sign class, main-path gains and rotation

module ec_miso_split (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        config_clear,

  // Pilot stream in
  input  logic        pilot_valid,
  input  logic [31:0] pilot_unrotated,
  input  logic [8:0]  pilot_phase,
  input  logic [8:0]  pilot_bin,
  input  logic [14:0] pilot_carrier,
  input  logic        pilot_p2,
  input  logic        pilot_last,
  input  logic        pilot_miso,
  input  logic [1:0]  pilot_dx_shift,
  input  logic [3:0]  pilot_average,

  // Pilot stream out
  output logic        split_valid,
  output logic        split_class,
  output logic [31:0] split_rotated,
  output logic [8:0]  split_bin,
  output logic        split_last,
  output logic [3:0]  split_average,

  // Class gains
  output logic [31:0] gain0,
  output logic [31:0] gain1
);

  // Stage valid bits
  logic partial_valid;
  logic sorted_valid;
  logic removed_valid;
  logic product_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      sorted_valid <= 1'b0;
      removed_valid <= 1'b0;
      product_valid <= 1'b0;
      split_valid <= 1'b0;
    end else if (config_clear) begin
      partial_valid <= 1'b0;
      sorted_valid <= 1'b0;
      removed_valid <= 1'b0;
      product_valid <= 1'b0;
      split_valid <= 1'b0;
    end else begin
      partial_valid <= pilot_valid;
      sorted_valid <= partial_valid;
      removed_valid <= sorted_valid;
      product_valid <= removed_valid;
      split_valid <= product_valid;
    end
  end

  // Stage 1: partial sums of k * 21846
  // floor(k / 3) equals (k * 21846) >> 16 for every k below 2^15. Only
  // quotient bits 3:0 are used, so the sums are kept modulo 2^20. Bits 7:0
  // of the upper sum are zero and pass no carry, so both keep bits 19:8.
  logic        partial_clk;
  logic [19:0] carrier_wide;
  logic [11:0] sum_high;
  logic [11:0] sum_low;
  logic [11:0] partial_high;
  logic [11:0] partial_low;
  logic [31:0] partial_unrotated;
  logic [8:0]  partial_phase;
  logic [8:0]  partial_bin;
  logic        partial_p2;
  logic        partial_last;
  logic        partial_miso;
  logic [1:0]  partial_dx_shift;
  logic [3:0]  partial_average;

  assign carrier_wide = {5'b00000, pilot_carrier};
  assign sum_high = 12'(((carrier_wide << 14) + (carrier_wide << 12) + (carrier_wide << 10) + (carrier_wide << 8)) >> 8);
  assign sum_low = 12'(((carrier_wide << 6) + (carrier_wide << 4) + (carrier_wide << 2) + (carrier_wide << 1)) >> 8);

  ec_clock_gate u_partial_gate (
    .clk     (clk),
    .enable  (pilot_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_high <= sum_high;
    partial_low <= sum_low;
    partial_unrotated <= pilot_unrotated;
    partial_phase <= pilot_phase;
    partial_bin <= pilot_bin;
    partial_p2 <= pilot_p2;
    partial_last <= pilot_last;
    partial_miso <= pilot_miso;
    partial_dx_shift <= pilot_dx_shift;
    partial_average <= pilot_average;
  end

  // Stage 2: class
  logic        sorted_clk;
  logic [3:0]  third;
  logic        class_bit;
  logic        sorted_class;
  logic [31:0] sorted_unrotated;
  logic [8:0]  sorted_phase;
  logic [8:0]  sorted_bin;
  logic        sorted_last;
  logic [3:0]  sorted_average;

  assign third = 4'((partial_high + partial_low) >> 8);

  // Apply the MISO rule
  always_comb begin
    if (!partial_miso) begin
      class_bit = 1'b0;
    end else if (partial_p2) begin
      class_bit = third[0];
    end else begin
      class_bit = third[partial_dx_shift];
    end
  end

  ec_clock_gate u_sorted_gate (
    .clk     (clk),
    .enable  (partial_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (sorted_clk)
  );

  always_ff @(posedge sorted_clk) begin
    sorted_class <= class_bit;
    sorted_unrotated <= partial_unrotated;
    sorted_phase <= partial_phase;
    sorted_bin <= partial_bin;
    sorted_last <= partial_last;
    sorted_average <= partial_average;
  end

  // Gain update
  // The new gain lies between the old one and u, so the 16-bit result
  // never overflows.
  logic signed [15:0] unrotated_i;
  logic signed [15:0] unrotated_q;
  logic signed [15:0] gain0_i;
  logic signed [15:0] gain0_q;
  logic signed [15:0] gain1_i;
  logic signed [15:0] gain1_q;
  logic signed [15:0] gain_i;
  logic signed [15:0] gain_q;
  logic signed [16:0] offset_i;
  logic signed [16:0] offset_q;
  logic signed [15:0] step_i;
  logic signed [15:0] step_q;
  logic signed [15:0] next_i;
  logic signed [15:0] next_q;

  assign unrotated_i = sorted_unrotated[15:0];
  assign unrotated_q = sorted_unrotated[31:16];

  // Step the selected class gain
  assign gain_i = sorted_class ? gain1_i : gain0_i;
  assign gain_q = sorted_class ? gain1_q : gain0_q;
  assign offset_i = 17'(unrotated_i) - 17'(gain_i);
  assign offset_q = 17'(unrotated_q) - 17'(gain_q);
  assign step_i = 16'(offset_i >>> 5);
  assign step_q = 16'(offset_q >>> 5);
  assign next_i = gain_i + step_i;
  assign next_q = gain_q + step_q;

  // Class 0 gain
  logic gain0_clk;

  ec_clock_gate u_gain0_gate (
    .clk     (clk),
    .enable  (config_clear | (sorted_valid & ~sorted_class) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gain0_clk)
  );

  always_ff @(posedge gain0_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain0_i <= '0;
      gain0_q <= '0;
    end else if (config_clear) begin
      gain0_i <= '0;
      gain0_q <= '0;
    end else begin
      gain0_i <= next_i;
      gain0_q <= next_q;
    end
  end

  // Class 1 gain
  logic gain1_clk;

  ec_clock_gate u_gain1_gate (
    .clk     (clk),
    .enable  (config_clear | (sorted_valid & sorted_class) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gain1_clk)
  );

  always_ff @(posedge gain1_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain1_i <= '0;
      gain1_q <= '0;
    end else if (config_clear) begin
      gain1_i <= '0;
      gain1_q <= '0;
    end else begin
      gain1_i <= next_i;
      gain1_q <= next_q;
    end
  end

  assign gain0 = {gain0_q, gain0_i};
  assign gain1 = {gain1_q, gain1_i};

  // Stage 3: main path removed, table values
  // Subtract the gain after this pilot's update, formed as offset - step
  // (equal to u - next) so that the path skips the gain adder. Each part
  // lies within -15872..15872.
  logic               removed_clk;
  logic signed [15:0] main_removed_i;
  logic signed [15:0] main_removed_q;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] removed_i;
  logic signed [15:0] removed_q;
  logic signed [15:0] removed_cosine;
  logic signed [15:0] removed_sine;
  logic               removed_class;
  logic [8:0]         removed_bin;
  logic               removed_last;
  logic [3:0]         removed_average;

  assign main_removed_i = 16'(offset_i - 17'(step_i));
  assign main_removed_q = 16'(offset_q - 17'(step_q));

  ec_sine_table u_sine_table (
    .index  (sorted_phase),
    .cosine (cosine),
    .sine   (sine)
  );

  ec_clock_gate u_removed_gate (
    .clk     (clk),
    .enable  (sorted_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (removed_clk)
  );

  always_ff @(posedge removed_clk) begin
    removed_i <= main_removed_i;
    removed_q <= main_removed_q;
    removed_cosine <= cosine;
    removed_sine <= sine;
    removed_class <= sorted_class;
    removed_bin <= sorted_bin;
    removed_last <= sorted_last;
    removed_average <= sorted_average;
  end

  // Stage 4: rotation products
  logic               product_clk;
  logic signed [31:0] product_ic;
  logic signed [31:0] product_qs;
  logic signed [31:0] product_is;
  logic signed [31:0] product_qc;
  logic               product_class;
  logic [8:0]         product_bin;
  logic               product_last;
  logic [3:0]         product_average;

  ec_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (removed_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_ic <= removed_i * removed_cosine;
    product_qs <= removed_q * removed_sine;
    product_is <= removed_i * removed_sine;
    product_qc <= removed_q * removed_cosine;
    product_class <= removed_class;
    product_bin <= removed_bin;
    product_last <= removed_last;
    product_average <= removed_average;
  end

  // Stage 5: rotated pilot
  logic               split_clk;
  logic signed [15:0] rotated_i;
  logic signed [15:0] rotated_q;

  assign rotated_i = 16'((product_ic - product_qs) >>> 14);
  assign rotated_q = 16'((product_is + product_qc) >>> 14);

  ec_clock_gate u_split_gate (
    .clk     (clk),
    .enable  (product_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (split_clk)
  );

  always_ff @(posedge split_clk) begin
    split_class <= product_class;
    split_rotated <= {rotated_q, rotated_i};
    split_bin <= product_bin;
    split_last <= product_last;
    split_average <= product_average;
  end

endmodule
