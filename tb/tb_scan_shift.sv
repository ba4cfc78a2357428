// Scan shift testbench

`timescale 1ns/1ps

module tb_scan_shift;

  localparam int CHAINS = 8;
  localparam real PERIOD = 50.0;
  localparam real BALANCE = 0.10;

  logic             clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               res_valid;
  wire               pil_ready;
  wire               hreadyout;
  wire               hresp;
  wire  [11:0]       res_i;
  wire  [11:0]       res_q;
  wire  [31:0]       hrdata;

  // Both clock ports in phase, resets inactive, every clock gate open
  echo_canceller dut (
    .clk              (clk),
    .hclk             (clk),
    .rst_n            (1'b1),
    .hresetn          (1'b1),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .rx_i             (12'd0),
    .rx_q             (12'd0),
    .rx_valid         (1'b0),
    .tx_i             (12'd0),
    .tx_q             (12'd0),
    .tx_valid         (1'b0),
    .res_i            (res_i),
    .res_q            (res_q),
    .res_valid        (res_valid),
    .pil_valid        (1'b0),
    .pil_ready        (pil_ready),
    .pil_i            (12'd0),
    .pil_q            (12'd0),
    .pil_carrier      (15'd0),
    .pil_p2           (1'b0),
    .pil_ref          (1'b0),
    .pil_last         (1'b0),
    .pil_symbol_start (1'b0),
    .hsel             (1'b0),
    .haddr            (12'd0),
    .htrans           (2'd0),
    .hwrite           (1'b0),
    .hsize            (3'd2),
    .hwdata           (32'd0),
    .hready           (1'b1),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp)
  );

  int expected [CHAINS];
  int measured [CHAINS];
  int pattern_bits;
  int cycles;
  bit [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] seen [];

  // Read the expected chain lengths, given as +lengths=N0,N1,...,N7
  function automatic bit read_lengths();
    string text;
    int chain = 0;
    int value = -1;
    if (!$value$plusargs("lengths=%s", text))
      return 0;
    for (int position = 0; position <= text.len(); position++) begin
      byte character = position < text.len() ? text.getc(position) : ",";
      if (character >= "0" && character <= "9") begin
        value = (value < 0 ? 0 : value * 10) + (character - "0");
      end else if (character == "," && value > 0 && chain < CHAINS) begin
        expected[chain++] = value;
        value = -1;
      end else begin
        return 0;
      end
    end
    return chain == CHAINS;
  endfunction

  // Fill each chain's pattern from its own 31-bit maximal-length LFSR
  function automatic void make_patterns();
    logic [30:0] state [CHAINS];
    bit [CHAINS-1:0] word;
    foreach (state[chain])
      state[chain] = 31'h1234567 * (chain + 1) ^ 31'h5A5A5A5;
    pattern = new[pattern_bits];
    for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
      foreach (state[chain]) begin
        word[chain] = state[chain][30];
        state[chain] = {state[chain][29:0], state[chain][30] ^ state[chain][27]};
      end
      pattern[bit_index] = word;
    end
  endfunction

  // Mismatches of the pattern against what came out at one lag, counted
  // up to a limit
  function automatic int mismatches(int chain, int lag, int limit);
    int count = 0;
    for (int bit_index = 0; bit_index < pattern_bits && count < limit; bit_index++)
      if (seen[lag + bit_index][chain] !== pattern[bit_index][chain])
        count++;
    return count;
  endfunction

  // Measure one chain and report it, returning 1 on a fault
  function automatic int measure(int chain);
    int best_lag = 0;
    int best = pattern_bits + 1;
    int unknown = 0;
    for (int lag = 0; lag + pattern_bits <= cycles && best > 0; lag++) begin
      int count = mismatches(chain, lag, best);
      if (count < best) begin
        best = count;
        best_lag = lag;
      end
    end
    for (int bit_index = 0; bit_index < pattern_bits; bit_index++)
      if ($isunknown(seen[best_lag + bit_index][chain]))
        unknown++;
    measured[chain] = best_lag;
    if (best == 0)
      $display("scan-shift: chain %0d length %0d against %0d, 0 errors, 0 unknown of %0d bits%s",
               chain, best_lag, expected[chain], pattern_bits, best_lag != expected[chain] ? ", length differs" : "");
    else
      $display("scan-shift: chain %0d damaged, closest match at length %0d against %0d with %0d errors, %0d unknown of %0d bits",
               chain, best_lag, expected[chain], best, unknown, pattern_bits);
    return best != 0 || best_lag != expected[chain];
  endfunction

  task automatic run();
    int longest = 0;
    int shortest = 0;
    int failures = 0;
    real spread;

    if (!read_lengths()) begin
      $display("scan-shift: no usable +lengths=N0,...,N7 with the expected chain lengths");
      $display("scan-shift: FAIL");
      $error("expected chain lengths missing");
      $finish;
      return;
    end
    foreach (expected[chain])
      longest = expected[chain] > longest ? expected[chain] : longest;

    // Shift a pattern of more than twice the longest chain, then as many
    // cycles again so that the whole pattern can come out
    pattern_bits = 2 * longest + 64;
    cycles = 2 * pattern_bits;
    $timeformat(-9, 0, " ns", 0);
    make_patterns();
    seen = new[cycles];
    $display("scan-shift: %0d pattern bits into %0d chains, %0d shift cycles at %.0f ns",
             pattern_bits, CHAINS, cycles, PERIOD);

    // Drive scan_in early in the low phase and strobe scan_out late in it,
    // so that the strobe ahead of edge n sees the chain after edge n-1
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 10);
      scan_in = cycle < pattern_bits ? pattern[cycle] : '0;
      #(PERIOD * 3 / 10);
      seen[cycle] = scan_out;
      #(PERIOD / 10);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      if (cycle % 1000 == 999)
        $display("scan-shift: %0d of %0d cycles at %0t", cycle + 1, cycles, $time);
    end

    // Find the lag at which each pattern comes out; it is the chain length
    for (int chain = 0; chain < CHAINS; chain++)
      failures += measure(chain);

    // Lengths within the balance limit of each other
    longest = 0;
    shortest = measured[0];
    foreach (measured[chain]) begin
      longest = measured[chain] > longest ? measured[chain] : longest;
      shortest = measured[chain] < shortest ? measured[chain] : shortest;
    end
    spread = shortest > 0 ? real'(longest) / shortest - 1.0 : 1.0;
    $display("scan-shift: lengths %0d to %0d differ by %.1f%% against %.0f%%",
             shortest, longest, 100.0 * spread, 100.0 * BALANCE);
    if (spread > BALANCE)
      failures++;

    if (failures == 0) begin
      $display("scan-shift: PASS");
    end else begin
      $display("scan-shift: FAIL, %0d faults", failures);
      $error("scan shift failed");
    end
    $finish;
  endtask

  initial run();

endmodule
