// FIR lane

module ec_fir_lane (
  input  logic                    clk,

  // Tap schedule
  input  logic [2:0]              tap_select,
  input  logic                    tap_valid,

  // Coefficient and window samples of this lane, {Q, I}
  input  logic [31:0]             coeff,
  input  logic [7:0][23:0]        samples,

  // Sum over the eight taps
  output logic signed [31:0]      lane_sum_i,
  output logic signed [31:0]      lane_sum_q
);

  logic signed [15:0] coeff_i;
  logic signed [15:0] coeff_q;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic               operand_valid;
  logic               operand_first;
  logic signed [27:0] part_ii;
  logic signed [27:0] part_qq;
  logic signed [27:0] part_iq;
  logic signed [27:0] part_qi;
  logic               part_valid;
  logic               part_first;
  logic signed [27:0] product_i;
  logic signed [27:0] product_q;
  logic               product_valid;
  logic               product_first;
  logic [23:0]        sample;

  // Register the multiplier inputs
  assign sample = samples[tap_select];

  always_ff @(posedge clk) begin
    coeff_i <= coeff[15:0];
    coeff_q <= coeff[31:16];
    sample_i <= sample[11:0];
    sample_q <= sample[23:12];
    operand_valid <= tap_valid;
    operand_first <= (tap_select == 3'd0);
  end

  // Multiply the four parts, then add them, exact in 28 bits
  always_ff @(posedge clk) begin
    part_ii <= 28'(coeff_i) * 28'(sample_i);
    part_qq <= 28'(coeff_q) * 28'(sample_q);
    part_iq <= 28'(coeff_i) * 28'(sample_q);
    part_qi <= 28'(coeff_q) * 28'(sample_i);
    part_valid <= operand_valid;
    part_first <= operand_first;
  end

  always_ff @(posedge clk) begin
    product_i <= part_ii - part_qq;
    product_q <= part_iq + part_qi;
    product_valid <= part_valid;
    product_first <= part_first;
  end

  // Accumulate, restarting at tap 0
  always_ff @(posedge clk) begin
    if (product_valid) begin
      if (product_first) begin
        lane_sum_i <= 32'(product_i);
        lane_sum_q <= 32'(product_q);
      end else begin
        lane_sum_i <= lane_sum_i + 32'(product_i);
        lane_sum_q <= lane_sum_q + 32'(product_q);
      end
    end
  end

endmodule
