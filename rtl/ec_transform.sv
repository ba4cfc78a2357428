// Inverse transform of the spectra

module ec_transform
  import ec_pkg::*;
#(
  parameter int SPECTRUM_LATENCY = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Control from the update
  input  logic        start,
  input  logic        abort,
  output logic        busy,
  output logic        spectra_read,

  // Spectrum read port
  output logic        xf_rd_en,
  output logic        xf_rd_class,
  output logic [8:0]  xf_rd_addr,
  input  logic [31:0] xf_rd_data,

  // Window taps, one every two clocks
  output logic        tap_valid,
  output logic        tap_class,
  output logic [31:0] tap_data
);

  localparam int SL = SPECTRUM_LATENCY;

  // Pass lengths, each ending with the clock of its last write
  localparam logic [9:0] PASS0_END = 10'(515 + SL);
  localparam logic [9:0] RADIX_END = 10'd262;
  localparam logic [9:0] READOUT_END = 10'(2 * TAPS + 2);
  localparam logic [9:0] LAST_SPECTRUM_WORD = 10'(512 + SL);
  localparam logic [2:0] READOUT = 3'd5;

  logic       running;
  logic       class_sel;
  logic [2:0] pass;
  logic [9:0] count;
  logic [9:0] pass_end;
  logic       radix;
  logic       active;

  logic [9:0] hold_count;
  logic [9:0] bfly_count;
  logic [9:0] late_count;
  logic [9:0] delay_count;
  logic [9:0] write_count;
  logic [9:0] tap_count;
  logic [9:0] stage_limit;
  logic       hold_en;
  logic       bfly_en;
  logic       late_en;
  logic       delay_en;
  logic       write_en;
  logic       tap_en;

  logic       datapath_clk;

  // Read and write registers at the macro pins
  logic       rd_en0;
  logic       rd_en1;
  logic [7:0] rd_addr0;
  logic [7:0] rd_addr1;
  logic       rd_swap;
  logic       swap_q1;
  logic       swap_q2;
  logic       wr_en;
  logic [7:0] wr_addr0;
  logic [7:0] wr_addr1;
  logic [31:0] wr_data0;
  logic [31:0] wr_data1;
  logic [31:0] bank_data0;
  logic [31:0] bank_data1;

  // Butterfly operands and results
  logic [31:0] data_x;
  logic [31:0] data_y;
  logic [31:0] hold_x;
  logic [31:0] hold_y;
  logic signed [17:0] c0_i;
  logic signed [17:0] c0_q;
  logic signed [17:0] c1_i;
  logic signed [17:0] c1_q;
  logic signed [17:0] c2_i;
  logic signed [17:0] c2_q;
  logic signed [17:0] c3_i;
  logic signed [17:0] c3_q;
  logic signed [16:0] diff_i;
  logic signed [16:0] diff_q;
  logic signed [17:0] c2_hold_i;
  logic signed [17:0] c2_hold_q;
  logic [31:0] direct_first;
  logic [31:0] direct_delay;
  logic [31:0] direct_value;
  logic [6:0]  twiddle_step;
  logic [6:0]  twiddle_hold;

  // Multiplier operands, stages and results
  logic signed [17:0] mul_re [2];
  logic signed [17:0] mul_im [2];
  logic        [8:0]  mul_index [2];
  logic signed [15:0] table_cos [2];
  logic signed [15:0] table_sin [2];
  logic        [2:0]  mul_load [2];
  logic [31:0] mul_out [2];

  function automatic logic [8:0] radix_address(input logic [2:0] pass_number,
                                               input logic [6:0] bfly,
                                               input logic [1:0] q);
    case (pass_number)
      3'd1:    return {bfly[6], q, bfly[5:0]};
      3'd2:    return {bfly[6:4], q, bfly[3:0]};
      3'd3:    return {bfly[6:2], q, bfly[1:0]};
      default: return {bfly[6:0], q};
    endcase
  endfunction

  function automatic logic [8:0] digit_reverse(input logic [8:0] t);
    return {t[0], t[2:1], t[4:3], t[6:5], t[8:7]};
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [34:0] value);
    if (value > 35'sd32767) begin
      return 16'sh7fff;
    end else if (value < -35'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Sequence the passes of both classes
  always_comb begin
    case (pass)
      3'd0:    pass_end = PASS0_END;
      READOUT: pass_end = READOUT_END;
      default: pass_end = RADIX_END;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      class_sel <= 1'b0;
      pass <= 3'd0;
      count <= 10'd0;
    end else if (abort) begin
      running <= 1'b0;
      class_sel <= 1'b0;
      pass <= 3'd0;
      count <= 10'd0;
    end else if (start) begin
      running <= 1'b1;
      class_sel <= 1'b0;
      pass <= 3'd0;
      count <= 10'd0;
    end else if (running) begin
      if (count == pass_end) begin
        count <= 10'd0;
        if (pass == READOUT) begin
          pass <= 3'd0;
          class_sel <= 1'b1;
          running <= ~class_sel;
        end else begin
          pass <= pass + 3'd1;
        end
      end else begin
        count <= count + 10'd1;
      end
    end
  end

  assign busy = running;
  assign active = running & ~abort;
  assign radix = (pass != 3'd0) & (pass != READOUT);

  // Place each pipeline stage by its offset from the read
  always_comb begin
    if (pass == 3'd0) begin
      hold_count = count - 10'(SL + 1);
      bfly_count = count - 10'(SL + 2);
      delay_count = count - 10'(SL + 4);
      write_count = count - 10'(SL + 5);
      stage_limit = 10'd512;
    end else begin
      hold_count = count - 10'd3;
      bfly_count = count - 10'd4;
      delay_count = count - 10'd6;
      write_count = count - 10'd7;
      stage_limit = 10'd256;
    end
  end

  assign late_count = count - 10'd5;
  assign tap_count = count - 10'd3;

  assign hold_en = active & (pass != READOUT) & (hold_count < stage_limit) & ~hold_count[0];
  assign bfly_en = active & (pass != READOUT) & (bfly_count < stage_limit) & ~bfly_count[0];
  assign late_en = active & radix & (late_count < 10'd256) & ~late_count[0];
  assign delay_en = active & (pass != READOUT) & (delay_count < stage_limit) & ~delay_count[0];
  assign write_en = active & (pass != READOUT) & (write_count < stage_limit) & (radix | ~write_count[0]);
  assign tap_en = active & (pass == READOUT) & (tap_count < 10'(2 * TAPS)) & ~tap_count[0];

  // Hold the datapath while idle
  ec_clock_gate u_datapath_gate (
    .clk     (clk),
    .enable  (running | ~rst_n),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  // Issue spectrum and bank reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xf_rd_en <= 1'b0;
      rd_en0 <= 1'b0;
      rd_en1 <= 1'b0;
    end else begin
      xf_rd_en <= active & (pass == 3'd0) & (count < 10'd512);
      rd_en0 <= 1'b0;
      rd_en1 <= 1'b0;
      if (active & radix & (count < 10'd256)) begin
        rd_en0 <= 1'b1;
        rd_en1 <= 1'b1;
      end
      if (active & (pass == READOUT) & (count < 10'(2 * TAPS)) & ~count[0]) begin
        rd_en0 <= ~(^digit_reverse(count[9:1]));
        rd_en1 <= ^digit_reverse(count[9:1]);
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    logic [8:0] address_x;
    logic [8:0] address_y;
    xf_rd_class <= class_sel;
    xf_rd_addr <= {count[0], count[8:1]};
    if (pass == READOUT) begin
      address_x = digit_reverse(count[9:1]);
      address_y = address_x;
    end else begin
      address_x = radix_address(pass, count[7:1], {count[0], 1'b0});
      address_y = radix_address(pass, count[7:1], {count[0], 1'b1});
    end
    rd_swap <= ^address_x;
    rd_addr0 <= (^address_x) ? address_y[8:1] : address_x[8:1];
    rd_addr1 <= (^address_x) ? address_x[8:1] : address_y[8:1];
    swap_q1 <= rd_swap;
    swap_q2 <= swap_q1;
  end

  // Return the bank words in operand order
  assign data_x = swap_q2 ? bank_data1 : bank_data0;
  assign data_y = swap_q2 ? bank_data0 : bank_data1;

  always_ff @(posedge datapath_clk) begin
    if (hold_en) begin
      hold_x <= (pass == 3'd0) ? xf_rd_data : data_x;
      hold_y <= data_y;
    end
  end

  // Radix-4 butterfly, exact
  always_comb begin
    logic signed [16:0] sum02_i;
    logic signed [16:0] sum02_q;
    logic signed [16:0] dif02_i;
    logic signed [16:0] dif02_q;
    logic signed [16:0] sum13_i;
    logic signed [16:0] sum13_q;
    logic signed [16:0] dif13_i;
    logic signed [16:0] dif13_q;
    sum02_i = $signed(hold_x[15:0]) + $signed(data_x[15:0]);
    sum02_q = $signed(hold_x[31:16]) + $signed(data_x[31:16]);
    dif02_i = $signed(hold_x[15:0]) - $signed(data_x[15:0]);
    dif02_q = $signed(hold_x[31:16]) - $signed(data_x[31:16]);
    sum13_i = $signed(hold_y[15:0]) + $signed(data_y[15:0]);
    sum13_q = $signed(hold_y[31:16]) + $signed(data_y[31:16]);
    dif13_i = $signed(hold_y[15:0]) - $signed(data_y[15:0]);
    dif13_q = $signed(hold_y[31:16]) - $signed(data_y[31:16]);
    c0_i = sum02_i + sum13_i;
    c0_q = sum02_q + sum13_q;
    c2_i = sum02_i - sum13_i;
    c2_q = sum02_q - sum13_q;
    c1_i = dif02_i - dif13_q;
    c1_q = dif02_q + dif13_i;
    c3_i = dif02_i + dif13_q;
    c3_q = dif02_q - dif13_i;
  end

  // Radix-2 sum and difference of pass 0
  assign diff_i = $signed(hold_x[15:0]) - $signed(xf_rd_data[15:0]);
  assign diff_q = $signed(hold_x[31:16]) - $signed(xf_rd_data[31:16]);

  always_comb begin
    logic signed [16:0] sum_i;
    logic signed [16:0] sum_q;
    sum_i = $signed(hold_x[15:0]) + $signed(xf_rd_data[15:0]);
    sum_q = $signed(hold_x[31:16]) + $signed(xf_rd_data[31:16]);
    if (pass == 3'd0) begin
      direct_value = {sum_q[16:1], sum_i[16:1]};
    end else begin
      direct_value = {c0_q[17:2], c0_i[17:2]};
    end
  end

  // Twiddle steps of 512 / M for the group offset j
  always_comb begin
    case (pass)
      3'd1:    twiddle_step = {bfly_count[6:1], 1'b0};
      3'd2:    twiddle_step = {bfly_count[4:1], 3'b000};
      3'd3:    twiddle_step = {bfly_count[2:1], 5'b00000};
      default: twiddle_step = 7'd0;
    endcase
  end

  always_ff @(posedge datapath_clk) begin
    if (bfly_en) begin
      direct_first <= direct_value;
      twiddle_hold <= twiddle_step;
      c2_hold_i <= c2_i;
      c2_hold_q <= c2_q;
    end
    if (delay_en) begin
      direct_delay <= direct_first;
    end
  end

  // Select multiplier operands
  always_comb begin
    if (pass == 3'd0) begin
      mul_re[0] = 18'(diff_i);
      mul_im[0] = 18'(diff_q);
      mul_index[0] = {1'b0, bfly_count[8:1]};
    end else if (bfly_en) begin
      mul_re[0] = c1_i;
      mul_im[0] = c1_q;
      mul_index[0] = {2'b00, twiddle_step};
    end else begin
      mul_re[0] = c2_hold_i;
      mul_im[0] = c2_hold_q;
      mul_index[0] = {1'b0, twiddle_hold, 1'b0};
    end
    mul_re[1] = c3_i;
    mul_im[1] = c3_q;
    mul_index[1] = {2'b00, twiddle_step} + {1'b0, twiddle_step, 1'b0};
    mul_load[0] = 3'b111;
    mul_load[1] = {delay_en, late_en, bfly_en & radix};
  end

  ec_sine_table u_sine0 (
    .index  (mul_index[0]),
    .cosine (table_cos[0]),
    .sine   (table_sin[0])
  );

  ec_sine_table u_sine1 (
    .index  (mul_index[1]),
    .cosine (table_cos[1]),
    .sine   (table_sin[1])
  );

  // Complex multipliers, operands and results registered
  for (genvar m = 0; m < 2; m++) begin : g_mul
    logic signed [17:0] in_re;
    logic signed [17:0] in_im;
    logic signed [15:0] in_cos;
    logic signed [15:0] in_sin;
    logic               in_half;
    logic signed [33:0] prod_rc;
    logic signed [33:0] prod_is;
    logic signed [33:0] prod_rs;
    logic signed [33:0] prod_ic;
    logic               prod_half;
    logic signed [34:0] sum_re;
    logic signed [34:0] sum_im;
    logic signed [15:0] out_re;
    logic signed [15:0] out_im;

    always_ff @(posedge datapath_clk) begin
      if (mul_load[m][0]) begin
        in_re <= mul_re[m];
        in_im <= mul_im[m];
        in_cos <= table_cos[m];
        in_sin <= table_sin[m];
        in_half <= (pass != 3'd0);
      end
      if (mul_load[m][1]) begin
        prod_rc <= in_re * in_cos;
        prod_is <= in_im * in_sin;
        prod_rs <= in_re * in_sin;
        prod_ic <= in_im * in_cos;
        prod_half <= in_half;
      end
    end

    // Scale by 2^-15 in pass 0 and 2^-16 in the radix-4 passes
    assign sum_re = prod_half ? (35'(prod_rc) - 35'(prod_is)) >>> 16
                              : (35'(prod_rc) - 35'(prod_is)) >>> 15;
    assign sum_im = prod_half ? (35'(prod_rs) + 35'(prod_ic)) >>> 16
                              : (35'(prod_rs) + 35'(prod_ic)) >>> 15;

    always_ff @(posedge datapath_clk) begin
      if (mul_load[m][2]) begin
        out_re <= sat16(sum_re);
        out_im <= sat16(sum_im);
      end
    end

    assign mul_out[m] = {out_im, out_re};
  end

  // Write both banks, lower operand address first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= write_en;
    end
  end

  always_ff @(posedge datapath_clk) begin
    logic [8:0]  address_x;
    logic [8:0]  address_y;
    logic [31:0] value_x;
    logic [31:0] value_y;
    if (pass == 3'd0) begin
      address_x = {1'b0, write_count[8:1]};
      address_y = {1'b1, write_count[8:1]};
      value_x = direct_delay;
      value_y = mul_out[0];
    end else begin
      address_x = radix_address(pass, write_count[7:1], {write_count[0], 1'b0});
      address_y = radix_address(pass, write_count[7:1], {write_count[0], 1'b1});
      value_x = write_count[0] ? mul_out[0] : direct_delay;
      value_y = write_count[0] ? mul_out[1] : mul_out[0];
    end
    if (^address_x) begin
      wr_addr0 <= address_y[8:1];
      wr_addr1 <= address_x[8:1];
      wr_data0 <= value_y;
      wr_data1 <= value_x;
    end else begin
      wr_addr0 <= address_x[8:1];
      wr_addr1 <= address_y[8:1];
      wr_data0 <= value_x;
      wr_data1 <= value_y;
    end
  end

  // Work banks, word z_a in bank parity(a) at word a >> 1
  ec_sram_256x32 #(
    .USE_READ_PORT (1'b1)
  ) u_work0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .a_en    (wr_en),
    .a_we    (wr_en),
    .a_addr  (wr_addr0),
    .a_wdata (wr_data0),
    .a_rdata (),
    .b_en    (rd_en0),
    .b_addr  (rd_addr0),
    .b_rdata (bank_data0)
  );

  ec_sram_256x32 #(
    .USE_READ_PORT (1'b1)
  ) u_work1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .a_en    (wr_en),
    .a_we    (wr_en),
    .a_addr  (wr_addr1),
    .a_wdata (wr_data1),
    .a_rdata (),
    .b_en    (rd_en1),
    .b_addr  (rd_addr1),
    .b_rdata (bank_data1)
  );

  // Hand out the window taps and the end of the spectrum reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      spectra_read <= 1'b0;
    end else begin
      tap_valid <= tap_en;
      spectra_read <= active & class_sel & (pass == 3'd0) & (count == LAST_SPECTRUM_WORD);
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (tap_en) begin
      tap_class <= class_sel;
      tap_data <= data_x;
    end
  end

endmodule
