// Transmit history

module ec_history
  import ec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Transmitted samples
  input  logic [11:0] tx_sample_i,
  input  logic [11:0] tx_sample_q,
  input  logic        tx_strobe,

  // Window read, one per slot
  input  logic        history_read,
  input  logic [10:0] pair_count,
  input  logic [9:0]  loop_delay,
  output logic [23:0] window_sample
);

  logic [9:0]  delay;
  logic [9:0]  read_number;
  logic        read_negative;
  logic        read_unwritten;
  logic        write_request;
  logic        write_pending;
  logic [10:0] written_count;
  logic [1:0]  port_enable;
  logic        port_write;
  logic [8:0]  port_address;
  logic [23:0] write_data;
  logic [31:0] write_word;
  logic        write_clk;
  logic        read_clk;
  logic        read_zero;
  logic        read_bank;
  logic [31:0] read_word0;
  logic [31:0] read_word1;

  // Limit the loop delay
  always_comb begin
    if (loop_delay < 10'(DELAY_MIN)) begin
      delay = 10'(DELAY_MIN);
    end else if (loop_delay > 10'(DELAY_MAX)) begin
      delay = 10'(DELAY_MAX);
    end else begin
      delay = loop_delay;
    end
  end

  // Read x(m + 2 - D) for the estimate two strobes ahead, where
  // pair_count holds m + 1
  assign read_number = pair_count[9:0] + 10'd1 - delay;
  assign read_negative = ~pair_count[10] & ({1'b0, pair_count[9:0]} + 11'd1 < {1'b0, delay});

  // Read zero from a word not yet written since reset, so that an
  // undelivered sample never reaches the window
  assign read_unwritten = ~written_count[10] & (read_number >= written_count[9:0]);

  // Hold the transmitted sample until its write clock
  ec_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (tx_strobe),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= {tx_sample_q, tx_sample_i};
  end

  assign write_word = {8'd0, write_data};

  // Give the port to the window read, and delay a colliding write by one clock
  assign write_request = tx_strobe | write_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 2'b00;
      port_write <= 1'b0;
      write_pending <= 1'b0;
      written_count <= '0;
    end else begin
      write_pending <= write_request & history_read;
      if (history_read) begin
        port_enable <= {read_number[9], ~read_number[9]};
        port_write <= 1'b0;
      end else if (write_request) begin
        port_enable <= {written_count[9], ~written_count[9]};
        port_write <= 1'b1;
        written_count <= {written_count[10] | (&written_count[9:0]), written_count[9:0] + 10'd1};
      end else begin
        port_enable <= 2'b00;
        port_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    port_address <= history_read ? read_number[8:0] : written_count[8:0];
  end

  // Keep the bank and zero flag of the read
  ec_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (history_read),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_zero <= 1'b1;
      read_bank <= 1'b0;
    end else begin
      read_zero <= read_negative | read_unwritten;
      read_bank <= read_number[9];
    end
  end

  // Samples 0 to 511 and 512 to 1023 of each 1,024
  ec_sram_512x32 #(
    .USE_READ_PORT (1'b0)
  ) u_sram0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .a_en    (port_enable[0]),
    .a_we    (port_write),
    .a_addr  (port_address),
    .a_wdata (write_word),
    .a_rdata (read_word0),
    .b_en    (1'b0),
    .b_addr  (9'd0),
    .b_rdata ()
  );

  ec_sram_512x32 #(
    .USE_READ_PORT (1'b0)
  ) u_sram1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .a_en    (port_enable[1]),
    .a_we    (port_write),
    .a_addr  (port_address),
    .a_wdata (write_word),
    .a_rdata (read_word1),
    .b_en    (1'b0),
    .b_addr  (9'd0),
    .b_rdata ()
  );

  // Select the newest window sample
  always_comb begin
    if (read_zero) begin
      window_sample = '0;
    end else if (read_bank) begin
      window_sample = read_word1[23:0];
    end else begin
      window_sample = read_word0[23:0];
    end
  end

endmodule
