// Spectrum averaging

module ec_spectrum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        config_clear,

  // Pilot stream
  input  logic        pilot_valid,
  input  logic        pilot_class,
  input  logic [31:0] pilot_rotated,
  input  logic [8:0]  pilot_bin,
  input  logic        pilot_last,
  input  logic [3:0]  pilot_average,

  // Transform read port
  input  logic        xf_rd_en,
  input  logic        xf_rd_class,
  input  logic [8:0]  xf_rd_addr,
  output logic [31:0] xf_rd_data,

  // Status
  output logic        clearing,
  output logic        last_done
);

  // Clearing
  // Keep the finished state, whose reset value is 0. A start from all
  // zeros, as a two-state simulator gives under a reset that never toggles,
  // then still clears both SRAMs.
  logic       count_clk;
  logic       cleared;
  logic [8:0] clear_address;

  assign clearing = ~cleared;

  ec_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (clearing | config_clear | ~rst_n),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  // Step through every bin after reset and on a clear
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared <= 1'b0;
      clear_address <= '0;
    end else if (config_clear) begin
      cleared <= 1'b0;
      clear_address <= '0;
    end else begin
      cleared <= (clear_address == 9'd511);
      clear_address <= clear_address + 9'd1;
    end
  end

  // Stage valid bits
  logic read_valid;
  logic wait_valid;
  logic compute_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      wait_valid <= 1'b0;
      compute_valid <= 1'b0;
    end else if (config_clear) begin
      read_valid <= 1'b0;
      wait_valid <= 1'b0;
      compute_valid <= 1'b0;
    end else begin
      read_valid <= pilot_valid;
      wait_valid <= read_valid;
      compute_valid <= wait_valid;
    end
  end

  // Stage 1: bin read on the SRAM pins
  logic        read_clk;
  logic        read_class;
  logic [31:0] read_rotated;
  logic [8:0]  read_bin;
  logic        read_last;
  logic [3:0]  read_average;

  ec_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (pilot_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_class <= pilot_class;
    read_rotated <= pilot_rotated;
    read_bin <= pilot_bin;
    read_last <= pilot_last;
    read_average <= pilot_average;
  end

  // Stage 2: waiting for read data
  logic        wait_clk;
  logic        wait_class;
  logic [31:0] wait_rotated;
  logic [8:0]  wait_bin;
  logic        wait_last;
  logic [3:0]  wait_average;

  ec_clock_gate u_wait_gate (
    .clk     (clk),
    .enable  (read_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_class <= read_class;
    wait_rotated <= read_rotated;
    wait_bin <= read_bin;
    wait_last <= read_last;
    wait_average <= read_average;
  end

  // SRAM pin registers
  logic        memory0_en;
  logic        memory0_we;
  logic [8:0]  memory0_addr;
  logic [31:0] memory0_wdata;
  logic [31:0] memory0_rdata;
  logic        memory1_en;
  logic        memory1_we;
  logic [8:0]  memory1_addr;
  logic [31:0] memory1_wdata;
  logic [31:0] memory1_rdata;

  // Forward the pending write to the next read of its bin
  // A pilot two clocks behind another read its bin before that pilot's
  // write, so it takes the written value from the pin register instead.
  logic forward0;
  logic forward1;
  logic forward;

  assign forward0 = memory0_en & memory0_we & (memory0_addr == wait_bin);
  assign forward1 = memory1_en & memory1_we & (memory1_addr == wait_bin);
  assign forward = wait_class ? forward1 : forward0;

  // Split the averaging at bit A
  // X + ((v - X) >>> A) equals X - (X >>> A) + (v >>> A) - borrow, where
  // the borrow is set when the low A bits of v are below those of X. The
  // terms of v are formed a clock early to shorten the path from the SRAM.
  logic signed [15:0] wait_i;
  logic signed [15:0] wait_q;
  logic signed [15:0] wait_high_i;
  logic signed [15:0] wait_high_q;
  logic [14:0]        wait_mask;
  logic [3:0]         select;

  assign wait_i = wait_rotated[15:0];
  assign wait_q = wait_rotated[31:16];
  assign wait_high_i = wait_i >>> wait_average;
  assign wait_high_q = wait_q >>> wait_average;
  assign wait_mask = ~(15'h7fff << wait_average);

  // Choose the stored or the forwarded word ahead of the data
  assign select = {wait_class & forward, wait_class & ~forward, ~wait_class & forward, ~wait_class & ~forward};

  // Stage 3: bin update
  logic        compute_clk;
  logic        compute_class;
  logic [8:0]  compute_bin;
  logic        compute_last;
  logic [3:0]  compute_average;
  logic [14:0] compute_mask;
  logic [15:0] compute_high_i;
  logic [15:0] compute_high_q;
  logic [14:0] compute_low_i;
  logic [14:0] compute_low_q;
  logic [3:0]  compute_select;

  ec_clock_gate u_compute_gate (
    .clk     (clk),
    .enable  (wait_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (compute_clk)
  );

  always_ff @(posedge compute_clk) begin
    compute_class <= wait_class;
    compute_bin <= wait_bin;
    compute_last <= wait_last;
    compute_average <= wait_average;
    compute_mask <= wait_mask;
    compute_high_i <= wait_high_i;
    compute_high_q <= wait_high_q;
    compute_low_i <= wait_rotated[14:0] & wait_mask;
    compute_low_q <= wait_rotated[30:16] & wait_mask;
    compute_select <= select;
  end

  // Average the bin
  // The new value lies between X_b and v, so the 16-bit sum never
  // overflows and needs no saturation.
  logic [31:0]        current;
  logic signed [15:0] current_i;
  logic signed [15:0] current_q;
  logic signed [15:0] current_high_i;
  logic signed [15:0] current_high_q;
  logic               borrow_i;
  logic               borrow_q;
  logic [31:0]        average;

  assign current = ({32{compute_select[0]}} & memory0_rdata)
                 | ({32{compute_select[1]}} & memory0_wdata)
                 | ({32{compute_select[2]}} & memory1_rdata)
                 | ({32{compute_select[3]}} & memory1_wdata);
  assign current_i = current[15:0];
  assign current_q = current[31:16];
  assign current_high_i = current_i >>> compute_average;
  assign current_high_q = current_q >>> compute_average;
  assign borrow_i = (current[14:0] & compute_mask) > compute_low_i;
  assign borrow_q = (current[30:16] & compute_mask) > compute_low_q;
  assign average[15:0] = current_i - current_high_i + compute_high_i - {15'd0, borrow_i};
  assign average[31:16] = current_q - current_high_q + compute_high_q - {15'd0, borrow_q};

  // Check that a bin read never shares a clock with a bin write
  // The pilot handshake keeps acceptances an even number of clocks apart,
  // which puts every read and every write on clocks of opposite parity.
  assert property (@(posedge clk) disable iff (!rst_n) !(pilot_valid && compute_valid));

  // Report the last pilot once its write is made
  logic last_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_write <= 1'b0;
      last_done <= 1'b0;
    end else begin
      last_write <= compute_valid & compute_last & ~config_clear;
      last_done <= last_write & ~config_clear;
    end
  end

  // Pins on either SRAM
  // Clearing wins over pilots and a write over a read, although pilots never
  // meet clearing and their reads and writes fall on different clocks.
  // Class 0 SRAM
  logic       read0_load;
  logic       write0_load;
  logic       address0_clk;
  logic       data0_clk;
  logic       xf0_hit;
  logic       sram0_en;
  logic       sram0_we;
  logic [8:0] sram0_addr;

  assign read0_load = pilot_valid & (pilot_class == 1'b0);
  assign write0_load = compute_valid & (compute_class == 1'b0);

  // Drive the pins from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory0_en <= 1'b0;
      memory0_we <= 1'b0;
    end else begin
      memory0_en <= clearing | write0_load | read0_load;
      memory0_we <= clearing | write0_load;
    end
  end

  ec_clock_gate u_address0_gate (
    .clk     (clk),
    .enable  (clearing | write0_load | read0_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (address0_clk)
  );

  always_ff @(posedge address0_clk) begin
    if (clearing) begin
      memory0_addr <= clear_address;
    end else if (write0_load) begin
      memory0_addr <= compute_bin;
    end else begin
      memory0_addr <= pilot_bin;
    end
  end

  ec_clock_gate u_data0_gate (
    .clk     (clk),
    .enable  (clearing | write0_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (data0_clk)
  );

  always_ff @(posedge data0_clk) begin
    memory0_wdata <= clearing ? 32'h0 : average;
  end

  // Let the transform read while the pin registers are idle
  assign xf0_hit = xf_rd_en & (xf_rd_class == 1'b0) & ~memory0_en;
  assign sram0_en = memory0_en | xf0_hit;
  assign sram0_we = memory0_en & memory0_we;
  assign sram0_addr = memory0_en ? memory0_addr : xf_rd_addr;

  ec_sram_512x32 #(
    .USE_READ_PORT (1'b0)
  ) u_sram0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .a_en    (sram0_en),
    .a_we    (sram0_we),
    .a_addr  (sram0_addr),
    .a_wdata (memory0_wdata),
    .a_rdata (memory0_rdata),
    .b_en    (1'b0),
    .b_addr  (9'd0),
    .b_rdata ()
  );

  // Class 1 SRAM
  logic       read1_load;
  logic       write1_load;
  logic       address1_clk;
  logic       data1_clk;
  logic       xf1_hit;
  logic       sram1_en;
  logic       sram1_we;
  logic [8:0] sram1_addr;

  assign read1_load = pilot_valid & (pilot_class == 1'b1);
  assign write1_load = compute_valid & (compute_class == 1'b1);

  // Drive the pins from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory1_en <= 1'b0;
      memory1_we <= 1'b0;
    end else begin
      memory1_en <= clearing | write1_load | read1_load;
      memory1_we <= clearing | write1_load;
    end
  end

  ec_clock_gate u_address1_gate (
    .clk     (clk),
    .enable  (clearing | write1_load | read1_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (address1_clk)
  );

  always_ff @(posedge address1_clk) begin
    if (clearing) begin
      memory1_addr <= clear_address;
    end else if (write1_load) begin
      memory1_addr <= compute_bin;
    end else begin
      memory1_addr <= pilot_bin;
    end
  end

  ec_clock_gate u_data1_gate (
    .clk     (clk),
    .enable  (clearing | write1_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (data1_clk)
  );

  always_ff @(posedge data1_clk) begin
    memory1_wdata <= clearing ? 32'h0 : average;
  end

  // Let the transform read while the pin registers are idle
  assign xf1_hit = xf_rd_en & (xf_rd_class == 1'b1) & ~memory1_en;
  assign sram1_en = memory1_en | xf1_hit;
  assign sram1_we = memory1_en & memory1_we;
  assign sram1_addr = memory1_en ? memory1_addr : xf_rd_addr;

  ec_sram_512x32 #(
    .USE_READ_PORT (1'b0)
  ) u_sram1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .a_en    (sram1_en),
    .a_we    (sram1_we),
    .a_addr  (sram1_addr),
    .a_wdata (memory1_wdata),
    .a_rdata (memory1_rdata),
    .b_en    (1'b0),
    .b_addr  (9'd0),
    .b_rdata ()
  );

  // Transform read data
  logic xf_pending;
  logic xf_pending_class;
  logic xf_class;

  // Select the SRAM in the clock its capture register loads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xf_pending <= 1'b0;
      xf_pending_class <= 1'b0;
      xf_class <= 1'b0;
    end else begin
      xf_pending <= xf_rd_en;
      if (xf_rd_en) begin
        xf_pending_class <= xf_rd_class;
      end
      if (xf_pending) begin
        xf_class <= xf_pending_class;
      end
    end
  end

  assign xf_rd_data = xf_class ? memory1_rdata : memory0_rdata;

endmodule
