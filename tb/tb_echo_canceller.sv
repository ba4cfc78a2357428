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
  real         clocks_start = 0.0;

  // Closest approach of the edges of the two clocks
  real         clk_edge_time = -1.0e9;
  real         hclk_edge_time = -1.0e9;
  real         closest_edges = 1.0e9;

  // Place every edge at its own time from the start. A delay rounds to
  // the 1 ps precision, and a half period that is not a whole number of
  // picoseconds would otherwise move the edges of one clock against the
  // other's in every cycle.
  initial begin
    wait (clocks_go);
    clocks_start = $realtime;
    fork
      for (longint count = 1; ; count++) begin
        #(clocks_start + real'(count) * clk_half - $realtime);
        if (clk_run || clk) begin
          clk = ~clk;
          clk_edge_time = $realtime;
          if (clk_edge_time - hclk_edge_time < closest_edges)
            closest_edges = clk_edge_time - hclk_edge_time;
        end
      end
      for (longint count = 1; ; count++) begin
        #(clocks_start + hclk_phase + real'(count) * hclk_half - $realtime);
        hclk = ~hclk;
        hclk_edge_time = $realtime;
        if (hclk_edge_time - clk_edge_time < closest_edges)
          closest_edges = hclk_edge_time - clk_edge_time;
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

  // INFO holds the history depth as a shift of 1,024 in bits 23:20
  localparam logic [31:0] INFO_VALUE = {8'hEC, 4'($clog2(1024 / HISTORY_DEPTH)), 4'h4, 8'(LANES), 8'(TAPS)};

  localparam int RING = 8192;
  localparam int SHAPE_TAPS = 41;
  localparam real BAND_EDGE = 0.40;
  localparam int RESET_NS = 40;
  localparam int READY_MIN = 3000;
  localparam int READY_MAX = 3600;
  localparam int RECOVERY_SAMPLES = 40;
  localparam real RECOVERED_DB = 10.0;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  virtual ec_bench_if vif;

  real    clk_period = 12.152;
  real    hclk_phase = 0.0;
  real    hclk_half = 10.0;

  // Clock ratio in steps of clk_period / clk_steps
  localparam real HCLK_NS = 20.0;
  localparam real HCLK_TOLERANCE = 0.01;
  localparam real EDGE_MARGIN_NS = 0.15;
  localparam real RESET_MARGIN_NS = 0.3;
  int     clk_steps = 0;
  int     hclk_steps = 0;
  int     pattern_clocks = 0;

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
  real    rst_n_fall_ns = -1.0;
  longint release_cycle = -100;

  // Stream driver
  bit     streams_on = 0;
  longint rx_next = NEVER;
  int     rx_early = 0;
  longint tx_next = NEVER;
  longint rx_extra[$];
  longint tx_extra[$];

  // Restart of the transmitted strobes this many clocks after the request
  // of the next clk-domain read, 0 for none
  int     tx_after_request = 0;
  longint rx_count = 0;
  longint tx_count_phys = 0;
  bit     vary_slot_samples = 0;
  longint tx_slot_rx = -1;
  int     tx_slot_count = 0;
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

  // Received samples and the block's residuals, by sample number
  int     received_i[RING];
  int     received_q[RING];
  int     seen_i[RING];
  int     seen_q[RING];
  longint checked_number = -1;
  longint last_fix_number = -1;
  int     fix_count = 0;
  int     unwritten_residuals = 0;
  int     stale_residuals = 0;
  int     wrap_residuals = 0;
  int     wrap_failures = 0;
  int     residual_failures = 0;
  longint rx_cycles[$];
  longint tx_cycles[$];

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
  bit     tx_started = 0;
  longint last_tx_cycle = 0;
  longint strobe_index = 0;
  longint pair_base = -1;
  longint pair_step = 0;
  int     bypass_left = 0;
  int     symbol_count = -1;
  bit     prev_pil_ready = 0;
  longint hold_from[$];
  longint hold_to[$];
  longint pilots_accepted = 0;

  // Pilot offered in the first clk cycle after a reset, followed to its acceptance
  bit     probe_armed = 0;
  real    probe_after_ns = 0.0;
  bit     probe_offered = 0;
  bit     probe_waiting = 0;
  longint probe_cycle = 0;
  longint probe_taken = -1;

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

  // Clamped residuals by the clk edge that loaded them, and the range of
  // CLIP_COUNT that the last STATUS read left
  typedef struct {
    longint loaded;
    bit     sure;
  } clip_t;
  clip_t  clips[$];
  int     clips_low = 0;
  int     clips_high = 0;
  int     last_clip_count = 0;
  longint last_status_request = 0;
  int     last_clearing_edge = 0;

  // Off-schedule strobes by the clk edge that sets SCHEDULE_ERROR, and the
  // range of the bit that the last STATUS read left
  longint schedule_sets[$];
  bit     schedule_left_low = 0;
  bit     schedule_left_high = 0;
  int     last_schedule_error = 0;

  // Received samples steered against the estimate, each clip at the next
  // strobe that can make it or at one given strobe
  typedef struct {
    bit     clip_i;
    bit     clip_q;
    longint strobe;
  } clip_request_t;
  clip_request_t clip_plan[$];
  bit     steer_rx = 0;
  int     clips_made = 0;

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
    bit     clip;
    bit     alt_clip;
    bit     wrap;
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
    longint      request_cycle;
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
    rst_n_fall_ns = $realtime;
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
    schedule_sets.delete();
    schedule_left_low = 0;
    schedule_left_high = 0;
    tx_started = 0;
    clips.delete();
    clips_low = 0;
    clips_high = 0;
    clip_plan.delete();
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

      // Send a further strobe of one received slot another sample, 256
      // away modulo 4,096, so that a history that writes one sample of the
      // slot twice differs from the model
      if (vary_slot_samples && rx_paired == tx_slot_rx) begin
        tx_slot_count++;
        value_i = signed12(12'(value_i + 256 * tx_slot_count));
        value_q = signed12(12'(value_q + 256 * tx_slot_count));
      end else begin
        tx_slot_rx = rx_paired;
        tx_slot_count = 0;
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
      if (steer_rx)
        steer_sample(e);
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

  // Choose the received sample against the model's estimate, so that the
  // clamp changes exactly the parts that the plan asks for. Only a regular
  // strobe away from a boundary action is steered, since its estimate is
  // known one clock ahead. In the uncancelled strobes the same samples are
  // sent, and must not clip.
  task steer_sample(longint e);
    cplx_t y;
    bit    want_i;
    bit    want_q;
    if (!rx_started || pairing_open || action_valid || e - last_rx_cycle != SLOT_CLOCKS)
      return;

    // A transmitted slip, also one in this clock, fixes the pairing here
    if (model.tx_slip || (vif.tx_valid && tx_started && e - last_tx_cycle != SLOT_CLOCKS))
      return;
    y = model.estimate(int'(pair_base + pair_step));

    // Drop requests for strobes already gone
    while (clip_plan.size() > 0 && clip_plan[0].strobe >= 0 && clip_plan[0].strobe < e)
      void'(clip_plan.pop_front());

    // Take the next request if the estimate allows it
    want_i = 0;
    want_q = 0;
    if (clip_plan.size() > 0 && (clip_plan[0].strobe < 0 || clip_plan[0].strobe == e)) begin
      if ((!clip_plan[0].clip_i || y.i != 0) && (!clip_plan[0].clip_q || y.q != 0)) begin
        want_i = clip_plan[0].clip_i;
        want_q = clip_plan[0].clip_q;
        clips_made++;
        void'(clip_plan.pop_front());
      end else if (clip_plan[0].strobe == e) begin
        void'(clip_plan.pop_front());
      end
    end
    vif.rx_i = 12'(steer_part(signed12(vif.rx_i), y.i, want_i));
    vif.rx_q = 12'(steer_part(signed12(vif.rx_q), y.q, want_q));
  endtask

  function int steer_part(int received, int estimate, bit clip);
    if (clip)
      return estimate > 0 ? -2048 : 2047;
    if (received - estimate >= -2048 && received - estimate <= 2047)
      return received;
    return sat12(estimate);
  endfunction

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

    // Take the reset that the block sees, which follows the bench's within
    // 0.5 ns and so may still be high at a clk edge just after rst_n falls
    if (!vif.rst_n_pin) begin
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
    if (probe_armed && $realtime > probe_after_ns) begin
      probe_armed = 0;
      probe_cycle = cycle;
      probe_offered = vif.pil_valid === 1'b1;
      probe_waiting = probe_offered;
    end

    check_pilot_ready();
    if (cycle >= release_cycle + 2) begin
      if (!model.clock(vif.rx_valid, vif.tx_valid))
        fail("a transmitted strobe before the first received one after rst_n may be dropped or kept");
      if (vif.tx_valid)
        accept_tx();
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
    if (probe_waiting) begin
      probe_waiting = 0;
      probe_taken = cycle;
    end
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

  // The bit is set at the clk edge after the strobe
  function void note_schedule_error();
    schedule_error = 1;
    schedule_sets.push_back(cycle + 1);
  endfunction

  task accept_tx();
    bit off_schedule;
    off_schedule = tx_started && cycle - last_tx_cycle != SLOT_CLOCKS;
    model.push_tx(signed12(vif.tx_i), signed12(vif.tx_q), off_schedule);
    if (off_schedule)
      note_schedule_error();
    tx_started = 1;
    last_tx_cycle = cycle;
    tx_cycles.push_back(cycle);
    if (tx_cycles.size() > 16)
      void'(tx_cycles.pop_front());
  endtask

  task accept_rx();
    expect_t x;
    cplx_t   r;
    cplx_t   saved[TAPS];
    bit      bypass;
    bit      saved_cancel;
    bit      fix;
    longint  m;

    // Pairing is fixed at a rephasing strobe, at the first strobe at or after
    // a transmitted slip, and until a transmitted sample has come. The
    // transmitted strobe of the same clock is accepted first.
    fix = model.take_slip();
    if (!rx_started || pairing_open)
      fix = 1;
    if (rx_started) begin
      strobe_index++;
      if (cycle - last_rx_cycle != SLOT_CLOCKS) begin
        fix = 1;
        note_schedule_error();
      end
    end
    rx_started = 1;
    if (fix) begin
      pair_base = longint'(model.tx_count) - 1;
      pair_step = 0;
      bypass_left = BYPASS_STROBES;
      pairing_open = pair_base < 0;
      last_fix_number = current_rx;
      fix_count++;
      model.clear_unwritten();
    end
    last_rx_cycle = cycle;
    rx_cycles.push_back(cycle);
    if (rx_cycles.size() > 16)
      void'(rx_cycles.pop_front());
    m = pair_base + pair_step;
    pair_step++;

    // Mark the sample that the history reads for strobe m + 2 before its write, which
    // reads as zero at every written count. A transmitted sample is taken as late when
    // it comes 2 to 8 clocks after rx_valid.
    if (m + 2 - model.delay_in_use() >= longint'(model.tx_count))
      model.mark_unwritten(int'(m + 2 - model.delay_in_use()));

    if (action_valid && strobe_index == action_index)
      apply_boundary();
    if (vif.pil_symbol_start)
      note_boundary();

    bypass = bypass_left > 0;
    if (bypass_left > 0)
      bypass_left--;
    if (!bypass && model.cfg.cancel_en && model.unwritten(int'(m) - model.delay_in_use())) begin
      unwritten_residuals++;
      if (model.estimate(int'(m), 1) != model.estimate(int'(m)))
        stale_residuals++;
    end
    received_i[current_rx % RING] = signed12(vif.rx_i);
    received_q[current_rx % RING] = signed12(vif.rx_q);

    x = '{default: 0};
    x.rx_cycle = cycle;
    x.rx_number = current_rx;
    x.symbol = symbol_count;
    x.offset = int'(strobe_index - symbol_start_index);

    // Note a cancelled residual whose window and the newest write lie on
    // two laps of the history
    x.wrap = !bypass && model.cfg.cancel_en && m - model.delay_in_use() - (TAPS - 1) >= 0 &&
             (m + 1) / HISTORY_DEPTH != (m - model.delay_in_use() - (TAPS - 1)) / HISTORY_DEPTH;
    r = model.residual(signed12(vif.rx_i), signed12(vif.rx_q), int'(m), bypass);
    x.value_i = r.i;
    x.value_q = r.q;
    x.clip = model.clip_i || model.clip_q;
    if (cancel_open) begin
      saved_cancel = model.cfg.cancel_en;
      model.cfg.cancel_en = cancel_new;
      r = model.residual(signed12(vif.rx_i), signed12(vif.rx_q), int'(m), bypass);
      model.cfg.cancel_en = saved_cancel;
      x.has_alt = 1;
      x.alt_i = r.i;
      x.alt_q = r.q;
      x.alt_clip = model.clip_i || model.clip_q;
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
    seen_i[x.rx_number % RING] = got_i;
    seen_q[x.rx_number % RING] = got_q;
    checked_number = x.rx_number;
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
    if (x.wrap)
      wrap_residuals++;
    if (!match && match_alt) begin
      model.cfg.cancel_en = cancel_new;
      cancel_switched = 1;
      cancel_switch_cycle = x.rx_cycle;
      cancel_open = 0;
      value_i = x.alt_i;
      value_q = x.alt_q;
      progress($sformatf("CANCEL_EN %0d in use from the strobe at cycle %0d", cancel_new, x.rx_cycle));
    end else if (!match) begin
      residual_failures++;
      if (x.wrap)
        wrap_failures++;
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

    // Note a clamped residual at the edge that loaded it. Where both enables
    // give the same value, only one of them may have clamped it.
    if (match && match_alt && x.clip != x.alt_clip)
      clips.push_back('{cycle - 1, 0});
    else if ((!match && match_alt) ? x.alt_clip : x.clip)
      clips.push_back('{cycle - 1, 1});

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

  // Wait for the hclk edge that takes an address phase. hreadyout is read
  // in the middle of the cycle before the edge, as the master reads it,
  // because at the edge itself one simulator gives the value after it.
  task wait_address_taken();
    bit ready;
    forever begin
      @(negedge vif.hclk);
      ready = vif.hreadyout === 1'b1;
      @(posedge vif.hclk);
      if (vif.hsel && vif.htrans[1] && ready)
        break;
    end
  endtask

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

      // Note the clk cycle at the hclk edge that sends a clk-domain read
      @(posedge vif.hclk);
      if (r.waits == 1) begin
        r.request_cycle = cycle;
        if (tx_after_request > 0) begin
          tx_next = cycle + tx_after_request;
          tx_after_request = 0;
        end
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
    check(!r.error && r.data == INFO_VALUE, $sformatf("INFO reads %08h, expected %08h %s", r.data, INFO_VALUE, when));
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
    check(r.data[15:8] == 8'(misses), $sformatf("STATUS.MISS_COUNT is %0d, expected %0d %s",
                                                r.data[15:8], misses, when));
    check(r.data[31:16] >= 16'(low) && r.data[31:16] <= 16'(high),
          $sformatf("STATUS.UPDATE_COUNT is %0d, expected %0d..%0d %s", r.data[31:16], low, high, when));
    misses = 0;
    last_clip_count = int'(r.data[7:1]);
    last_schedule_error = int'(r.data[0]);
    last_status_request = r.request_cycle;
    last_clearing_edge = 0;
    if (!r.error && !r.lost) begin
      // Wait until the clips and schedule errors up to the sixth edge are known
      while (cycle < r.request_cycle + 6)
        @(negedge vif.clk);
      check_clip_count(r.request_cycle, last_clip_count, when);
      check_schedule_error(r.request_cycle, last_schedule_error, when);
    end
  endtask

  // Check SCHEDULE_ERROR for a clear at the fifth or the sixth clk edge
  // after the request, or at the one that CLIP_COUNT showed. The read
  // returns the bit as it stood before that edge, and a set at the edge
  // itself wins over the clear, so it is left for the next read.
  function void check_schedule_error(longint request, int value, string when);
    bit    earlier;
    bit    later;
    bit    possible[2];
    bit    left_low;
    bit    left_high;
    bit    fits;
    string expected;

    possible = '{0, 0};
    left_low = 1;
    left_high = 0;
    fits = 0;
    for (int clearing = 5; clearing <= 6; clearing++) begin
      if (last_clearing_edge != 0 && clearing != last_clearing_edge)
        continue;

      // Sort the sets into those before the clearing edge and those at or after it
      earlier = 0;
      later = 0;
      foreach (schedule_sets[n])
        if (schedule_sets[n] < request + clearing)
          earlier = 1;
        else
          later = 1;

      // Keep what each edge leaves where it explains the value read
      for (int carried = schedule_left_low; carried <= schedule_left_high; carried++) begin
        possible[carried | earlier] = 1;
        if ((carried | earlier) == value) begin
          fits = 1;
          if (later < left_low)
            left_low = later;
          if (later > left_high)
            left_high = later;
        end
      end
    end
    if (possible[0] && possible[1])
      expected = "0 or 1";
    else if (possible[1])
      expected = "1";
    else
      expected = "0";
    check(fits, $sformatf("STATUS.SCHEDULE_ERROR is %0d, expected %s %s", value, expected, when));

    // Carry the sets that the read left
    schedule_sets.delete();
    if (fits) begin
      schedule_left_low = left_low;
      schedule_left_high = left_high;
    end else begin
      schedule_left_low = 0;
      schedule_left_high = 1;
    end
    schedule_error = schedule_left_high;
  endfunction

  // Check CLIP_COUNT against the clips loaded before the clearing edge. It
  // is the fifth clk edge after the hclk edge that sends the request, or the
  // sixth when the request's synchronizer settles late, so a clip loaded at
  // the fifth edge may count on either side.
  function void check_clip_count(longint request, int count, string when);
    int    before_low;
    int    before_high;
    int    edge_low;
    int    edge_high;
    int    fifth_low;
    int    fifth_high;
    int    sixth_low;
    int    sixth_high;
    int    total_low;
    int    total_high;
    bit    fifth;
    bit    sixth;
    string expected;

    // Sort the clips into those before the fifth edge and those at it
    before_low = 0;
    before_high = 0;
    edge_low = 0;
    edge_high = 0;
    while (clips.size() > 0 && clips[0].loaded <= request + 5) begin
      if (clips[0].loaded < request + 5) begin
        before_low += int'(clips[0].sure);
        before_high++;
      end else begin
        edge_low += int'(clips[0].sure);
        edge_high++;
      end
      void'(clips.pop_front());
    end

    // Compare the saturated count for either edge
    fifth_low = saturated(clips_low + before_low);
    fifth_high = saturated(clips_high + before_high);
    sixth_low = saturated(clips_low + before_low + edge_low);
    sixth_high = saturated(clips_high + before_high + edge_high);
    fifth = count >= fifth_low && count <= fifth_high;
    sixth = count >= sixth_low && count <= sixth_high;
    expected = count_range(fifth_low, fifth_high);
    if (sixth_low != fifth_low || sixth_high != fifth_high)
      expected = {expected, " or ", count_range(sixth_low, sixth_high)};
    check(fifth || sixth, $sformatf("STATUS.CLIP_COUNT is %0d, expected %s %s", count, expected, when));
    if (fifth != sixth)
      last_clearing_edge = fifth ? 5 : 6;

    // Keep the clips that the read left for the next one. Below saturation
    // the read gives exactly how many came before its clearing edge.
    total_low = clips_low + before_low + edge_low;
    total_high = clips_high + before_high + edge_high;
    clips_low = fifth && !sixth ? edge_low : 0;
    clips_high = sixth && !fifth ? 0 : edge_high;
    if (count < 127 && (fifth || sixth)) begin
      if (total_low - count > clips_low)
        clips_low = total_low - count;
      if (total_high - count < clips_high)
        clips_high = total_high - count;
    end
    if (clips_high < clips_low) begin
      clips_low = 0;
      clips_high = edge_high;
    end
  endfunction

  function int saturated(int count);
    return count > 127 ? 127 : count;
  endfunction

  function string count_range(int low, int high);
    return low == high ? $sformatf("%0d", low) : $sformatf("%0d..%0d", low, high);
  endfunction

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

    // Allow 1 ps for the rounding of each edge
    progress($sformatf("hclk and clk edges at least %.3f ns apart", vif.closest_edges));
    check(vif.closest_edges > EDGE_MARGIN_NS - 0.002,
          $sformatf("an hclk edge came %.3f ns from a clk edge", vif.closest_edges));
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

    // Keep the assertion 0.3 ns clear of every edge of both clocks. A
    // netlist's flops switch 0.1 ns after their edge or their reset, and
    // the reset passes two of them to reach a register, so close to an edge
    // the RTL and the netlists would take it in different cycles.
    // A stopped clk has no next edge.
    for (int step = 0; step < 8; step++) begin
      real next_clk;
      real next_hclk;
      next_clk = vif.clk_edge_time + vif.clk_half;
      next_hclk = vif.hclk_edge_time + vif.hclk_half;
      if ($realtime - vif.clk_edge_time < RESET_MARGIN_NS)
        #(vif.clk_edge_time + RESET_MARGIN_NS - $realtime);
      else if (next_clk > $realtime && next_clk - $realtime < RESET_MARGIN_NS)
        #(next_clk + RESET_MARGIN_NS - $realtime);
      else if ($realtime - vif.hclk_edge_time < RESET_MARGIN_NS)
        #(vif.hclk_edge_time + RESET_MARGIN_NS - $realtime);
      else if (next_hclk > $realtime && next_hclk - $realtime < RESET_MARGIN_NS)
        #(next_hclk + RESET_MARGIN_NS - $realtime);
      else
        break;
    end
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
        wait_address_taken();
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
    ahb_result_t r;
    progress("hresetn in the data phase of a register read, then writes in the first and second cycle");

    // The read must not leave its data on hrdata during the reset
    fork
      bus_read(ADDR_INFO, r);
      begin
        wait_address_taken();
        #3.0;
        vif.hresetn = 0;
      end
    join
    check(r.lost, "register read across hresetn was not cut");
    #(RESET_NS);
    @(posedge vif.hclk);
    #0.5;
    vif.hresetn = 1;
    writes_after_hresetn();
  endtask

  // Address phases in the first and second cycle after hresetn, pipelined
  task writes_after_hresetn();
    ec_config_t c;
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
          wait_address_taken();
          repeat (offset) @(posedge vif.hclk);
          #3.0;
          clk_reset(RESET_NS, $sformatf("%0d cycles into a tap read", offset));
        end
      join
      // A read that completes has reached the clk domain before rst_n
      if (!r.error)
        check(tap_possible(offset % TAPS, r.data, r.start_ns, r.end_ns < rst_n_fall_ns ? r.end_ns : rst_n_fall_ns - 0.001),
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
          wait_address_taken();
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

  // Assert rst_n or hresetn alone for exactly the minimum length, released
  // 0.3 ns after a rising hclk edge, so that an address phase set up at the
  // next falling edge is sampled in the first hclk cycle after the reset.
  // The pins follow on the 0.5 ns grid, which keeps the length. A pilot put
  // on the link during rst_n stays offered through the release.
  task minimum_reset(bit hclk_side, string when);
    real period;
    real release_ns;
    string name;
    name = hclk_side ? "hresetn" : "rst_n";
    progress($sformatf("%s alone for %0d ns %s", name, RESET_NS, when));
    period = 2.0 * hclk_half;
    @(posedge vif.hclk);
    release_ns = $realtime + period * $ceil((real'(RESET_NS) + 1.0) / period) + 0.3;
    #(release_ns - real'(RESET_NS) - $realtime);
    if (hclk_side) begin
      vif.hresetn = 0;
      #(RESET_NS);
      vif.hresetn = 1;
    end else begin
      boundaries_on = 0;
      next_boundary_rx = NEVER;
      vif.rst_n = 0;

      // Offer the pilot once the pin's fall has emptied the queue
      #1.0;
      offer_probe();
      #(real'(RESET_NS) - 1.0);
      vif.rst_n = 1;
    end

    // Follow the pilot offered in the first clk cycle after the pin rises
    #0.5;
    probe_after_ns = $realtime;
    probe_armed = 1;
  endtask

  // Put a pilot at the head of the queue and on the link at once
  task offer_probe();
    pilot_t p;
    p = '{carrier: 300, value_i: 600, value_q: -250, p2: 1, ref_bit: 0, last: 0, symbol: -1, not_before: 0};
    pilot_queue.push_front(p);
    pilot_offered = 1;
    pilot_taken = 0;
    vif.pil_i = 12'(p.value_i);
    vif.pil_q = 12'(p.value_q);
    vif.pil_carrier = 15'(p.carrier);
    vif.pil_p2 = p.p2;
    vif.pil_ref = p.ref_bit;
    vif.pil_last = p.last;
    vif.pil_valid = 1;
  endtask

  // Check that the first hclk cycle after the reset samples an address phase
  task first_address_phase(string when);
    @(posedge vif.hclk);
    check(vif.hsel_pin === 1'b1 && vif.htrans_pin[1] === 1'b1,
          $sformatf("the bench placed no address phase in the first hclk cycle after %s", when));
  endtask

  // Follow the pilot offered in the first clk cycle after a reset until it
  // is taken or the next boundary strobe comes. After rst_n it must wait
  // for the clear of both spectra.
  task follow_probe(string when, bit cleared);
    while (probe_armed)
      @(posedge vif.clk);
    check(probe_offered, $sformatf("the bench offered no pilot in the first clk cycle after %s", when));
    if (!probe_offered)
      return;
    while (probe_waiting && boundary_driven_cycle <= probe_cycle)
      @(posedge vif.clk);
    check(!probe_waiting,
          $sformatf("the pilot offered in the first clk cycle after %s was not taken before the next boundary strobe",
                    when));
    if (probe_waiting) begin
      probe_waiting = 0;
      return;
    end
    if (cleared)
      check(probe_taken - probe_cycle >= 512,
            $sformatf("the pilot offered in the first clk cycle after %s was taken %0d clocks later, before the spectra were cleared",
                      when, probe_taken - probe_cycle));
    progress($sformatf("pilot offered in the first clk cycle after %s taken %0d clocks later", when,
                       probe_taken - probe_cycle));
  endtask

  // Offer the rest of the burst back to back
  task pack_burst();
    foreach (pilot_queue[p])
      pilot_queue[p].not_before = 0;
  endtask

  // Each reset alone in a pilot burst, with a register access and a pilot
  // offer in the first cycle after it
  task test_reset_pilots();
    ec_config_t a;
    int updates;
    budget_cycles = 160000;
    default_echo();
    channel.coupling_delay = 36;
    channel.modulator_delay = 12;
    short_symbols(540);
    a = make_set(1, 1, 36, 12, 2, 0);
    bring_up(a, 4, 540, 60);
    wait_symbols(2);

    // rst_n in a burst, pilots in flight and offered back to back
    while (!(pilot_offered && pilot_queue.size() > 40))
      @(posedge vif.clk);
    pack_burst();
    wait_cycles(20);
    minimum_reset(0, "in a pilot burst");
    fork
      after_clk_reset();
      first_address_phase("rst_n in a pilot burst");
    join
    follow_probe("rst_n in a pilot burst", 1);

    // rst_n a few clocks after the last pilot of a burst, which starts an update
    updates = updates_started;
    while (updates_started == updates)
      @(posedge vif.clk);
    minimum_reset(0, "after the last pilot of a burst");
    fork
      after_clk_reset();
      first_address_phase("rst_n after the last pilot of a burst");
    join
    follow_probe("rst_n after the last pilot of a burst", 1);
    converge(5, 6.0, "after rst_n in the pilot bursts");
    check(model.cfg == a, "model does not hold the committed set");

    // hresetn in a burst, pilots offered back to back through it
    while (!(pilot_offered && pilot_queue.size() > 40))
      @(posedge vif.clk);
    pack_burst();
    wait_cycles(20);
    minimum_reset(1, "in a pilot burst");
    fork
      writes_after_hresetn();
      first_address_phase("hresetn in a pilot burst");
    join
    follow_probe("hresetn in a pilot burst", 0);
    converge(2, 6.0, "after hresetn in a pilot burst");
    check(model.cfg == a, "model does not hold the set in use before hresetn");
    check_status("after hresetn in a pilot burst");
  endtask

  //--------------------------------------------------------------------------
  // rst_n right after a commit

  // Pin times of a trial's rst_n pulse and the hclk edges of its transfers.
  // An edge this close to a pin change may fall on either side of it.
  localparam real PIN_MARGIN_NS = 0.3;
  real    trial_fall_ns = 1.0e30;
  real    trial_rise_ns = 1.0e30;
  real    trial_edges[$];

  typedef struct {
    int          number;
    bit          write;
    logic [11:0] addr;
    bit          after_reset;
    real         start_ns;
  } bus_step_t;

  // Count the trial's hclk edges after a pin change and before the edge at end_ns
  function void edges_after(real from, real end_ns, output int low, output int high);
    low = 0;
    high = 0;
    foreach (trial_edges[n]) begin
      if (trial_edges[n] > end_ns - 0.001)
        break;
      if (trial_edges[n] > from + PIN_MARGIN_NS)
        low++;
      if (trial_edges[n] > from - PIN_MARGIN_NS)
        high++;
    end
  endfunction

  // CLK_RESET in a data phase that ends at the edge at end_ns: 1 from the
  // second hclk edge after rst_n asserts, either value after the first, and
  // 0 again from the fourth edge after the release
  function void clk_reset_range(real end_ns, output bit can_low, output bit can_high);
    int fall_low;
    int fall_high;
    int rise_low;
    int rise_high;
    edges_after(trial_fall_ns, end_ns, fall_low, fall_high);
    edges_after(trial_rise_ns, end_ns, rise_low, rise_high);
    can_low = 0;
    can_high = 0;
    for (int fall = fall_low; fall <= fall_high; fall++) begin
      for (int rise = rise_low; rise <= rise_high; rise++) begin
        if (fall == 0 || rise >= 4) begin
          can_low = 1;
        end else if (fall == 1) begin
          can_low = 1;
          can_high = 1;
        end else begin
          can_high = 1;
        end
      end
    end
  endfunction

  // Place the edge at end_ns against the rst_n pulse
  function string pulse_edges(real end_ns);
    int low;
    int high;
    if (trial_fall_ns > end_ns)
      return "before rst_n asserted";
    if (trial_rise_ns > end_ns) begin
      edges_after(trial_fall_ns, end_ns, low, high);
      return $sformatf("at hclk edge %0d after rst_n asserted", high + 1);
    end
    edges_after(trial_rise_ns, end_ns, low, high);
    return $sformatf("at hclk edge %0d after rst_n was released", high + 1);
  endfunction

  // Pick the transfer of a trial's address phase number step
  function bus_step_t trial_step(int step, int reset_cycle, int kind);
    bus_step_t next;
    next.number = step;
    next.write = step == 0 || (kind == 1 && step == reset_cycle + 2);
    next.addr = (kind == 2 && step == 2) ? ADDR_TAP + 12'(4 * (reset_cycle % TAPS)) : ADDR_COMMIT;
    next.after_reset = 0;
    next.start_ns = 0.0;
    return next;
  endfunction

  task drive_step(bus_step_t next);
    vif.hsel = 1;
    vif.haddr = next.addr;
    vif.htrans = 2'b10;
    vif.hwrite = next.write;
    vif.hsize = 3'd2;
  endtask

  // Commit c, with BUSY read 0 just before, and read COMMIT back to back
  // from the commit's data phase until BUSY has cleared after the resend.
  // rst_n asserts offset_ns into hclk cycle reset_cycle after that data
  // phase, for length_ns. Kind 1 puts a COMMIT write at the first hclk edge
  // after the assertion. Kind 2 puts a TAP read after the first COMMIT read,
  // which waits across the assertion, and another at the fifth hclk edge
  // after the release, the first one that CLK_RESET no longer refuses. Each
  // response is taken 0.1 ns before the edge that ends its data phase.
  task commit_reset_trial(ec_config_t c, int reset_cycle, real offset_ns, real length_ns, int kind,
                          int reads_before);
    ahb_result_t r;
    bus_step_t   address;
    bus_step_t   data;
    bit          address_valid;
    bit          data_valid;
    int          data_waits;
    bit          error_first;
    bit          ready;
    bit          response;
    logic [31:0] read_data;
    real         edge_ns;
    int          issued;
    bit          can_low;
    bit          can_high;
    bit          reset_seen;
    real         cleared_ns;
    int          after_low;
    int          after_high;
    bit          busy_cleared;
    int          quiet_reads;
    bit          tap_after;
    int          commit_reads;
    int          busy_reads;
    int          reset_reads;
    int          low;
    int          high;
    real         clk_lead;
    string       what;
    string       outcome;

    what = $sformatf("rst_n %.1f ns into hclk cycle %0d after a commit, for %.0f ns", offset_ns, reset_cycle, length_ns);
    if (kind == 1)
      what = {what, ", a COMMIT write after it"};
    if (kind == 2)
      what = {what, ", a TAP read waiting"};
    write_set(c);

    // Read the echo's largest tap
    for (int n = 0; n < reads_before; n++) begin
      bus_read(ADDR_TAP + 12'd8, r);
      check(!r.error && tap_possible(2, r.data, r.start_ns, r.end_ns),
            $sformatf("TAP[2] reads %08h%s before the commit", r.data, r.error ? " with ERROR" : ""));
    end
    wait_commit_slot();
    wait_busy_clear();
    trial_fall_ns = 1.0e30;
    trial_rise_ns = 1.0e30;
    trial_edges.delete();
    outcome = "";
    @(negedge vif.hclk);

    // Take the pin times
    fork
      begin
        @(negedge vif.rst_n_pin);
        trial_fall_ns = $realtime;
        @(posedge vif.rst_n_pin);
        trial_rise_ns = $realtime;
      end
    join_none

    fork
      // Run the transfers
      begin
        address = trial_step(0, reset_cycle, kind);
        drive_step(address);
        address_valid = 1;
        issued = 1;
        data_valid = 0;
        data_waits = 0;
        error_first = 0;
        reset_seen = 0;
        cleared_ns = 1.0e30;
        busy_cleared = 0;
        quiet_reads = 0;
        tap_after = kind == 2;
        commit_reads = 0;
        busy_reads = 0;
        reset_reads = 0;
        forever begin
          // Sample the response
          #(hclk_half - 0.1);
          ready = vif.hreadyout === 1'b1;
          response = vif.hresp === 1'b1;
          read_data = vif.hrdata;
          @(posedge vif.hclk);
          edge_ns = $realtime;
          trial_edges.push_back(edge_ns);

          // End the data phase
          if (data_valid && !ready) begin
            data_waits++;
            error_first |= response;
          end else if (data_valid) begin
            data_valid = 0;
            if (data.number == 0) begin
              check(!response && data_waits == 0, {"commit ended with ERROR or wait states (", what, ")"});
              hclk_committed = hclk_regs;
              pending_valid = 1;
              pending_set = hclk_regs;
              pending_cycle = cycle;
            end else if (data.write) begin
              check(response && error_first && data_waits == 1,
                    $sformatf("COMMIT write ending %s was not answered with ERROR (%s)", pulse_edges(edge_ns), what));
              outcome = {outcome, ", COMMIT write ending ", pulse_edges(edge_ns), response ? " with ERROR" : " with OKAY"};
            end else if (data.after_reset) begin
              check(!response && tap_possible(int'(data.addr[7:2]), read_data, data.start_ns, edge_ns),
                    $sformatf("TAP read after CLK_RESET cleared returned %08h with hresp %0d, %s (%s)", read_data,
                              response, pulse_edges(edge_ns), what));
              outcome = {outcome, ", TAP read after CLK_RESET cleared ending with ", response ? "ERROR" : "OKAY"};
            end else if (data.addr != ADDR_COMMIT) begin
              edges_after(trial_fall_ns, edge_ns, low, high);
              if (response)
                check(error_first && low <= 5,
                      $sformatf("TAP read waiting at rst_n ended with ERROR at hclk edge %0d after it asserted (%s)",
                                high + 1, what));
              else
                check(!error_first && tap_possible(reset_cycle % TAPS, read_data, data.start_ns, trial_fall_ns - 0.001),
                      $sformatf("TAP read waiting at rst_n returned %08h at hclk edge %0d after it asserted (%s)",
                                read_data, high + 1, what));
              outcome = {outcome, $sformatf(", TAP read ending at hclk edge %0d after the assertion with ", high + 1),
                         response ? "ERROR" : "OKAY"};
            end else begin
              commit_reads++;
              check(!response && read_data[31:2] == 30'd0,
                    $sformatf("COMMIT read ending %s returned %08h with hresp %0d (%s)", pulse_edges(edge_ns), read_data,
                              response, what));
              clk_reset_range(edge_ns, can_low, can_high);
              check(read_data[1] ? can_high : can_low,
                    $sformatf("COMMIT.CLK_RESET reads %0d %s (%s)", read_data[1], pulse_edges(edge_ns), what));
              if (read_data[1]) begin
                reset_seen = 1;
                reset_reads++;
              end
              if (reset_seen && !read_data[1] && cleared_ns > edge_ns)
                cleared_ns = edge_ns;
              edges_after(cleared_ns, edge_ns, after_low, after_high);

              // Let BUSY clear from the third edge after CLK_RESET read 0, since the
              // resend's request and acknowledge take longer
              if (busy_cleared) begin
                check(read_data[1:0] == 2'b00,
                      $sformatf("COMMIT reads %08h %s, after BUSY had cleared (%s)", read_data, pulse_edges(edge_ns), what));
              end else if (!read_data[0] && after_low >= 3) begin
                busy_cleared = 1;
              end else begin
                check(read_data[0], $sformatf("COMMIT.BUSY reads 0 %s, %0d hclk edges after CLK_RESET read 0 (%s)",
                                              pulse_edges(edge_ns), after_low, what));
                busy_reads += int'(read_data[0]);
              end
            end
          end

          // Take the address phase
          if (ready && address_valid) begin
            data = address;
            data.start_ns = edge_ns;
            data_valid = 1;
            data_waits = 0;
            error_first = 0;
            address_valid = 0;
          end
          // Drive the write data and the next address phase
          @(negedge vif.hclk);
          vif.hwdata = data_valid && data.write ? 32'd1 : 32'd0;
          edges_after(trial_rise_ns, $realtime, after_low, after_high);
          if (!address_valid) begin
            if (tap_after && after_low >= 4) begin
              address.number = -1;
              address.write = 0;
              address.addr = ADDR_TAP + 12'(4 * ((reset_cycle + 7) % TAPS));
              address.after_reset = 1;
              drive_step(address);
              address_valid = 1;
              tap_after = 0;
            end else if (quiet_reads < 2 && issued < 120) begin
              address = trial_step(issued, reset_cycle, kind);
              drive_step(address);
              address_valid = 1;
              issued++;
              quiet_reads += int'(busy_cleared);
            end else begin
              bus_idle();
            end
          end
          if (!address_valid && !data_valid)
            break;
        end
      end
      // Assert rst_n
      begin
        repeat (reset_cycle + 2) @(posedge vif.hclk);
        #(offset_ns);
        clk_lead = $realtime - vif.clk_edge_time + (vif.clk ? 0.0 : clk_period / 2.0);
        clk_reset(length_ns, $sformatf("%.1f ns into hclk cycle %0d after a commit, %.2f ns after a clk edge", offset_ns,
                                       reset_cycle, clk_lead));
      end
    join
    check(reset_seen, {"COMMIT.CLK_RESET never read 1 (", what, ")"});
    check(busy_cleared, $sformatf("COMMIT.BUSY did not clear in %0d reads (%s)", commit_reads, what));
    progress($sformatf("%s: BUSY 1 in %0d of %0d COMMIT reads, CLK_RESET 1 in %0d%s", what, busy_reads, commit_reads,
                       reset_reads, outcome));

    // The canceller takes up the committed set
    wait_cycles(60);
    check_status({"after ", what});
    start_symbols(symbol_samples, restart_after);
    while (model.cfg != c && cycle < release_cycle + 2000)
      @(posedge vif.clk);
    check(model.cfg == c, {"model does not hold the committed set after ", what});
    while (!taps_live() && cycle < release_cycle + 4 * symbol_samples * SLOT_CLOCKS)
      @(posedge vif.clk);
    check(taps_live(), {"no update in use after ", what});
    wait_cycles(20 * SLOT_CLOCKS);
    check_taps({"after ", what});
  endtask

  function bit taps_live();
    foreach (model.active[t])
      if (model.active[t].i != 0 || model.active[t].q != 0)
        return 1;
    return 0;
  endfunction

  // rst_n alone in each of the three hclk cycles after a commit, at several
  // points of the cycle and of the clk period, each trial with a set whose
  // first update differs from that of the set before
  task test_commit_reset();
    ec_config_t a;
    ec_config_t b;
    ahb_result_t r;
    int  waits;

    // Trials by hclk cycle, point in it, pulse length, kind and TAP reads
    // before the commit. The TAP trials read tap 2 first, so that the result
    // that rst_n keeps is not zero. Every read toggles the read request, and
    // an odd count of reads from one TAP trial's rst_n to the other's puts the
    // request in both of its states when rst_n asserts.
    int  cycles[6] = '{0, 1, 2, 0, 1, 2};
    real offsets[6] = '{0.25, 0.55, 0.8, 0.7, 0.15, 0.45};
    real lengths[6] = '{40.0, 60.0, 85.0, 75.0, 65.0, 50.0};
    int  kinds[6] = '{0, 1, 2, 1, 2, 0};
    int  reads_before[6] = '{0, 0, 1, 0, 1, 0};
    budget_cycles = 100000;
    default_echo();
    channel.coupling_delay = 44;
    channel.modulator_delay = 16;
    short_symbols(540);
    a = make_set(1, 1, 44, 16, 2, 0);
    b = a;
    b.step = 4'd3;
    bring_up(a, 3, 540, 60);
    foreach (cycles[n]) begin
      wait_cycles(5 * n);
      commit_reset_trial(n % 2 == 0 ? b : a, cycles[n], offsets[n] * 2.0 * hclk_half, lengths[n], kinds[n],
                         reads_before[n]);
    end
    check_registers("after the commits cut by rst_n");

    // A STATUS read that completes as rst_n asserts returns the status from
    // before the assertion. rst_n comes in each of the four cycles before the
    // read would end, after an early received strobe that sets SCHEDULE_ERROR.
    stop_symbols();
    bus_read(ADDR_TAP, r);
    waits = r.waits;
    for (int offset = waits - 4; offset < waits; offset++) begin
      rx_early = 4;
      wait_cycles(4 * SLOT_CLOCKS);
      fork
        bus_read(ADDR_STATUS, r);
        begin
          wait_address_taken();
          repeat (offset) @(posedge vif.hclk);
          #3.0;
          clk_reset(RESET_NS, $sformatf("%0d cycles into a STATUS read of %0d wait cycles", offset, waits));
        end
      join
      if (!r.error)
        check(r.data[0] == 1'b1, $sformatf("STATUS read that ended as rst_n asserted reads %08h, without SCHEDULE_ERROR",
                                           r.data));
      progress($sformatf("rst_n %0d cycles into a STATUS read: %s", offset, r.error ? "ERROR" : "OKAY"));
      wait_busy_clear();
      wait_cycles(60);
      check_status("after rst_n in a STATUS read");
    end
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
    budget_cycles = HISTORY_DEPTH < 1024 ? 330000 : 240000;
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
    bus_write(ADDR_WINDOW, 32'(TAPS - 8));
    c = a;
    c.window = 7'(TAPS - 8);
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

    // The limits of a shorter history, left out at 1,024 samples so that
    // the released runs keep their checks
    if (HISTORY_DEPTH < 1024)
      limit_delays(a);
  endtask

  // Read every tap of the block
  task read_taps(output cplx_t taps[TAPS], output bit failed);
    ahb_result_t r;
    failed = 0;
    for (int t = 0; t < TAPS; t++) begin
      bus_read(ADDR_TAP + 12'(4 * t), r);
      failed |= r.error || r.lost;
      taps[t].i = int'($signed(r.data[15:0]));
      taps[t].q = int'($signed(r.data[31:16]));
    end
  endtask

  // Converge at the longest loop delay, then write one above it. The
  // history read and the pilot rotation must both take the limit, so that
  // the first update puts the echo at its own taps and not at those of the
  // delay as written.
  task limit_delays(ec_config_t c);
    cplx_t taps[TAPS];
    bit    failed;
    int    failures_before;
    int    updates;
    int    live;
    int    peak;
    int    echo_peak;
    real   size;
    real   peak_size;
    real   echo_size;
    string when;

    // The longest loop delay. Every symbol is a P2 symbol from here, since
    // the loop overshoots on the scattered symbols of the frame after a
    // clearing change.
    frame_symbols = 1;
    p2_symbols = 1;
    c.loop_delay = 10'(DELAY_LIMIT);
    c.window = 7'(TAPS);
    c.cancel_en = 1;
    c.update_en = 1;
    channel.coupling_delay = DELAY_LIMIT;
    failures_before = residual_failures;
    apply_set(c);
    while (model.cfg.loop_delay != c.loop_delay)
      @(posedge vif.clk);
    when = $sformatf("at loop delay %0d", DELAY_LIMIT);
    converge(8, 12.0, when);
    check(tap_error(0) < 0.25, $sformatf("taps %s are %.3f of the echo away", when, tap_error(0)));
    check(residual_failures == failures_before,
          $sformatf("%0d residuals %s differ from the model", residual_failures - failures_before, when));
    check_status(when);

    // Above the limit, from zero coefficients
    c.loop_delay = 10'd600;
    failures_before = residual_failures;
    apply_set(c);
    while (model.cfg.loop_delay != c.loop_delay)
      @(posedge vif.clk);
    when = $sformatf("with LOOP_DELAY 600 and transmit delay %0d", c.tx_delay);
    progress($sformatf("loop delay in use %0d %s", model.delay_in_use(), when));
    updates = updates_started;
    while (updates_started == updates)
      @(posedge vif.clk);
    wait_symbols(1);
    live = 0;
    foreach (model.active[t])
      if (model.active[t].i != 0 || model.active[t].q != 0)
        live++;
    check(live > 0, $sformatf("no set in use after the first update %s", when));

    // Find where the block put the echo
    read_taps(taps, failed);
    check(!failed, $sformatf("a tap read %s ended with ERROR", when));
    peak = 0;
    peak_size = 0.0;
    echo_peak = 0;
    echo_size = 0.0;
    for (int t = 0; t < TAPS; t++) begin
      size = $sqrt(real'(taps[t].i) ** 2 + real'(taps[t].q) ** 2);
      if (size > peak_size) begin
        peak = t;
        peak_size = size;
      end
      size = $sqrt(real'(channel.echo_i[t]) ** 2 + real'(channel.echo_q[t]) ** 2);
      if (size > echo_size) begin
        echo_peak = t;
        echo_size = size;
      end
    end
    progress($sformatf("first update %s: the block's taps peak at tap %0d with %.2f of the echo's tap %0d",
                       when, peak, peak_size / echo_size, echo_peak));
    check(peak == echo_peak && peak_size > 0.1 * echo_size,
          $sformatf("the block's taps peak at tap %0d with %.2f of the echo %s, where the echo's peak is tap %0d",
                    peak, peak_size / echo_size, when, echo_peak));
    check_taps({"after the first update ", when});

    // Converged again, LOOP_DELAY reading back as written
    converge(4, 12.0, when);
    check(residual_failures == failures_before,
          $sformatf("%0d residuals %s differ from the model, which reads the history at %0d",
                    residual_failures - failures_before, when, DELAY_LIMIT));
    check_registers(when);
    check_status(when);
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
    a.window = 7'(TAPS - 1);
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
      switch_mode(mode_8k(mode), pattern(4), mode == 0 ? TAPS - 1 : TAPS);
      converge(10, 15.0, mode == 0 ? "in 8K normal" : "in 8K extended");
      progress($sformatf("taps differ from 1K by %.3f in the band", band_error(model.active, first)));
      check(band_error(model.active, first) < 0.12, "taps differ from those of 1K");
    end

    // 32K with total delays near 512 and 1,000 samples. Where the loop
    // delay would pass the history's limit, it stops there and the
    // transmit delay makes up the rest.
    for (int long_delay = 0; long_delay < 2; long_delay++) begin
      ec_config_t c;
      int total_delay;
      int loop_delay;
      int updates;
      real size;
      real expected;
      total_delay = long_delay ? 1000 : 512;
      loop_delay = total_delay - 20 > DELAY_LIMIT ? DELAY_LIMIT : total_delay - 20;
      channel.coupling_delay = loop_delay;
      channel.modulator_delay = total_delay - loop_delay;
      short_symbols(720);
      next_mode = mode_32k(0);
      next_pattern = pattern(4);
      mode_change = 1;
      c = hclk_regs;
      c.loop_delay = 10'(loop_delay);
      c.tx_delay = 11'(total_delay - loop_delay);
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
            c.window = 7'(rng.range(TAPS / 2, TAPS + 8));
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

  // Ask for clips at the next strobes that can make them, and wait until
  // the last one is counted
  task make_clips(bit clip_i, bit clip_q, int count);
    for (int n = 0; n < count; n++)
      clip_plan.push_back('{clip_i, clip_q, -1});
    while (clip_plan.size() > 0)
      @(posedge vif.clk);
    wait_cycles(6);
  endtask

  task test_clip();
    ec_config_t a;
    ahb_result_t r;
    longint start;
    longint target;
    int span;
    int made;
    int first;
    int retries;
    int counted_before;
    int counted_after;
    int offset;
    int edge_taken;
    int cleared_after;
    int cleared_by;
    int fifth_edges;
    int sixth_edges;
    int passes;
    int stride;
    bit adapted;
    budget_cycles = 60000;
    default_echo();
    channel.coupling_delay = 36;
    channel.modulator_delay = 16;
    short_symbols(540);
    a = make_set(1, 1, 36, 16, 2, 0);
    bring_up(a, 2, 540, 60);

    // Adapt once, then hold the set by stopping the boundaries
    wait_symbols(3);
    stop_symbols();
    wait_cycles(8 * SLOT_CLOCKS);
    adapted = 0;
    for (int t = 0; t < TAPS; t++)
      if (model.active[t].i != 0 || model.active[t].q != 0)
        adapted = 1;
    check(adapted, "no coefficient set in use before the clips");
    check_registers("in the clip run");
    steer_rx = 1;
    wait_cycles(4 * SLOT_CLOCKS);

    // Clip I, Q and both, one residual each
    check_status("before the single clips");
    make_clips(1, 0, 1);
    check_status("after a clip in I");
    check(last_clip_count == 1, $sformatf("a clip in I alone counts %0d", last_clip_count));
    make_clips(0, 1, 1);
    check_status("after a clip in Q");
    check(last_clip_count == 1, $sformatf("a clip in Q alone counts %0d", last_clip_count));
    make_clips(1, 1, 1);
    check_status("after a clip in both");
    check(last_clip_count == 1, $sformatf("a clip in I and Q counts %0d", last_clip_count));
    progress("single clips in I, Q and both read back");

    // Saturate the count, then read twice
    made = clips_made;
    make_clips(1, 1, 140);
    check(clips_made - made == 140, $sformatf("%0d clips made, 140 asked for", clips_made - made));
    check_status("after 140 clips");
    check(last_clip_count == 127, $sformatf("CLIP_COUNT is %0d after 140 clips", last_clip_count));
    check_status("right after the saturated read");
    check(last_clip_count == 0, $sformatf("CLIP_COUNT is %0d on the read after the clearing one", last_clip_count));
    make_clips(0, 1, 3);
    check_status("after 3 clips");
    check(last_clip_count == 3, $sformatf("CLIP_COUNT is %0d after 3 clips", last_clip_count));
    progress("CLIP_COUNT saturated at 127 and cleared by the read");

    // Time a read, so that the sweep below takes its clearing edge across the residual
    start = cycle;
    check_status("to time a read");
    span = int'(cycle - start) + 3;
    check(span < 4 * SLOT_CLOCKS, $sformatf("a STATUS read takes %0d clocks", span));
    progress($sformatf("a STATUS read takes %0d clocks", span - 3));

    // Sweep the start of a read over every clk offset before a clipping
    // residual. hclk edges come only at some clk edges of the pattern
    // (14 of every 23 at 12.152 ns), and up to passes - 1 clk edges in a row
    // have none, so each sweep reaches only some offsets. The targets of a
    // sweep repeat every pattern_clocks strobes, which keeps their phase
    // against hclk, and each further sweep lies one clk edge on in that
    // pattern.
    passes = (hclk_steps + clk_steps - 1) / clk_steps;
    stride = pattern_stride();
    progress($sformatf("%0d sweeps, targets %0d strobes apart, each sweep %0d strobes after the last", passes,
                       pattern_clocks, stride));
    target = rx_next + 8 * SLOT_CLOCKS;
    retries = 0;
    cleared_after = -1;
    cleared_by = 100;
    fifth_edges = 0;
    sixth_edges = 0;
    for (int phase = 0; phase < passes; phase++) begin
      counted_before = 0;
      counted_after = 0;
      if (phase > 0)
        target += stride * SLOT_CLOCKS;
      for (int delta = 0; delta <= span; delta++) begin
        while (target - 4 * SLOT_CLOCKS <= cycle + 2)
          target += pattern_clocks * SLOT_CLOCKS;

        // Clip well before the read and at the target
        clip_plan.push_back('{1, 1, target - 4 * SLOT_CLOCKS});
        clip_plan.push_back('{1, 0, target});
        made = clips_made;
        while (cycle < target + 3 - delta)
          @(negedge vif.clk);
        check_status($sformatf("started %0d clocks before a clip", delta));
        first = last_clip_count;
        offset = int'(target + 3 - last_status_request);
        edge_taken = last_clearing_edge;
        while (cycle < target + 5)
          @(negedge vif.clk);
        check_status($sformatf("after the read started %0d clocks before a clip", delta));

        // Try again where the estimate did not allow both clips
        if (clips_made - made != 2) begin
          retries++;
          check(retries <= 10, "too many sweep targets could not clip");
          if (retries <= 10)
            delta--;
          continue;
        end
        check(first + last_clip_count == 2 && (first == 1 || first == 2),
              $sformatf("reads %0d clocks before a clip return %0d and %0d, not 2 in all", delta, first,
                        last_clip_count));
        if (first == 2) begin
          counted_before++;
          if (offset > cleared_after)
            cleared_after = offset;
        end else begin
          counted_after++;
          if (offset < cleared_by)
            cleared_by = offset;
        end
        if (edge_taken == 5)
          fifth_edges++;
        if (edge_taken == 6)
          sixth_edges++;
      end
      progress($sformatf("clip before the clearing edge in %0d reads, at or after it in %0d", counted_before,
                         counted_after));
      check(counted_before > 0 && counted_after > 0, "the sweep did not take the clearing edge across the clip");
    end

    // Place the clearing edge from both sweeps. A late synchronizer cannot
    // explain the sixth edge at every hclk phase, so some read with its clip
    // at the fifth edge must have counted it after the clear.
    progress($sformatf("reads clear CLIP_COUNT after clk edge %0d and by edge %0d from their request", cleared_after,
                       cleared_by));
    progress($sformatf("reads with a clip at the fifth edge cleared there in %0d, at the sixth in %0d", fifth_edges,
                       sixth_edges));
    check(cleared_by == cleared_after + 1, "the sweeps did not place a clip at both sides of the clearing edge");
    check(fifth_edges > 0, "no read of the sweeps cleared CLIP_COUNT at the fifth clk edge after its request");

    // Send clipping samples with CANCEL_EN 0, which count nothing
    a.cancel_en = 0;
    apply_set(a);
    check_status("with CANCEL_EN 0");
    made = clips_made;
    make_clips(1, 1, 20);
    check(clips_made - made == 20, $sformatf("%0d clipping samples sent with CANCEL_EN 0, 20 asked for",
                                             clips_made - made));
    check_status("after clipping samples with CANCEL_EN 0");
    check(last_clip_count == 0, $sformatf("CLIP_COUNT is %0d with CANCEL_EN 0", last_clip_count));
    progress("no clips counted with CANCEL_EN 0");
    a.cancel_en = 1;
    apply_set(a);

    // Send them into the uncancelled strobes after an early strobe
    check_status("before the early strobe");
    rx_early = 4;
    while (!schedule_error)
      @(posedge vif.clk);
    made = clips_made;
    make_clips(1, 1, 20);
    check(clips_made - made == 20 && bypass_left > 0,
          "clipping samples did not all fall into the uncancelled strobes");
    check_status("after clipping samples in the uncancelled strobes");
    check(last_clip_count == 0, $sformatf("CLIP_COUNT is %0d after the uncancelled strobes", last_clip_count));
    while (bypass_left > 0)
      @(posedge vif.clk);
    make_clips(0, 1, 1);
    check_status("after a clip that follows the uncancelled strobes");
    check(last_clip_count == 1, $sformatf("a clip after the uncancelled strobes counts %0d", last_clip_count));
    progress("no clips counted in the uncancelled strobes");

    // Assert rst_n alone while clips are counted, then read at once and later
    check_status("before rst_n");
    made = clips_made;
    for (int n = 0; n < 20; n++)
      clip_plan.push_back('{1, 1, -1});
    while (clips_made - made < 8)
      @(posedge vif.clk);
    wait_cycles(2 * SLOT_CLOCKS);
    steer_rx = 0;
    clk_reset(RESET_NS, "while clips are counted");
    bus_read(ADDR_STATUS, r);
    check(r.error && r.waits == 1, "STATUS read in the first hclk cycle after rst_n was not an ERROR");
    wait_cycles(60);
    check_status("after rst_n");
    check(last_clip_count == 0, $sformatf("CLIP_COUNT is %0d after rst_n", last_clip_count));
    progress("rst_n cleared CLIP_COUNT");
    wait_cycles(20 * SLOT_CLOCKS);
  endtask

  // Transmitted samples that fall behind the history reads
  task test_history_stall();
    ec_config_t a;
    bit live;
    budget_cycles = 60000;
    default_echo();
    channel.coupling_delay = 200;
    channel.modulator_delay = 20;
    short_symbols(500);
    burst_first = 20;
    restart_after = 1;
    a = make_set(1, 1, 200, 20, 2, 0);
    bring_up(a, 3, 500, 60);

    // Fill every history word, then restart the written count
    while (model.tx_count < 1100)
      @(posedge vif.clk);
    clk_reset(RESET_NS, "with every history word written");
    after_clk_reset();
    while (model.cfg != a)
      @(posedge vif.clk);
    wait_cycles(20 * SLOT_CLOCKS);

    // Drop D - 1 transmitted samples, so that every read finds its word unwritten
    progress($sformatf("dropping %0d transmitted samples at %0d written", model.delay_in_use() - 1, model.tx_count));
    tx_next += longint'(model.delay_in_use() - 1) * SLOT_CLOCKS;

    // Run with the first tap set until the written count nears 1,024
    live = 0;
    while (model.tx_count < 1000) begin
      @(posedge vif.clk);
      if (!live) begin
        foreach (model.active[t])
          if (model.active[t].i != 0 || model.active[t].q != 0)
            live = 1;
        if (live)
          progress($sformatf("first tap set in use at %0d written", model.tx_count));
      end
    end
    check(live, "no tap set in use before 1,000 samples were written");
  endtask

  // Move the next transmitted strobe by shift clocks. The driver takes the
  // strobe for clock cycle + 1 at the next falling edge, so the moved one
  // must not lie before it.
  task shift_tx(int shift);
    forever begin
      @(posedge vif.clk);
      #1.0;
      if (tx_next + shift > cycle)
        break;
    end
    tx_next += shift;
  endtask

  function string clocks(int count);
    if (count == 1)
      return "1 clock";
    return $sformatf("%0d clocks", count);
  endfunction

  // Read STATUS twice, and return both values of SCHEDULE_ERROR
  task read_twice(string when, output int first, output int second);
    check_status(when);
    first = last_schedule_error;
    check_status({when, ", on the second read"});
    second = last_schedule_error;
  endtask

  task test_tx_schedule();
    ec_config_t a;
    int first;
    int second;
    int on_edge;
    int shifts[$];
    int gaps[$];
    longint target;
    budget_cycles = 150000;
    default_echo();

    // Take a long loop delay. While the transmitted strobes stop below, the
    // pairing runs ahead of the transmitted count until the received strobe
    // after the restart fixes it, and every history read must still find a
    // written word.
    channel.coupling_delay = 150;
    channel.modulator_delay = 20;
    short_symbols(540);
    a = make_set(1, 1, 150, 20, 2, 0);
    bring_up(a, 5, 540, 60);
    check_registers("in the transmit schedule run");

    // Both streams on schedule while the echo converges
    for (int n = 0; n < 7; n++) begin
      wait_symbols(1);
      check_status("with both streams on schedule");
      check(last_schedule_error == 0, "SCHEDULE_ERROR set with both streams on schedule");
    end
    expect_suppression(12.0, "with both streams on schedule");
    progress($sformatf("no schedule error in %0d clocks on schedule", cycle - release_cycle));

    // First transmitted strobe after rst_n from 4 clocks before the first
    // received one to 8 after it, then 40 samples and 5 clocks after it
    restart_after = 30;
    for (int phase = -4; phase <= SLOT_CLOCKS; phase++) begin
      string start;
      if (phase < 0)
        start = {clocks(-phase), " before the received one"};
      else if (phase < SLOT_CLOCKS)
        start = {clocks(phase), " after the received one"};
      else
        start = "40 samples after the received one";

      // Assert rst_n away from the clk edges, which the hclk edges of the reads lie close to
      @(negedge vif.clk);
      clk_reset(RESET_NS, {"with the first transmitted strobe ", start});
      rx_next += 4;
      tx_next = phase < SLOT_CLOCKS ? rx_next + phase : rx_next + 40 * SLOT_CLOCKS + 5;
      after_clk_reset();
      if (phase < SLOT_CLOCKS)
        check(last_schedule_error == 0, {"the first transmitted strobe after rst_n, ", start, ", set SCHEDULE_ERROR"});
      else
        wait_cycles(40 * SLOT_CLOCKS);
      wait_cycles(20 * SLOT_CLOCKS);
      check_status({"with the first transmitted strobe after rst_n ", start});
      check(last_schedule_error == 0, {"SCHEDULE_ERROR set after rst_n with the first transmitted strobe ", start});
    end
    wait_symbols(2);
    check_status("after the rst_n sweep");
    stop_symbols();
    wait_cycles(10 * SLOT_CLOCKS);

    // One transmitted strobe early or late, the schedule kept from it, from
    // transmit phase 5 of the last rst_n. tx_slip moves the strobes through
    // every phase.
    shifts = '{-1, 1, -8, 8, -4, 4};
    foreach (shifts[n]) begin
      string moved;
      if (shifts[n] < 0)
        moved = {clocks(-shifts[n]), " early"};
      else
        moved = {clocks(shifts[n]), " late"};
      progress({"transmitted strobe ", moved});
      shift_tx(shifts[n]);
      wait_cycles(4 * SLOT_CLOCKS);
      read_twice({"after a transmitted strobe ", moved}, first, second);
      check(first == 1, {"a transmitted strobe ", moved, " did not set SCHEDULE_ERROR"});
      check(second == 0, {"SCHEDULE_ERROR not cleared by the read after a transmitted strobe ", moved});
    end

    // Transmitted strobes stopped, then restarted
    gaps = '{18, 25, 144};
    foreach (gaps[n]) begin
      string restart;
      restart = $sformatf("transmitted strobes restarted %0d clocks after the last one", gaps[n]);
      progress(restart);
      shift_tx(gaps[n] - SLOT_CLOCKS);
      wait_cycles(gaps[n] + 4 * SLOT_CLOCKS);
      read_twice({"after ", restart}, first, second);
      check(first == 1, {restart, " did not set SCHEDULE_ERROR"});
      check(second == 0, "SCHEDULE_ERROR not cleared by the read after the restart");
    end

    // Received and transmitted strobes off schedule in one clock
    forever begin
      @(posedge vif.clk);
      #1.0;
      if (rx_next - cycle >= 6)
        break;
    end
    target = rx_next - 4;
    if (target == tx_next)
      target++;
    rx_next = target;
    tx_next = target;
    progress("received and transmitted strobes off schedule in one clock");
    while (cycle <= target)
      @(posedge vif.clk);
    #1.0;
    check(last_rx_cycle == target && last_tx_cycle == target, "the bench did not place both strobes in one clock");
    wait_cycles(4 * SLOT_CLOCKS);
    read_twice("after received and transmitted strobes off schedule in one clock", first, second);
    check(first == 1, "received and transmitted strobes off schedule in one clock did not set SCHEDULE_ERROR");
    check(second == 0, "SCHEDULE_ERROR not cleared by the read after both strobes");

    // Restart the transmitted strobes so that the bit is set at each clk edge
    // from the third to the eighth after a read's request. The fifth is the
    // clearing edge, and a set there must survive for the next read.
    on_edge = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int gap = 3; gap <= 8; gap++) begin
        @(posedge vif.clk);
        #1.0;
        tx_next = NEVER;

        // Start the reads of the second pass at other hclk phases
        wait_cycles(SLOT_CLOCKS + pass * 5);
        tx_after_request = gap - 1;
        check_status($sformatf("with a transmitted error %0d clocks after the request", gap));
        first = last_schedule_error;
        check(tx_after_request == 0, "the STATUS read did not restart the transmitted strobes");
        check_status($sformatf("after a transmitted error %0d clocks after the request", gap));
        second = last_schedule_error;
        check(first + second == 1,
              $sformatf("reads around a transmitted error %0d clk edges after the request return %0d and %0d",
                        gap, first, second));
        if (gap == 5 && first == 0) begin
          on_edge++;
          check(second == 1, "a transmitted error at the clearing edge of a read was lost");
        end
        progress($sformatf("transmitted error %0d clk edges after the request: reads %0d, then %0d", gap, first,
                           second));
      end
    end
    check(on_edge > 0, "no transmitted error fell on the clearing edge of a read");

    // On schedule again
    wait_cycles(40 * SLOT_CLOCKS);
    check_status("at the end of the transmit schedule run");
    check(last_schedule_error == 0, "SCHEDULE_ERROR set at the end, with both streams on schedule");
  endtask

  function int transmit_phase();
    int phase;
    phase = int'((tx_next - rx_next) % SLOT_CLOCKS);
    return phase < 0 ? phase + SLOT_CLOCKS : phase;
  endfunction

  // Echo suppression of the block's residuals for count samples from first
  function real seen_suppression(longint first, int count);
    real echo;
    real error;
    echo = 0.0;
    error = 0.0;
    for (longint n = first; n < first + count; n++) begin
      echo += real'(rx_echo_i[n % RING]) ** 2 + real'(rx_echo_q[n % RING]) ** 2;
      error += real'(seen_i[n % RING] - rx_main_i[n % RING]) ** 2 + real'(seen_q[n % RING] - rx_main_q[n % RING]) ** 2;
    end
    if (error == 0.0)
      return 99.0;
    return 10.0 * $log10(echo / error);
  endfunction

  // Follow a slip to the end of the uncancelled residuals and past them.
  // The last strobe that fixed the pairing must start exactly TAPS + 4
  // residuals equal to the received samples, and cancellation must return
  // after them with the coefficients that the block had.
  // The suppression is measured settle samples after the uncancelled ones,
  // where the window no longer reaches back to samples that the bench's echo
  // channel sent but the history dropped.
  task check_recovery(string what, int fixes_before, int errors_before, int settle = 0);
    longint first;
    longint deadline;
    int     equal;
    int     ahead;
    real    during;
    real    after;

    wait_cycles(4 * SLOT_CLOCKS);
    check(fix_count > fixes_before, {what, ": the model did not fix the pairing again"});
    first = last_fix_number;
    deadline = cycle + longint'(BYPASS_STROBES + RECOVERY_SAMPLES + settle + 8) * SLOT_CLOCKS;
    while (checked_number < first + BYPASS_STROBES + RECOVERY_SAMPLES + settle && cycle < deadline)
      @(posedge vif.clk);
    check(checked_number >= first + BYPASS_STROBES + RECOVERY_SAMPLES + settle, {what, ": residuals stopped"});

    equal = 0;
    ahead = 0;
    for (longint n = first; n < first + BYPASS_STROBES; n++)
      if (seen_i[n % RING] == received_i[n % RING] && seen_q[n % RING] == received_q[n % RING])
        equal++;
    for (longint n = first + BYPASS_STROBES; n < first + BYPASS_STROBES + RECOVERY_SAMPLES; n++)
      if (seen_i[n % RING] != received_i[n % RING] || seen_q[n % RING] != received_q[n % RING])
        ahead++;
    during = seen_suppression(first, BYPASS_STROBES);
    after = seen_suppression(first + BYPASS_STROBES + settle, RECOVERY_SAMPLES);
    check(equal == BYPASS_STROBES,
          $sformatf("%s: %0d of the %0d residuals from the strobe that fixes the pairing equal the received sample",
                    what, equal, BYPASS_STROBES));
    check(ahead >= RECOVERY_SAMPLES - 2,
          $sformatf("%s: only %0d of the %0d residuals after the uncancelled ones differ from the received sample",
                    what, ahead, RECOVERY_SAMPLES));
    check(after >= RECOVERED_DB,
          $sformatf("%s: echo suppression %.1f dB after the uncancelled residuals, below %.1f dB", what, after,
                    RECOVERED_DB));
    check(errors == errors_before, $sformatf("%s: %0d checks failed", what, errors - errors_before));
    progress($sformatf("%s: pairing fixed at sample %0d, %0d uncancelled at %.1f dB, then %.1f dB, %0d checks failed",
                       what, first, equal, during, after, errors - errors_before));
  endtask

  // Move one transmitted strobe and follow the block through the slip
  task slip_tx(int shift, string what);
    int fixes;
    int errors_before;
    fixes = fix_count;
    errors_before = errors;
    shift_tx(shift);
    check_recovery(what, fixes, errors_before);
    check_status({"after ", what});
    check(last_schedule_error == 1, {what, " did not set SCHEDULE_ERROR"});
  endtask

  task test_tx_slip();
    ec_config_t a;
    cplx_t kept[TAPS];
    string what;
    int fixes;
    int errors_before;
    longint start;
    budget_cycles = 120000;
    vary_slot_samples = 1;
    default_echo();
    channel.coupling_delay = 48;
    channel.modulator_delay = 20;
    short_symbols(540);
    a = make_set(1, 1, 48, 20, 2, 0);
    bring_up(a, 5, 540, 60);
    converge(6, 15.0, "before the transmitted slips");

    // Hold the set, so that every slip meets the same coefficients
    stop_symbols();
    wait_cycles(8 * SLOT_CLOCKS);
    kept = model.active;
    check_status("before the transmitted slips");

    // One strobe a clock early from each transmit phase, then a clock late
    for (int shift = -1; shift <= 1; shift += 2) begin
      for (int n = 0; n < SLOT_CLOCKS; n++) begin
        what = $sformatf("a transmitted strobe 1 clock %s from transmit phase %0d", shift < 0 ? "early" : "late",
                         transmit_phase());
        slip_tx(shift, what);
      end
      check_taps($sformatf("after the strobes 1 clock %s", shift < 0 ? "early" : "late"));
    end

    // Two strobes one clock apart at each pair of phases, the schedule kept
    // from the second. The pair at phases 2 and 3 puts the first strobe in
    // the history read.
    for (int n = 0; n < SLOT_CLOCKS; n++) begin
      what = $sformatf("transmitted strobes at transmit phases %0d and %0d", transmit_phase(),
                       (transmit_phase() + 1) % SLOT_CLOCKS);
      slip_tx(1 - SLOT_CLOCKS, what);
    end
    check_taps("after the strobes one clock apart");

    // Three strobes in a row from the history read, with the next received
    // strobe three clocks after the last, so that the last sample waits
    // across the next history read
    slip_tx(2 - transmit_phase(), $sformatf("a transmitted strobe moved from transmit phase %0d to 2", transmit_phase()));
    forever begin
      @(posedge vif.clk);
      #1.0;
      if (rx_next - cycle >= 3 && tx_next - rx_next == 2)
        break;
    end
    what = "transmitted strobes in the history read and the next two clocks, the next received strobe 3 clocks on";
    progress(what);
    fixes = fix_count;
    errors_before = errors;
    start = rx_next;
    rx_early = SLOT_CLOCKS - 3;
    tx_extra = '{start + 3, start + 4};
    while (cycle <= start + 4)
      @(posedge vif.clk);
    #1.0;
    check(start inside {rx_cycles} && start + 3 inside {rx_cycles} && start + 2 inside {tx_cycles} &&
          start + 3 inside {tx_cycles} && start + 4 inside {tx_cycles}, "the bench did not place the strobes");
    check_recovery(what, fixes, errors_before);
    check_status({"after ", what});
    check(last_schedule_error == 1, {what, " did not set SCHEDULE_ERROR"});

    // Coefficients kept through every slip
    check(model.active == kept, "the model's coefficients changed without an update");
    check_taps("after the transmitted slips");
    wait_cycles(20 * SLOT_CLOCKS);
    check_status("at the end of the slip run");
    check(last_schedule_error == 0, "SCHEDULE_ERROR set at the end, with both streams on schedule");
  endtask

  // Hold tx_valid high for length clocks from a slot phase, the schedule
  // kept around them, and follow the block through the slip. The count of
  // dropped strobes is given by the caller from the rule, so that the
  // bench also checks its model.
  task burst_tx(int phase, int length, int drops, bit first_writes);
    string  what;
    int     fixes;
    int     errors_before;
    int     dropped;
    longint start;
    what = $sformatf("tx_valid high for %0d clocks from slot phase %0d, transmit phase %0d, loop delay %0d",
                     length, phase, transmit_phase(), model.delay_in_use());
    progress({what, first_writes ? $sformatf(", %0d samples written since rst_n", model.tx_count) : ""});
    if (first_writes)
      check(model.tx_count + length < HISTORY_DEPTH,
            $sformatf("%s: the bench placed the burst after the first %0d samples", what, HISTORY_DEPTH));
    fixes = fix_count;
    errors_before = errors;
    dropped = model.tx_dropped;

    // Start in the slot of the next received strobe
    forever begin
      @(posedge vif.clk);
      #1.0;
      if (rx_next - cycle >= 2)
        break;
    end
    start = rx_next + phase;
    tx_extra.delete();
    for (int n = 0; n < length; n++)
      tx_extra.push_back(start + n);
    while (cycle < start + length - 1)
      @(posedge vif.clk);
    #1.0;
    check(last_tx_cycle == start + length - 1 && last_rx_cycle >= start - phase,
          {what, ": the bench did not place the strobes"});

    // Count the drops up to the next read, which the scheduled strobe after
    // the burst can meet
    wait_cycles(SLOT_CLOCKS);
    check(model.tx_dropped - dropped == drops,
          $sformatf("%s: the model dropped %0d strobes, the rule %0d", what, model.tx_dropped - dropped, drops));

    // Measure the suppression once the window has passed the dropped samples
    check_recovery(what, fixes, errors_before, model.delay_in_use() - DELAY_MIN);
    check_status({"after ", what});
    check(last_schedule_error == 1, {what, " did not set SCHEDULE_ERROR"});
  endtask

  // Bursts at two transmit phases, the second the history-read clock. Each
  // case gives the slot phase of its first clock, its length and the drops.
  task burst_cases(int first_phase, bit first_writes, int first_pass, int last_pass);
    int cases[4][3];
    int base;
    for (int pass = first_pass; pass <= last_pass; pass++) begin
      base = pass == 0 ? first_phase : 7 - first_phase;
      if (transmit_phase() != base)
        slip_tx(base - transmit_phase(),
                $sformatf("a transmitted strobe moved from transmit phase %0d to %0d", transmit_phase(), base));
      if (base == 5)
        cases = '{'{2, 9, 0}, '{2, 10, 1}, '{1, 18, 1}, '{3, 30, 2}};
      else
        cases = '{'{3, 9, 1}, '{1, 10, 1}, '{2, 18, 2}, '{2, 30, 3}};
      for (int n = 0; n < 4; n++)
        burst_tx(cases[n][0], cases[n][1], cases[n][2], first_writes);
    end
  endtask

  // Converge, hold the set, run the bursts and check that the set is kept
  task hold_for_bursts(int first_phase, bit first_writes, int first_pass = 0, int last_pass = 1);
    cplx_t kept[TAPS];
    stop_symbols();
    wait_cycles(8 * SLOT_CLOCKS);
    kept = model.active;
    check_status($sformatf("before the bursts at loop delay %0d", model.delay_in_use()));
    burst_cases(first_phase, first_writes, first_pass, last_pass);
    check(model.active == kept, "the model's coefficients changed without an update");
    check_taps($sformatf("after the bursts at loop delay %0d", model.delay_in_use()));
  endtask

  // Fill every history word, then reset the clk domain with the
  // transmitted strobes held off until the set has converged again, and
  // start them at a transmit phase
  task restart_on_written_history(int phase);
    int fixes;
    int errors_before;
    while (model.tx_count < 1100)
      @(posedge vif.clk);
    clk_reset(RESET_NS, "with every history word written");
    tx_next = NEVER;
    tx_extra.delete();
    after_clk_reset();
    wait_symbols(6);
    check(tap_error(0) < 0.3, $sformatf("taps %.3f off the echo after rst_n, before the transmitted stream",
                                        tap_error(0)));

    // Start the transmitted stream
    forever begin
      @(posedge vif.clk);
      #1.0;
      if (rx_next - cycle >= 2)
        break;
    end
    fixes = fix_count;
    errors_before = errors;
    tx_next = rx_next + phase;
    check_recovery("the transmitted stream started after rst_n", fixes, errors_before);
    check_status("with the transmitted stream started after rst_n");
    check(last_schedule_error == 0, "the first transmitted strobe after rst_n set SCHEDULE_ERROR");
  endtask

  task test_tx_burst();
    ec_config_t a;
    ec_config_t c;
    int delays[2] = '{5, 48};
    int steps[2] = '{1, 2};
    budget_cycles = 200000;
    vary_slot_samples = 1;
    default_echo();
    channel.coupling_delay = 4;
    channel.modulator_delay = 20;
    short_symbols(540);
    a = make_set(1, 1, 4, 20, 2, 0);
    bring_up(a, 5, 540, 60);

    // Bursts within the first HISTORY_DEPTH samples after rst_n, with the
    // words of the history from before it not zero. The eight bursts take
    // about 750 samples, so a shorter history gives each pass of four an
    // rst_n of its own, and the second pass starts at its own transmit phase.
    if (HISTORY_DEPTH >= 1024) begin
      restart_on_written_history(5);
      hold_for_bursts(5, 1);
    end else begin
      for (int pass = 0; pass < 2; pass++) begin
        restart_on_written_history(pass == 0 ? 5 : 2);
        hold_for_bursts(5, 1, pass, pass);
      end
    end

    // Loop delay 5, then 48, with the echo channel moved to the same
    // delay. Each set is committed with the boundaries stopped and takes
    // effect after rst_n, because the coefficients converged far more
    // slowly after a change of delay at a boundary. Loop delay 5 takes
    // step 1, since at step 2 its loop gain came out at half that of 4.
    c = a;
    foreach (delays[n]) begin
      c.loop_delay = 10'(delays[n]);
      c.step = 4'(steps[n]);
      channel.coupling_delay = delays[n];
      apply_set(c);
      clk_reset(RESET_NS, $sformatf("with loop delay %0d committed", delays[n]));
      after_clk_reset();
      converge(6, 12.0, $sformatf("at loop delay %0d", delays[n]));
      hold_for_bursts(n == 0 ? 2 : 5, 0);
    end

    wait_cycles(20 * SLOT_CLOCKS);
    check_status("at the end of the burst run");
    check(last_schedule_error == 0, "SCHEDULE_ERROR set at the end, with both streams on schedule");
  endtask

  // Stop the transmitted strobes for longer than the loop delay plus the
  // uncancelled strobes and restart them on their old phase, within the
  // first HISTORY_DEPTH samples after rst_n. A late stop ends just short of
  // the last word that rst_n left unwritten.
  task stall_tx(bit late);
    int stall;
    stall = model.delay_in_use() + BYPASS_STROBES + TAPS;
    if (late)
      while (model.tx_count < HISTORY_DEPTH - stall - 10)
        @(posedge vif.clk);
    check(model.tx_count + stall < HISTORY_DEPTH,
          $sformatf("the bench placed a stop of %0d samples at %0d written, where the reads reach words written since rst_n",
                    stall, model.tx_count));
    stop_tx(stall, late);
  endtask

  // Drop the transmitted strobes of the next stall slots, so that the
  // restart keeps its phase. The pairing counts on through the stop, so the
  // window reads words above the newest write, which read as zero, for the
  // residuals of the cancelled strobes until the restart. Where the history
  // has wrapped, those words still hold the samples of the last lap, and
  // the residuals that these would change are counted. With burst set, the
  // stop follows tx_valid high in every clock from a history read to the
  // next received strobe, which fixes the pairing with the last sample
  // still waiting for the port.
  task stop_tx(int stall, bit note_count, bit burst = 0);
    int     fixes;
    int     errors_before;
    int     unwritten_before;
    int     stale_before;
    bit     wrapped;
    longint start;
    longint restart;
    string  what;
    if (burst) begin
      forever begin
        @(posedge vif.clk);
        #1.0;
        if (rx_next - cycle >= 2)
          break;
      end
      start = rx_next + 2;
      restart = rx_next + transmit_phase() + longint'(stall + 1) * SLOT_CLOCKS;
      tx_next = restart;
      tx_extra.delete();
      for (int n = 0; n < SLOT_CLOCKS - 1; n++)
        tx_extra.push_back(start + n);
      while (cycle < start + SLOT_CLOCKS - 2)
        @(posedge vif.clk);
      #1.0;
      check(last_tx_cycle == start + SLOT_CLOCKS - 2 && last_rx_cycle == last_tx_cycle,
            "the bench did not place the strobes from the history read to the next received strobe");
      progress($sformatf("transmitted strobes in every clock from the history read to the next received strobe, at %0d written",
                         model.tx_count));
    end else begin
      forever begin
        @(posedge vif.clk);
        #1.0;
        if (tx_next - cycle >= 2)
          break;
      end
      restart = tx_next + longint'(stall) * SLOT_CLOCKS;
      tx_next = restart;
    end
    wrapped = model.tx_count >= HISTORY_DEPTH;
    progress($sformatf("transmitted strobes stopped for %0d samples at %0d written, loop delay %0d",
                       stall, model.tx_count, model.delay_in_use()));
    what = $sformatf("the transmitted stream restarted after %0d samples", stall);
    if (note_count)
      what = $sformatf("%s at %0d written", what, model.tx_count);
    fixes = fix_count;
    errors_before = errors;
    unwritten_before = unwritten_residuals;
    stale_before = stale_residuals;
    while (cycle < restart)
      @(posedge vif.clk);
    check(fix_count == fixes, "the model fixed the pairing during the stop");
    check(unwritten_residuals - unwritten_before > BYPASS_STROBES,
          $sformatf("only %0d cancelled residuals read a word above the newest write before the restart",
                    unwritten_residuals - unwritten_before));
    if (wrapped) begin
      check(stale_residuals - stale_before > (unwritten_residuals - unwritten_before) / 2,
            $sformatf("only %0d of %0d cancelled residuals that read a word above the newest write would change with the word's last lap",
                      stale_residuals - stale_before, unwritten_residuals - unwritten_before));
      progress($sformatf("%0d cancelled residuals read a word above the newest write after the wrap, %0d of them would change with the word's last lap, %0d checks failed",
                         unwritten_residuals - unwritten_before, stale_residuals - stale_before,
                         errors - errors_before));
    end else begin
      progress($sformatf("%0d cancelled residuals read a word not written since rst_n, %0d checks failed",
                         unwritten_residuals - unwritten_before, errors - errors_before));
    end

    // The restart is off schedule and fixes the pairing again
    check_recovery(what, fixes, errors_before);
    check_status("after the restart");
    check(last_schedule_error == 1, "the restart after the stop did not set SCHEDULE_ERROR");
    check_taps("after the stop");
  endtask

  // Every history word written before rst_n, then the loop converged with
  // the transmitted strobes held off, and a stop of the strobes early in
  // the first writes after rst_n. On a history shorter than 1,024 samples a
  // second stop comes late in them, and the reads then cross the wrap.
  task test_tx_stall();
    ec_config_t a;
    int     wrap_before;
    int     wrap_failed_before;
    real    suppression;
    budget_cycles = 120000;
    default_echo();
    channel.coupling_delay = 48;
    channel.modulator_delay = 20;
    short_symbols(540);
    a = make_set(1, 1, 48, 20, 2, 0);
    bring_up(a, 5, 540, 60);

    // Fill every history word, then reset the clk domain with the
    // transmitted strobes held off until the set has converged again
    while (model.tx_count < 1100)
      @(posedge vif.clk);
    clk_reset(RESET_NS, "with every history word written");
    tx_next = NEVER;
    tx_extra.delete();
    after_clk_reset();
    wait_symbols(6);
    check(tap_error(0) < 0.3, $sformatf("taps %.3f off the echo after rst_n, before the transmitted stream",
                                        tap_error(0)));

    // Start the transmitted stream at transmit phase 5
    forever begin
      @(posedge vif.clk);
      #1.0;
      if (rx_next - cycle >= 2)
        break;
    end
    tx_next = rx_next + 5;

    // Wait until the window holds no sample from before the first
    while (model.tx_count < model.delay_in_use() + TAPS + RECOVERY_SAMPLES)
      @(posedge vif.clk);
    wait_cycles(4 * SLOT_CLOCKS);
    suppression = seen_suppression(checked_number - RECOVERY_SAMPLES + 1, RECOVERY_SAMPLES);
    check(suppression >= RECOVERED_DB,
          $sformatf("echo suppression %.1f dB with the transmitted stream started after rst_n, below %.1f dB",
                    suppression, RECOVERED_DB));
    progress($sformatf("transmitted stream started after rst_n: %.1f dB at %0d written", suppression, model.tx_count));

    // Hold the set through the stop
    stop_symbols();
    wait_cycles(8 * SLOT_CLOCKS);
    check_status("before the stop");
    stall_tx(0);
    if (HISTORY_DEPTH >= 1024)
      return;

    // Stop again where the written count has passed half the history, then
    // follow the reads across the wrap of the written count
    wrap_before = wrap_residuals;
    wrap_failed_before = wrap_failures;
    stall_tx(1);
    while (model.tx_count < HISTORY_DEPTH + model.delay_in_use() + TAPS + 8)
      @(posedge vif.clk);
    wait_cycles(8 * SLOT_CLOCKS);
    check(wrap_residuals - wrap_before >= model.delay_in_use() + TAPS - 1,
          $sformatf("only %0d cancelled residuals read words across the history's wrap at %0d samples",
                    wrap_residuals - wrap_before, HISTORY_DEPTH));
    check(wrap_failures == wrap_failed_before,
          $sformatf("%0d of %0d cancelled residuals that read words across the history's wrap at %0d samples differ from the model",
                    wrap_failures - wrap_failed_before, wrap_residuals - wrap_before, HISTORY_DEPTH));
    progress($sformatf("%0d cancelled residuals read words across the history's wrap at %0d samples, %0d differ from the model",
                       wrap_residuals - wrap_before, HISTORY_DEPTH, wrap_failures - wrap_failed_before));
    check_taps("after the history's wrap");
  endtask

  // Stops of the transmitted strobes once the history has wrapped, where
  // the words above the newest write hold the samples of the last lap and
  // must still read as zero. The second stop follows a burst that leaves a
  // sample waiting where the pairing is fixed. The last stop outlasts twice
  // the history, so that the reads stay ahead of the writes for longer than
  // a count of twice the depth holds.
  task test_tx_stop_wrapped();
    ec_config_t a;
    budget_cycles = 120000;
    default_echo();
    channel.coupling_delay = 48;
    channel.modulator_delay = 20;
    short_symbols(540);
    a = make_set(1, 1, 48, 20, 2, 0);
    bring_up(a, 4, 540, 60);
    converge(5, 6.0, "before the stops");
    check(model.tx_count > HISTORY_DEPTH + model.delay_in_use() + TAPS,
          $sformatf("only %0d samples written before the stops", model.tx_count));

    // Hold the set through the stops
    stop_symbols();
    wait_cycles(8 * SLOT_CLOCKS);
    check_status("before the stops");
    stop_tx(model.delay_in_use() + BYPASS_STROBES + TAPS, 1);
    wait_cycles(20 * SLOT_CLOCKS);
    stop_tx(model.delay_in_use() + BYPASS_STROBES + TAPS, 1, 1);
    wait_cycles(20 * SLOT_CLOCKS);
    stop_tx(2 * HISTORY_DEPTH + model.delay_in_use() + TAPS, 1);
    wait_cycles(20 * SLOT_CLOCKS);
    check_status("at the end of the wrapped stops");
    check(last_schedule_error == 0, "SCHEDULE_ERROR set at the end, with both streams on schedule");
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
      "clip": test_clip();
      "history_stall": test_history_stall();
      "tx_schedule": test_tx_schedule();
      "tx_slip": test_tx_slip();
      "tx_burst": test_tx_burst();
      "tx_stall": test_tx_stall();
      "tx_stop_wrapped": test_tx_stop_wrapped();
      "reset_pilots": test_reset_pilots();
      "commit_reset": test_commit_reset();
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
        @(negedge vif.rst_n_pin);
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

  // Take the smallest even step count that puts hclk within the tolerance,
  // so that the edges lie as far apart as they can. The edge pattern
  // repeats every pattern_clocks clk periods, and this must not be a
  // multiple of 3, so that whole nine-clock slots reach every clk edge of
  // the pattern.
  function bit choose_ratio();
    int  half_steps;
    int  common;
    real error;
    for (int steps = 2; clk_period / real'(2 * steps) >= EDGE_MARGIN_NS; steps += 2) begin
      half_steps = int'($floor(HCLK_NS * real'(steps) / (2.0 * clk_period) + 0.5));
      error = real'(2 * half_steps) * clk_period / real'(steps) - HCLK_NS;
      if (half_steps < 1 || error > HCLK_TOLERANCE * HCLK_NS || -error > HCLK_TOLERANCE * HCLK_NS)
        continue;
      common = steps;
      for (int rest = 2 * half_steps; rest != 0; ) begin
        int next;
        next = common % rest;
        common = rest;
        rest = next;
      end
      if ((2 * half_steps / common) % 3 == 0)
        continue;
      clk_steps = steps;
      hclk_steps = 2 * half_steps;
      pattern_clocks = hclk_steps / common;
      return 1;
    end
    return 0;
  endfunction

  // Smallest count of strobes that moves a strobe one clk edge on in the
  // pattern of hclk edges
  function int pattern_stride();
    for (int strobes = 1; strobes < pattern_clocks; strobes++)
      if ((strobes * SLOT_CLOCKS) % pattern_clocks == 1)
        return strobes;
    return 1;
  endfunction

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
    // Keep every hclk edge half a step of clk away from the clk edges. clk
    // runs at an even number of steps and hclk at a whole number of steps
    // in each half period, with its edges on the half steps. A netlist's
    // flops switch 0.1 ns after their edge. Where a clk edge came less than
    // that before an hclk edge, a synchronizer of the netlist took the old
    // value and the RTL's took the new one, a tap read took one more wait
    // state, and the runs went different ways from there.
    if (!choose_ratio()) begin
      $display("BENCH FAIL: no clock ratio puts hclk within %.0f%% of %.1f ns and its edges %.2f ns from those of clk at %.3f ns",
               100.0 * HCLK_TOLERANCE, HCLK_NS, EDGE_MARGIN_NS, clk_period);
      $finish;
    end
    hclk_half = real'(hclk_steps / 2) * clk_period / real'(clk_steps);
    hclk_phase = clk_period / 2.0 + clk_period / real'(2 * clk_steps) +
                 real'(rng.range(0, 1999) % hclk_steps - clk_steps / 2) * clk_period / real'(clk_steps);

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
    progress($sformatf("test %s, seed %0d, clk %.3f ns, hclk %.3f ns (%0d steps of clk / %0d), hclk phase %.3f ns",
                       test_name, seed, clk_period, 2.0 * hclk_half, hclk_steps, clk_steps, hclk_phase));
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

  // Run the test of +test, then those of +then in their order (names
  // separated by commas), each with a bench of its own
  initial begin
    string first;
    string chain;
    string names[$];
    int    from;
    first = "workload";
    chain = "";
    void'($value$plusargs("test=%s", first));
    void'($value$plusargs("then=%s", chain));
    from = 0;
    for (int n = 0; n <= chain.len(); n++) begin
      if (n == chain.len() || chain.getc(n) == ",") begin
        if (n > from)
          names.push_back(chain.substr(from, n - 1));
        from = n + 1;
      end
    end
    bench = new(bus);
    bench.run(first, names.size() == 0);
    foreach (names[n]) begin
      if (!bench.stopped)
        break;
      bench = new(bus);
      bench.run(names[n], n == names.size() - 1);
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

  // Log the STATUS and INFO reads
  // With +residual_log, every read of STATUS or INFO that completes also
  // prints one line: the residual cycle count at the hclk edge that ends its
  // data phase, the address, hresp and hrdata. The response is taken at the
  // falling hclk edge before that one, where it has settled. A transfer that
  // hresetn cuts prints nothing.
  logic [11:0] read_address;
  bit          read_open = 0;
  bit          response_ready = 0;
  bit          response_error = 0;
  logic [31:0] response_data;

  always @(negedge bus.hclk) begin
    response_ready = bus.hready === 1'b1;
    response_error = bus.hresp === 1'b1;
    response_data = bus.hrdata;
  end

  always @(posedge bus.hclk) begin
    if (residual_log) begin
      if (bus.hresetn_pin !== 1'b1) begin
        read_open = 0;
      end else if (response_ready) begin
        if (read_open)
          $display("REGREAD %0d %h %b %h", residual_cycle, read_address, response_error, response_data);
        read_open = bus.hsel_pin === 1'b1 && bus.htrans_pin[1] === 1'b1 && bus.hwrite_pin === 1'b0 &&
                    (bus.haddr_pin === 12'h000 || bus.haddr_pin === 12'h024);
        read_address = bus.haddr_pin;
      end
    end
  end

endmodule
