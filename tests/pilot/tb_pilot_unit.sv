// Pilot intake unit testbench

`timescale 1ns/1ps

`ifndef EC_HISTORY_DEPTH
`define EC_HISTORY_DEPTH 1024
`endif

module tb_pilot_unit;
  import ec_pkg::*;

  // Longest loop delay that the block's history holds
  localparam int HISTORY_DEPTH = `EC_HISTORY_DEPTH;
  localparam int DELAY_LIMIT = HISTORY_DEPTH - 4;

  localparam int CASES = 7;
  localparam int BUDGET_CLOCKS = 30000;
  localparam int HOLD_CLOCKS = 100;
  localparam int CLEAR_CLOCKS = 512;

  real  period;
  logic clk = 1'b0;
  logic rst_pin;
  logic rst_n;

  // Pilot pins
  logic        pil_valid;
  logic        pil_ready;
  logic [11:0] pil_i;
  logic [11:0] pil_q;
  logic [14:0] pil_carrier;
  logic        pil_p2;
  logic        pil_ref;
  logic        pil_last;

  // Control
  ec_config_t active;
  logic       config_clear = 1'b0;
  logic       hold_pilots;
  logic       clearing;
  logic       last_done;
  logic       last_accepted;

  // Pilot stream between the units
  logic        pilot_valid;
  logic [31:0] pilot_unrotated;
  logic [8:0]  pilot_phase;
  logic [8:0]  pilot_bin;
  logic [14:0] pilot_carrier;
  logic        pilot_p2;
  logic        pilot_last;
  logic        pilot_miso;
  logic [1:0]  pilot_dx_shift;
  logic [3:0]  pilot_average;
  logic        split_valid;
  logic        split_class;
  logic [31:0] split_rotated;
  logic [8:0]  split_bin;
  logic        split_last;
  logic [3:0]  split_average;

  ec_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_pin),
    .test_mode  (1'b0),
    .rst_n_sync (rst_n)
  );

  ec_pilot_in #(
    .DELAY_LIMIT (DELAY_LIMIT)
  ) u_pilot_in (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .pil_valid       (pil_valid),
    .pil_ready       (pil_ready),
    .pil_i           (pil_i),
    .pil_q           (pil_q),
    .pil_carrier     (pil_carrier),
    .pil_p2          (pil_p2),
    .pil_ref         (pil_ref),
    .pil_last        (pil_last),
    .active          (active),
    .config_clear    (config_clear),
    .hold_pilots     (hold_pilots),
    .clearing        (clearing),
    .last_done       (last_done),
    .last_accepted   (last_accepted),
    .pilot_valid     (pilot_valid),
    .pilot_unrotated (pilot_unrotated),
    .pilot_phase     (pilot_phase),
    .pilot_bin       (pilot_bin),
    .pilot_carrier   (pilot_carrier),
    .pilot_p2        (pilot_p2),
    .pilot_last      (pilot_last),
    .pilot_miso      (pilot_miso),
    .pilot_dx_shift  (pilot_dx_shift),
    .pilot_average   (pilot_average)
  );

  ec_miso_split u_miso_split (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .config_clear    (config_clear),
    .pilot_valid     (pilot_valid),
    .pilot_unrotated (pilot_unrotated),
    .pilot_phase     (pilot_phase),
    .pilot_bin       (pilot_bin),
    .pilot_carrier   (pilot_carrier),
    .pilot_p2        (pilot_p2),
    .pilot_last      (pilot_last),
    .pilot_miso      (pilot_miso),
    .pilot_dx_shift  (pilot_dx_shift),
    .pilot_average   (pilot_average),
    .split_valid     (split_valid),
    .split_class     (split_class),
    .split_rotated   (split_rotated),
    .split_bin       (split_bin),
    .split_last      (split_last),
    .split_average   (split_average),
    .gain0           (),
    .gain1           ()
  );

  ec_spectrum u_spectrum (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .config_clear  (config_clear),
    .pilot_valid   (split_valid),
    .pilot_class   (split_class),
    .pilot_rotated (split_rotated),
    .pilot_bin     (split_bin),
    .pilot_last    (split_last),
    .pilot_average (split_average),
    .xf_rd_en      (1'b0),
    .xf_rd_class   (1'b0),
    .xf_rd_addr    (9'd0),
    .xf_rd_data    (),
    .clearing      (clearing),
    .last_done     (last_done)
  );

  // Quiet the SRAM models' access lines
  defparam u_spectrum.u_sram0.u_macro.VERBOSE = 0;
  defparam u_spectrum.u_sram1.u_macro.VERBOSE = 0;

  // Update sequencer model
  // The arm, start and hold terms are those of the update. The transform's
  // read of both spectra is taken as HOLD_CLOCKS after the start, far
  // sooner than the real one, to keep the cases short.
  logic arm;
  logic start;
  logic armed;
  logic busy;
  logic hold;
  int   busy_clocks;

  assign arm = last_accepted & active.update_en & ~(armed | busy) & ~config_clear;
  assign start = last_done & (armed | arm) & ~config_clear;
  assign hold_pilots = last_accepted | hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      busy <= 1'b0;
      hold <= 1'b0;
      busy_clocks <= 0;
    end else if (config_clear) begin
      armed <= 1'b0;
      busy <= 1'b0;
      hold <= 1'b0;
    end else begin
      if (arm) begin
        armed <= 1'b1;
        hold <= 1'b1;
      end
      if (start) begin
        armed <= 1'b0;
        busy <= 1'b1;
        busy_clocks <= 0;
      end else if (busy) begin
        busy_clocks <= busy_clocks + 1;
        if (busy_clocks == HOLD_CLOCKS) begin
          hold <= 1'b0;
          busy <= 1'b0;
        end
      end
    end
  end

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period) || period <= 0.0) begin
      $display("pilot-unit: no clk period, give +period_ns=NS");
      $error("no clk period");
      $display("PILOT UNIT FAIL: no +period_ns");
      $finish;
    end
    forever #(period / 2.0) clk = ~clk;
  end

  // Pilots and expected intake outputs
  typedef struct {
    logic [11:0] i;
    logic [11:0] q;
    logic [14:0] carrier;
    logic        p2;
    logic        reference;
    logic        last;
  } pilot_t;

  typedef struct {
    int          serial;
    int          accept_clock;
    logic [31:0] unrotated;
    logic [8:0]  phase;
    logic [8:0]  bin;
    logic [14:0] carrier;
    logic        p2;
    logic        last;
    logic        miso;
    logic [1:0]  dx_shift;
    logic [3:0]  average;
    logic        class_bit;
  } expected_t;

  // Expected intake output of one pilot
  function automatic expected_t expect_pilot(pilot_t pilot, ec_config_t set);
    expected_t result;
    int gain;
    int value_i;
    int value_q;
    int delay;
    int shift;
    int relative;
    int third;

    // Remove the boost and the reference sign
    gain = pilot.p2 ? int'(set.gain_p2) : int'(set.gain_scattered);
    value_i = $signed(pilot.i);
    value_q = $signed(pilot.q);
    value_i = (value_i * gain) >>> 14;
    value_q = (value_q * gain) >>> 14;
    if (pilot.reference) begin
      value_i = -value_i;
      value_q = -value_q;
    end

    // Form the phase index and bin from the limited delay
    delay = int'(set.loop_delay);
    if (delay < DELAY_MIN) delay = DELAY_MIN;
    if (delay > DELAY_LIMIT) delay = DELAY_LIMIT;
    delay += int'(set.tx_delay);
    shift = (set.fft_log > 3'd5 ? 5 : int'(set.fft_log)) + 1;
    relative = int'(pilot.carrier) - int'(set.center);

    result.unrotated = {16'(value_q), 16'(value_i)};
    result.phase = 9'((relative * delay) >>> shift);
    result.bin = 9'(relative >>> shift);
    result.carrier = pilot.carrier;
    result.p2 = pilot.p2;
    result.last = pilot.last;
    result.miso = set.miso;
    result.dx_shift = set.dx_shift;
    result.average = set.average;

    // Take the sign class for the bin write
    third = int'(pilot.carrier) / 3;
    if (!set.miso) result.class_bit = 1'b0;
    else if (pilot.p2) result.class_bit = third[0];
    else result.class_bit = third[set.dx_shift];
    return result;
  endfunction

  // Compare everything but the class, which the intake does not form
  function automatic bit same_output(expected_t observed, expected_t expected);
    return observed.unrotated === expected.unrotated && observed.phase === expected.phase
        && observed.bin === expected.bin && observed.carrier === expected.carrier && observed.p2 === expected.p2
        && observed.last === expected.last && observed.miso === expected.miso
        && observed.dx_shift === expected.dx_shift && observed.average === expected.average;
  endfunction

  // Counters
  int edges = 0;
  int checks = 0;
  int failures = 0;
  int cases_run = 0;
  int accepted_count = 0;
  int written_count = 0;
  int dropped_count = 0;
  int arms = 0;
  int starts = 0;
  int last_accepted_count = 0;
  int last_done_count = 0;

  // Show the first three failures of each kind, told apart by their text without digits
  // Past 200 failures only the first of each kind is shown, so that a check
  // late in a run still shows after a flood of another kind.
  int failure_kinds[string];

  task automatic check(bit condition, string text);
    string kind;

    checks++;
    if (!condition) begin
      failures++;
      kind = "";
      for (int n = 0; n < text.len() && kind.len() < 32; n++)
        if (!(text.getc(n) inside {["0":"9"]})) kind = {kind, text.substr(n, n)};
      if (!failure_kinds.exists(kind)) failure_kinds[kind] = 0;
      failure_kinds[kind]++;
      if (failure_kinds[kind] == 1 || (failure_kinds[kind] <= 3 && failures <= 200)) $display("pilot-unit: FAIL in clock %0d: %s", edges, text);
    end
  endtask

  // Scoreboard state
  expected_t  out_queue[$];
  expected_t  write_queue[$];
  expected_t  store_queue[$];
  pilot_t     pending_pilot;
  int         pending_serial = -1;
  int         pending_clock;
  bit         pending_drop;
  bit         monitoring = 1'b0;
  bit         previous_ready = 1'b0;
  bit         previous_hold = 1'b0;
  bit         previous_clearing = 1'b0;
  bit         previous_clear = 1'b0;
  bit         last_window = 1'b0;
  int         last_window_from;
  int         last_accepted_due = -1;
  int         last_done_due = 0;
  int         last_accept_clock = -1;
  int         hold_end_clock = -1;
  int         out_latency = -1;
  int         write_latency = -1;

  // Fate of every accepted pilot, by serial
  int         accept_clock_of[int];
  int         out_clock_of[int];
  int         write_clock_of[int];
  int         store_clock_of[int];
  bit         dropped_of[int];
  bit         out_match_of[int];
  ec_config_t set_of[int];
  pilot_t     pilot_of[int];
  expected_t  observed_of[int];

  task automatic flush();
    out_queue.delete();
    write_queue.delete();
    store_queue.delete();
    last_window = 1'b0;
    last_done_due = 0;
    if (last_accepted_due > edges) last_accepted_due = -1;
  endtask

  // Monitor every clock at its closing edge
  always @(posedge clk) begin
    bit accepted;
    expected_t expected;
    expected_t written;

    edges++;
    if (rst_pin === 1'b0) monitoring = 1'b1;

    if (monitoring && (rst_pin !== 1'b1 || rst_n !== 1'b1)) begin
      // Hold everything while rst_n is asserted
      check(pil_ready === 1'b0, $sformatf("pil_ready is %b while rst_n is asserted", pil_ready));
      flush();
      pending_serial = -1;
      last_accepted_due = -1;
      last_accept_clock = -1;
      previous_ready = 1'b0;
      previous_hold = 1'b0;
      previous_clearing = 1'b0;
      previous_clear = 1'b0;
    end else if (monitoring) begin
      check(!$isunknown({pil_ready, last_accepted, pilot_valid, split_valid, last_done, clearing, hold_pilots}),
            $sformatf("unknown handshake: pil_ready %b last_accepted %b pilot_valid %b split_valid %b last_done %b clearing %b",
                      pil_ready, last_accepted, pilot_valid, split_valid, last_done, clearing));

      // Check the rules of pil_ready
      check(!(pil_ready === 1'b1 && previous_ready), "pil_ready high in two successive clocks");
      check(!(pil_ready === 1'b1 && clearing === 1'b1), "pil_ready high while the spectra are cleared");
      check(!(pil_ready === 1'b1 && last_window),
            $sformatf("pil_ready high after the pil_last accepted in clock %0d, before its bin was written",
                      last_window_from - 1));
      check(!(pil_ready === 1'b1 && previous_hold), "pil_ready high in the clock after hold_pilots");

      // Keep bin reads and writes apart
      check(!(split_valid === 1'b1 && u_spectrum.compute_valid === 1'b1), "a bin read and a bin write in one clock");

      // Take an accepted pilot
      accepted = (pil_valid === 1'b1 && pil_ready === 1'b1);
      if (accepted) begin
        if (last_accept_clock >= 0)
          check((edges - last_accept_clock) % 2 == 0,
                $sformatf("acceptance %0d clocks after the one in clock %0d", edges - last_accept_clock, last_accept_clock));
        last_accept_clock = edges;
      end

      // Expect the pilot of the clock before with this clock's set
      if (pending_serial >= 0) begin
        if (pending_drop || config_clear === 1'b1) begin
          dropped_of[pending_serial] = 1'b1;
          dropped_count++;
        end else begin
          expected = expect_pilot(pending_pilot, active);
          expected.serial = pending_serial;
          expected.accept_clock = pending_clock;
          set_of[pending_serial] = active;
          out_queue.push_back(expected);
          store_queue.push_back(expected);
          if (pending_pilot.last) last_accepted_due = edges + 1;
        end
        pending_serial = -1;
      end

      if (accepted) begin
        pending_serial = accepted_count;
        pending_clock = edges;
        pending_drop = 1'b0;
        pending_pilot = '{pil_i, pil_q, pil_carrier, pil_p2, pil_ref, pil_last};
        accept_clock_of[accepted_count] = edges;
        out_clock_of[accepted_count] = -1;
        write_clock_of[accepted_count] = -1;
        store_clock_of[accepted_count] = -1;
        dropped_of[accepted_count] = 1'b0;
        out_match_of[accepted_count] = 1'b0;
        pilot_of[accepted_count] = pending_pilot;
        accepted_count++;
      end

      // Compare the intake's outputs
      if (pilot_valid === 1'b1) begin
        check(out_queue.size() > 0, "pilot_valid with no pilot expected");
        if (out_queue.size() > 0) begin
          expected_t observed;
          bit match;

          expected = out_queue.pop_front();
          observed = expected;
          observed.unrotated = pilot_unrotated;
          observed.phase = pilot_phase;
          observed.bin = pilot_bin;
          observed.carrier = pilot_carrier;
          observed.p2 = pilot_p2;
          observed.last = pilot_last;
          observed.miso = pilot_miso;
          observed.dx_shift = pilot_dx_shift;
          observed.average = pilot_average;
          match = same_output(observed, expected);
          check(match, $sformatf({"pilot %0d accepted in clock %0d: unrotated %h phase %0d bin %0d carrier %0d p2 %b",
                                  " last %b miso %b dx_shift %0d average %0d, expected %h %0d %0d %0d %b %b %b %0d %0d"},
                                 expected.serial, expected.accept_clock, pilot_unrotated, pilot_phase, pilot_bin,
                                 pilot_carrier, pilot_p2, pilot_last, pilot_miso, pilot_dx_shift, pilot_average,
                                 expected.unrotated, expected.phase, expected.bin, expected.carrier, expected.p2,
                                 expected.last, expected.miso, expected.dx_shift, expected.average));
          if (out_latency < 0) out_latency = edges - expected.accept_clock;
          check(edges - expected.accept_clock == out_latency,
                $sformatf("pilot %0d leaves the intake %0d clocks after its acceptance, others after %0d",
                          expected.serial, edges - expected.accept_clock, out_latency));
          out_clock_of[expected.serial] = edges;
          out_match_of[expected.serial] = match;
          observed_of[expected.serial] = observed;
          write_queue.push_back(expected);
        end
      end

      // Compare the bin writes
      if (u_spectrum.compute_valid === 1'b1) begin
        check(write_queue.size() > 0, "bin write with no pilot expected");
        if (write_queue.size() > 0) begin
          written = write_queue.pop_front();
          check(u_spectrum.compute_bin === written.bin && u_spectrum.compute_class === written.class_bit
                && u_spectrum.compute_last === written.last,
                $sformatf("pilot %0d written to bin %0d of class %b, last %b, expected bin %0d of class %b",
                          written.serial, u_spectrum.compute_bin, u_spectrum.compute_class, u_spectrum.compute_last,
                          written.bin, written.class_bit));
          if (write_latency < 0) write_latency = edges - out_clock_of[written.serial];
          check(edges - out_clock_of[written.serial] == write_latency,
                $sformatf("pilot %0d written %0d clocks after it left the intake, others after %0d",
                          written.serial, edges - out_clock_of[written.serial], write_latency));
          write_clock_of[written.serial] = edges;
          written_count++;
          if (written.last) last_done_due++;
        end
      end

      // Take each pilot's write at the pins of its class's SRAM
      // The pins are loaded a clock before the SRAM takes them. A write
      // loaded while clearing or with config_clear is skipped, since it
      // belongs to the clear or to a pilot that the clear has lost.
      for (int sram = 0; sram < 2; sram++) begin
        bit         writing;
        logic [8:0] address;

        if (sram == 0) begin
          writing = u_spectrum.u_sram0.u_macro.csb0 === 1'b0 && u_spectrum.u_sram0.u_macro.web0 === 1'b0;
          address = u_spectrum.u_sram0.u_macro.addr0;
        end else begin
          writing = u_spectrum.u_sram1.u_macro.csb0 === 1'b0 && u_spectrum.u_sram1.u_macro.web0 === 1'b0;
          address = u_spectrum.u_sram1.u_macro.addr0;
        end
        if (writing && !previous_clearing && !previous_clear) begin
          check(store_queue.size() > 0, $sformatf("SRAM %0d takes a write of bin %0d with no pilot expected", sram, address));
          if (store_queue.size() > 0) begin
            written = store_queue.pop_front();
            check(address === written.bin && sram == written.class_bit,
                  $sformatf("pilot %0d reaches bin %0d of SRAM %0d, expected bin %0d of class %b",
                            written.serial, address, sram, written.bin, written.class_bit));
            store_clock_of[written.serial] = edges;
            if (written.last) last_window = 1'b0;
          end
        end
      end

      // Pair last_accepted and last_done with their pilot
      if (last_accepted === 1'b1) last_accepted_count++;
      check((last_accepted === 1'b1) == (last_accepted_due == edges),
            last_accepted === 1'b1 ? "last_accepted with no pil_last taken two clocks before"
                                   : "no last_accepted two clocks after a pil_last acceptance");
      if (last_done === 1'b1) begin
        last_done_count++;
        check(last_done_due > 0, "last_done with no pil_last bin written");
        if (last_done_due > 0) last_done_due--;
      end
      if (arm === 1'b1) arms++;
      if (start === 1'b1) starts++;

      if (accepted && pil_last === 1'b1) begin
        last_window = 1'b1;
        last_window_from = edges + 1;
      end

      // Drop everything in flight at a clearing set change
      if (config_clear === 1'b1) begin
        flush();
        if (pending_serial >= 0) pending_drop = 1'b1;
      end

      if (previous_hold && hold_pilots === 1'b0) hold_end_clock = edges - 1;
      previous_ready = (pil_ready === 1'b1);
      previous_hold = (hold_pilots === 1'b1);
      previous_clearing = (clearing === 1'b1);
      previous_clear = (config_clear === 1'b1);
    end
  end

  // Pilot source
  bit     offering = 1'b0;
  pilot_t offered;
  int     carrier_next = 0;

  function automatic pilot_t new_pilot();
    pilot_t pilot;

    carrier_next = (carrier_next + $urandom_range(1, 12)) % 32768;
    pilot.i = 12'($urandom);
    pilot.q = 12'($urandom);
    pilot.carrier = 15'(carrier_next);
    pilot.p2 = ($urandom_range(0, 2) == 0);
    pilot.reference = 1'($urandom);
    pilot.last = 1'b0;
    return pilot;
  endfunction

  task automatic drive();
    pil_valid = offering;
    pil_i = offered.i;
    pil_q = offered.q;
    pil_carrier = offered.carrier;
    pil_p2 = offered.p2;
    pil_ref = offered.reference;
    pil_last = offered.last;
  endtask

  task automatic drive_unknown();
    pil_valid = 1'bx;
    pil_i = 'x;
    pil_q = 'x;
    pil_carrier = 'x;
    pil_p2 = 1'bx;
    pil_ref = 1'bx;
    pil_last = 1'bx;
  endtask

  // Move to the next falling edge, with a new pilot once the last is taken
  task automatic next_clock();
    bit taken;

    taken = (pil_valid === 1'b1 && pil_ready === 1'b1);
    @(negedge clk);
    if (taken) offered = new_pilot();
    drive();
  endtask

  task automatic clocks(int count);
    repeat (count) next_clock();
  endtask

  task automatic start_offering();
    offering = 1'b1;
    offered = new_pilot();
    drive();
  endtask

  task automatic stop_offering();
    offering = 1'b0;
    drive();
  endtask

  // Wait for a clock in which the offered pilot is accepted
  task automatic wait_ready(output int serial, output int clock);
    while (pil_ready !== 1'b1) next_clock();
    serial = accepted_count;
    clock = edges + 1;
  endtask

  // Wait until every expected pilot is written
  task automatic settle(string name);
    int waited = 0;

    while ((out_queue.size() > 0 || write_queue.size() > 0 || store_queue.size() > 0 || pending_serial >= 0 || last_done_due > 0)
           && waited < 200) begin
      next_clock();
      waited++;
    end
    check(out_queue.size() == 0 && write_queue.size() == 0 && store_queue.size() == 0 && pending_serial < 0 && last_done_due == 0,
          $sformatf("%s: %0d pilots not out of the intake, %0d not written, %0d not in the SRAM, %0d last_done missing after 200 clocks",
                    name, out_queue.size(), write_queue.size(), store_queue.size(), last_done_due));
  endtask

  // Wait for the next acceptance after a clear of the spectra that starts
  // in clock start, at the release of rst_n or with config_clear. pil_ready
  // stays low until both spectra are cleared, which takes CLEAR_CLOCKS, and
  // pilots must be accepted again after that. Twice the clear is allowed
  // for the first acceptance, since no rule gives a time for it.
  task automatic wait_cleared(string name, int start, output int resumed);
    int first;

    first = accepted_count;
    while (accepted_count == first && edges < start + 2 * CLEAR_CLOCKS) next_clock();
    resumed = accepted_count > first ? accept_clock_of[first] - start : -1;
    check(resumed >= 0,
          $sformatf("%s: no pilot accepted within %0d clocks of the start of the clear in clock %0d",
                    name, 2 * CLEAR_CLOCKS, start));
    check(resumed < 0 || resumed >= CLEAR_CLOCKS,
          $sformatf("%s: pilot accepted %0d clocks after the start of the clear in clock %0d, before both spectra were cleared",
                    name, resumed, start));
  endtask

  // Register sets
  ec_config_t set_a;
  ec_config_t set_b;
  ec_config_t set_c;
  ec_config_t base;

  task automatic make_sets();
    set_a = '0;
    set_a.cancel_en = 1'b1;
    set_a.update_en = 1'b0;
    set_a.miso = 1'b1;
    set_a.loop_delay = 10'd5;
    set_a.tx_delay = 11'd3;
    set_a.window = 7'(TAPS);
    set_a.step = 4'd2;
    set_a.average = 4'd2;
    set_a.fft_log = 3'd0;
    set_a.dx_shift = 2'd1;
    set_a.center = 15'd0;
    set_a.gain_scattered = 16'd49152;
    set_a.gain_p2 = 16'd40960;

    // Change every field that the intake takes, but no delay or window
    set_b = set_a;
    set_b.miso = 1'b0;
    set_b.average = 4'd5;
    set_b.fft_log = 3'd3;
    set_b.dx_shift = 2'd2;
    set_b.center = 15'd100;
    set_b.gain_scattered = 16'd45000;
    set_b.gain_p2 = 16'd30000;

    set_c = set_a;
    set_c.average = 4'd0;
    set_c.fft_log = 3'd6;
    set_c.dx_shift = 2'd3;
    set_c.center = 15'd7;
    set_c.gain_scattered = 16'd20000;
    set_c.gain_p2 = 16'd65535;
  endtask

  // Raise config_clear in this clock, with a new loop delay from the next
  task automatic clear_set(int loop_delay, output int clear_clock);
    clear_clock = edges + 1;
    config_clear = 1'b1;
    base.loop_delay = 10'(loop_delay);
    next_clock();
    config_clear = 1'b0;
    active = base;
  endtask

  // Cases

  task automatic case_reset_unknown();
    int release_clock;
    int resumed;

    $display("pilot-unit: reset with the pilot pins unknown, and pil_valid unknown for 3 clocks after the release");
    drive_unknown();
    rst_pin = 1'b0;
    repeat (5) @(negedge clk);
    rst_pin = 1'b1;
    release_clock = edges + 1;
    repeat (3) @(negedge clk);

    // Offer pilots through the clear of the spectra
    start_offering();
    wait_cleared("reset", release_clock, resumed);
    stop_offering();
    $display("pilot-unit: first pilot accepted in clock %0d, %0d clocks after the release in clock %0d",
             accept_clock_of[0], resumed, release_clock);
    settle("reset");
    cases_run++;
  endtask

  task automatic case_long_stretch(int length);
    int first;
    int first_written;
    int begin_clock;

    $display("pilot-unit: pil_valid held high for %0d clocks", length);
    first = accepted_count;
    first_written = written_count;
    begin_clock = edges + 1;
    start_offering();
    clocks(length);
    stop_offering();
    settle("long stretch");
    check(accepted_count - first <= (length + 1) / 2,
          $sformatf("%0d pilots accepted in %0d clocks, more than one in every two clocks allows (%0d)",
                    accepted_count - first, length, (length + 1) / 2));
    check(written_count - first_written == accepted_count - first,
          $sformatf("%0d of %0d pilots written", written_count - first_written, accepted_count - first));
    $display("pilot-unit: %0d pilots accepted from clock %0d, %0d written, %0d clocks from acceptance to the intake's output and %0d more to the bin write",
             accepted_count - first, begin_clock, written_count - first_written, out_latency, write_latency);
    cases_run++;
  endtask

  task automatic case_last(bit update);
    int serial;
    int clock;
    int arms_before = arms;
    int starts_before = starts;
    int done_before = last_done_count;
    int done_clock;
    int resume_clock;

    $display("pilot-unit: pil_last with pil_valid held high, update_en %0d", update);
    base = set_a;
    base.update_en = update;
    active = base;
    start_offering();
    clocks(20);

    // Mark the offered pilot last and keep offering after it
    offered.last = 1'b1;
    drive();
    wait_ready(serial, clock);
    while (last_done_count == done_before && edges < clock + 100) next_clock();
    done_clock = edges;
    while (accepted_count == serial + 1 && edges < clock + HOLD_CLOCKS + 200) next_clock();
    resume_clock = accepted_count > serial + 1 ? accept_clock_of[serial + 1] : -1;
    clocks(10);
    stop_offering();
    settle("pil_last");

    // Wait for the end of the update's hold, which stands for the transform's read of both spectra
    while (update && hold_end_clock < clock && edges < clock + HOLD_CLOCKS + 200) next_clock();

    check(write_clock_of[serial] >= 0 && last_done_count == done_before + 1,
          $sformatf("pil_last pilot %0d: written in clock %0d, %0d last_done", serial, write_clock_of[serial],
                    last_done_count - done_before));
    check(arms - arms_before == update && starts - starts_before == update,
          $sformatf("%0d updates armed and %0d started, expected %0d", arms - arms_before, starts - starts_before, update));
    check(resume_clock >= 0, $sformatf("no pilot accepted within %0d clocks after the pil_last accepted in clock %0d",
                                       HOLD_CLOCKS + 200, clock));
    check(resume_clock < 0 || (resume_clock > write_clock_of[serial] && (!update || (hold_end_clock > clock && resume_clock > hold_end_clock))),
          $sformatf("the pilot after the pil_last accepted in clock %0d accepted in clock %0d, with its bin written in clock %0d%s",
                    clock, resume_clock, write_clock_of[serial],
                    update ? $sformatf(" and the update's hold ending in clock %0d", hold_end_clock) : ""));
    $display("pilot-unit: pil_last accepted in clock %0d, written in clock %0d, in the SRAM in clock %0d, last_done in clock %0d%s, next pilot accepted in clock %0d",
             clock, write_clock_of[serial], store_clock_of[serial], done_clock,
             update ? $sformatf(", hold ending in clock %0d", hold_end_clock) : "", resume_clock);
    active = set_a;
    cases_run++;
  endtask

  // Sets around an acceptance in clock a
  // Each item gives set_b from clock a + from_clock to a + until_clock, and
  // set_c or set_a after it.
  task automatic case_set_change();
    int from_clock [5] = '{0, 1, 2, 1, 0};
    int until_clock [5] = '{99, 99, 99, 1, 0};
    bit use_c [5] = '{0, 0, 0, 1, 0};

    $display("pilot-unit: set changes around the clock after an acceptance");
    for (int item = 0; item < 5; item++) begin
      int serial;
      int clock;
      ec_config_t expected;
      string name;
      string taken;

      base = set_a;
      active = base;
      start_offering();
      clocks(8);
      wait_ready(serial, clock);

      // Change the set at the falling edges of clocks a to a+3
      for (int step = 0; step < 4; step++) begin
        if (step >= from_clock[item] && step <= until_clock[item]) active = set_b;
        else if (step > until_clock[item]) active = use_c[item] ? set_c : set_a;
        else active = set_a;
        next_clock();
      end
      clocks(8);
      stop_offering();
      settle("set change");

      // Find the set that the intake's output shows
      expected = (from_clock[item] <= 1 && until_clock[item] >= 1) ? set_b : set_a;
      name = until_clock[item] == 99 ? $sformatf("new set from clock a+%0d", from_clock[item])
           : $sformatf("new set in clock a+%0d only", from_clock[item]);
      taken = "none";
      if (observed_of.exists(serial)) begin
        if (same_output(observed_of[serial], expect_pilot(pilot_of[serial], set_a))) taken = "a";
        else if (same_output(observed_of[serial], expect_pilot(pilot_of[serial], set_b))) taken = "b";
        else if (same_output(observed_of[serial], expect_pilot(pilot_of[serial], set_c))) taken = "c";
        else taken = "of none of the three";
      end
      check(set_of.exists(serial) && set_of[serial] == expected && out_match_of[serial],
            $sformatf("%s: pilot %0d accepted in clock %0d left the intake with set %s, not %s",
                      name, serial, clock, taken, expected == set_b ? "b" : "a"));
      $display("pilot-unit: %s, the pilot accepted in clock a = %0d takes set %s", name, clock, taken);
      active = set_a;
    end
    cases_run++;
  endtask

  // Clear at clock a + offset of an acceptance in clock a
  task automatic case_clear(int offset, bit last);
    int serial;
    int clock;
    int clear_clock;
    int resumed;
    int arms_before = arms;
    int starts_before = starts;
    int done_before = last_done_count;
    int accepted_before = last_accepted_count;
    string fate;

    base = set_a;
    base.update_en = 1'b1;
    active = base;
    start_offering();
    clocks(12);
    if (last) begin
      offered.last = 1'b1;
      drive();
    end

    if (offset < 0) begin
      // Clear in the clock before a ready clock
      while (!(pil_ready === 1'b0 && previous_ready)) next_clock();
      clock = edges + 1;
      serial = accepted_count;
      clear_set(2, clear_clock);
      check(pil_ready === 1'b0 && accepted_count == serial,
            "clear in the clock before a ready clock: pil_ready high in the clock after the clear");
    end else begin
      wait_ready(serial, clock);
      repeat (offset) next_clock();
      clear_set(1023, clear_clock);
    end

    wait_cleared("clear", clear_clock, resumed);
    clocks(10);
    stop_offering();
    settle("clear");

    // Look for any trace of the pilot
    if (offset < 0) begin
      fate = "no pilot accepted in clock a";
    end else begin
      fate = dropped_of[serial] ? "dropped" : out_clock_of[serial] < 0 ? "lost in the intake"
           : write_clock_of[serial] < 0 ? "lost after the intake" : "written";
      if (offset <= 1)
        check(dropped_of[serial] && out_clock_of[serial] < 0 && write_clock_of[serial] < 0,
              $sformatf("pilot accepted in clock %0d, %0d clocks before config_clear: %s", clock, offset, fate));
      check(write_clock_of[serial] < 0 || write_clock_of[serial] <= clock + offset,
            $sformatf("pilot accepted in clock %0d written in clock %0d, after config_clear in clock %0d",
                      clock, write_clock_of[serial], clock + offset));
    end
    if (last) begin
      check(arms == arms_before && starts == starts_before && last_done_count == done_before,
            $sformatf("pil_last %0d clocks before config_clear: %0d updates armed, %0d started, %0d last_done",
                      offset, arms - arms_before, starts - starts_before, last_done_count - done_before));
      if (offset <= 1)
        check(last_accepted_count == accepted_before,
              $sformatf("pil_last %0d clocks before config_clear raised last_accepted", offset));
    end
    $display("pilot-unit: config_clear in clock a%s, %s in clock a: %s, last_accepted %0d, updates %0d, next pilot %0d clocks after config_clear",
             offset < 0 ? "-1" : $sformatf("+%0d", offset), offset < 0 ? "pil_ready due" : last ? "pil_last accepted" : "pilot accepted",
             fate, last_accepted_count - accepted_before, starts - starts_before, resumed);
  endtask

  task automatic case_clears();
    $display("pilot-unit: config_clear around an acceptance, update_en 1");
    for (int offset = -1; offset <= 3; offset++) case_clear(offset, 1'b0);
    for (int offset = 0; offset <= 2; offset++) case_clear(offset, 1'b1);
    cases_run++;
  endtask

  task automatic case_reset_offered();
    int release_clock;
    int resumed;

    $display("pilot-unit: rst_n asserted in mid-clock with pil_ready high and pilots in flight");
    base = set_a;
    active = base;
    start_offering();
    clocks(15);

    // Assert rst_n a quarter period after a falling edge with pil_ready high
    while (pil_ready !== 1'b1) next_clock();
    #(period / 4.0);
    rst_pin = 1'b0;
    #0.1;
    check(pil_ready === 1'b0, $sformatf("pil_ready is %b 0.1 ns after rst_n falls", pil_ready));
    @(negedge clk);
    drive_unknown();
    repeat (4) @(negedge clk);

    // Release it with a pilot already offered
    rst_pin = 1'b1;
    release_clock = edges + 1;
    start_offering();
    wait_cleared("reset in mid-clock", release_clock, resumed);
    clocks(30);
    stop_offering();
    settle("reset in mid-clock");
    $display("pilot-unit: first pilot accepted %0d clocks after the release in clock %0d", resumed, release_clock);
    cases_run++;
  endtask

  // Watchdog
  initial begin
    wait (edges == BUDGET_CLOCKS);
    $display("pilot-unit: watchdog, the run passed its budget of %0d clocks", BUDGET_CLOCKS);
    $error("watchdog");
    $display("PILOT UNIT FAIL: watchdog after %0d clocks, %0d of %0d checks failed", edges, failures, checks);
    $finish;
  end

  // Sequence of cases
  initial begin
    rst_pin = 1'b0;
    make_sets();
    active = set_a;
    offered = new_pilot();
    drive_unknown();
    @(negedge clk);
    $display("pilot-unit: clk period %.3f ns, update hold %0d clocks, loop delay limited to %0d", period, HOLD_CLOCKS,
             DELAY_LIMIT);

    case_reset_unknown();
    case_long_stretch(4000);
    case_last(1'b0);
    case_last(1'b1);
    case_set_change();
    case_clears();
    case_reset_offered();

    // Judge the run

    $display("pilot-unit: %0d cases in %0d clocks, %0d pilots accepted, %0d written, %0d dropped, %0d checks, %0d failed",
             cases_run, edges, accepted_count, written_count, dropped_count, checks, failures);
    if (failures == 0 && cases_run == CASES && checks >= 1000) begin
      $display("PILOT UNIT PASS");
    end else begin
      $error("pilot unit bench failed");
      $display("PILOT UNIT FAIL: %0d of %0d checks failed, %0d of %0d cases ran", failures, checks, cases_run, CASES);
    end
    $finish;
  end

endmodule
