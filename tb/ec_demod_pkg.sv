// Demodulator and channel emulation

package ec_demod_pkg;

  import ec_pkg::*;

  localparam real PI = 3.14159265358979323846;

  // Nominal pilot amplitude at the demodulator output, before boost
  localparam real PILOT_SCALE = 512.0;

  typedef struct {
    int     carrier;
    int     value_i;
    int     value_q;
    bit     p2;
    bit     ref_bit;
    bit     last;
    int     symbol;
    longint not_before;
  } pilot_t;

  // Carrier layout of one FFT mode
  typedef struct {
    string name;
    int    fft_log;
    int    kmax;
    int    center;
  } ofdm_mode_t;

  // Scattered pilot pattern
  typedef struct {
    string name;
    int    dx;
    int    dy;
    int    dx_shift;
    real   boost;
  } pilot_pattern_t;

  // Loop state seen by the demodulator during one symbol
  typedef struct {
    int  taps_i[TAPS];
    int  taps_q[TAPS];
    bit  cancel;
    int  delay;
    int  kind_p2;
    int  scattered_index;
    int  mode_kmax;
  } symbol_state_t;

  // Xorshift source, so that every run repeats from its seed
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h1234567;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // Uniform integer in lo..hi
    function int range(int lo, int hi);
      longint unsigned span;
      span = longint'(hi) - longint'(lo) + 1;
      return lo + int'(next() % span);
    endfunction
  endclass

  function automatic ofdm_mode_t mode_1k();
    ofdm_mode_t m;
    m.name = "1K";
    m.fft_log = 0;
    m.kmax = 852;
    m.center = 426;
    return m;
  endfunction

  function automatic ofdm_mode_t mode_8k(bit extended);
    ofdm_mode_t m;
    m.name = extended ? "8K extended" : "8K normal";
    m.fft_log = 3;
    m.kmax = extended ? 6912 : 6816;
    m.center = m.kmax / 2;
    return m;
  endfunction

  function automatic ofdm_mode_t mode_32k(bit extended);
    ofdm_mode_t m;
    m.name = extended ? "32K extended" : "32K normal";
    m.fft_log = 5;
    m.kmax = extended ? 27840 : 27264;
    m.center = m.kmax / 2;
    return m;
  endfunction

  function automatic pilot_pattern_t pattern(int number);
    pilot_pattern_t p;
    p.name = $sformatf("PP%0d", number);
    case (number)
      1: begin p.dx = 3;  p.dy = 4;  p.boost = 4.0 / 3.0; end
      2: begin p.dx = 6;  p.dy = 2;  p.boost = 4.0 / 3.0; end
      3: begin p.dx = 6;  p.dy = 4;  p.boost = 7.0 / 4.0; end
      4: begin p.dx = 12; p.dy = 2;  p.boost = 7.0 / 4.0; end
      5: begin p.dx = 12; p.dy = 4;  p.boost = 7.0 / 3.0; end
      6: begin p.dx = 24; p.dy = 2;  p.boost = 7.0 / 3.0; end
      7: begin p.dx = 24; p.dy = 4;  p.boost = 7.0 / 3.0; end
      default: begin p.dx = 6; p.dy = 16; p.boost = 7.0 / 3.0; end
    endcase
    p.dx_shift = $clog2(p.dx / 3);
    return p;
  endfunction

  function automatic real p2_boost(ofdm_mode_t m, bit miso);
    if (m.fft_log == 5 && !miso)
      return $sqrt(37.0) / 5.0;
    return $sqrt(31.0) / 5.0;
  endfunction

  function automatic int gain_of(real boost);
    return int'($floor(65536.0 / boost + 0.5));
  endfunction

  // Reference bits from an 11-bit PRBS (x^11 + x^2 + 1), one per carrier
  bit prbs_table[32768];
  bit prbs_ready = 0;

  function automatic bit reference_bit(int carrier, int symbol);
    if (!prbs_ready) begin
      logic [10:0] shift;
      shift = 11'h7FF;
      for (int k = 0; k < 32768; k++) begin
        prbs_table[k] = shift[0];
        shift = {shift[0] ^ shift[2], shift[10:1]};
      end
      prbs_ready = 1;
    end
    return prbs_table[carrier] ^ symbol[0];
  endfunction

  // Sign class of a pilot under the MISO rule
  function automatic int sign_class(int carrier, bit p2, int dx_shift);
    int third;
    third = carrier / 3;
    if (p2)
      return third & 1;
    return (third >> dx_shift) & 1;
  endfunction

  function automatic int clamp12(real value);
    int rounded;
    rounded = int'($floor(value + 0.5));
    if (rounded > 2047)
      return 2047;
    if (rounded < -2048)
      return -2048;
    return rounded;
  endfunction

  // Channel of the repeater loop as the bench builds it
  class loop_channel;
    // Main path, group 1 and group 2 in MISO
    real main_gain = 1.0;
    real main_phase_deg = 0.0;
    bit  miso = 0;
    real second_gain = 0.0;
    real second_phase_deg = 0.0;
    int  second_delay = 0;

    // Echo coupled from the transmit port, Q14 taps from coupling_delay on
    int  echo_i[TAPS];
    int  echo_q[TAPS];
    int  coupling_delay = 40;
    int  modulator_delay = 8;

    function new();
      foreach (echo_i[t]) begin
        echo_i[t] = 0;
        echo_q[t] = 0;
      end
    endfunction

    function void clear_echo();
      foreach (echo_i[t]) begin
        echo_i[t] = 0;
        echo_q[t] = 0;
      end
    endfunction

    // Residual echo response times the main path at one carrier
    function void response(int kr, int fft_log, symbol_state_t s, int klass,
                           output real value_i, output real value_q);
      real omega, echo_re, echo_im, angle, main_re, main_im, second_re, second_im;
      real weight_re, weight_im;
      omega = 2.0 * PI * real'(kr) / real'(1024 << fft_log);
      echo_re = 0.0;
      echo_im = 0.0;
      for (int t = 0; t < TAPS; t++) begin
        if (echo_i[t] != 0 || echo_q[t] != 0) begin
          angle = -omega * real'(coupling_delay + modulator_delay + t);
          weight_re = real'(echo_i[t]) / 16384.0;
          weight_im = real'(echo_q[t]) / 16384.0;
          echo_re += weight_re * $cos(angle) - weight_im * $sin(angle);
          echo_im += weight_re * $sin(angle) + weight_im * $cos(angle);
        end
        if (s.cancel && (s.taps_i[t] != 0 || s.taps_q[t] != 0)) begin
          angle = -omega * real'(s.delay + modulator_delay + t);
          weight_re = real'(s.taps_i[t]) / 16384.0;
          weight_im = real'(s.taps_q[t]) / 16384.0;
          echo_re -= weight_re * $cos(angle) - weight_im * $sin(angle);
          echo_im -= weight_re * $sin(angle) + weight_im * $cos(angle);
        end
      end

      main_re = main_gain * $cos(main_phase_deg * PI / 180.0);
      main_im = main_gain * $sin(main_phase_deg * PI / 180.0);
      if (miso) begin
        angle = second_phase_deg * PI / 180.0 - omega * real'(second_delay);
        second_re = second_gain * $cos(angle);
        second_im = second_gain * $sin(angle);
        if (klass == 0) begin
          main_re += second_re;
          main_im += second_im;
        end else begin
          main_re -= second_re;
          main_im -= second_im;
        end
      end

      value_i = main_re * (1.0 + echo_re) - main_im * echo_im;
      value_q = main_re * echo_im + main_im * (1.0 + echo_re);
    endfunction

    // Pilots of one symbol in carrier order
    function void make_pilots(ofdm_mode_t mode, pilot_pattern_t pp, symbol_state_t s,
                              int symbol, ref pilot_t pilots[$]);
      pilot_t p;
      real boost, value_i, value_q, sign;
      int klass;
      pilots.delete();
      boost = s.kind_p2 != 0 ? p2_boost(mode, miso) : pp.boost;
      for (int k = 0; k <= mode.kmax; k++) begin
        if (s.kind_p2 != 0) begin
          if (k % 3 != 0)
            continue;
        end else if (k % (pp.dx * pp.dy) != pp.dx * (s.scattered_index % pp.dy)) begin
          continue;
        end
        klass = sign_class(k, s.kind_p2 != 0, pp.dx_shift);
        response(k - mode.center, mode.fft_log, s, klass, value_i, value_q);
        p.carrier = k;
        p.p2 = s.kind_p2 != 0;
        p.ref_bit = reference_bit(k, symbol);
        sign = p.ref_bit ? -1.0 : 1.0;
        p.value_i = clamp12(sign * PILOT_SCALE * boost * value_i);
        p.value_q = clamp12(sign * PILOT_SCALE * boost * value_q);
        p.last = 0;
        p.symbol = symbol;
        p.not_before = 0;
        pilots.push_back(p);
      end
      if (pilots.size() > 0)
        pilots[pilots.size() - 1].last = 1;
    endfunction
  endclass

endpackage
