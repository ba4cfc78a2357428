  // Pairing check of the history pair

  // Sizes at the history depth
  localparam NUMBER_BITS = (DEPTH == 512) ? 9 : 10;
  localparam BANKS = DEPTH / 512;

  // Nets inside the model
  wire [3:0]  phase_count = \u_sample_in.phase_count ;
  wire        slot_live = \u_sample_in.slot_live ;
  wire        paired = \u_sample_in.paired ;
  wire        tx_slip = \u_sample_in.tx_slip ;
  wire [3:0]  tx_gap = \u_sample_in.tx_gap ;
  wire        tx_taken = \u_sample_in.tx_taken ;
  wire [10:0] tx_seen = \u_sample_in.tx_seen ;
  wire [10:0] tx_count = \u_sample_in.tx_count ;
  wire [NUMBER_BITS-1:0] written_count = \u_original.written_count ;
  wire signed [NUMBER_BITS+1:0] pair_lead = \u_original.pair_lead ;
  wire        write_pending = \u_original.write_pending ;
  wire        zero_now = \u_original.read_negative | \u_original.read_ahead ;

  // Read flags, with the bank flag only where there are two banks
  wire [BANKS-1:0] read_now;
  wire [BANKS-1:0] original_flags;
  wire [BANKS-1:0] mutant_flags;

  if (BANKS == 2) begin : g_two_banks
    assign read_now = {zero_now, \u_original.read_number [9]};
    assign original_flags = {\u_original.read_zero , \u_original.read_bank };
    assign mutant_flags = {\u_mutant.read_zero , \u_mutant.read_bank };
  end else begin : g_one_bank
    assign read_now = zero_now;
    assign original_flags = \u_original.read_zero ;
    assign mutant_flags = \u_mutant.read_zero ;
  end

  // Count the samples taken up to the last received strobe
  reg [10:0] taken_at_rx;
  reg        taken_since_rx;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_at_rx <= 11'd0;
      taken_since_rx <= 1'b0;
    end else if (rx_strobe) begin
      taken_at_rx <= tx_seen;
      taken_since_rx <= 1'b0;
    end else if (tx_taken) begin
      taken_since_rx <= 1'b1;
    end
  end

  // Mark a differing sample shifted into the window until the next strobe.
  // The mark is kept through rst_n, because the window is not reset.
  reg dirty = 1'b0;

  always @(posedge clk) begin
    if (window_shift && \original_sample != \mutant_sample ) begin
      dirty <= 1'b1;
    end else if (rx_strobe) begin
      dirty <= 1'b0;
    end
  end

  // Note the clock after a shift
  reg after_shift;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_shift <= 1'b0;
    end else begin
      after_shift <= window_shift;
    end
  end

  // Keep the previous step
  reg        first = 1'b1;
  reg [9:0]  past_delay;
  reg        past_clk;
  reg        past_rst_n;

  always @($global_clock) begin
    first <= 1'b0;
    past_delay <= loop_delay;
    past_clk <= clk;
    past_rst_n <= rst_n;
  end

  // Stream on schedule, age of the slot, and clocks from read to shift
  wire regular = !tx_slip && tx_gap != 4'd0 && tx_gap <= 4'd9;
  wire [3:0] rx_age = (phase_count == 4'd0) ? 4'd9 : phase_count;
  wire settled = !rx_strobe && phase_count >= 4'd3 && phase_count <= 4'd5 && !tx_slip;

  always @* begin
    assume (!scan_en);

    // Start in reset with equal copies
    if (first) assume (!rst_n && matched);

    // Release rst_n after a rising clk edge, as the reset synchronizer does
    if (!first && rst_n && !past_rst_n) assume (clk && past_clk);

    // Change the loop delay only in reset or in the clock after a shift,
    // where the active set loads at the swap point
    if (!first && loop_delay != past_delay) assume (!rst_n || after_shift);

`ifdef MONITOR_ONLY
    // Run the searches with an edge of clk at every step once rst_n is
    // released, and with the shortest loop delay, which keeps their traces
    // short enough to find
    if (!first && rst_n && past_rst_n) assume (clk != past_clk);
    assume (loop_delay == 10'd0);
`endif

    // Check the copies, the counts and the pairing. MONITOR_ONLY leaves
    // the last check alone, for a search from reset without the invariants.
    if (!first) begin
`ifndef MONITOR_ONLY
      assert (matched);
      assert (phase_count <= 4'd8);
      assert (!after_shift || phase_count == 4'd6);
      assert (tx_gap <= 4'd10);
      assert (tx_gap != 4'd0 || (tx_count == 11'd0 && pair_count == 11'd0 && !paired &&
                                 written_count == 0 && !write_pending && pair_lead == 0 &&
                                 taken_at_rx == 11'd0 && !taken_since_rx));
      assert (tx_count[NUMBER_BITS-1:0] == written_count + write_pending);
      assert (!write_pending || tx_gap == 4'd1 || (tx_gap == 4'd2 && phase_count == 4'd3));
      assert (taken_since_rx || taken_at_rx == tx_count);
      assert (paired || pair_count == taken_at_rx);
      // On schedule the pairing leads the writes by at most the waiting
      // sample, less one for a sample taken since the received strobe, so
      // the read is never ahead of the writes
      assert (!regular || pair_lead <= $signed({1'b0, write_pending}) - $signed({1'b0, taken_since_rx}));
      assert (!regular || taken_since_rx || !slot_live || tx_gap >= rx_age);

      // Check the read flags from the read to the shift
      assert (!settled || original_flags == read_now);
      assert (!settled || mutant_flags == original_flags);
      assert (!dirty || tx_slip || !slot_live);
`endif

      // Pair again at the strobe after a differing shift. REACH asserts
      // instead that no such strobe comes, so that a trace shows one.
`ifdef REACH
      assert (!(rx_strobe && dirty));
`else
      assert (!(rx_strobe && dirty) || pair_start);
`endif
    end
  end
