// Echo canceller reference model

`ifndef EC_HISTORY_DEPTH
`define EC_HISTORY_DEPTH 1024
`endif

package ec_model_pkg;
  import ec_pkg::*;

  // Transmit history of the block and the longest loop delay it holds
  localparam int HISTORY_DEPTH = `EC_HISTORY_DEPTH;
  localparam int DELAY_LIMIT = HISTORY_DEPTH - 4;

  typedef struct {
    int i;
    int q;
  } cplx_t;

  class ec_model;
    localparam real PI = 3.14159265358979323846;

    // Keep 4,096 samples, four times the longer history, so that the
    // testbench can take an estimate some samples after its strobe.
    localparam int KEPT_SAMPLES = 4096;

    ec_config_t cfg;
    bit         tx_slip;
    cplx_t      active[TAPS];
    cplx_t      shadow[TAPS];
    bit         shadow_ready;
    cplx_t      spectrum[2][BINS];
    cplx_t      gain[2];
    cplx_t      group_taps[2][TAPS];
    cplx_t      class_taps[2][TAPS];
    cplx_t      correction[TAPS];
    int         tx_count;

    local cplx_t samples[KEPT_SAMPLES];
    local bit    read_unwritten[KEPT_SAMPLES];

    // Slot phase of the last clock and the waiting sample, for each phase
    // that the slot can have before the first received strobe after rst_n.
    // That strobe sets the phase, and the waiting samples agree again after
    // a clock with neither a transmitted strobe nor a read.
    localparam int READ_PHASE = 2;
    local int    slot_phase[SLOT_CLOCKS];
    local bit    sample_waits[SLOT_CLOCKS];
    bit          tx_drop;
    int          tx_dropped;
    local int    cos_table[BINS];
    local int    sin_table[BINS];

    // Saturation and sign extension
    local static function int sat16(longint value);
      if (value > 32767) return 32767;
      if (value < -32768) return -32768;
      return int'(value);
    endfunction

    local static function int sat12(longint value);
      if (value > 2047) return 2047;
      if (value < -2048) return -2048;
      return int'(value);
    endfunction

    local static function int sign12(int value);
      logic signed [11:0] field;
      field = value[11:0];
      return int'(field);
    endfunction

    local static function int round_away(real value);
      if (value >= 0.0) return $rtoi($floor(value + 0.5));
      return -$rtoi($floor(-value + 0.5));
    endfunction

    function new();
      for (int index = 0; index < BINS; index++) begin
        cos_table[index] = round_away(16384.0 * $cos(2.0 * PI * index / BINS));
        sin_table[index] = round_away(16384.0 * $sin(2.0 * PI * index / BINS));
      end
      reset();
    endfunction

    // Clear all state as rst_n does
    function void reset();
      cfg = '0;
      cfg.window = 7'(TAPS);
      tx_count = 0;
      tx_slip = 0;
      tx_drop = 0;
      tx_dropped = 0;
      foreach (slot_phase[guess]) begin
        slot_phase[guess] = guess;
        sample_waits[guess] = 0;
      end
      foreach (samples[index]) samples[index] = '{0, 0};
      foreach (read_unwritten[index]) read_unwritten[index] = 0;
      clear_sets();
      foreach (group_taps[group, tap]) group_taps[group][tap] = '{0, 0};
      foreach (class_taps[cls, tap]) class_taps[cls][tap] = '{0, 0};
      foreach (correction[tap]) correction[tap] = '{0, 0};
    endfunction

    local function void clear_sets();
      foreach (active[tap]) begin
        active[tap] = '{0, 0};
        shadow[tap] = '{0, 0};
      end
      shadow_ready = 0;
      foreach (spectrum[cls, bin]) spectrum[cls][bin] = '{0, 0};
      gain[0] = '{0, 0};
      gain[1] = '{0, 0};
    endfunction

    // Register set
    function bit apply_config(ec_config_t c);
      bit changed;
      changed = c.loop_delay != cfg.loop_delay || c.tx_delay != cfg.tx_delay ||
                c.window != cfg.window;
      cfg = c;
      if (changed) clear_sets();
      return changed;
    endfunction

    // Follow the history port through one clock from the first accepted
    // strobe after rst_n on. A transmitted strobe in the read clock while a
    // sample waits is dropped. Return 0 where the phases that the slot may
    // still have disagree on the drop.
    function bit clock(bit rx_strobe, bit tx_strobe);
      bit read;
      bit drop;
      bit known;
      known = 1;
      foreach (slot_phase[guess]) begin
        slot_phase[guess] = rx_strobe ? 0 : (slot_phase[guess] + 1) % SLOT_CLOCKS;
        read = slot_phase[guess] == READ_PHASE;
        drop = tx_strobe & read & sample_waits[guess];
        if (guess == 0)
          tx_drop = drop;
        else if (drop != tx_drop)
          known = 0;
        sample_waits[guess] = (tx_strobe & ~drop & (read | sample_waits[guess])) | (sample_waits[guess] & read);
      end
      return known;
    endfunction

    // Transmit history
    // Every accepted sample that the history takes is kept in order,
    // whatever its phase. An off-schedule strobe leaves a slip that the
    // next received strobe takes, also where its sample is dropped.
    function void push_tx(int i, int q, bit off_schedule = 0);
      if (off_schedule)
        tx_slip = 1;
      if (tx_drop) begin
        tx_dropped++;
        return;
      end
      samples[tx_count % KEPT_SAMPLES] = '{sign12(i), sign12(q)};
      tx_count++;
    endfunction

    // Take the slip at an accepted received strobe, which fixes the pairing
    function bit take_slip();
      bit slip;
      slip = tx_slip;
      tx_slip = 0;
      return slip;
    endfunction

    // Note a sample that the history read before its write, which reads
    // zero, whether or not the history has wrapped
    function void mark_unwritten(int m);
      read_unwritten[m % KEPT_SAMPLES] = 1;
    endfunction

    // Forget the reads of the last pairing when the pairing is fixed again.
    // The window that they filled serves only the uncancelled strobes that
    // follow, and a sample written since then is read again with its value.
    function void clear_unwritten();
      foreach (read_unwritten[index]) read_unwritten[index] = 0;
    endfunction

    function bit unwritten(int m);
      return m >= 0 && read_unwritten[m % KEPT_SAMPLES];
    endfunction

    function cplx_t history(int m, bit stale = 0);
      if (m < 0) return '{0, 0};
      if (read_unwritten[m % KEPT_SAMPLES]) begin
        if (stale) return stale_word(m);
        return '{0, 0};
      end
      if (m >= tx_count || m < tx_count - KEPT_SAMPLES) begin
        $error("ec_model: history sample %0d asked with %0d samples pushed", m, tx_count);
        return '{0, 0};
      end
      return samples[m % KEPT_SAMPLES];
    endfunction

    // Word of sample m as the last lap left it, for a read ahead of the
    // writes: the newest sample below tx_count that shares the word, or
    // zero where the word has not been written since rst_n
    local function cplx_t stale_word(int m);
      int older;
      older = m;
      while (older >= tx_count)
        older -= HISTORY_DEPTH;
      if (older < 0 || older < tx_count - KEPT_SAMPLES) return '{0, 0};
      return samples[older % KEPT_SAMPLES];
    endfunction

    function int delay_in_use();
      int delay;
      delay = int'(cfg.loop_delay);
      if (delay < DELAY_MIN) return DELAY_MIN;
      if (delay > DELAY_LIMIT) return DELAY_LIMIT;
      return delay;
    endfunction

    // Estimate and residual. With stale set, the words read ahead of the
    // writes hold what the last lap left in them.
    function cplx_t estimate(int m, bit stale = 0);
      longint sum_i;
      longint sum_q;
      int     delay;
      cplx_t  x;
      cplx_t  result;
      sum_i = 0;
      sum_q = 0;
      delay = delay_in_use();
      for (int k = 0; k < TAPS; k++) begin
        x = history(m - delay - k, stale);
        sum_i += longint'(active[k].i) * x.i - longint'(active[k].q) * x.q;
        sum_q += longint'(active[k].i) * x.q + longint'(active[k].q) * x.i;
      end
      result.i = int'((sum_i + 8192) >>> 14);
      result.q = int'((sum_q + 8192) >>> 14);
      return result;
    endfunction

    // Set by residual() when the clamp changed I or Q
    bit         clip_i;
    bit         clip_q;

    function cplx_t residual(int ri, int rq, int m, bit bypass);
      cplx_t  y;
      cplx_t  e;
      longint difference_i;
      longint difference_q;
      y = '{0, 0};
      if (!bypass && cfg.cancel_en) y = estimate(m);
      difference_i = longint'(sign12(ri)) - longint'(y.i);
      difference_q = longint'(sign12(rq)) - longint'(y.q);
      e.i = sat12(difference_i);
      e.q = sat12(difference_q);
      clip_i = longint'(e.i) != difference_i;
      clip_q = longint'(e.q) != difference_q;
      return e;
    endfunction

    // Pilot path
    function void pilot(int pi, int pq, int carrier, bit p2, bit ref_bit);
      longint boost;
      longint ui;
      longint uq;
      int     k;
      int     cls;
      int     fft_log;
      int     shift;
      longint kr;
      longint total;
      int     index;
      int     bin;
      longint di;
      longint dq;
      longint vi;
      longint vq;
      longint xi;
      longint xq;
      int     average;

      // Remove reference and boost
      boost = p2 ? longint'(cfg.gain_p2) : longint'(cfg.gain_scattered);
      ui = (longint'(sign12(pi)) * boost) >>> 14;
      uq = (longint'(sign12(pq)) * boost) >>> 14;
      if (ref_bit) begin
        ui = -ui;
        uq = -uq;
      end

      // Pick the sign class
      k = carrier & 32'h7fff;
      cls = 0;
      if (cfg.miso) cls = p2 ? (k / 3) & 1 : ((k / 3) >> cfg.dx_shift) & 1;

      // Track the main-path gain
      gain[cls].i += int'((ui - longint'(gain[cls].i)) >>> 5);
      gain[cls].q += int'((uq - longint'(gain[cls].q)) >>> 5);

      // Find phase index and bin
      fft_log = int'(cfg.fft_log);
      if (fft_log > 5) fft_log = 5;
      shift = fft_log + 1;
      kr = longint'(k) - longint'(cfg.center);
      total = longint'(delay_in_use()) + longint'(cfg.tx_delay);
      index = int'(((kr * total) >>> shift) & 511);
      bin = int'((kr >>> shift) & 511);

      // Take out the main path with the new gain and rotate
      di = ui - longint'(gain[cls].i);
      dq = uq - longint'(gain[cls].q);
      vi = (di * cos_table[index] - dq * sin_table[index]) >>> 14;
      vq = (di * sin_table[index] + dq * cos_table[index]) >>> 14;

      // Average into the bin
      average = int'(cfg.average);
      xi = longint'(spectrum[cls][bin].i);
      xq = longint'(spectrum[cls][bin].q);
      spectrum[cls][bin].i = sat16(xi + ((vi - xi) >>> average));
      spectrum[cls][bin].q = sat16(xq + ((vq - xq) >>> average));
    endfunction

    // Transform
    local function cplx_t mul(longint ai, longint aq, int index, int shift);
      cplx_t result;
      result.i = sat16((ai * cos_table[index] - aq * sin_table[index]) >>> shift);
      result.q = sat16((ai * sin_table[index] + aq * cos_table[index]) >>> shift);
      return result;
    endfunction

    function void transform(int cls, output cplx_t h[BINS]);
      cplx_t  z[BINS];
      longint ai[4];
      longint aq[4];
      longint ci[4];
      longint cq[4];
      int     size;
      int     base;

      // Radix-2 pass
      for (int j = 0; j < BINS / 2; j++) begin
        ai[0] = longint'(spectrum[cls][j].i);
        aq[0] = longint'(spectrum[cls][j].q);
        ai[1] = longint'(spectrum[cls][j + BINS / 2].i);
        aq[1] = longint'(spectrum[cls][j + BINS / 2].q);
        z[j].i = sat16((ai[0] + ai[1]) >>> 1);
        z[j].q = sat16((aq[0] + aq[1]) >>> 1);
        z[j + BINS / 2] = mul(ai[0] - ai[1], aq[0] - aq[1], j, 15);
      end

      // Radix-4 passes
      for (int span = 64; span >= 1; span /= 4) begin
        size = 4 * span;
        for (int group = 0; group < BINS / size; group++) begin
          base = group * size;
          for (int j = 0; j < span; j++) begin
            for (int p = 0; p < 4; p++) begin
              ai[p] = longint'(z[base + j + p * span].i);
              aq[p] = longint'(z[base + j + p * span].q);
            end
            ci[0] = ai[0] + ai[1] + ai[2] + ai[3];
            cq[0] = aq[0] + aq[1] + aq[2] + aq[3];
            ci[1] = ai[0] - aq[1] - ai[2] + aq[3];
            cq[1] = aq[0] + ai[1] - aq[2] - ai[3];
            ci[2] = ai[0] - ai[1] + ai[2] - ai[3];
            cq[2] = aq[0] - aq[1] + aq[2] - aq[3];
            ci[3] = ai[0] + aq[1] - ai[2] - aq[3];
            cq[3] = aq[0] - ai[1] - aq[2] + ai[3];
            for (int p = 0; p < 4; p++)
              z[base + j + p * span] = mul(ci[p], cq[p], (p * j * (BINS / size)) % BINS, 16);
          end
        end
      end

      // Undo the digit reversal
      for (int t = 0; t < BINS; t++)
        h[t] = z[(t & 1) * 256 + ((t >> 1) & 3) * 64 + ((t >> 3) & 3) * 16 +
                 ((t >> 5) & 3) * 4 + ((t >> 7) & 3)];
    endfunction

    // Update
    local function void normalize(cplx_t taps[TAPS], cplx_t main_gain, output cplx_t result[TAPS]);
      longint power;
      int     shift;
      power = longint'(main_gain.i) * main_gain.i + longint'(main_gain.q) * main_gain.q;
      // Take sh as floor(log2 P) - 14, or 0 while P is below 2^15
      shift = 0;
      while ((power >>> (shift + 15)) != 0) shift++;
      for (int t = 0; t < TAPS; t++) begin
        result[t].i = sat16((longint'(taps[t].i) * main_gain.i + longint'(taps[t].q) * main_gain.q) >>> shift);
        result[t].q = sat16((longint'(taps[t].q) * main_gain.i - longint'(taps[t].i) * main_gain.q) >>> shift);
      end
    endfunction

    function void run_update();
      cplx_t h[BINS];
      cplx_t group_gain[2];
      cplx_t normalized[2][TAPS];
      int    window;
      int    step;

      // Transform both classes
      for (int cls = 0; cls < 2; cls++) begin
        transform(cls, h);
        for (int t = 0; t < TAPS; t++) class_taps[cls][t] = h[t];
      end

      // Separate the groups
      if (cfg.miso) begin
        for (int t = 0; t < TAPS; t++) begin
          group_taps[0][t].i = (class_taps[0][t].i + class_taps[1][t].i) >>> 1;
          group_taps[0][t].q = (class_taps[0][t].q + class_taps[1][t].q) >>> 1;
          group_taps[1][t].i = (class_taps[0][t].i - class_taps[1][t].i) >>> 1;
          group_taps[1][t].q = (class_taps[0][t].q - class_taps[1][t].q) >>> 1;
        end
        group_gain[0].i = (gain[0].i + gain[1].i) >>> 1;
        group_gain[0].q = (gain[0].q + gain[1].q) >>> 1;
        group_gain[1].i = (gain[0].i - gain[1].i) >>> 1;
        group_gain[1].q = (gain[0].q - gain[1].q) >>> 1;
      end else begin
        for (int t = 0; t < TAPS; t++) begin
          group_taps[0][t] = class_taps[0][t];
          group_taps[1][t] = '{0, 0};
        end
        group_gain[0] = gain[0];
        group_gain[1] = '{0, 0};
      end

      // Normalize by the main-path gain
      normalize(group_taps[0], group_gain[0], normalized[0]);
      normalize(group_taps[1], group_gain[1], normalized[1]);
      for (int t = 0; t < TAPS; t++) begin
        if (cfg.miso) begin
          correction[t].i = (normalized[0][t].i + normalized[1][t].i) >>> 1;
          correction[t].q = (normalized[0][t].q + normalized[1][t].q) >>> 1;
        end else begin
          correction[t] = normalized[0][t];
        end
      end

      // Step inside the window
      window = int'(cfg.window);
      if (window > TAPS) window = TAPS;
      step = int'(cfg.step);
      for (int t = 0; t < TAPS; t++) begin
        if (t < window) begin
          shadow[t].i = sat16(longint'(active[t].i) + (longint'(correction[t].i) >>> step));
          shadow[t].q = sat16(longint'(active[t].q) + (longint'(correction[t].q) >>> step));
        end else begin
          shadow[t] = '{0, 0};
        end
      end
      shadow_ready = 1;
    endfunction

    function void swap();
      active = shadow;
      shadow_ready = 0;
    endfunction

    // Table values
    function int table_cos(int index);
      return cos_table[index & 511];
    endfunction

    function int table_sin(int index);
      return sin_table[index & 511];
    endfunction
  endclass
endpackage
