// Echo canceller testbench

`timescale 1ns/1ps

// Give the bench class its time unit and precision. A directive does not
// set them for declarations outside a module, so the four-state simulator
// took the class at a precision of 1 ns and waited 1 ns for every #0.5,
// while Verilator waited 0.5 ns.
timeunit 1ns;
timeprecision 1ps;

// Ports of the block as the bench drives them
interface ec_bench_if;
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  bit          clk_run = 1;

  // Clock generators
  // The clocks toggle here and not from the bench class, because the
  // simulator left combinational logic unsettled at clock edges that class
  // code made through the virtual interface.
  real         clk_half = 6.076;
  real         hclk_half = 9.982;
  real         hclk_phase = 1.0;
  bit          clocks_go = 0;

  initial begin
    wait (clocks_go);
    fork
      forever begin
        #(clk_half);
        if (clk_run || clk)
          clk = ~clk;
      end
      begin
        #(hclk_phase);
        forever #(hclk_half) hclk = ~hclk;
      end
    join
  end
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic [11:0] rx_i = '0;
  logic [11:0] rx_q = '0;
  logic        rx_valid = 1'b0;
  logic [11:0] tx_i = '0;
  logic [11:0] tx_q = '0;
  logic        tx_valid = 1'b0;
  logic [11:0] res_i;
  logic [11:0] res_q;
  logic        res_valid;
  logic        pil_valid = 1'b0;
  logic        pil_ready;
  logic [11:0] pil_i = '0;
  logic [11:0] pil_q = '0;
  logic [14:0] pil_carrier = '0;
  logic        pil_p2 = 1'b0;
  logic        pil_ref = 1'b0;
  logic        pil_last = 1'b0;
  logic        pil_symbol_start = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic [7:0]  scan_out;

  // Pins of the block
  // The bench class writes the inputs above through the virtual interface,
  // and these copies drive the block, 10 ps after each edge of their clock.
  // The simulator left the block's combinational logic unsettled after
  // writes that class code made through the virtual interface, in netlists
  // and in synthesis's reading of the RTL, so the block sees only writes
  // made here.
  logic        rst_n_pin = 1'b1;
  logic        hresetn_pin = 1'b1;
  logic [11:0] rx_i_pin = '0;
  logic [11:0] rx_q_pin = '0;
  logic        rx_valid_pin = 1'b0;
  logic [11:0] tx_i_pin = '0;
  logic [11:0] tx_q_pin = '0;
  logic        tx_valid_pin = 1'b0;
  logic        pil_valid_pin = 1'b0;
  logic [11:0] pil_i_pin = '0;
  logic [11:0] pil_q_pin = '0;
  logic [14:0] pil_carrier_pin = '0;
  logic        pil_p2_pin = 1'b0;
  logic        pil_ref_pin = 1'b0;
  logic        pil_last_pin = 1'b0;
  logic        pil_symbol_start_pin = 1'b0;
  logic        hsel_pin = 1'b0;
  logic [11:0] haddr_pin = '0;
  logic [1:0]  htrans_pin = '0;
  logic        hwrite_pin = 1'b0;
  logic [2:0]  hsize_pin = 3'd2;
  logic [31:0] hwdata_pin = '0;

  // The resets follow within 0.5 ns, since the bench changes them at and
  // between edges; a process that waits on the class's writes is not woken
  // by them. The copies fall 0.25 ns off the 0.5 ns grid, on odd
  // picoseconds of 250 modulo 500, where no clock edge lies, so that a
  // reset never changes at a clock edge.
  initial begin
    #0.25;
    forever begin
      #0.5;
      if (rst_n_pin !== rst_n)
        rst_n_pin = rst_n;
      if (hresetn_pin !== hresetn)
        hresetn_pin = hresetn;
    end
  end

  always @(clk) begin
    #0.01;
    rx_i_pin = rx_i;
    rx_q_pin = rx_q;
    rx_valid_pin = rx_valid;
    tx_i_pin = tx_i;
    tx_q_pin = tx_q;
    tx_valid_pin = tx_valid;
    pil_valid_pin = pil_valid;
    pil_i_pin = pil_i;
    pil_q_pin = pil_q;
    pil_carrier_pin = pil_carrier;
    pil_p2_pin = pil_p2;
    pil_ref_pin = pil_ref;
    pil_last_pin = pil_last;
    pil_symbol_start_pin = pil_symbol_start;
  end

  always @(hclk) begin
    #0.01;
    hsel_pin = hsel;
    haddr_pin = haddr;
    htrans_pin = htrans;
    hwrite_pin = hwrite;
    hsize_pin = hsize;
    hwdata_pin = hwdata;
  end
endinterface

import ec_pkg::*;
import ec_model_pkg::*;
import ec_demod_pkg::*;

class tb_bench;

  // Register map
  localparam logic [11:0] ADDR_INFO = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_LOOP_DELAY = 12'h008;
  localparam logic [11:0] ADDR_TX_DELAY = 12'h00C;
  localparam logic [11:0] ADDR_WINDOW = 12'h010;
  localparam logic [11:0] ADDR_STEP = 12'h014;
  localparam logic [11:0] ADDR_OFDM = 12'h018;
  localparam logic [11:0] ADDR_GAIN = 12'h01C;
  localparam logic [11:0] ADDR_COMMIT = 12'h020;
  localparam logic [11:0] ADDR_STATUS = 12'h024;
  localparam logic [11:0] ADDR_TAP = 12'h200;

  localparam int RING = 8192;
  localparam int SHAPE_TAPS = 41;
  localparam real BAND_EDGE = 0.40;
  localparam int RESET_NS = 40;
  localparam int READY_MIN = 3000;
  localparam int READY_MAX = 3600;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  virtual ec_bench_if vif;

  real    clk_period = 12.152;
  real    hclk_phase = 0.0;
  real    hclk_half = 10.0;

  // Run options and shared objects
  string        test_name = "workload";
  int           seed = 1;
  longint       budget_cycles = 400000;
  longint       min_checks = 1000;
  random_source rng;
  random_source noise;
  ec_model      model;
  loop_channel  channel;

  // Verdict
  int     errors = 0;
  longint checks = 0;
  int     mismatches_shown = 0;

  // Clock counter
  longint cycle = 0;

  // Set when the test has passed and another one takes over the pins
  bit     stopped = 0;

  // Reset state seen by the monitor
  bit     in_reset = 1;
  bit     reset_seen = 0;
  longint release_cycle = -100;

  // Stream driver
  bit     streams_on = 0;
  longint rx_next = NEVER;
  int     rx_early = 0;
  longint tx_next = NEVER;
  longint rx_extra[$];
  longint tx_extra[$];
  longint rx_count = 0;
  longint tx_count_phys = 0;
  int     signal_amplitude = 400;
  real    shape[SHAPE_TAPS];
  real    white_i[SHAPE_TAPS];
  real    white_q[SHAPE_TAPS];
  int     white_next = 0;
  int     rx_main_i[RING];
  int     rx_main_q[RING];
  int     rx_echo_i[RING];
  int     rx_echo_q[RING];
  int     resid_i[RING];
  int     resid_q[RING];
  int     txlog_i[RING];
  int     txlog_q[RING];
  longint current_rx = 0;

  // Symbol schedule
  bit     boundaries_on = 0;
  int     symbol_samples = 1088;
  longint next_boundary_rx = NEVER;
  longint next_boundary_cycle = NEVER;
  longint last_boundary_cycle = -100000;
  longint boundary_driven_cycle = -100000;

  // Demodulator emulation
  ofdm_mode_t     run_mode;
  pilot_pattern_t run_pattern;
  int     frame_symbols = 20;
  int     p2_symbols = 12;
  bit     bursts_on = 1;
  int     burst_first = 2000;
  int     burst_last = 4000;
  bit     burst_packed = 0;
  bit     refill_after_last = 0;
  int     skip_burst[$];
  pilot_t pilot_queue[$];
  bit     pilot_offered = 0;
  bit     pilot_taken = 0;
  symbol_state_t snapshots[int];
  int     report_every = 1;
  int     restart_after = 70;
  ofdm_mode_t     next_mode;
  pilot_pattern_t next_pattern;
  bit     mode_change = 0;
  longint symbol_start_cycle = 0;
  longint symbol_start_index = 0;
  int     contract_clocks = 0;
  bit     watch_next_swap = 0;
  int     watch_symbol = -100;
  int     watch_checked = 0;
  int     watch_distinct = 0;
  bit     candidate_seen = 0;

  // Monitor state
  bit     rx_started = 0;
  bit     pairing_open = 1;
  longint last_rx_cycle = 0;
  longint strobe_index = 0;
  longint pair_base = -1;
  longint pair_step = 0;
  int     bypass_left = 0;
  int     symbol_count = -1;
  bit     prev_pil_ready = 0;
  longint hold_from[$];
  longint hold_to[$];
  longint pilots_accepted = 0;

  // Boundary action waiting for strobe n+4
  bit         action_valid = 0;
  longint     action_index = 0;
  longint     action_cycle = 0;
  bit         action_swap = 0;
  bit         action_config = 0;
  ec_config_t action_set;

  // Register sets on both sides
  ec_config_t hclk_regs;
  ec_config_t hclk_committed;
  bit         pending_valid = 0;
  ec_config_t pending_set;
  longint     pending_cycle = 0;
  longint     config_change_cycle = -100000;

  // Update tracking
  bit     update_active = 0;
  longint update_start = -100000;
  longint update_starts[$];
  bit     update_dropped[$];
  int     updates_started = 0;
  int     misses = 0;
  bit     schedule_error = 0;

  // CANCEL_EN change window
  bit     cancel_open = 0;
  bit     cancel_new = 0;
  bit     cancel_required = 1;
  bit     cancel_switched = 0;
  bit     cancel_observable = 0;
  longint cancel_deadline = NEVER;
  longint cancel_settled = NEVER;
  bit     cancel_seen_settled = 0;
  longint cancel_switch_cycle = 0;

  // Expected residuals
  typedef struct {
    longint rx_cycle;
    longint rx_number;
    int     symbol;
    int     offset;
    int     value_i;
    int     value_q;
    bit     has_alt;
    int     alt_i;
    int     alt_q;
    bit     has_candidate;
    int     candidate_id;
    int     candidate_i;
    int     candidate_q;
    int     base_i;
    int     base_q;
  } expect_t;
  expect_t expected[$];

  // Tap latency observer
  bit     candidate_valid = 0;
  int     candidate_id = 0;
  int     candidate_symbol = 0;
  cplx_t  candidate_taps[TAPS];
  cplx_t  candidate_base[TAPS];
  int     tap_latency_max = 0;
  int     sets_observed = 0;

  // Figures
  longint res_last_cycle = -1;
  longint interval_max = 0;
  longint latency_max = 0;

  // Echo suppression of the current and last symbol
  real    echo_power = 0.0;
  real    residual_power = 0.0;
  real    last_suppression_db = 0.0;
  longint suppression_samples = 0;

  // Active coefficient versions for tap readback
  typedef struct {
    real   from_min;
    real   from_max;
    cplx_t taps[TAPS];
  } tap_version_t;
  tap_version_t versions[$];

  // AHB transfer result
  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          lost;
    int          waits;
    real         start_ns;
    real         end_ns;
  } ahb_result_t;

  //--------------------------------------------------------------------------
  // Helpers

  function int signed12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function int sat12(int value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  int failure_kinds[string];

  // Show the first few failures of each kind
  function void fail(string message);
    string kind;
    errors++;
    kind = "";
    for (int n = 0; n < message.len() && kind.len() < 24; n++)
      if (!(message.getc(n) inside {["0":"9"]}))
        kind = {kind, message.substr(n, n)};
    if (!failure_kinds.exists(kind))
      failure_kinds[kind] = 0;
    failure_kinds[kind]++;
    if (failure_kinds[kind] <= 3 && mismatches_shown < 40) begin
      $display("MISMATCH %t cycle %0d: %s", $realtime, cycle, message);
      mismatches_shown++;
    end
  endfunction

  function void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  function void progress(string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  function ec_config_t reset_set();
    ec_config_t c;
    c = '0;
    c.window = 7'(TAPS);
    return c;
  endfunction

  function logic [31:0] register_value(ec_config_t c, logic [11:0] addr);
    case (addr)
      ADDR_CTRL: return {29'd0, c.miso, c.update_en, c.cancel_en};
      ADDR_LOOP_DELAY: return {22'd0, c.loop_delay};
      ADDR_TX_DELAY: return {21'd0, c.tx_delay};
      ADDR_WINDOW: return {25'd0, c.window};
      ADDR_STEP: return {20'd0, c.average, 4'd0, c.step};
      ADDR_OFDM: return {1'b0, c.center, 10'd0, c.dx_shift, 1'b0, c.fft_log};
      ADDR_GAIN: return {c.gain_p2, c.gain_scattered};
      default: return 32'd0;
    endcase
  endfunction

  function ec_config_t register_write(ec_config_t c, logic [11:0] addr, logic [31:0] data);
    case (addr)
      ADDR_CTRL: begin
        c.cancel_en = data[0];
        c.update_en = data[1];
        c.miso = data[2];
      end
      ADDR_LOOP_DELAY: c.loop_delay = data[9:0];
      ADDR_TX_DELAY: c.tx_delay = data[10:0];
      ADDR_WINDOW: c.window = data[6:0];
      ADDR_STEP: begin
        c.step = data[3:0];
        c.average = data[11:8];
      end
      ADDR_OFDM: begin
        c.fft_log = data[2:0];
        c.dx_shift = data[5:4];
        c.center = data[30:16];
      end
      ADDR_GAIN: begin
        c.gain_scattered = data[15:0];
        c.gain_p2 = data[31:16];
      end
      default: ;
    endcase
    return c;
  endfunction

  function bit pilot_fields_differ(ec_config_t a, ec_config_t b);
    return a.miso != b.miso || a.loop_delay != b.loop_delay || a.tx_delay != b.tx_delay ||
           a.window != b.window || a.average != b.average || a.fft_log != b.fft_log ||
           a.dx_shift != b.dx_shift || a.center != b.center ||
           a.gain_scattered != b.gain_scattered || a.gain_p2 != b.gain_p2;
  endfunction

  // Register set for the run's mode and pattern, or for the ones about to take over
  function ec_config_t make_set(bit cancel, bit update, int delay, int tx_delay, int step, int average);
    ec_config_t c;
    ofdm_mode_t mode;
    pilot_pattern_t pp;
    mode = mode_change ? next_mode : run_mode;
    pp = mode_change ? next_pattern : run_pattern;
    c = reset_set();
    c.cancel_en = cancel;
    c.update_en = update;
    c.miso = channel.miso;
    c.loop_delay = 10'(delay);
    c.tx_delay = 11'(tx_delay);
    c.window = 7'(TAPS);
    c.step = 4'(step);
    c.average = 4'(average);
    c.fft_log = 3'(mode.fft_log);
    c.dx_shift = 2'(pp.dx_shift);
    c.center = 15'(mode.center);
    c.gain_scattered = 16'(gain_of(pp.boost));
    c.gain_p2 = 16'(gain_of(p2_boost(mode, channel.miso)));
    return c;
  endfunction

  //--------------------------------------------------------------------------
  // Coefficient versions for tap readback

  function void log_version(real from_min);
    tap_version_t v;
    v.from_min = from_min;
    v.from_max = $realtime + 1.0;
    v.taps = model.active;
    versions.push_back(v);
    if (versions.size() > 8)
      void'(versions.pop_front());
  endfunction

  function bit tap_possible(int t, logic [31:0] data, real start_ns, real end_ns);
    real valid_until;

    // Between a boundary strobe and strobe n+4 the block may already hold the new set
    if (action_valid) begin
      if (action_swap && data[15:0] == 16'(model.shadow[t].i) && data[31:16] == 16'(model.shadow[t].q))
        return 1;
      if (action_config && data == 32'd0 &&
          (action_set.loop_delay != model.cfg.loop_delay || action_set.tx_delay != model.cfg.tx_delay ||
           action_set.window != model.cfg.window))
        return 1;
    end
    for (int v = 0; v < versions.size(); v++) begin
      valid_until = (v + 1 < versions.size()) ? versions[v + 1].from_max : 1.0e30;
      if (versions[v].from_min <= end_ns && valid_until >= start_ns &&
          data[15:0] == 16'(versions[v].taps[t].i) && data[31:16] == 16'(versions[v].taps[t].q))
        return 1;
    end
    return 0;
  endfunction

  //--------------------------------------------------------------------------
  // Reset events

  function void on_rst_n();
    reset_seen = 1;
    in_reset = 1;
    model.reset();
    expected.delete();
    pilot_queue.delete();
    pilot_offered = 0;
    pilot_taken = 0;
    snapshots.delete();
    rx_started = 0;
    symbol_count = -1;
    action_valid = 0;
    update_active = 0;
    update_starts.delete();
    update_dropped.delete();
    misses = 0;
    schedule_error = 0;
    candidate_valid = 0;
    cancel_open = 0;
    pending_valid = 0;
    res_last_cycle = -1;
    hold_from.delete();
    hold_to.delete();
    log_version($realtime);
  endfunction

  function void on_hresetn();
    hclk_regs = reset_set();
    hclk_committed = reset_set();
  endfunction

  // The committed set is sent again after rst_n
  function void on_rst_n_release();
    pending_valid = 1;
    pending_set = hclk_committed;

    // The resent CANCEL_EN applies before the first boundary, with the coefficients still zero
    model.cfg.cancel_en = hclk_committed.cancel_en;
    pending_cycle = cycle + 40;
  endfunction

  //--------------------------------------------------------------------------
  // Drivers, on the falling edge so that every input is stable at the rising edge


  task drive_inputs();
    longint e;
    bit     rx_now;
    bit     tx_now;
    longint rx_paired;
    longint source;
    longint newest;
    longint echo_i_sum;
    longint echo_q_sum;
    longint index;
    int     main_i;
    int     main_q;
    int     value_i;
    int     value_q;
    real    phase;
    real    shaped_i;
    real    shaped_q;

    e = cycle + 1;
    rx_now = 0;
    tx_now = 0;
    if (streams_on) begin
      if (e == rx_next) begin
        rx_now = 1;
        rx_next += SLOT_CLOCKS - rx_early;
        rx_early = 0;
      end
      while (rx_extra.size() > 0 && rx_extra[0] < e)
        void'(rx_extra.pop_front());
      if (rx_extra.size() > 0 && rx_extra[0] == e) begin
        rx_now = 1;
        void'(rx_extra.pop_front());
      end
      if (e == tx_next) begin
        tx_now = 1;
        tx_next += SLOT_CLOCKS;
      end
      while (tx_extra.size() > 0 && tx_extra[0] < e)
        void'(tx_extra.pop_front());
      if (tx_extra.size() > 0 && tx_extra[0] == e) begin
        tx_now = 1;
        void'(tx_extra.pop_front());
      end
    end

    // Transmit a residual through the modulator delay
    vif.tx_valid = tx_now;
    if (tx_now) begin
      rx_paired = rx_count;
      source = rx_paired - channel.modulator_delay;
      value_i = 0;
      value_q = 0;
      if (source >= 0 && source < rx_count) begin
        value_i = resid_i[source % RING];
        value_q = resid_q[source % RING];
      end
      txlog_i[tx_count_phys % RING] = value_i;
      txlog_q[tx_count_phys % RING] = value_q;
      tx_count_phys++;
      vif.tx_i = 12'(value_i);
      vif.tx_q = 12'(value_q);
    end

    // Receive the main path plus the echo of the transmitted stream
    vif.rx_valid = rx_now;
    vif.pil_symbol_start = 0;
    if (rx_now) begin
      phase = channel.main_phase_deg * ec_demod_pkg::PI / 180.0;
      white_i[white_next] = real'(noise.range(-signal_amplitude, signal_amplitude));
      white_q[white_next] = real'(noise.range(-signal_amplitude, signal_amplitude));
      shaped_i = 0.0;
      shaped_q = 0.0;
      for (int j = 0; j < SHAPE_TAPS; j++) begin
        shaped_i += shape[j] * white_i[(white_next + SHAPE_TAPS - j) % SHAPE_TAPS];
        shaped_q += shape[j] * white_q[(white_next + SHAPE_TAPS - j) % SHAPE_TAPS];
      end
      white_next = (white_next + 1) % SHAPE_TAPS;
      main_i = int'($floor(channel.main_gain * ($cos(phase) * shaped_i - $sin(phase) * shaped_q) + 0.5));
      main_q = int'($floor(channel.main_gain * ($sin(phase) * shaped_i + $cos(phase) * shaped_q) + 0.5));
      newest = tx_count_phys - 1;
      echo_i_sum = 0;
      echo_q_sum = 0;
      for (int k = 0; k < TAPS; k++) begin
        index = newest - channel.coupling_delay - k;
        if (index >= 0 && (channel.echo_i[k] != 0 || channel.echo_q[k] != 0)) begin
          echo_i_sum += longint'(channel.echo_i[k]) * txlog_i[index % RING] -
                        longint'(channel.echo_q[k]) * txlog_q[index % RING];
          echo_q_sum += longint'(channel.echo_i[k]) * txlog_q[index % RING] +
                        longint'(channel.echo_q[k]) * txlog_i[index % RING];
        end
      end
      rx_main_i[rx_count % RING] = main_i;
      rx_main_q[rx_count % RING] = main_q;
      rx_echo_i[rx_count % RING] = int'((echo_i_sum + 8192) >>> 14);
      rx_echo_q[rx_count % RING] = int'((echo_q_sum + 8192) >>> 14);
      resid_i[rx_count % RING] = 0;
      resid_q[rx_count % RING] = 0;
      vif.rx_i = 12'(sat12(main_i + rx_echo_i[rx_count % RING]));
      vif.rx_q = 12'(sat12(main_q + rx_echo_q[rx_count % RING]));
      current_rx = rx_count;
      if (boundaries_on && rx_count == next_boundary_rx) begin
        vif.pil_symbol_start = 1;
        boundary_driven_cycle = e;
        next_boundary_rx += symbol_samples;
      end
      rx_count++;
    end
    if (boundaries_on && next_boundary_rx != NEVER)
      next_boundary_cycle = rx_next + longint'(SLOT_CLOCKS) * (next_boundary_rx - rx_count);
    else
      next_boundary_cycle = NEVER;

    drive_pilot(e);
  endtask

  // Pilots stay offered until taken, and new ones keep clear of boundary strobes
  task drive_pilot(longint e);
    longint ahead;
    longint since;
    bit     allowed;
    if (pilot_offered && pilot_taken) begin
      void'(pilot_queue.pop_front());
      pilot_offered = 0;
      pilot_taken = 0;
    end
    if (!pilot_offered && pilot_queue.size() > 0 && pilot_queue[0].not_before <= e) begin
      ahead = next_boundary_cycle - e;
      since = e - boundary_driven_cycle;
      allowed = since > 44 && (ahead > (pilot_queue[0].last ? 44 : 8));
      if (allowed) begin
        vif.pil_i = 12'(pilot_queue[0].value_i);
        vif.pil_q = 12'(pilot_queue[0].value_q);
        vif.pil_carrier = 15'(pilot_queue[0].carrier);
        vif.pil_p2 = pilot_queue[0].p2;
        vif.pil_ref = pilot_queue[0].ref_bit;
        vif.pil_last = pilot_queue[0].last;
        pilot_offered = 1;
      end
    end
    vif.pil_valid = pilot_offered;
  endtask

  //--------------------------------------------------------------------------
  // Monitor and scoreboard on the rising edge


  task monitor_edge();
    cycle++;
    if (!reset_seen)
      return;
    if (!vif.rst_n) begin
      in_reset = 1;
      if (vif.res_valid === 1'b1)
        fail("res_valid high while rst_n is asserted");
      if (vif.pil_ready === 1'b1)
        fail("pil_ready high while rst_n is asserted");
      prev_pil_ready = 0;
      return;
    end
    if (in_reset) begin
      in_reset = 0;
      release_cycle = cycle;
    end

    check_pilot_ready();
    if (cycle >= release_cycle + 2) begin
      if (vif.tx_valid)
        model.push_tx(signed12(vif.tx_i), signed12(vif.tx_q));
      if (vif.pil_valid && vif.pil_ready)
        accept_pilot();
      if (vif.rx_valid)
        accept_rx();
    end else if (vif.pil_valid && vif.pil_ready) begin
      fail("pilot taken in the first two clocks after rst_n");
    end

    // Note the clock from which a new CANCEL_EN must be in use
    if (!cancel_open || cancel_deadline == NEVER) begin
      cancel_settled = NEVER;
      cancel_seen_settled = 0;
    end else if (cancel_settled == NEVER) begin
      cancel_settled = cycle;
    end
    check_residual();

    if (cancel_open && cycle > cancel_deadline)
      close_cancel_window();
    if (cycle > budget_cycles) begin
      $display("BENCH FAIL: watchdog, run passed its budget of %0d clocks", budget_cycles);
      $finish;
    end
  endtask

  task check_pilot_ready();
    if (vif.pil_ready === 1'b1) begin
      if (prev_pil_ready)
        fail("pil_ready high in two successive clocks");
      if (cycle < release_cycle + 512)
        fail($sformatf("pil_ready high %0d clocks after rst_n, before the spectra are cleared",
                       cycle - release_cycle));
      for (int h = 0; h < hold_from.size(); h++)
        if (cycle >= hold_from[h] && cycle <= hold_to[h])
          fail($sformatf("pil_ready high inside a hold window %0d..%0d", hold_from[h], hold_to[h]));
    end
    prev_pil_ready = (vif.pil_ready === 1'b1);
    while (hold_to.size() > 0 && hold_to[0] < cycle) begin
      void'(hold_from.pop_front());
      void'(hold_to.pop_front());
    end
  endtask

  // Check the idle response at each falling hclk edge while hresetn is asserted
  task check_bus_reset();
    forever begin
      @(negedge vif.hclk);
      if (vif.hresetn !== 1'b0)
        return;
      if (vif.hresetn_pin === 1'b0)
        check(vif.hreadyout === 1'b1 && vif.hresp === 1'b0 && vif.hrdata === 32'd0,
              $sformatf("hreadyout %b, hresp %b, hrdata %08h while hresetn is asserted",
                        vif.hreadyout, vif.hresp, vif.hrdata));
    end
  endtask

  task add_hold(longint from, longint to);
    hold_from.push_back(from);
    hold_to.push_back(to);
  endtask

  task accept_pilot();
    int symbol;
    pilots_accepted++;
    pilot_taken = 1;
    if (cycle - last_boundary_cycle < 40 && config_change_cycle == last_boundary_cycle)
      fail("bench placed a pilot within 40 clocks of a boundary that changed the set");
    symbol = pilot_queue.size() > 0 ? pilot_queue[0].symbol : -1;
    model.pilot(signed12(vif.pil_i), signed12(vif.pil_q), int'(vif.pil_carrier), vif.pil_p2, vif.pil_ref);
    if (vif.pil_last) begin
      start_update(symbol);
      if (refill_after_last && snapshots.exists(symbol))
        queue_refill(symbol);
    end
  endtask

  task start_update(int symbol);
    longint age;
    if (!model.cfg.update_en)
      return;
    if (update_active) begin
      age = cycle - update_start;
      if (age < READY_MIN)
        return;
      if (age < READY_MAX) begin
        fail("bench placed pil_last inside the ready window of the running update");
        return;
      end
    end
    if (cycle - last_boundary_cycle < 44)
      fail("bench placed pil_last within 44 clocks of a boundary strobe");
    if (contract_clocks > 0)
      check(cycle - symbol_start_cycle <= contract_clocks,
            $sformatf("pil_last taken %0d clocks into the symbol, after the contract time",
                      cycle - symbol_start_cycle));
    candidate_base = model.active;
    model.run_update();
    update_active = 1;
    update_start = cycle;
    update_starts.push_back(cycle);
    update_dropped.push_back(0);
    updates_started++;
    add_hold(cycle + 1, cycle + 1024);
    candidate_taps = model.shadow;
    candidate_valid = 1;
    candidate_seen = 0;
    candidate_id++;
    candidate_symbol = symbol;
  endtask

  // Boundary strobe n: decide what changes at strobe n+4
  task note_boundary();
    longint age;
    last_boundary_cycle = cycle;
    action_valid = 1;
    action_index = strobe_index + 4;
    action_cycle = cycle;
    action_swap = 0;
    action_config = 0;
    if (update_active && model.shadow_ready) begin
      age = cycle - update_start;
      if (age >= READY_MAX) begin
        action_swap = 1;
        if (watch_next_swap) begin
          watch_symbol = symbol_count + 1;
          watch_next_swap = 0;
        end
      end else if (age < READY_MIN) begin
        if (misses < 255)
          misses++;
      end else begin
        fail($sformatf("bench placed a boundary strobe %0d clocks after pil_last", age));
      end
    end
    if (pending_valid) begin
      if (pilot_fields_differ(model.cfg, pending_set) || mode_change)
        config_change_cycle = cycle;
      if (cycle - pending_cycle < 64)
        fail($sformatf("bench placed a commit %0d clocks before a boundary", cycle - pending_cycle));
      action_config = 1;
      action_set = pending_set;
      pending_valid = 0;
    end
  endtask

  // Strobe n+4: the new set applies from this sample on
  task apply_boundary();
    bit cleared;
    bit changed;
    action_valid = 0;

    // Take the change of the set ahead of the branches. Verilator 5.046
    // loses an assignment to a local variable that is made in a branch
    // ahead of a function call in the same branch (its variable lifetime
    // optimization, which -fno-life turns off), and passed 0 on here.
    changed = action_config && (pilot_fields_differ(model.cfg, action_set) || mode_change);
    if (action_swap) begin
      model.swap();
      update_active = 0;
      log_version(real'($realtime) - 40.0 * clk_period);
    end
    if (action_config) begin
      if (mode_change) begin
        run_mode = next_mode;
        run_pattern = next_pattern;
        mode_change = 0;
      end
      // CANCEL_EN follows the newest set that arrived, which may be newer than this one
      action_set.cancel_en = model.cfg.cancel_en;
      cleared = model.apply_config(action_set);
      if (cleared) begin
        bypass_left = BYPASS_STROBES;
        if (update_active && update_starts.size() > 0)
          update_dropped[update_dropped.size() - 1] = 1;
        update_active = 0;
        candidate_valid = 0;
        add_hold(action_cycle + 30, action_cycle + 10 + 511);
        log_version(real'($realtime) - 40.0 * clk_period);
        progress($sformatf("set with delay %0d, transmit delay %0d, window %0d applied, coefficients cleared",
                           model.cfg.loop_delay, model.cfg.tx_delay, model.cfg.window));
      end
    end
    start_symbol(changed);
  endtask

  task start_symbol(bit changed);
    symbol_state_t s;
    int position;
    symbol_count++;
    symbol_start_cycle = cycle;
    symbol_start_index = strobe_index;
    foreach (s.taps_i[t]) begin
      s.taps_i[t] = model.active[t].i;
      s.taps_q[t] = model.active[t].q;
    end
    s.cancel = model.cfg.cancel_en;
    s.delay = model.delay_in_use();
    position = symbol_count % frame_symbols;
    s.kind_p2 = position < p2_symbols;
    s.scattered_index = symbol_count;
    s.mode_kmax = run_mode.kmax;
    snapshots[symbol_count] = s;
    if (symbol_count > 0)
      report_symbol();
    if (symbol_count > 0 && bursts_on && !changed &&
        !skipped(symbol_count - 1) && snapshots[symbol_count - 1].mode_kmax == run_mode.kmax)
      queue_burst(symbol_count - 1);
    if (snapshots.exists(symbol_count - 4))
      snapshots.delete(symbol_count - 4);
  endtask

  function bit skipped(int symbol);
    foreach (skip_burst[n])
      if (skip_burst[n] == symbol)
        return 1;
    return 0;
  endfunction

  // Offer part of a symbol's pilots again at once, so that they wait out the spectra read
  task queue_refill(int symbol);
    pilot_t pilots[$];
    channel.make_pilots(run_mode, run_pattern, snapshots[symbol], symbol, pilots);
    for (int p = 0; p < 40 && p < pilots.size(); p++) begin
      pilots[p].last = 0;
      pilots[p].not_before = cycle + 1;
      pilot_queue.push_back(pilots[p]);
    end
  endtask

  task queue_burst(int symbol);
    pilot_t pilots[$];
    longint first;
    longint last;
    longint span;
    int count;
    channel.make_pilots(run_mode, run_pattern, snapshots[symbol], symbol, pilots);
    count = pilots.size();
    first = cycle + burst_first;
    last = cycle + burst_last - 2;
    span = (count > 1 && !burst_packed) ? (last - first) / (count - 1) : 0;
    if (!burst_packed && span < 2)
      fail($sformatf("burst of %0d pilots does not fit %0d clocks", count, last - first));
    for (int p = 0; p < count; p++) begin
      pilots[p].not_before = burst_packed ? first : first + span * p;
      pilot_queue.push_back(pilots[p]);
    end
  endtask

  task report_symbol();
    if (echo_power > 0.0 && residual_power > 0.0)
      last_suppression_db = 10.0 * $log10(echo_power / residual_power);
    else if (echo_power > 0.0)
      last_suppression_db = 99.0;
    else
      last_suppression_db = 0.0;
    if (symbol_count % report_every == 0)
      progress($sformatf("symbol %0d: echo suppression %.1f dB, residual echo %.1f rms, taps %.3f off, %0d checks",
                         symbol_count - 1, last_suppression_db,
                         suppression_samples > 0 ? $sqrt(residual_power / suppression_samples) : 0.0,
                         tap_error(0), checks));
    echo_power = 0.0;
    residual_power = 0.0;
    suppression_samples = 0;
  endtask

  task accept_rx();
    expect_t x;
    cplx_t   r;
    cplx_t   saved[TAPS];
    bit      bypass;
    bit      saved_cancel;
    bit      fix;
    longint  m;

    // Pairing is fixed at a rephasing strobe and until a transmitted sample has come
    fix = !rx_started || pairing_open;
    if (rx_started) begin
      strobe_index++;
      if (cycle - last_rx_cycle != SLOT_CLOCKS) begin
        fix = 1;
        schedule_error = 1;
      end
    end
    rx_started = 1;
    if (fix) begin
      pair_base = longint'(model.tx_count) - 1;
      pair_step = 0;
      bypass_left = BYPASS_STROBES;
      pairing_open = pair_base < 0;
    end
    last_rx_cycle = cycle;
    m = pair_base + pair_step;
    pair_step++;

    if (action_valid && strobe_index == action_index)
      apply_boundary();
    if (vif.pil_symbol_start)
      note_boundary();

    bypass = bypass_left > 0;
    if (bypass_left > 0)
      bypass_left--;

    x = '{default: 0};
    x.rx_cycle = cycle;
    x.rx_number = current_rx;
    x.symbol = symbol_count;
    x.offset = int'(strobe_index - symbol_start_index);
    r = model.residual(signed12(vif.rx_i), signed12(vif.rx_q), int'(m), bypass);
    x.value_i = r.i;
    x.value_q = r.q;
    if (cancel_open) begin
      saved_cancel = model.cfg.cancel_en;
      model.cfg.cancel_en = cancel_new;
      r = model.residual(signed12(vif.rx_i), signed12(vif.rx_q), int'(m), bypass);
      model.cfg.cancel_en = saved_cancel;
      x.has_alt = 1;
      x.alt_i = r.i;
      x.alt_q = r.q;
    end
    if (candidate_valid) begin
      saved = model.active;
      model.active = candidate_taps;
      r = model.residual(signed12(vif.rx_i), signed12(vif.rx_q), int'(m), bypass);
      x.candidate_i = r.i;
      x.candidate_q = r.q;
      model.active = candidate_base;
      r = model.residual(signed12(vif.rx_i), signed12(vif.rx_q), int'(m), bypass);
      x.base_i = r.i;
      x.base_q = r.q;
      model.active = saved;
      x.has_candidate = 1;
      x.candidate_id = candidate_id;
    end
    expected.push_back(x);
    resid_i[current_rx % RING] = x.value_i;
    resid_q[current_rx % RING] = x.value_q;
  endtask

  task check_residual();
    expect_t x;
    int      got_i;
    int      got_q;
    int      value_i;
    int      value_q;
    int      error_i;
    int      error_q;
    bit      match;
    bit      match_alt;
    string   note;

    if (vif.res_valid !== 1'b1) begin
      if (expected.size() > 0 && expected[0].rx_cycle + 4 <= cycle) begin
        x = expected.pop_front();
        fail($sformatf("no residual 4 clocks after the strobe at cycle %0d", x.rx_cycle));
        checks++;
      end
      return;
    end

    if (expected.size() == 0) begin
      fail("res_valid without an accepted rx_valid strobe");
      return;
    end
    x = expected.pop_front();
    got_i = signed12(vif.res_i);
    got_q = signed12(vif.res_q);
    if (cycle - x.rx_cycle > latency_max)
      latency_max = cycle - x.rx_cycle;
    if (res_last_cycle >= 0 && cycle - res_last_cycle > interval_max)
      interval_max = cycle - res_last_cycle;
    res_last_cycle = cycle;
    check(cycle == x.rx_cycle + 4,
          $sformatf("residual %0d clocks after its strobe at cycle %0d", cycle - x.rx_cycle, x.rx_cycle));

    match = got_i == x.value_i && got_q == x.value_q;
    match_alt = x.has_alt && got_i == x.alt_i && got_q == x.alt_q;
    if (x.has_alt && (x.alt_i != x.value_i || x.alt_q != x.value_q)) begin
      cancel_observable = 1;
      if (x.rx_cycle >= cancel_settled)
        cancel_seen_settled = 1;
    end
    value_i = x.value_i;
    value_q = x.value_q;
    checks++;
    if (!match && match_alt) begin
      model.cfg.cancel_en = cancel_new;
      cancel_switched = 1;
      cancel_switch_cycle = x.rx_cycle;
      cancel_open = 0;
      value_i = x.alt_i;
      value_q = x.alt_q;
      progress($sformatf("CANCEL_EN %0d in use from the strobe at cycle %0d", cancel_new, x.rx_cycle));
    end else if (!match) begin
      note = "";
      if (x.has_alt)
        note = $sformatf(" or (%0d, %0d)", x.alt_i, x.alt_q);
      if (x.has_candidate && got_i == x.base_i && got_q == x.base_q &&
          (x.base_i != x.value_i || x.base_q != x.value_q))
        note = {note, ", as the set before the last update gives"};
      fail($sformatf("residual of sample %0d (strobe at cycle %0d, symbol %0d) is (%0d, %0d), model (%0d, %0d)%s",
                     x.rx_number, x.rx_cycle, x.symbol, got_i, got_q, x.value_i, x.value_q, note));
    end
    resid_i[x.rx_number % RING] = value_i;
    resid_q[x.rx_number % RING] = value_q;

    // Observe when a new set is first in use
    if (x.has_candidate && candidate_valid && !candidate_seen && x.candidate_id == candidate_id &&
        (x.candidate_i != x.base_i || x.candidate_q != x.base_q) &&
        got_i == x.candidate_i && got_q == x.candidate_q) begin
      candidate_seen = 1;
      sets_observed++;
      if (x.symbol - candidate_symbol > tap_latency_max)
        tap_latency_max = x.symbol - candidate_symbol;
    end

    // Residuals around a watched swap
    if (x.has_candidate && x.symbol == watch_symbol && x.offset <= 3) begin
      if (x.candidate_i != x.base_i || x.candidate_q != x.base_q)
        watch_distinct++;
      check(got_i == x.candidate_i && got_q == x.candidate_q,
            $sformatf("sample s0+%0d does not use the new set", x.offset));
      watch_checked++;
    end
    if (x.has_candidate && x.symbol == watch_symbol - 1 && x.offset == symbol_samples - 1) begin
      check(got_i == x.base_i && got_q == x.base_q, "sample s0-1 does not use the old set");
      watch_checked++;
    end

    // Suppression of the echo in this symbol
    error_i = value_i - rx_main_i[x.rx_number % RING];
    error_q = value_q - rx_main_q[x.rx_number % RING];
    echo_power += real'(rx_echo_i[x.rx_number % RING]) ** 2 + real'(rx_echo_q[x.rx_number % RING]) ** 2;
    residual_power += real'(error_i) ** 2 + real'(error_q) ** 2;
    suppression_samples++;
  endtask

  task close_cancel_window();
    cancel_open = 0;
    if (!cancel_switched) begin
      if (cancel_required) begin
        // Only a strobe from the settled clock on must show the new enable
        if (cancel_seen_settled)
          fail($sformatf("CANCEL_EN %0d did not take effect", cancel_new));
        model.cfg.cancel_en = cancel_new;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // AHB-Lite master

  task bus_idle();
    vif.hsel = 0;
    vif.htrans = 2'b00;
    vif.hwrite = 0;
    vif.hsize = 3'd2;
  endtask

  task ahb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size,
                              output ahb_result_t r);
    bit error_seen;
    r = '{default: 0};
    @(negedge vif.hclk);
    vif.hsel = 1;
    vif.haddr = addr;
    vif.htrans = 2'b10;
    vif.hwrite = write;
    vif.hsize = size;

    // Address phase
    // The slave's outputs are read in the middle of the cycle, where they
    // are settled, and the transfer then moves at the next rising edge
    while (vif.hreadyout !== 1'b1) begin
      @(negedge vif.hclk);
      if (!vif.hresetn) begin
        r.lost = 1;
        bus_idle();
        return;
      end
    end
    @(posedge vif.hclk);
    if (!vif.hresetn) begin
      r.lost = 1;
      bus_idle();
      return;
    end
    r.start_ns = $realtime;
    @(negedge vif.hclk);
    bus_idle();
    vif.hwdata = write ? wdata : 32'd0;

    // Data phase
    error_seen = 0;
    forever begin
      if (!vif.hresetn) begin
        r.lost = 1;
        return;
      end
      if (vif.hreadyout === 1'b1)
        break;
      error_seen = vif.hresp === 1'b1;
      r.waits++;
      if (r.waits > 2000) begin
        fail($sformatf("transfer to 0x%03h never completes", addr));
        r.lost = 1;
        return;
      end
      @(negedge vif.hclk);
    end
    r.error = vif.hresp === 1'b1;
    r.data = vif.hrdata;
    @(posedge vif.hclk);
    if (!vif.hresetn) begin
      r.lost = 1;
      return;
    end
    r.end_ns = $realtime;
    if (r.error)
      check(error_seen, $sformatf("ERROR response to 0x%03h without its first cycle", addr));
    else
      check(!error_seen, $sformatf("OKAY response to 0x%03h after an ERROR cycle", addr));
  endtask

  task bus_write(logic [11:0] addr, logic [31:0] data);
    ahb_result_t r;
    ahb_transfer(1, addr, data, 3'd2, r);
    if (r.lost)
      return;
    check(!r.error, $sformatf("write to 0x%03h ended with ERROR", addr));
    check(r.waits == 0, $sformatf("write to 0x%03h took %0d wait states", addr, r.waits));
    if (!r.error && addr >= ADDR_CTRL && addr <= ADDR_GAIN)
      hclk_regs = register_write(hclk_regs, addr, data);
  endtask

  task bus_read(logic [11:0] addr, output ahb_result_t r);
    ahb_transfer(0, addr, 32'd0, 3'd2, r);
  endtask

  // Expect an ERROR response that changes nothing
  task bus_error(bit write, logic [11:0] addr, logic [31:0] data, logic [2:0] size, string what);
    ahb_result_t r;
    ahb_transfer(write, addr, data, size, r);
    check(r.error, $sformatf("%s was not answered with ERROR", what));
    check(r.waits == 1, $sformatf("%s: ERROR took %0d wait cycles", what, r.waits));
  endtask

  task check_registers(string when);
    ahb_result_t r;
    logic [11:0] addr;
    bus_read(ADDR_INFO, r);
    check(!r.error && r.data == {16'hEC01, 8'(LANES), 8'(TAPS)}, $sformatf("INFO reads %08h %s", r.data, when));
    for (int a = 1; a <= 7; a++) begin
      addr = 12'(4 * a);
      bus_read(addr, r);
      check(!r.error && r.waits == 0 && r.data == register_value(hclk_regs, addr),
            $sformatf("register 0x%03h reads %08h, expected %08h %s", addr, r.data,
                      register_value(hclk_regs, addr), when));
    end
  endtask

  task write_set(ec_config_t c);
    bus_write(ADDR_LOOP_DELAY, register_value(c, ADDR_LOOP_DELAY));
    bus_write(ADDR_TX_DELAY, register_value(c, ADDR_TX_DELAY));
    bus_write(ADDR_WINDOW, register_value(c, ADDR_WINDOW));
    bus_write(ADDR_STEP, register_value(c, ADDR_STEP));
    bus_write(ADDR_OFDM, register_value(c, ADDR_OFDM));
    bus_write(ADDR_GAIN, register_value(c, ADDR_GAIN));
    bus_write(ADDR_CTRL, register_value(c, ADDR_CTRL));
  endtask

  task wait_busy_clear();
    ahb_result_t r;
    for (int polls = 0; polls < 200; polls++) begin
      bus_read(ADDR_COMMIT, r);
      if (r.lost)
        return;
      if (!r.error && r.data[0] == 1'b0)
        return;
    end
    fail("COMMIT.BUSY never clears");
  endtask

  // Commits keep 64 clocks or more from every boundary strobe
  task wait_commit_slot();
    forever begin
      if (!boundaries_on)
        break;
      if (next_boundary_cycle - cycle > 160 && cycle - boundary_driven_cycle > 70)
        break;
      @(posedge vif.hclk);
    end
  endtask

  task commit_set(bit wait_applied = 1);
    ahb_result_t r;
    wait_busy_clear();
    wait_commit_slot();
    ahb_transfer(1, ADDR_COMMIT, 32'd1, 3'd2, r);
    check(!r.error && r.waits == 0, "commit ended with ERROR or wait states");
    hclk_committed = hclk_regs;
    pending_valid = 1;
    pending_set = hclk_regs;
    pending_cycle = cycle;
    if (hclk_regs.cancel_en != model.cfg.cancel_en) begin
      cancel_open = 1;
      cancel_new = hclk_regs.cancel_en;
      cancel_required = 1;
      cancel_switched = 0;
      cancel_observable = 0;
      cancel_deadline = NEVER;
    end
    wait_busy_clear();
    if (cancel_open && cancel_deadline == NEVER)
      cancel_deadline = cycle + 2 * SLOT_CLOCKS + 8;
    if (wait_applied)
      while (cancel_open)
        @(posedge vif.clk);
  endtask

  task apply_set(ec_config_t c);
    write_set(c);
    commit_set();
  endtask

  task check_taps(string when);
    ahb_result_t r;
    for (int t = 0; t < TAPS; t++) begin
      bus_read(ADDR_TAP + 12'(4 * t), r);
      if (r.lost)
        return;
      check(!r.error && tap_possible(t, r.data, r.start_ns, r.end_ns),
            $sformatf("TAP[%0d] reads %08h%s, model %04h_%04h %s", t, r.data, r.error ? " with ERROR" : "",
                      16'(model.active[t].q), 16'(model.active[t].i), when));
    end
  endtask

  // STATUS is read away from boundaries, rephasing strobes and update ends
  task check_status(string when);
    ahb_result_t r;
    int low;
    int high;
    longint start;
    forever begin
      if (!boundaries_on || (next_boundary_cycle - cycle > 120 && cycle - boundary_driven_cycle > 60))
        break;
      @(posedge vif.hclk);
    end
    start = cycle;
    bus_read(ADDR_STATUS, r);
    low = 0;
    high = 0;
    for (int u = 0; u < update_starts.size(); u++) begin
      if (update_dropped[u])
        continue;
      if (update_starts[u] + READY_MAX <= start)
        low++;
      if (update_starts[u] + READY_MIN <= cycle)
        high++;
    end
    check(!r.error, $sformatf("STATUS read ended with ERROR %s", when));
    check(r.data[0] == schedule_error, $sformatf("STATUS.RX_SCHEDULE_ERROR is %0d, expected %0d %s",
                                                 r.data[0], schedule_error, when));
    check(r.data[15:8] == 8'(misses), $sformatf("STATUS.MISS_COUNT is %0d, expected %0d %s",
                                                r.data[15:8], misses, when));
    check(r.data[31:16] >= 16'(low) && r.data[31:16] <= 16'(high),
          $sformatf("STATUS.UPDATE_COUNT is %0d, expected %0d..%0d %s", r.data[31:16], low, high, when));
    schedule_error = 0;
    misses = 0;
  endtask

  //--------------------------------------------------------------------------
  // Sequences

  task wait_cycles(longint count);
    repeat (count) @(posedge vif.clk);
  endtask

  task wait_symbols(int count);
    int target;
    target = symbol_count + count;
    while (symbol_count < target)
      @(posedge vif.clk);
  endtask

  // Both resets from a random start, released on their own clocks
  task reset_both(real length_ns);
    #1.0;
    vif.rst_n = 0;
    vif.hresetn = 0;
    #(length_ns);
    @(posedge vif.hclk);
    #0.5;
    vif.hresetn = 1;
    @(negedge vif.clk);
    vif.rst_n = 1;
    bus_idle();
  endtask

  // Start both streams, tx_offset clocks after rx
  task start_streams(int tx_offset);
    @(negedge vif.clk);
    rx_next = cycle + 4;
    tx_next = rx_next + tx_offset;
    while (tx_next <= cycle)
      tx_next += SLOT_CLOCKS;
    streams_on = 1;
  endtask

  task start_symbols(int samples, int first_after);
    @(negedge vif.clk);
    symbol_samples = samples;
    next_boundary_rx = rx_count + first_after;
    boundaries_on = 1;
  endtask

  task stop_symbols();
    @(negedge vif.clk);
    boundaries_on = 0;
    next_boundary_rx = NEVER;
  endtask

  task set_echo(int taps[$], real gains[$], real phases[$]);
    channel.clear_echo();
    foreach (taps[n]) begin
      channel.echo_i[taps[n]] = int'($floor(16384.0 * gains[n] * $cos(phases[n] * ec_demod_pkg::PI / 180.0) + 0.5));
      channel.echo_q[taps[n]] = int'($floor(16384.0 * gains[n] * $sin(phases[n] * ec_demod_pkg::PI / 180.0) + 0.5));
    end
  endtask

  // In-band distance of a tap set from a reference, as a fraction of the reference
  function real band_error(cplx_t taps[TAPS], cplx_t reference[TAPS]);
    real error;
    real total;
    real angle;
    real diff_re;
    real diff_im;
    real ref_re;
    real ref_im;
    real f;
    error = 0.0;
    total = 0.0;
    for (int n = -80; n <= 80; n++) begin
      f = BAND_EDGE * real'(n) / 80.0;
      diff_re = 0.0;
      diff_im = 0.0;
      ref_re = 0.0;
      ref_im = 0.0;
      for (int t = 0; t < TAPS; t++) begin
        angle = -2.0 * ec_demod_pkg::PI * f * real'(t);
        diff_re += real'(taps[t].i - reference[t].i) * $cos(angle) - real'(taps[t].q - reference[t].q) * $sin(angle);
        diff_im += real'(taps[t].i - reference[t].i) * $sin(angle) + real'(taps[t].q - reference[t].q) * $cos(angle);
        ref_re += real'(reference[t].i) * $cos(angle) - real'(reference[t].q) * $sin(angle);
        ref_im += real'(reference[t].i) * $sin(angle) + real'(reference[t].q) * $cos(angle);
      end
      error += diff_re ** 2 + diff_im ** 2;
      total += ref_re ** 2 + ref_im ** 2;
    end
    return total > 0.0 ? $sqrt(error / total) : 0.0;
  endfunction

  // Distance of the active set from the echo moved by shift taps
  function real tap_error(int shift);
    cplx_t reference[TAPS];
    for (int t = 0; t < TAPS; t++) begin
      reference[t] = '{0, 0};
      if (t + shift >= 0 && t + shift < TAPS)
        reference[t] = '{channel.echo_i[t + shift], channel.echo_q[t + shift]};
    end
    return band_error(model.active, reference);
  endfunction

  task expect_suppression(real minimum, string when);
    check(last_suppression_db >= minimum,
          $sformatf("echo suppression %.1f dB below %.1f dB %s", last_suppression_db, minimum, when));
  endtask

  task finish_run(bit last);
    wait_cycles(20);
    if (test_name == "workload") begin
      // A figure that could not be measured is reported as the whole run
      $display("FIGURE residual_interval_clocks %0d", res_last_cycle >= 0 ? interval_max : cycle);
      $display("FIGURE residual_latency_clocks %0d", res_last_cycle >= 0 ? latency_max : cycle);
      $display("FIGURE tap_latency_symbols %0d", sets_observed > 0 ? tap_latency_max : symbol_count + 1);
      $display("FIGURE cycles %0d", cycle);
    end
    progress($sformatf("%0d checks, %0d errors, %0d pilots, %0d updates, %0d cycles",
                       checks, errors, pilots_accepted, updates_started, cycle));
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    end else if (checks < min_checks) begin
      $display("BENCH FAIL: only %0d checks ran in %s, %0d needed", checks, test_name, min_checks);
      $finish;
    end else if (last) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      // Hand the pins to the next test
      progress($sformatf("test %s passed", test_name));
      stopped = 1;
    end
  endtask

  //--------------------------------------------------------------------------
  // Common set-up

  // Echo used by most runs: three taps inside the window
  task default_echo();
    int  taps[$];
    real gains[$];
    real phases[$];
    taps = '{2, 6, 13};
    gains = '{0.22, 0.10, 0.06};
    phases = '{40.0, -120.0, 75.0};
    set_echo(taps, gains, phases);
  endtask

  task bring_up(ec_config_t c, int tx_offset, int samples, int first_after);
    reset_both(100.0);
    wait_cycles(4);
    write_set(c);
    commit_set();
    start_streams(tx_offset);
    start_symbols(samples, first_after);
  endtask

  // Short symbols for most runs: pilots early, the update well before the next boundary
  task short_symbols(int samples);
    symbol_samples = samples;
    burst_first = 200;
    burst_last = samples * SLOT_CLOCKS - 36 - READY_MAX - 150;
  endtask

  // rst_n alone with the streams running, released between clock edges
  task clk_reset(real length_ns, string when);
    longint e1;
    int tx_phase;
    progress($sformatf("rst_n asserted %s", when));
    tx_phase = int'((tx_next - rx_next) % SLOT_CLOCKS);
    if (tx_phase < 0)
      tx_phase += SLOT_CLOCKS;
    boundaries_on = 0;
    next_boundary_rx = NEVER;
    vif.rst_n = 0;
    #(length_ns);
    @(negedge vif.clk);
    vif.rst_n = 1;

    // Strobes at E1 and E1+1 are ignored, the one at E1+2 is the first
    e1 = cycle + 1;
    rx_extra = '{e1, e1 + 1};
    tx_extra = '{e1, e1 + 1};
    rx_next = e1 + 2;
    tx_next = e1 + 2 + tx_phase;
  endtask

  // Bus accesses right after rst_n, then the symbols again
  task after_clk_reset();
    ahb_result_t r;
    bus_read(ADDR_STATUS, r);
    check(r.error && r.waits == 1, "STATUS read in the first hclk cycle after rst_n was not an ERROR");
    bus_read(ADDR_CTRL, r);
    check(!r.error && r.waits == 0 && r.data == register_value(hclk_regs, ADDR_CTRL),
          "CTRL read after rst_n failed");
    wait_cycles(60);
    check_status("after rst_n");
    check_taps("after rst_n");
    start_symbols(symbol_samples, restart_after);
  endtask

  task converge(int symbols, real minimum, string when);
    wait_symbols(symbols);
    expect_suppression(minimum, when);
    check_taps(when);
  endtask

  //--------------------------------------------------------------------------
  // Runs

  // Sustained 1K guard 1/16 stream, last pilot at the contract time
  task test_workload();
    ec_config_t c;
    budget_cycles = 200000;
    default_echo();
    channel.coupling_delay = 48;
    channel.modulator_delay = 20;
    run_mode = mode_1k();
    run_pattern = pattern(1);
    report_every = 2;
    symbol_samples = 1088;
    contract_clocks = 1088 * SLOT_CLOCKS - 36 - READY_MAX;
    burst_last = contract_clocks;
    burst_first = burst_last - 600;
    c = make_set(1, 1, 48, 20, 2, 0);
    bring_up(c, 3, 1088, 60);
    wait_symbols(16);
    expect_suppression(20.0, "after 16 symbols");
    check(tap_error(0) < 0.1, $sformatf("taps are %.3f of the echo away from it", tap_error(0)));
    check_taps("at the end of the workload");
    check_status("at the end of the workload");
    check(sets_observed >= 10, $sformatf("only %0d new sets were seen in use", sets_observed));
    progress($sformatf("%0d new sets seen in use", sets_observed));
    check(tap_latency_max <= 2, $sformatf("a set was first used %0d symbol starts after its pilots",
                                          tap_latency_max));
  endtask

  task test_reset_clk();
    ec_config_t a;
    ec_config_t b;
    ahb_result_t r;
    budget_cycles = 260000;
    default_echo();
    channel.coupling_delay = 48;
    channel.modulator_delay = 20;
    short_symbols(540);
    a = make_set(1, 1, 48, 20, 2, 0);
    bring_up(a, 5, 540, 60);
    converge(6, 12.0, "before the resets");

    // During sample streaming
    wait_cycles(300);
    clk_reset(RESET_NS, "during sample streaming");
    after_clk_reset();
    wait_symbols(3);
    check_taps("after rst_n during streaming");

    // During a pilot burst
    while (!pilot_offered)
      @(posedge vif.clk);
    wait_cycles(60);
    clk_reset(RESET_NS, "during a pilot burst");
    after_clk_reset();
    wait_symbols(3);
    check_taps("after rst_n during a burst");

    // During an update
    while (!(update_active && cycle - update_start > 1200))
      @(posedge vif.clk);
    clk_reset(RESET_NS, "during an update");
    after_clk_reset();
    wait_symbols(3);
    check_taps("after rst_n during an update");

    // During a tap read, which must end with ERROR
    fork
      bus_read(ADDR_TAP + 12'd8, r);
      begin
        @(posedge vif.hclk iff (vif.hsel && vif.htrans[1] && vif.hreadyout));
        #1.0;
        clk_reset(RESET_NS, "during a tap read");
      end
    join
    check(r.error, "tap read across rst_n did not end with ERROR");
    after_clk_reset();

    // COMMIT.CLK_RESET and ERROR at once while rst_n is held
    @(negedge vif.clk);
    boundaries_on = 0;
    next_boundary_rx = NEVER;
    vif.rst_n = 0;
    repeat (4) @(posedge vif.hclk);
    bus_read(ADDR_COMMIT, r);
    check(!r.error && r.data[1] == 1'b1, "COMMIT.CLK_RESET does not read 1 during rst_n");
    bus_read(ADDR_STATUS, r);
    check(r.error && r.waits == 1, "STATUS read during rst_n did not end with ERROR at once");
    bus_read(ADDR_TAP, r);
    check(r.error && r.waits == 1, "TAP read during rst_n did not end with ERROR at once");
    clk_reset(RESET_NS, "held while the bus reads");
    after_clk_reset();
    wait_symbols(3);
    check_taps("after the held rst_n");

    // The committed set returns, not one written since
    b = a;
    b.loop_delay = 10'd22;
    b.tx_delay = 11'd17;
    b.step = 4'd3;
    b.window = 7'd20;
    b.cancel_en = 0;
    write_set(b);
    wait_cycles(500);
    clk_reset(RESET_NS, "with a set written but not committed");
    after_clk_reset();
    check_registers("after rst_n with an uncommitted set");
    converge(5, 6.0, "after the committed set returned");
    check(model.cfg == a, "model does not hold the committed set");
  endtask

  task hresetn_then_writes();
    ec_config_t c;
    ahb_result_t r;
    progress("hresetn in the data phase of a register read, then writes in the first and second cycle");

    // The read must not leave its data on hrdata during the reset
    fork
      bus_read(ADDR_INFO, r);
      begin
        @(posedge vif.hclk iff (vif.hsel && vif.htrans[1] && vif.hreadyout));
        #3.0;
        vif.hresetn = 0;
      end
    join
    check(r.lost, "register read across hresetn was not cut");
    #(RESET_NS);
    @(posedge vif.hclk);
    #0.5;
    vif.hresetn = 1;

    // Address phases in the first and second cycle, pipelined
    @(negedge vif.hclk);
    vif.hsel = 1;
    vif.haddr = ADDR_LOOP_DELAY;
    vif.htrans = 2'b10;
    vif.hwrite = 1;
    vif.hsize = 3'd2;
    @(posedge vif.hclk);
    check(vif.hreadyout === 1'b1, "first address phase after hresetn not accepted");
    @(negedge vif.hclk);
    vif.hwdata = 32'd321;
    vif.haddr = ADDR_WINDOW;
    @(posedge vif.hclk);
    check(vif.hreadyout === 1'b1 && vif.hresp === 1'b0, "first write after hresetn not completed");
    @(negedge vif.hclk);
    vif.hwdata = 32'd19;
    bus_idle();
    @(posedge vif.hclk);
    check(vif.hreadyout === 1'b1 && vif.hresp === 1'b0, "second write after hresetn not completed");
    c = reset_set();
    c.loop_delay = 10'd321;
    c.window = 7'd19;
    hclk_regs = c;
    check_registers("after the writes that follow hresetn");
  endtask

  task test_reset_hclk();
    ec_config_t a;
    ec_config_t x;
    ahb_result_t r;
    int transfer_cycles;
    bit outcome[$];
    budget_cycles = 160000;
    default_echo();
    channel.coupling_delay = 56;
    channel.modulator_delay = 12;
    short_symbols(540);
    a = make_set(1, 1, 56, 12, 2, 0);
    bring_up(a, 7, 540, 60);
    converge(6, 12.0, "before hresetn");

    // hresetn alone mid-traffic, the canceller keeps its set
    hresetn_then_writes();
    converge(2, 12.0, "after hresetn alone");
    check_status("after hresetn alone");

    // Length of a set transfer in hclk cycles
    stop_symbols();
    bursts_on = 0;
    write_set(a);
    x = a;
    x.cancel_en = 0;
    write_set(x);
    wait_busy_clear();
    ahb_transfer(1, ADDR_COMMIT, 32'd1, 3'd2, r);
    hclk_committed = hclk_regs;
    pending_valid = 1;
    pending_set = hclk_regs;
    pending_cycle = cycle;
    cancel_open = 1;
    cancel_new = 0;
    cancel_required = 1;
    cancel_switched = 0;
    cancel_observable = 0;
    cancel_deadline = NEVER;
    transfer_cycles = 0;
    forever begin
      bus_read(ADDR_COMMIT, r);
      transfer_cycles += 2;
      if (!r.data[0])
        break;
    end
    cancel_deadline = cycle + 30;
    while (cancel_open)
      @(posedge vif.clk);
    progress($sformatf("a set transfer takes about %0d hclk cycles", transfer_cycles));

    // Sweep hresetn over every cycle of a transfer
    for (int offset = 0; offset <= transfer_cycles + 2; offset++) begin
      x = a;
      x.cancel_en = !model.cfg.cancel_en;
      write_set(x);
      cancel_open = 1;
      cancel_new = x.cancel_en;
      cancel_required = 0;
      cancel_switched = 0;
      cancel_observable = 0;
      cancel_deadline = NEVER;
      ahb_transfer(1, ADDR_COMMIT, 32'd1, 3'd2, r);
      repeat (offset) @(posedge vif.hclk);
      #2.0;
      vif.hresetn = 0;
      #(RESET_NS);
      @(posedge vif.hclk);
      #0.5;
      vif.hresetn = 1;
      cancel_deadline = cycle + 40;
      while (cancel_open)
        @(posedge vif.clk);
      check(cancel_observable, "CANCEL_EN change could not be seen in the residuals");
      outcome.push_back(cancel_switched);
      if (cancel_switched) begin
        pending_valid = 1;
        pending_set = x;
        pending_cycle = cycle;
      end
      check_registers($sformatf("after hresetn %0d cycles into a transfer", offset));
      progress($sformatf("hresetn %0d cycles after the commit: set %s", offset,
                         cancel_switched ? "arrived whole" : "dropped"));
    end
    check(outcome[outcome.size() - 1] == 1, "a transfer that had ended before hresetn was lost");

    // A boundary applies whatever the clk side kept
    start_symbols(540, 30);
    wait_symbols(2);
    a.cancel_en = 1;
    apply_set(a);
    bursts_on = 1;
    converge(5, 6.0, "after the sweep");
    check_status("after the sweep");

    // Two transfers cut in their last clk cycle leave the set in use
    for (int n = 0; n < 2; n++) begin
      x = a;
      x.cancel_en = !model.cfg.cancel_en;
      cut_transfer(x);
    end
    wait_symbols(2);

    // A set committed while clk is stopped waits out the hresetn synchronizer
    stop_symbols();
    wait_cycles(200);
    x = a;
    x.cancel_en = !model.cfg.cancel_en;
    commit_clk_stopped(x);
    x.cancel_en = !x.cancel_en;
    apply_set(x);
    start_symbols(540, 30);
    converge(1, 6.0, "after the commit with clk stopped");
  endtask

  // Assert hresetn in the clk cycle in which the clk side holds the new set
  // but has not yet marked it arrived. The request toggles one hclk edge after
  // the commit's data phase, crosses two clk flops, and the set loads on the
  // next clk edge.
  task cut_transfer(ec_config_t c);
    ahb_result_t r;
    write_set(c);
    wait_busy_clear();
    wait_commit_slot();
    ahb_transfer(1, ADDR_COMMIT, 32'd1, 3'd2, r);
    check(!r.error, "commit before a cut ended with ERROR");
    cancel_open = 1;
    cancel_new = c.cancel_en;
    cancel_required = 0;
    cancel_switched = 0;
    cancel_observable = 0;
    cancel_deadline = NEVER;
    @(posedge vif.hclk);
    repeat (3) @(posedge vif.clk);
    #3.0;
    vif.hresetn = 0;
    #(RESET_NS);
    @(posedge vif.hclk);
    #0.5;
    vif.hresetn = 1;
    cancel_deadline = cycle + 40;
    while (cancel_open)
      @(posedge vif.clk);
    check(cancel_observable, "CANCEL_EN change could not be seen in the residuals");
    if (cancel_switched) begin
      pending_valid = 1;
      pending_set = c;
      pending_cycle = cycle;
    end
    progress($sformatf("transfer cut by hresetn in its last clk cycle: set %s",
                       cancel_switched ? "arrived" : "dropped"));
  endtask

  // Stop clk, reset the hclk side and commit, then start clk again. The set
  // can be marked arrived six clk edges after the restart at the earliest:
  // two for the hresetn synchronizer, two for the request, one to load the
  // set and one to mark it. The strobe five clocks after the restart is one
  // clock too early, and the one fourteen clocks after it applies CANCEL_EN.
  task commit_clk_stopped(ec_config_t c);
    ahb_result_t r;
    longint restart;

    // Stop clk five clocks before a strobe
    forever begin
      @(negedge vif.clk);
      #1.0;
      if (rx_next - cycle == 5)
        break;
    end
    vif.clk_run = 0;

    // Reset the hclk side and commit
    vif.hresetn = 0;
    #(RESET_NS);
    @(posedge vif.hclk);
    #0.5;
    vif.hresetn = 1;
    write_set(c);
    ahb_transfer(1, ADDR_COMMIT, 32'd1, 3'd2, r);
    check(!r.error && r.waits == 0, "commit with clk stopped ended with ERROR or wait states");
    hclk_committed = hclk_regs;
    pending_valid = 1;
    pending_set = c;
    pending_cycle = cycle;
    cancel_open = 1;
    cancel_new = c.cancel_en;
    cancel_required = 1;
    cancel_switched = 0;
    cancel_observable = 0;
    cancel_deadline = NEVER;

    // Start clk after the request has toggled
    repeat (4) @(posedge vif.hclk);
    restart = cycle;
    vif.clk_run = 1;
    cancel_deadline = cycle + 40;
    while (cancel_open)
      @(posedge vif.clk);
    check(cancel_switched && cancel_switch_cycle - restart == 14,
          $sformatf("set committed with clk stopped in use from the strobe %0d clocks after the restart, not 14",
                    cancel_switch_cycle - restart));
    progress($sformatf("set committed with clk stopped in use from the strobe %0d clocks after the restart",
                       cancel_switch_cycle - restart));
  endtask

  task test_reset_both();
    ec_config_t a;
    ahb_result_t r;
    int read_cycles;
    bit rose;
    budget_cycles = 160000;
    default_echo();
    channel.coupling_delay = 30;
    channel.modulator_delay = 38;
    short_symbols(540);

    // Both resets at the minimum length from the random start
    reset_both(RESET_NS);
    rose = 0;
    repeat (700) begin
      @(posedge vif.clk);
      if (vif.pil_ready === 1'b1)
        rose = 1;
    end
    check(rose, "pil_ready never rose after reset");
    hclk_regs = reset_set();
    check_registers("after both resets");
    bus_read(ADDR_COMMIT, r);
    check(!r.error && r.data == 32'd0, $sformatf("COMMIT reads %08h after both resets", r.data));
    check_status("after both resets");
    check_taps("after both resets");

    a = make_set(1, 1, 30, 38, 2, 0);
    write_set(a);
    commit_set();
    start_streams(2);
    start_symbols(540, 60);
    converge(6, 12.0, "before the tap read sweep");

    // Length of a tap read
    bus_read(ADDR_TAP + 12'd4, r);
    read_cycles = r.waits + 2;
    progress($sformatf("a tap read takes %0d wait cycles", r.waits));

    // rst_n in each cycle of a tap read
    for (int offset = 0; offset <= read_cycles; offset++) begin
      fork
        bus_read(ADDR_TAP + 12'(4 * (offset % TAPS)), r);
        begin
          @(posedge vif.hclk iff (vif.hsel && vif.htrans[1] && vif.hreadyout));
          repeat (offset) @(posedge vif.hclk);
          #3.0;
          clk_reset(RESET_NS, $sformatf("%0d cycles into a tap read", offset));
        end
      join
      if (!r.error)
        check(tap_possible(offset % TAPS, r.data, r.start_ns, r.end_ns),
              $sformatf("tap read that ended before rst_n reads %08h", r.data));
      progress($sformatf("rst_n %0d cycles into a tap read: %s", offset, r.error ? "ERROR" : "OKAY"));
      after_clk_reset();
    end
    check(r.error == 0, "the last read of the sweep, which ends before rst_n, failed");
    wait_symbols(3);
    check_taps("after the rst_n sweep");

    // hresetn in each cycle of a tap read, the next read must be clean
    for (int offset = 0; offset <= read_cycles; offset++) begin
      fork
        bus_read(ADDR_TAP + 12'(4 * ((offset + 3) % TAPS)), r);
        begin
          @(posedge vif.hclk iff (vif.hsel && vif.htrans[1] && vif.hreadyout));
          repeat (offset) @(posedge vif.hclk);
          #3.0;
          vif.hresetn = 0;
          #(RESET_NS);
          @(posedge vif.hclk);
          #0.5;
          vif.hresetn = 1;
        end
      join
      check_taps($sformatf("after hresetn %0d cycles into a tap read", offset));
    end
    hclk_regs = reset_set();
    check_registers("after the hresetn sweep");

    // A tap read across rst_n with clk stopped
    stop_symbols();
    wait_cycles(20);
    @(negedge vif.clk);
    vif.clk_run = 0;
    fork
      bus_read(ADDR_TAP, r);
      begin
        repeat (12) @(posedge vif.hclk);
        vif.rst_n = 0;
      end
    join
    check(r.error, "tap read with clk stopped did not end with ERROR at rst_n");
    check(r.waits < 30, $sformatf("tap read with clk stopped took %0d cycles", r.waits));
    #(RESET_NS);
    vif.clk_run = 1;
    @(negedge vif.clk);
    vif.rst_n = 1;
    begin
      longint e1;
      e1 = cycle + 1;
      rx_next = e1 + 2;
      tx_next = e1 + 4;
    end
    wait_cycles(60);
    check_status("after rst_n with clk stopped");

    // Both resets together in mid-traffic, then a clean start
    write_set(a);
    commit_set();
    start_symbols(540, 70);
    wait_symbols(2);
    stop_symbols();
    progress("both resets in mid-traffic");
    vif.rst_n = 0;
    vif.hresetn = 0;
    #(RESET_NS);
    @(posedge vif.hclk);
    #0.5;
    vif.hresetn = 1;
    @(negedge vif.clk);
    vif.rst_n = 1;
    wait_cycles(60);
    hclk_regs = reset_set();
    check_registers("after both resets in mid-traffic");
    check_status("after both resets in mid-traffic");
    write_set(a);
    commit_set();
    start_symbols(540, 70);
    converge(5, 6.0, "after both resets");
  endtask

  task test_protocol();
    ec_config_t a;
    ec_config_t b;
    ahb_result_t r;
    budget_cycles = 120000;
    default_echo();
    channel.coupling_delay = 60;
    channel.modulator_delay = 60;
    short_symbols(540);
    a = make_set(1, 1, 60, 60, 2, 0);
    bring_up(a, 4, 540, 60);
    converge(6, 12.0, "before the protocol errors");

    // Transfers that must end with ERROR and change nothing
    bus_error(1, ADDR_CTRL, 32'h0, 3'd0, "byte write to CTRL");
    bus_error(1, ADDR_LOOP_DELAY, 32'h0, 3'd1, "halfword write to LOOP_DELAY");
    bus_error(0, ADDR_INFO, 32'h0, 3'd1, "halfword read of INFO");
    bus_error(0, ADDR_TAP, 32'h0, 3'd3, "doubleword read of TAP[0]");
    bus_error(0, 12'h028, 32'h0, 3'd2, "read of 0x028");
    bus_error(1, 12'h02C, 32'h5, 3'd2, "write to 0x02C");
    bus_error(0, 12'h100, 32'h0, 3'd2, "read of 0x100");
    bus_error(0, 12'h1FC, 32'h0, 3'd2, "read of 0x1FC");
    bus_error(0, 12'hFFC, 32'h0, 3'd2, "read of 0xFFC");
    bus_error(0, ADDR_TAP + 12'(4 * TAPS), 32'h0, 3'd2, "read of TAP[TAPS]");
    bus_error(0, 12'h3FC, 32'h0, 3'd2, "read of TAP[255]");
    bus_error(1, ADDR_INFO, 32'hFFFF_FFFF, 3'd2, "write to INFO");
    bus_error(1, ADDR_TAP + 12'd12, 32'h1234_5678, 3'd2, "write to TAP[3]");
    check_registers("after the rejected transfers");
    check_taps("after the rejected transfers");

    // Off-schedule strobe, and a STATUS write that must not clear it
    wait_commit_slot();
    rx_early = 4;
    wait_cycles(100);
    bus_error(1, ADDR_STATUS, 32'h0, 3'd2, "write to STATUS");
    check_status("after an early strobe");
    check_status("on the second read");

    // Commit while BUSY
    wait_commit_slot();
    b = a;
    b.cancel_en = 0;
    b.update_en = 0;
    write_set(b);
    wait_busy_clear();
    ahb_transfer(1, ADDR_COMMIT, 32'd1, 3'd2, r);
    check(!r.error, "commit ended with ERROR");
    hclk_committed = hclk_regs;
    pending_valid = 1;
    pending_set = hclk_regs;
    pending_cycle = cycle;
    cancel_open = 1;
    cancel_new = 0;
    cancel_required = 1;
    cancel_switched = 0;
    cancel_observable = 0;
    cancel_deadline = NEVER;
    bus_error(1, ADDR_COMMIT, 32'd1, 3'd2, "commit while BUSY");

    // A register written after the refused commit stays in the register file only
    bus_write(ADDR_CTRL, register_value(a, ADDR_CTRL));
    wait_busy_clear();
    cancel_deadline = cycle + 2 * SLOT_CLOCKS + 8;
    while (cancel_open)
      @(posedge vif.clk);
    check(model.cfg.cancel_en == 0, "clk side did not take the first commit");
    wait_cycles(600);
    check_taps("after the commit while BUSY");

    // Pilots offered while pil_ready is low are held until taken
    burst_packed = 1;
    refill_after_last = 1;
    apply_set(a);
    converge(5, 6.0, "with pilots held while pil_ready is low");
    check_status("at the end of the protocol run");
  endtask

  task test_config();
    ec_config_t a;
    ec_config_t c;
    budget_cycles = 240000;
    default_echo();
    channel.coupling_delay = 50;
    channel.modulator_delay = 14;
    short_symbols(540);
    a = make_set(1, 1, 50, 14, 2, 0);
    bring_up(a, 6, 540, 60);
    converge(7, 15.0, "before the delay step");

    // Delay one sample too long: cleared, uncancelled, then converged again
    c = a;
    c.loop_delay = 10'd51;
    apply_set(c);
    wait_symbols(1);
    wait_cycles(800);
    check_taps("after the delay step");
    for (int t = 0; t < TAPS; t++)
      check(model.active[t].i == 0 && model.active[t].q == 0, "coefficients not cleared by the delay step");
    converge(8, 12.0, "after the delay step");
    check(tap_error(1) < 0.25, $sformatf("taps after the delay step are %.3f of the echo away", tap_error(1)));

    // Delay and window written on either side of a boundary, one commit
    wait_symbols(1);
    wait_cycles(300);
    bus_write(ADDR_LOOP_DELAY, 32'd50);
    wait_symbols(1);
    wait_cycles(300);
    bus_write(ADDR_WINDOW, 32'd24);
    c = a;
    c.window = 7'd24;
    check(hclk_regs == c, "register file does not hold the split writes");
    commit_set();
    converge(8, 10.0, "after the split writes");
    check(model.cfg == c, "model does not hold the set with the split writes");

    // CANCEL_EN cleared at the next strobe
    c.cancel_en = 0;
    c.update_en = 0;
    apply_set(c);
    wait_symbols(1);
    expect_suppression(-1.0, "with cancellation off");

    // Without boundaries the enable still applies
    stop_symbols();
    c.cancel_en = 1;
    apply_set(c);
    wait_cycles(2000);
    c.cancel_en = 0;
    apply_set(c);
    wait_cycles(2000);
    c.cancel_en = 1;
    apply_set(c);
    wait_cycles(500);

    // UPDATE_EN off: pilots flow but the set stays
    start_symbols(540, 40);
    wait_symbols(2);
    begin
      cplx_t taps_before[TAPS];
      int updates;
      updates = updates_started;
      taps_before = model.active;
      wait_symbols(3);
      check(updates_started == updates, "bench started an update with UPDATE_EN off");
      check(model.active == taps_before, "coefficients changed with UPDATE_EN off");
      check_taps("with UPDATE_EN off");
      check_status("with UPDATE_EN off");
    end
  endtask

  task test_miso();
    ec_config_t a;
    real peak_group1;
    real other_group1;
    real peak_group0;
    real size;
    int  lag;
    budget_cycles = 200000;
    channel.clear_echo();
    channel.coupling_delay = 44;
    channel.modulator_delay = 12;
    channel.miso = 1;
    channel.main_gain = 0.7;
    channel.main_phase_deg = 20.0;
    channel.second_gain = 0.4;
    channel.second_phase_deg = -50.0;
    lag = 9;
    channel.second_delay = 44 + 12 + lag;
    run_mode = mode_1k();
    run_pattern = pattern(2);
    frame_symbols = 6;
    p2_symbols = 1;
    short_symbols(540);
    a = make_set(1, 1, 44, 12, 2, 0);
    bring_up(a, 1, 540, 60);
    wait_symbols(5);

    // Group 1 shows the delay of H2, group 0 does not
    peak_group1 = $sqrt(real'(model.group_taps[1][lag].i) ** 2 + real'(model.group_taps[1][lag].q) ** 2);
    peak_group0 = $sqrt(real'(model.group_taps[0][lag].i) ** 2 + real'(model.group_taps[0][lag].q) ** 2);
    other_group1 = 0.0;
    for (int t = 0; t < TAPS; t++) begin
      size = $sqrt(real'(model.group_taps[1][t].i) ** 2 + real'(model.group_taps[1][t].q) ** 2);
      if (t != lag && size > other_group1)
        other_group1 = size;
    end
    progress($sformatf("group 1 tap %0d is %.0f, its other taps at most %.0f, group 0 tap %0d is %.0f",
                       lag, peak_group1, other_group1, lag, peak_group0));
    check(peak_group1 > 3.0 * other_group1 && peak_group1 > 3.0 * peak_group0,
          "group 1 does not show the delay of the second transmitter alone");
    check_taps("with MISO");

    // Main path at 90 and then 180 degrees converges from zero
    channel.miso = 0;
    channel.second_gain = 0.0;
    channel.main_gain = 1.0;
    channel.main_phase_deg = 90.0;
    channel.coupling_delay = 48;
    channel.modulator_delay = 20;
    default_echo();
    frame_symbols = 1;
    p2_symbols = 1;
    a = make_set(1, 1, 48, 20, 2, 0);
    a.window = 7'd31;
    next_mode = run_mode;
    next_pattern = run_pattern;
    mode_change = 1;
    apply_set(a);
    converge(8, 15.0, "with the main path at 90 degrees");
    channel.main_phase_deg = 180.0;
    a.window = 7'(TAPS);
    a.step = 4'd1;
    mode_change = 1;
    apply_set(a);
    converge(8, 15.0, "with the main path at 180 degrees");

    // 32K MISO with averaging, where pilots of one bin follow every second clock
    channel.miso = 1;
    channel.main_gain = 0.7;
    channel.main_phase_deg = 20.0;
    channel.second_gain = 0.4;
    channel.second_delay = 48 + 20 + lag;
    frame_symbols = 1;
    p2_symbols = 0;
    short_symbols(720);
    next_mode = mode_32k(0);
    next_pattern = pattern(4);
    mode_change = 1;
    a = make_set(1, 1, 48, 20, 2, 1);
    apply_set(a);
    wait_symbols(3);
    check_taps("in 32K MISO with averaging");
  endtask

  task switch_mode(ofdm_mode_t mode, pilot_pattern_t pp, int window);
    ec_config_t c;
    next_mode = mode;
    next_pattern = pp;
    mode_change = 1;
    c = hclk_regs;
    c.fft_log = 3'(mode.fft_log);
    c.center = 15'(mode.center);
    c.dx_shift = 2'(pp.dx_shift);
    c.gain_scattered = 16'(gain_of(pp.boost));
    c.gain_p2 = 16'(gain_of(p2_boost(mode, 0)));
    c.window = 7'(window);
    apply_set(c);
    progress($sformatf("switching to %s with %s", mode.name, pp.name));
  endtask

  task test_modes();
    ec_config_t a;
    cplx_t first[TAPS];
    real distance;
    real total;
    budget_cycles = 330000;
    default_echo();
    channel.coupling_delay = 48;
    channel.modulator_delay = 20;
    run_mode = mode_1k();
    run_pattern = pattern(1);
    short_symbols(540);
    a = make_set(1, 1, 48, 20, 2, 0);
    bring_up(a, 3, 540, 60);
    converge(9, 20.0, "in 1K");
    first = model.active;

    // Same echo through 8K normal and extended
    for (int mode = 0; mode < 2; mode++) begin
      frame_symbols = 1;
      p2_symbols = 0;
      short_symbols(600);
      hclk_regs.step = 4'd3;
      switch_mode(mode_8k(mode), pattern(4), mode == 0 ? 31 : TAPS);
      converge(10, 15.0, mode == 0 ? "in 8K normal" : "in 8K extended");
      progress($sformatf("taps differ from 1K by %.3f in the band", band_error(model.active, first)));
      check(band_error(model.active, first) < 0.12, "taps differ from those of 1K");
    end

    // 32K with total delays near 512 and 1,000 samples
    for (int long_delay = 0; long_delay < 2; long_delay++) begin
      ec_config_t c;
      int total_delay;
      int updates;
      real size;
      real expected;
      total_delay = long_delay ? 1000 : 512;
      channel.coupling_delay = total_delay - 20;
      channel.modulator_delay = 20;
      short_symbols(720);
      next_mode = mode_32k(0);
      next_pattern = pattern(4);
      mode_change = 1;
      c = hclk_regs;
      c.loop_delay = 10'(total_delay - 20);
      c.fft_log = 3'd5;
      c.center = 15'(next_mode.center);
      c.dx_shift = 2'(next_pattern.dx_shift);
      c.gain_scattered = 16'(gain_of(next_pattern.boost));
      c.gain_p2 = 16'(gain_of(p2_boost(next_mode, 0)));
      updates = updates_started;
      apply_set(c);
      while (model.cfg.loop_delay != c.loop_delay)
        @(posedge vif.clk);
      updates = updates_started;
      while (updates_started == updates)
        @(posedge vif.clk);

      // The first update after the clear sees the whole echo
      size = $sqrt(real'(model.class_taps[0][2].i) ** 2 + real'(model.class_taps[0][2].q) ** 2);
      expected = $sqrt(real'(model.gain[0].i) ** 2 + real'(model.gain[0].q) ** 2) *
                 $sqrt(real'(channel.echo_i[2]) ** 2 + real'(channel.echo_q[2]) ** 2) / 16384.0;
      progress($sformatf("32K with total delay %0d: class tap 2 holds %.2f of the echo", total_delay,
                         size / expected));
      check(size > 0.4 * expected, $sformatf("32K estimator keeps only %.2f of the echo at total delay %0d",
                                             size / expected, total_delay));
      wait_symbols(2);
      check_taps($sformatf("in 32K with total delay %0d", total_delay));
    end
  endtask

  task test_swap();
    ec_config_t a;
    int taps[$];
    real gains[$];
    real phases[$];
    int changed;
    budget_cycles = 120000;
    for (int t = 0; t < TAPS; t++) begin
      taps.push_back(t);
      gains.push_back(0.01 + 0.02 * real'(rng.range(0, 100)) / 100.0);
      phases.push_back(real'(rng.range(-180, 180)));
    end
    set_echo(taps, gains, phases);
    channel.coupling_delay = 40;
    channel.modulator_delay = 28;
    short_symbols(540);
    a = make_set(1, 1, 40, 28, 2, 0);
    watch_next_swap = 1;
    bring_up(a, 8, 540, 60);
    while (watch_symbol < 0 || symbol_count < watch_symbol)
      @(posedge vif.clk);
    changed = 0;
    for (int t = 0; t < TAPS; t++)
      if (model.active[t].i != 0 || model.active[t].q != 0)
        changed++;
    check(changed == TAPS, $sformatf("the first swap changed only %0d taps", changed));
    wait_cycles(10 * SLOT_CLOCKS);
    check(watch_checked == 5, $sformatf("only %0d residuals around the swap were compared", watch_checked));
    check(watch_distinct >= 3, $sformatf("only %0d of s0 to s0+3 differ between the old and the new set",
                                         watch_distinct));
    converge(2, 6.0, "after the first swaps");

    // A set that misses its boundary waits for the next one
    check_status("before the missed boundary");
    burst_last = symbol_samples * SLOT_CLOCKS - 36 - 2200;
    burst_first = burst_last - 800;
    wait_symbols(1);
    skip_burst.push_back(symbol_count);
    short_symbols(540);
    wait_symbols(3);
    check_status("after the missed boundary");
    converge(2, 6.0, "after the set that waited");
  endtask

  task test_spectrum();
    ec_config_t a;
    int taps[$];
    real gains[$];
    real phases[$];
    budget_cycles = 260000;
    default_echo();
    channel.coupling_delay = 40;
    channel.modulator_delay = 10;
    run_mode = mode_32k(0);
    run_pattern = pattern(2);
    frame_symbols = 1;
    p2_symbols = 1;
    symbol_samples = 2700;
    burst_first = 200;
    burst_last = 19000;
    burst_packed = 1;
    a = make_set(1, 1, 40, 10, 2, 0);
    bring_up(a, 2, 2700, 60);
    wait_symbols(3);
    check(updates_started >= 1, "no update from the packed P2 symbol");
    check_taps("after the 32K P2 symbol");
    check(tap_error(0) < 0.9, $sformatf("taps after one 32K P2 update are %.3f of the echo away", tap_error(0)));

    // Long transmit path, the window follows D + TX_DELAY
    burst_packed = 0;
    taps = '{1, 5};
    gains = '{0.25, 0.1};
    phases = '{-60.0, 100.0};
    set_echo(taps, gains, phases);
    channel.coupling_delay = 30;
    channel.modulator_delay = 400;
    next_mode = mode_1k();
    next_pattern = pattern(1);
    mode_change = 1;
    frame_symbols = 8;
    a = make_set(1, 1, 30, 400, 2, 0);
    apply_set(a);
    short_symbols(540);
    converge(10, 18.0, "with a transmit delay of 400 samples");
    check(tap_error(0) < 0.15, $sformatf("taps with the long transmit path are %.3f of the echo away",
                                        tap_error(0)));
  endtask

  task test_rephase();
    ec_config_t a;
    cplx_t first[TAPS];
    real suppression[$];
    budget_cycles = 200000;
    default_echo();
    channel.coupling_delay = 28;
    channel.modulator_delay = 8;
    short_symbols(540);
    a = make_set(1, 1, 28, 8, 2, 0);
    bring_up(a, 0, 540, 60);
    converge(7, 18.0, "before the early strobes");

    // One early strobe at each of the nine transmit phases
    for (int phase = 0; phase < SLOT_CLOCKS; phase++) begin
      wait_cycles(60 * SLOT_CLOCKS);
      while (next_boundary_cycle - cycle < 120 * SLOT_CLOCKS || cycle - boundary_driven_cycle < 10 * SLOT_CLOCKS)
        @(posedge vif.clk);
      rx_early = 4;
      wait_cycles(2 * SLOT_CLOCKS);
      progress($sformatf("early strobe, transmit phase %0d", int'((tx_next - rx_next + 90) % SLOT_CLOCKS)));
      wait_cycles(60 * SLOT_CLOCKS);
      check_status("after an early strobe");
    end
    converge(2, 15.0, "after the early strobes");

    // Every rx/tx phase after rst_n gives the same pairing, shown by the first set
    frame_symbols = 1;
    p2_symbols = 1;
    short_symbols(500);
    burst_first = 100;
    restart_after = 30;
    a.step = 4'd1;
    apply_set(a);
    for (int phase = 0; phase < SLOT_CLOCKS; phase++) begin
      real measured;
      clk_reset(RESET_NS, $sformatf("with transmit phase %0d", phase));
      tx_next = rx_next + phase;
      after_clk_reset();
      while (symbol_count < 2)
        @(posedge vif.clk);
      wait_cycles(250 * SLOT_CLOCKS);
      if (phase == 0)
        first = model.active;
      else
        check(model.active == first, $sformatf("first set differs with transmit phase %0d", phase));
      measured = residual_power > 0.0 ? 10.0 * $log10(echo_power / residual_power) : 0.0;
      suppression.push_back(measured);
      progress($sformatf("transmit phase %0d: %.1f dB with the first set", phase, measured));
      if (phase > 0)
        check(measured > suppression[0] - 1.5 && measured < suppression[0] + 1.5,
              "suppression depends on the transmit phase");
    end
  endtask

  task test_random();
    ec_config_t a;
    ec_config_t c;
    ahb_result_t r;
    int taps[$];
    real gains[$];
    real phases[$];
    int events;
    budget_cycles = 180000;
    for (int n = 0; n < 3; n++) begin
      taps.push_back(rng.range(0, TAPS - 1));
      gains.push_back(0.03 + 0.1 * real'(rng.range(0, 100)) / 100.0);
      phases.push_back(real'(rng.range(-180, 180)));
    end
    set_echo(taps, gains, phases);
    channel.coupling_delay = rng.range(4, 300);
    channel.modulator_delay = rng.range(2, 80);
    channel.main_gain = 0.5 + real'(rng.range(0, 60)) / 100.0;
    channel.main_phase_deg = real'(rng.range(-180, 180));
    short_symbols(rng.range(540, 640));
    run_pattern = pattern(rng.range(1, 8));
    a = make_set(1, 1, channel.coupling_delay, channel.modulator_delay, rng.range(1, 3), rng.range(0, 2));
    progress($sformatf("delay %0d, transmit delay %0d, %s, symbol %0d samples", channel.coupling_delay,
                       channel.modulator_delay, run_pattern.name, symbol_samples));
    bring_up(a, rng.range(0, 8), symbol_samples, 60);
    events = 0;
    while (cycle < budget_cycles - 20000) begin
      events++;
      case (rng.range(0, 9))
        0: begin
          c = a;
          c.step = 4'(rng.range(0, 3));
          c.average = 4'(rng.range(0, 3));
          if (rng.range(0, 3) == 0)
            c.window = 7'(rng.range(16, 40));
          if (rng.range(0, 5) == 0) begin
            c.cancel_en = 0;
            c.update_en = 0;
          end
          apply_set(c);
        end
        1: check_taps("at a random time");
        2: check_registers("at a random time");
        3: check_status("at a random time");
        4: begin
          bus_read(ADDR_TAP + 12'(4 * rng.range(0, TAPS - 1)), r);
          check(!r.error, "random tap read ended with ERROR");
        end
        5: begin
          if (next_boundary_cycle - cycle > 100 * SLOT_CLOCKS && cycle - boundary_driven_cycle > 10 * SLOT_CLOCKS) begin
            rx_early = rng.range(1, 8);
            wait_cycles(50 * SLOT_CLOCKS);
          end
        end
        default: wait_cycles(rng.range(100, 3000));
      endcase
    end
    progress($sformatf("%0d random events", events));
  endtask

  task run_test();
    case (test_name)
      "workload": test_workload();
      "reset_clk": test_reset_clk();
      "reset_hclk": test_reset_hclk();
      "reset_both": test_reset_both();
      "protocol": test_protocol();
      "config": test_config();
      "miso": test_miso();
      "modes": test_modes();
      "swap": test_swap();
      "spectrum": test_spectrum();
      "rephase": test_rephase();
      "random": test_random();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
  endtask

  //--------------------------------------------------------------------------
  // Processes and run

  function new(virtual ec_bench_if bus);
    vif = bus;
  endfunction

  // Each process ends at its next event once the test has passed
  task start_processes();
    fork
      begin
        vif.clk_half = clk_period / 2.0;
        vif.hclk_half = hclk_half;
        vif.hclk_phase = hclk_phase;
        vif.clocks_go = 1;
      end
      forever begin
        @(negedge vif.rst_n);
        if (stopped)
          break;
        on_rst_n();
      end
      forever begin
        @(posedge vif.rst_n);
        if (stopped)
          break;
        on_rst_n_release();
      end
      forever begin
        @(negedge vif.hresetn);
        if (stopped)
          break;
        on_hresetn();
        check_bus_reset();
      end
      forever begin
        @(negedge vif.clk);
        if (stopped)
          break;
        drive_inputs();
      end
      forever begin
        @(posedge vif.clk);
        if (stopped)
          break;
        monitor_edge();
      end
      begin
        #(2.0e7);
        if (!stopped) begin
          $display("BENCH FAIL: watchdog, simulated time ran out");
          $finish;
        end
      end
    join_none
  endtask

  task run(string name, bit last);
    real period;
    $timeformat(-9, 0, " ns", 0);
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    test_name = name;
    void'($value$plusargs("seed=%d", seed));
    rng = new(longint'(seed) * 7919 + longint'(test_name.len()) * 104729 + test_name.getc(0));
    noise = new(longint'(seed) * 7919 + longint'(test_name.len()) * 104729 + test_name.getc(0) + 1);
    model = new();
    channel = new();
    run_mode = mode_1k();
    run_pattern = pattern(1);
    hclk_regs = reset_set();
    hclk_committed = reset_set();
    // Keep every hclk edge half a step of clk / 28 away from the clk edges.
    // hclk runs at 46 such steps (19.964 ns at the clk period of 12.152 ns,
    // 0.18% short of the 20 ns of the design description), so its edges
    // fall on the half steps, 217 ps from every clk edge in both directions.
    // A netlist's flops switch 0.1 ns after their edge. Where a clk edge
    // came less than that before an hclk edge, a synchronizer of the
    // netlist took the old value and the RTL's took the new one, a tap read
    // took one more wait state, and the runs went different ways from there.
    hclk_half = 23.0 * clk_period / 28.0;
    hclk_phase = clk_period / 2.0 + clk_period / 56.0 + real'(rng.range(0, 1999) % 46 - 14) * clk_period / 28.0;

    // A second test keeps the hclk phase of the first
    if (vif.clocks_go)
      hclk_phase = vif.hclk_phase;

    // Band-limit the main path like an OFDM signal, Hamming-windowed sinc
    for (int j = 0; j < SHAPE_TAPS; j++) begin
      real x;
      x = real'(j - SHAPE_TAPS / 2);
      shape[j] = 2.0 * BAND_EDGE * (x == 0.0 ? 1.0 : $sin(2.0 * ec_demod_pkg::PI * BAND_EDGE * x) /
                                    (2.0 * ec_demod_pkg::PI * BAND_EDGE * x)) *
                 (0.54 - 0.46 * $cos(2.0 * ec_demod_pkg::PI * real'(j) / real'(SHAPE_TAPS - 1)));
      white_i[j] = 0.0;
      white_q[j] = 0.0;
    end
    progress($sformatf("test %s, seed %0d, clk %.3f ns, hclk %.3f ns, hclk phase %.3f ns", test_name, seed,
                       clk_period, 2.0 * hclk_half, hclk_phase));
    start_processes();
    run_test();
    finish_run(last);
  endtask

endclass

module tb_echo_canceller;

  ec_bench_if bus ();
  tb_bench    bench;

  // Single slave on the bus
  assign bus.hready = bus.hreadyout;

  echo_canceller dut (
    .clk              (bus.clk),
    .rst_n            (bus.rst_n_pin),
    .hclk             (bus.hclk),
    .hresetn          (bus.hresetn_pin),
    .rx_i             (bus.rx_i_pin),
    .rx_q             (bus.rx_q_pin),
    .rx_valid         (bus.rx_valid_pin),
    .tx_i             (bus.tx_i_pin),
    .tx_q             (bus.tx_q_pin),
    .tx_valid         (bus.tx_valid_pin),
    .res_i            (bus.res_i),
    .res_q            (bus.res_q),
    .res_valid        (bus.res_valid),
    .pil_valid        (bus.pil_valid_pin),
    .pil_ready        (bus.pil_ready),
    .pil_i            (bus.pil_i_pin),
    .pil_q            (bus.pil_q_pin),
    .pil_carrier      (bus.pil_carrier_pin),
    .pil_p2           (bus.pil_p2_pin),
    .pil_ref          (bus.pil_ref_pin),
    .pil_last         (bus.pil_last_pin),
    .pil_symbol_start (bus.pil_symbol_start_pin),
    .hsel             (bus.hsel_pin),
    .haddr            (bus.haddr_pin),
    .htrans           (bus.htrans_pin),
    .hwrite           (bus.hwrite_pin),
    .hsize            (bus.hsize_pin),
    .hwdata           (bus.hwdata_pin),
    .hready           (bus.hready),
    .hreadyout        (bus.hreadyout),
    .hrdata           (bus.hrdata),
    .hresp            (bus.hresp),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'h00),
    .scan_out         (bus.scan_out)
  );

  // Run the test of +test, then the one of +then if given, each with a
  // bench of its own
  initial begin
    string first;
    string second;
    first = "workload";
    second = "";
    void'($value$plusargs("test=%s", first));
    void'($value$plusargs("then=%s", second));
    bench = new(bus);
    bench.run(first, second == "");
    if (bench.stopped) begin
      bench = new(bus);
      bench.run(second, 1);
    end
  end

  // Log the residual stream
  // With +residual_log, every clk cycle after the first release of rst_n
  // prints one line: the cycle, rst_n, res_valid, res_i and res_q as the
  // rising edge left them. They are read at the falling edge, which races
  // neither the flops nor the $finish that the bench calls at a rising edge.
  bit residual_log = 0;
  int residual_cycle = 0;
  bit residual_started = 0;

  initial
    residual_log = $test$plusargs("residual_log");

  always @(negedge bus.clk) begin
    if (residual_log) begin
      if (bus.rst_n === 1'b1 && bench != null && bench.reset_seen)
        residual_started = 1;
      if (residual_started) begin
        $display("RESIDUAL %0d %b %b %h %h", residual_cycle, bus.rst_n, bus.res_valid, bus.res_i, bus.res_q);
        residual_cycle++;
      end
    end
  end

endmodule
