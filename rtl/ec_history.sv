// Transmit history

module ec_history
  import ec_pkg::*;
#(
  parameter int DEPTH = 1024,
  parameter int DELAY_LIMIT = DEPTH - 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Transmitted samples
  input  logic [11:0] tx_sample_i,
  input  logic [11:0] tx_sample_q,
  input  logic        tx_strobe,
  output logic        tx_drop,

  // Window read, one per slot, and the pairing count's events
  input  logic        history_read,
  input  logic        rx_strobe,
  input  logic        pair_start,
  input  logic [10:0] pair_count,
  input  logic [9:0]  loop_delay,
  output logic [23:0] window_sample
);

  // One 512-word bank for each 512 samples
  localparam int BANKS = DEPTH / 512;
  localparam int NUMBER_BITS = $clog2(DEPTH);
  localparam int LEAD_BITS = NUMBER_BITS + 2;
  localparam logic signed [LEAD_BITS-1:0] LEAD_MAX = {1'b0, {(LEAD_BITS-1){1'b1}}};
  localparam logic signed [LEAD_BITS-1:0] LEAD_MIN = {1'b1, {(LEAD_BITS-1){1'b0}}};

  logic [9:0]  delay;
  logic [NUMBER_BITS-1:0] read_number;
  logic        read_negative;
  logic        read_ahead;
  logic        pending_next;
  logic signed [LEAD_BITS-1:0] pair_lead;
  logic        lead_clk;
  logic        write_issue;
  logic        write_pending;
  logic        hold_load;
  logic [23:0] hold_data;
  logic [NUMBER_BITS-1:0] written_count;
  logic [BANKS-1:0] read_banks;
  logic [BANKS-1:0] write_banks;
  logic [BANKS-1:0] port_enable;
  logic        port_write;
  logic [8:0]  port_address;
  logic [23:0] write_data;
  logic [31:0] write_word;
  logic        hold_clk;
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
    end else if (loop_delay > 10'(DELAY_LIMIT)) begin
      delay = 10'(DELAY_LIMIT);
    end else begin
      delay = loop_delay;
    end
  end

  // Read x(m + 2 - D) for the estimate two strobes ahead, where
  // pair_count holds m + 1
  assign read_number = pair_count[NUMBER_BITS-1:0] + NUMBER_BITS'(1) - delay[NUMBER_BITS-1:0];
  assign read_negative = ~pair_count[10] & ({1'b0, pair_count[9:0]} + 11'd1 < {1'b0, delay});

  // Read zero from a word whose sample is not yet written: one never
  // written since reset, or one above the newest write, as while the
  // transmitted strobes stop and the pairing count runs on. The read asks
  // for sample P + 1 - D, with P the pairing count and W the written count,
  // so it is ahead of the writes when P - W >= D - 1. pair_lead holds P - W
  // without wrapping: it follows each pairing step and each write, and it is
  // set where the pairing is fixed, to the samples taken but not yet written
  // (the waiting one). It saturates far beyond any loop delay, on both sides.
  assign read_ahead = ~pair_lead[LEAD_BITS-1] &
                      ({1'b0, pair_lead[LEAD_BITS-2:0]} + LEAD_BITS'(1) >= LEAD_BITS'(delay));

  // Bank of the read and of the write
  if (BANKS == 2) begin : g_two_banks
    assign read_banks = {read_number[9], ~read_number[9]};
    assign write_banks = {written_count[9], ~written_count[9]};
  end else begin : g_one_bank
    assign read_banks = 1'b1;
    assign write_banks = 1'b1;
  end

  // Write the waiting sample first and hold a strobe's sample that cannot
  // go to the port in its own clock. A window read takes the port, so a
  // strobe in the read clock waits, and one in the next clock waits behind
  // it. A strobe in a read clock while a sample already waits is dropped
  // and takes no number, so that every later sample keeps its word and the
  // pairing. This needs tx_valid high in every clock from one read to the
  // next.
  assign tx_drop = tx_strobe & history_read & write_pending;
  assign write_issue = ~history_read & (tx_strobe | write_pending);
  assign hold_load = tx_strobe & (history_read | write_pending) & ~tx_drop;
  assign pending_next = hold_load | (write_pending & history_read);

  // Both gates, and the read gate below, also open while rst_n is
  // asserted, so that the read flags take their reset at a clock edge in a
  // simulation where rst_n never falls, as in silicon from its level.
  ec_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (hold_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= {tx_sample_q, tx_sample_i};
  end

  ec_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_issue | ~rst_n),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= write_pending ? hold_data : {tx_sample_q, tx_sample_i};
  end

  assign write_word = {8'd0, write_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= '0;
      port_write <= 1'b0;
      write_pending <= 1'b0;
      written_count <= '0;
    end else begin
      write_pending <= pending_next;
      if (history_read) begin
        port_enable <= read_banks;
        port_write <= 1'b0;
      end else if (write_issue) begin
        port_enable <= write_banks;
        port_write <= 1'b1;
        written_count <= written_count + NUMBER_BITS'(1);
      end else begin
        port_enable <= '0;
        port_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    port_address <= history_read ? read_number[8:0] : written_count[8:0];
  end

  // Count the pairing's lead over the writes
  ec_clock_gate u_lead_gate (
    .clk     (clk),
    .enable  (rx_strobe | write_issue | ~rst_n),
    .scan_en (scan_en),
    .gclk    (lead_clk)
  );

  always_ff @(posedge lead_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_lead <= '0;
    end else if (pair_start) begin
      pair_lead <= LEAD_BITS'(pending_next);
    end else if (rx_strobe && !write_issue && pair_lead != LEAD_MAX) begin
      pair_lead <= pair_lead + LEAD_BITS'(1);
    end else if (write_issue && !rx_strobe && pair_lead != LEAD_MIN) begin
      pair_lead <= pair_lead - LEAD_BITS'(1);
    end
  end

  // Keep the bank and zero flag of the read
  ec_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (history_read | ~rst_n),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_zero <= 1'b1;
    end else begin
      read_zero <= read_negative | read_ahead;
    end
  end

  if (BANKS == 2) begin : g_read_bank
    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_bank <= 1'b0;
      end else begin
        read_bank <= read_number[9];
      end
    end
  end else begin : g_one_read_bank
    assign read_bank = 1'b0;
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

  // The second bank's block is named as the bank was before the depth
  // became a parameter, so that the full-depth netlist keeps the order of
  // its names, which the layout's pin and cell placement follow
  if (BANKS == 2) begin : u_sram1
    ec_sram_512x32 #(
      .USE_READ_PORT (1'b0)
    ) u_bank (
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
  end else begin : g_no_bank1
    assign read_word1 = '0;
  end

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
