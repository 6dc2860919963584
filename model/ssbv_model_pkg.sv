// Bit-true reference model of the ssbv PSS search path
package ssbv_model_pkg;

  typedef struct {
    int           hyp;
    int           window;
    logic [31:0]  tdata;
    longint       complete_cycle;
  } pss_report_t;

  typedef struct {
    int           window;
    int           hyp;
    logic [127:0] seg;
    longint       m0;
    int           bin;
    int           residual_field;
    longint       complete_cycle;
  } trigger_t;

  localparam int HYPOTHESES = 18;
  localparam int MAX_LANES = 12;
  localparam longint MIN_SPACING = 16;
  localparam longint REPORT_LATENCY = 80;

  // Windows this close to an enable or disable may or may not be searched,
  // because the setting reaches the core a few cycles after the register write
  localparam longint EDGE_GUARD = 16;

  typedef enum int {NOT_SEARCHED, COMPARED, UNKNOWN} window_class_t;

  // HB1 taps at odd distance 1, 3, .. 35 from the centre (Q17, centre 65,536)
  localparam longint HB1_CENTRE = 65536;
  localparam longint HB1_TAP [18] = '{
    41678, -13777, 8129, -5661, 4257, -3337, 2680, -2184, 1794,
    -1479, 1219, -1001, 818, -662, 531, -419, 326, -552
  };

  function automatic longint saturate16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic logic [31:0] report_word(int hyp, int window, longint metric);
    logic [4:0] exponent;
    logic [10:0] mantissa;
    longint shift;
    shift = 0;
    if (metric >= 2048)
      while ((metric >> (shift + 11)) != 0)
        shift++;
    exponent = 5'(shift);
    mantissa = 11'(metric >> shift);
    return {5'(hyp), 11'(window), exponent, mantissa};
  endfunction

  class ssbv_search_model;

    int lane_count;
    int step_count;
    int search_step;
    int threshold;
    int span_length;

    // Bank taps, decoded as they are loaded
    int tap_i [MAX_LANES][8][128];
    int tap_q [MAX_LANES][8][128];

    // Search enable history
    bit search_on;
    longint enable_cycle;
    longint disable_cycle;

    // Ingress and sample numbering
    bit have_last;
    longint last_cycle;
    longint input_count;
    longint hb1_count;
    longint window_count;

    // The last four windows
    longint window_cycle [4];
    window_class_t window_class [4];
    longint window_correlations [4];

    // Filter and window history, indexed modulo their length
    longint input_i [128];
    longint input_q [128];
    longint hb1_i [16];
    longint hb1_q [16];
    longint window_i [128];
    longint window_q [128];
    longint energy;

    // Every HB1 output since the last core reset, for the decode model
    int hb1_history_i [$];
    int hb1_history_q [$];

    // Open span
    bit span_open;
    longint span_max;
    longint peak_metric;
    int span_quiet;
    trigger_t peak;

    // Expected outputs
    pss_report_t pss_q [$];
    trigger_t trig_q [$];
    pss_report_t pss_unknown_q [$];
    trigger_t trig_unknown_q [$];
    int unknown_window_q [$];

    // Counts since construction
    longint windows_searched;
    longint correlations;
    longint overruns;
    longint unknown_windows;
    longint unknown_detections;
    longint span_rule_divergences;
    int first_window_after_enable;

    function new(int lanes);
      lane_count = lanes;
      step_count = (HYPOTHESES + 2 * lanes - 1) / (2 * lanes);
      search_step = 0;
      threshold = 'h200;
      span_length = 8;
      search_on = 0;
      enable_cycle = 0;
      disable_cycle = 0;
      windows_searched = 0;
      correlations = 0;
      overruns = 0;
      unknown_windows = 0;
      unknown_detections = 0;
      span_rule_divergences = 0;
      first_window_after_enable = -1;
      for (int lane = 0; lane < MAX_LANES; lane++)
        for (int word = 0; word < 256; word++)
          load_bank(lane, word, '0);
      clear_core();
    endfunction

    // Settings

    function void load_bank(int lane, int word, logic [31:0] data);
      int slot;
      int w;
      slot = word / 32;
      w = word % 32;
      for (int t = 0; t < 4; t++) begin
        tap_i[lane][slot][4 * w + t] = int'($signed(data[8 * t +: 4]));
        tap_q[lane][slot][4 * w + t] = int'($signed(data[8 * t + 4 +: 4]));
      end
    endfunction

    function void set_search(bit enable, longint cycle);
      if (enable && !search_on) begin
        enable_cycle = cycle;
        first_window_after_enable = -1;
        // Windows that completed just before the enable may still be
        // inside the block's pipeline when the enable lands
        for (longint n = window_count - 4; n < window_count; n++)
          if (n >= 127 && window_class[slot4(n)] == NOT_SEARCHED && window_cycle[slot4(n)] >= cycle - REPORT_LATENCY)
            mark_unknown(n);
      end
      if (!enable && search_on) begin
        disable_cycle = cycle;
        retract_after(cycle - REPORT_LATENCY);
        span_open = 0;
      end
      search_on = enable;
    endfunction

    function void set_threshold(int thr);
      threshold = thr & 'hFFFF;
    endfunction

    function void set_span(int span);
      if (span < 1)
        span_length = 1;
      else if (span > 64)
        span_length = 64;
      else
        span_length = span;
    endfunction

    function void set_step(int step);
      search_step = step % step_count;
    endfunction

    function void core_reset(longint cycle);
      retract_after(cycle - REPORT_LATENCY);
      clear_core();
      if (search_on) begin
        enable_cycle = cycle;
        first_window_after_enable = -1;
      end
    endfunction

    // First window compared after the latest enable or core reset, -1 until it completes
    function int first_compared_window();
      return first_window_after_enable;
    endfunction

    // Samples

    function void push_obs(longint cycle, logic [31:0] data);
      bit overrun;
      overrun = have_last && (cycle - last_cycle < MIN_SPACING);
      have_last = 1;
      last_cycle = cycle;
      if (overrun) begin
        overruns++;
        return;
      end

      input_i[slot128(input_count)] = longint'($signed(data[15:0]));
      input_q[slot128(input_count)] = longint'($signed(data[31:16]));
      input_count++;
      if (input_count % 2 == 0)
        hb1_step(cycle);
    endfunction

    // Internals

    function int slot4(longint index);
      return int'(index % 4);
    endfunction

    function int slot16(longint index);
      return int'(index % 16);
    endfunction

    function int slot128(longint index);
      return int'(index % 128);
    endfunction

    function void clear_core();
      have_last = 0;
      last_cycle = 0;
      input_count = 0;
      hb1_count = 0;
      window_count = 0;
      energy = 0;
      span_open = 0;
      span_quiet = 0;
      span_max = 0;
      peak_metric = 0;
      for (int i = 0; i < 4; i++) begin
        window_cycle[i] = 0;
        window_class[i] = NOT_SEARCHED;
        window_correlations[i] = 0;
      end
      for (int i = 0; i < 128; i++) begin
        input_i[i] = 0;
        input_q[i] = 0;
        window_i[i] = 0;
        window_q[i] = 0;
      end
      for (int i = 0; i < 16; i++) begin
        hb1_i[i] = 0;
        hb1_q[i] = 0;
      end
      hb1_history_i.delete();
      hb1_history_q.delete();
    endfunction

    function void mark_unknown(longint n);
      window_class[slot4(n)] = UNKNOWN;
      unknown_windows++;
      unknown_window_q.push_back(int'(n));
    endfunction

    // Outputs of windows that completed at or after the given cycle may be
    // lost in the block, so they move to the unknown queues
    function void retract_after(longint cycle);
      pss_report_t kept_reports [$];
      trigger_t kept_triggers [$];
      foreach (pss_q[i])
        if (pss_q[i].complete_cycle >= cycle)
          pss_unknown_q.push_back(pss_q[i]);
        else
          kept_reports.push_back(pss_q[i]);
      foreach (trig_q[i])
        if (trig_q[i].complete_cycle >= cycle)
          trig_unknown_q.push_back(trig_q[i]);
        else
          kept_triggers.push_back(trig_q[i]);
      pss_q = kept_reports;
      trig_q = kept_triggers;
      for (longint n = window_count - 4; n < window_count; n++)
        if (n >= 127 && window_class[slot4(n)] == COMPARED && window_cycle[slot4(n)] >= cycle) begin
          windows_searched--;
          correlations -= window_correlations[slot4(n)];
          mark_unknown(n);
        end
    endfunction

    function longint input_at(longint index, bit quadrature);
      if (index < 0)
        return 0;
      return quadrature ? input_q[slot128(index)] : input_i[slot128(index)];
    endfunction

    function longint hb1_at(longint index, bit quadrature);
      if (index < 0)
        return 0;
      return quadrature ? hb1_q[slot16(index)] : hb1_i[slot16(index)];
    endfunction

    function longint hb1_output(longint m, bit quadrature);
      longint centre;
      longint acc;
      centre = 2 * m - 34;
      acc = HB1_CENTRE * input_at(centre, quadrature);
      for (int i = 0; i < 18; i++) begin
        longint d;
        d = 2 * i + 1;
        acc += HB1_TAP[i] * (input_at(centre - d, quadrature) + input_at(centre + d, quadrature));
      end
      return saturate16((acc + (longint'(1) << 16)) >>> 17);
    endfunction

    function longint hb2_output(longint n, bit quadrature);
      longint centre;
      longint acc;
      centre = 2 * n - 4;
      acc = 256 * hb1_at(centre, quadrature)
          + 150 * (hb1_at(centre - 1, quadrature) + hb1_at(centre + 1, quadrature))
          - 25 * (hb1_at(centre - 3, quadrature) + hb1_at(centre + 3, quadrature))
          + 3 * (hb1_at(centre - 5, quadrature) + hb1_at(centre + 5, quadrature));
      return saturate16((acc + 256) >>> 9);
    endfunction

    function void hb1_step(longint cycle);
      hb1_i[slot16(hb1_count)] = hb1_output(hb1_count, 0);
      hb1_q[slot16(hb1_count)] = hb1_output(hb1_count, 1);
      hb1_history_i.push_back(int'(hb1_i[slot16(hb1_count)]));
      hb1_history_q.push_back(int'(hb1_q[slot16(hb1_count)]));
      hb1_count++;
      if (hb1_count % 2 == 0)
        hb2_step(cycle);
    endfunction

    function void hb2_step(longint cycle);
      longint n;
      longint sample_i;
      longint sample_q;
      n = window_count;
      sample_i = hb2_output(n, 0);
      sample_q = hb2_output(n, 1);

      // The slot still holds sample n - 128, which leaves the window
      energy -= window_i[slot128(n)] * window_i[slot128(n)] + window_q[slot128(n)] * window_q[slot128(n)];
      window_i[slot128(n)] = sample_i;
      window_q[slot128(n)] = sample_q;
      energy += sample_i * sample_i + sample_q * sample_q;

      window_cycle[slot4(n)] = cycle;
      window_class[slot4(n)] = NOT_SEARCHED;
      window_correlations[slot4(n)] = 0;
      window_count++;
      if (n >= 127)
        window_done(n, cycle);
    endfunction

    function void window_done(longint n, longint cycle);
      longint previous_cycle;
      previous_cycle = window_cycle[slot4(n - 1)];
      if (!search_on) begin
        if (disable_cycle > enable_cycle && cycle < disable_cycle + EDGE_GUARD) begin
          mark_unknown(n);
          if (evaluate(n, cycle, 0))
            unknown_detections++;
        end
        return;
      end
      if (previous_cycle < enable_cycle + EDGE_GUARD) begin
        mark_unknown(n);
        if (evaluate(n, cycle, 0))
          unknown_detections++;
        return;
      end
      if (first_window_after_enable < 0)
        first_window_after_enable = int'(n);
      window_class[slot4(n)] = COMPARED;
      windows_searched++;
      void'(evaluate(n, cycle, 1));
    endfunction

    // Lanes, peak and span for one window. Returns whether the window detects.
    function bit evaluate(longint n, longint cycle, bit compared);
      longint best_metric;
      int best_hyp;
      longint best_seg_i [4];
      longint best_seg_q [4];
      longint active;
      bit detect;

      best_metric = -1;
      best_hyp = -1;
      active = 0;
      for (int lane = 0; lane < lane_count; lane++) begin
        for (int r = 0; r < 2; r++) begin
          int h;
          int slot;
          longint seg_i [4];
          longint seg_q [4];
          longint metric;
          h = 2 * (search_step * lane_count + lane) + r;
          slot = 2 * search_step + r;
          if (h >= HYPOTHESES)
            continue;
          active++;
          metric = 0;
          for (int j = 0; j < 4; j++) begin
            longint sum_i;
            longint sum_q;
            sum_i = 0;
            sum_q = 0;
            for (int k = 32 * j; k < 32 * j + 32; k++) begin
              longint x_i;
              longint x_q;
              x_i = window_i[slot128(n - 127 + longint'(k))];
              x_q = window_q[slot128(n - 127 + longint'(k))];
              sum_i += x_i * tap_i[lane][slot][k] - x_q * tap_q[lane][slot][k];
              sum_q += x_i * tap_q[lane][slot][k] + x_q * tap_i[lane][slot][k];
            end
            seg_i[j] = (sum_i + 512) >>> 10;
            seg_q[j] = (sum_q + 512) >>> 10;
            metric += seg_i[j] * seg_i[j] + seg_q[j] * seg_q[j];
          end
          // Lanes are visited in order and rotation 0 before 1, so a strict
          // comparison keeps the first rotation and the lowest lane on a tie
          if (metric > best_metric) begin
            best_metric = metric;
            best_hyp = h;
            best_seg_i = seg_i;
            best_seg_q = seg_q;
          end
        end
      end
      if (best_hyp < 0)
        return 0;

      // Silence must not detect, so the floor and the strict limit both apply
      detect = energy >= 4096 && (best_metric << 12) > longint'(threshold) * (energy >> 8);
      if (!compared)
        return detect;
      correlations += active;
      window_correlations[slot4(n)] = active;

      if (!span_open) begin
        if (detect) begin
          span_open = 1;
          span_max = best_metric;
          new_peak(n, cycle, best_hyp, best_metric, best_seg_i, best_seg_q);
        end
        return detect;
      end

      if (detect && best_metric > span_max) begin
        new_peak(n, cycle, best_hyp, best_metric, best_seg_i, best_seg_q);
      end else begin
        // Comparing with the peak alone would report this window
        if (detect && best_metric > peak_metric)
          span_rule_divergences++;
        span_quiet++;
      end
      if (best_metric > span_max)
        span_max = best_metric;
      if (span_quiet >= span_length) begin
        peak.complete_cycle = cycle;
        trig_q.push_back(peak);
        span_open = 0;
      end
      return detect;
    endfunction

    function void new_peak(longint n, longint cycle, int hyp, longint metric,
                           longint seg_i [4], longint seg_q [4]);
      pss_report_t report;
      report.hyp = hyp;
      report.window = int'(n);
      report.tdata = report_word(hyp, int'(n), metric);
      report.complete_cycle = cycle;
      pss_q.push_back(report);

      span_quiet = 0;
      peak_metric = metric;
      peak.window = int'(n);
      peak.hyp = hyp;
      for (int j = 0; j < 4; j++)
        peak.seg[32 * j +: 32] = {seg_q[j][15:0], seg_i[j][15:0]};
      peak.m0 = 2 * n - 258;
      peak.bin = hyp % 6;
      peak.residual_field = residual_field(seg_i, seg_q);
    endfunction

    function int residual_field(longint seg_i [4], longint seg_q [4]);
      real z_i;
      real z_q;
      real phase;
      longint increment;
      longint field;
      z_i = 0.0;
      z_q = 0.0;
      for (int j = 0; j < 3; j++) begin
        z_i += real'(seg_i[j + 1] * seg_i[j] + seg_q[j + 1] * seg_q[j]);
        z_q += real'(seg_q[j + 1] * seg_i[j] - seg_i[j + 1] * seg_q[j]);
      end
      // a zero sum has phase 0
      phase = (z_i == 0.0 && z_q == 0.0) ? 0.0 : $atan2(z_q, z_i) / (2.0 * 3.14159265358979323846) * 1048576.0;
      increment = longint'($floor(phase / 64.0 + 0.5));
      field = increment >>> 4;
      // +pi and -pi are one angle, so the field wraps like its 10 bits
      if (field > 511)
        field -= 1024;
      return int'(field);
    endfunction

  endclass

  // Decode chain

  localparam int POLAR_N = 512;
  localparam int POLAR_K = 56;
  localparam int PBCH_BITS = 864;
  localparam int SSB_LAST_SAMPLE = 1077;
  localparam logic [23:0] CRC24C_POLY = 24'hB2B117;

  // Frequency correction of one peak: coarse and fine refinement and the SSS search
  // on symbols 0 and 2 transformed with the first increment
  typedef struct {
    int coarse;
    real coarse_edge;
    longint first_increment;
    int nid1;
    bit sss_found;
    longint q_i;
    longint q_q;
    int fine;
    real fine_edge;
    int refinement;
    int wide_products;
  } sync_t;

  typedef struct {
    int nid;
    bit sss_found;
    int dmrs_hypothesis;
    int i_ssb;
    int n_hf;
    bit crc;
    int evm;
    int wide_products;
    int saturated_llrs;
    int zero_llrs;
  } decode_t;

  class ssbv_decode_model;

    // Polar information set, input interleaver pattern for K = 56 and
    // sub-block interleaver pattern, as the generator writes them
    int info_position [POLAR_K];
    int input_pattern [POLAR_K];
    int subblock_pattern [32];
    bit frozen [POLAR_N];
    int quarter_sine [65];
    int wide_products;

    // Symbols 1 to 3 of the SSB being decoded, by FFT bin, and symbols 0 and 2 with
    // the first increment
    longint bins_i [3][256];
    longint bins_q [3][256];
    longint first_i [2][256];
    longint first_q [2][256];

    function new();
      for (int k = 0; k <= 64; k++)
        quarter_sine[k] = int'($floor(16384.0 * $sin(2.0 * 3.14159265358979323846 * real'(k) / 256.0) + 0.5));
      foreach (frozen[i])
        frozen[i] = 1;
    endfunction

    function void set_tables(logic [31:0] words [$]);
      foreach (frozen[i])
        frozen[i] = 1;
      for (int k = 0; k < POLAR_K; k++) begin
        info_position[k] = int'(words[k]);
        input_pattern[k] = int'(words[POLAR_K + k]);
        frozen[info_position[k]] = 0;
      end
      for (int i = 0; i < 32; i++)
        subblock_pattern[i] = int'(words[2 * POLAR_K + i]);
    endfunction

    // Arithmetic helpers

    function longint saturate(longint value, longint limit);
      if (value > limit)
        return limit;
      if (value < -limit)
        return -limit;
      return value;
    endfunction

    function longint saturate16(longint value);
      if (value > 32767)
        return 32767;
      if (value < -32768)
        return -32768;
      return value;
    endfunction

    // S(x, s): x 2^s, rounded half up for negative s
    function longint scale(longint value, int shift);
      if (shift >= 0)
        return value <<< shift;
      return (value + (longint'(1) <<< (-shift - 1))) >>> (-shift);
    endfunction

    // Phase of a complex value in 2^-20 turn, in [-2^19, 2^19]
    function real phase20(real re, real im);
      if (re == 0.0 && im == 0.0)
        return 0.0;
      return $atan2(im, re) / (2.0 * 3.14159265358979323846) * 1048576.0;
    endfunction

    function void table_phasor(int index, output longint cosine, output longint sine);
      int quadrant;
      int r;
      quadrant = (index / 64) % 4;
      r = index % 64;
      case (quadrant)
        0: begin cosine = quarter_sine[64 - r]; sine = quarter_sine[r]; end
        1: begin cosine = -quarter_sine[r]; sine = quarter_sine[64 - r]; end
        2: begin cosine = -quarter_sine[64 - r]; sine = -quarter_sine[r]; end
        default: begin cosine = quarter_sine[r]; sine = -quarter_sine[64 - r]; end
      endcase
    endfunction

    // e^-j theta in Q14, theta in 2^-20 turn
    function void nco_phasor(longint theta, output longint p_i, output longint p_q);
      longint p;
      longint a;
      longint f;
      longint e;
      longint cosine;
      longint sine;
      p = ((theta + 2056) >>> 4) & 16'hFFFF;
      a = p >> 8;
      f = (p & 255) - 128;
      table_phasor(int'(a), cosine, sine);
      e = (3217 * f + 128) >>> 8;
      p_i = cosine - ((e * sine + 65536) >>> 17);
      p_q = -sine - ((e * cosine + 65536) >>> 17);
    endfunction

    function void rotate(longint x_i, longint x_q, longint p_i, longint p_q, output longint y_i, output longint y_q);
      y_i = (x_i * p_i - x_q * p_q + 8192) >>> 14;
      y_q = (x_i * p_q + x_q * p_i + 8192) >>> 14;
      if (y_i > 65535 || y_i < -65536 || y_q > 65535 || y_q < -65536)
        wide_products++;
    endfunction

    // Four-point DFT, each output halved, rounded half up and saturated
    function void butterfly(longint y_i [4], longint y_q [4], output longint out_i [4], output longint out_q [4]);
      for (int k = 0; k < 4; k++) begin
        longint sum_i;
        longint sum_q;
        sum_i = 0;
        sum_q = 0;
        for (int q = 0; q < 4; q++) begin
          case ((q * k) % 4)
            0: begin sum_i += y_i[q]; sum_q += y_q[q]; end
            1: begin sum_i += y_q[q]; sum_q -= y_i[q]; end
            2: begin sum_i -= y_i[q]; sum_q -= y_q[q]; end
            default: begin sum_i -= y_q[q]; sum_q += y_i[q]; end
          endcase
        end
        out_i[k] = saturate16((sum_i + 1) >>> 1);
        out_q[k] = saturate16((sum_q + 1) >>> 1);
      end
    endfunction

    function int digit_reverse(int index);
      return ((index >> 6) & 3) | (((index >> 4) & 3) << 2) | (((index >> 2) & 3) << 4) | ((index & 3) << 6);
    endfunction

    // Offset from m0 of FFT input t of symbol l. The window ends 8 samples before the
    // end of the symbol, and its last 8 inputs come from the cyclic prefix.
    function longint window_offset(int l, int t);
      return 274 * l + t - (t >= 248 ? 256 : 0);
    endfunction

    // FFT of SSB symbol l (0 to 3) from the ring, derotated by the increment
    function void transform(ssbv_search_model search, longint m0, longint increment, int l,
                            output longint bin_i [256], output longint bin_q [256]);
      longint work_i [256];
      longint work_q [256];
      for (int i = 0; i < 64; i++) begin
        longint y_i [4];
        longint y_q [4];
        longint out_i [4];
        longint out_q [4];
        for (int q = 0; q < 4; q++) begin
          longint offset;
          longint p_i;
          longint p_q;
          offset = window_offset(l, i + 64 * q);
          // the NCO's phase is zero at m0 - 8, the start of symbol 0's window
          nco_phasor((increment * (offset + 8)) & 20'hFFFFF, p_i, p_q);
          rotate(search.hb1_history_i[m0 + offset], search.hb1_history_q[m0 + offset], p_i, p_q, y_i[q], y_q[q]);
        end
        butterfly(y_i, y_q, out_i, out_q);
        for (int k = 0; k < 4; k++) begin
          work_i[digit_reverse(i) + k] = out_i[k];
          work_q[digit_reverse(i) + k] = out_q[k];
        end
      end
      for (int span = 4; span <= 64; span *= 4) begin
        longint next_i [256];
        longint next_q [256];
        for (int base = 0; base < 256; base += 4 * span) begin
          for (int t = 0; t < span; t++) begin
            longint y_i [4];
            longint y_q [4];
            longint out_i [4];
            longint out_q [4];
            for (int q = 0; q < 4; q++) begin
              longint cosine;
              longint sine;
              table_phasor((q * t * 64 / span) % 256, cosine, sine);
              rotate(work_i[base + t + q * span], work_q[base + t + q * span], cosine, -sine, y_i[q], y_q[q]);
            end
            butterfly(y_i, y_q, out_i, out_q);
            for (int k = 0; k < 4; k++) begin
              next_i[base + t + k * span] = out_i[k];
              next_q[base + t + k * span] = out_q[k];
            end
          end
        end
        work_i = next_i;
        work_q = next_q;
      end
      bin_i = work_i;
      bin_q = work_q;
    endfunction

    // 38.211 section 5.2.1, c(0) to c(length - 1)
    function void gold(longint c_init, int length, output bit c [$]);
      bit x1 [$];
      bit x2 [$];
      c.delete();
      for (int n = 0; n < 31; n++) begin
        x1.push_back(n == 0);
        x2.push_back((c_init >> n) & 1);
      end
      for (int n = 0; n < 1600 + length; n++) begin
        x1.push_back(x1[n + 3] ^ x1[n]);
        x2.push_back(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]);
      end
      for (int n = 0; n < length; n++)
        c.push_back(x1[n + 1600] ^ x2[n + 1600]);
    endfunction

    // 38.211 section 7.4.2.3, d_SSS(n) as +-1
    function void sss_sequence(int nid1, int nid2, output int d [127]);
      bit x0 [134];
      bit x1 [134];
      int shift0;
      int shift1;
      foreach (x0[i]) begin
        x0[i] = (i == 0);
        x1[i] = (i == 0);
      end
      for (int i = 0; i < 127; i++) begin
        x0[i + 7] = x0[i + 4] ^ x0[i];
        x1[i + 7] = x1[i + 1] ^ x1[i];
      end
      shift0 = 15 * (nid1 / 112) + 5 * nid2;
      shift1 = nid1 % 112;
      for (int n = 0; n < 127; n++)
        d[n] = (1 - 2 * int'(x0[(n + shift0) % 127])) * (1 - 2 * int'(x1[(n + shift1) % 127]));
    endfunction

    // 38.211 section 7.4.2.2, d_PSS(n) as +-1
    function void pss_sequence(int nid2, output int d [127]);
      bit x [134];
      x[0] = 0; x[1] = 1; x[2] = 1; x[3] = 0; x[4] = 1; x[5] = 1; x[6] = 1;
      for (int i = 0; i < 127; i++)
        x[i + 7] = x[i + 4] ^ x[i];
      for (int n = 0; n < 127; n++)
        d[n] = 1 - 2 * int'(x[(n + 43 * nid2) % 127]);
    endfunction

    // Successive cancellation on the codeword LLRs of one subtree
    function void decode_node(longint llr [$], int first_u, ref bit u [POLAR_N], output bit codeword [$]);
      int size;
      size = llr.size();
      codeword.delete();
      if (size == 1) begin
        bit value;
        value = frozen[first_u] ? 1'b0 : (llr[0] < 0);
        u[first_u] = value;
        codeword.push_back(value);
      end else begin
        longint upper [$];
        longint lower [$];
        bit left [$];
        bit right [$];
        int half;
        half = size / 2;
        for (int i = 0; i < half; i++) begin
          longint a;
          longint b;
          longint magnitude;
          a = llr[i];
          b = llr[i + half];
          magnitude = (a < 0 ? -a : a) < (b < 0 ? -b : b) ? (a < 0 ? -a : a) : (b < 0 ? -b : b);
          upper.push_back(((a < 0) != (b < 0)) ? -magnitude : magnitude);
        end
        decode_node(upper, first_u, u, left);
        for (int i = 0; i < half; i++)
          lower.push_back(saturate(left[i] ? llr[i + half] - llr[i] : llr[i + half] + llr[i], 511));
        decode_node(lower, first_u + half, u, right);
        for (int i = 0; i < half; i++)
          codeword.push_back(left[i] ^ right[i]);
        for (int i = 0; i < half; i++)
          codeword.push_back(right[i]);
      end
    endfunction

    function logic [23:0] crc24c(bit bits [$]);
      logic [23:0] register;
      register = '0;
      foreach (bits[i]) begin
        bit feedback;
        feedback = register[23] ^ bits[i];
        register = {register[22:0], 1'b0} ^ (feedback ? CRC24C_POLY : 24'd0);
      end
      return register;
    endfunction

    // Coarse refinement r_c from the exact phase of the cyclic prefix correlation, for
    // the NCO start i0 = BIN_FREQ[b] + 16 x residual. coarse_edge is the distance of d
    // from the nearest rounding boundary in 2^-20 turn, and coarse_i and coarse_q hold c.
    real coarse_edge;
    real coarse_i;
    real coarse_q;

    function int coarse_refinement(ssbv_search_model search, longint m0, longint start_increment);
      real c_i;
      real c_q;
      real d;
      real position;
      longint value;
      c_i = 0.0;
      c_q = 0.0;
      for (int i = 0; i < 18; i++) begin
        longint late_i;
        longint late_q;
        longint early_i;
        longint early_q;
        late_i = search.hb1_history_i[m0 + 512 + i];
        late_q = search.hb1_history_q[m0 + 512 + i];
        early_i = search.hb1_history_i[m0 + 256 + i];
        early_q = search.hb1_history_q[m0 + 256 + i];
        early_q = early_q == -32768 ? 32767 : -early_q;
        c_i += real'(late_i * early_i - late_q * early_q);
        c_q += real'(late_q * early_i + late_i * early_q);
      end
      coarse_i = c_i;
      coarse_q = c_q;
      d = phase20(c_i, c_q) - 256.0 * real'(start_increment & 20'hFFFFF);
      d = d - 1048576.0 * $floor((d + 524288.0) / 1048576.0);
      position = (d + 128.0) / 256.0;
      coarse_edge = 256.0 * (position - $floor(position));
      if (coarse_edge > 128.0)
        coarse_edge = 256.0 - coarse_edge;
      value = longint'($floor(position));
      if (value > 1023)
        value = 1023;
      if (value < -1024)
        value = -1024;
      return int'(value);
    endfunction

    // Symbols 0 and 2 with the first increment i0 + r_c, the SSS search on symbol 2 and
    // the fine correction from the PSS and SSS, for a given coarse refinement
    function void synchronize(ssbv_search_model search, longint m0, int hyp, longint start_increment, int coarse,
                              output sync_t sync);
      int nid2;
      int d_pss [127];
      int d_sss [127];
      real phase;
      real position;
      longint value;

      wide_products = 0;
      sync.coarse = coarse;
      sync.coarse_edge = coarse_edge;
      sync.first_increment = (start_increment + coarse) & 20'hFFFFF;
      for (int s = 0; s < 2; s++) begin
        longint bin_i [256];
        longint bin_q [256];
        transform(search, m0, sync.first_increment, 2 * s, bin_i, bin_q);
        for (int b = 0; b < 256; b++) begin
          first_i[s][b] = bin_i[b];
          first_q[s][b] = bin_q[b];
        end
      end

      // SSS over the 336 N_ID1 of the peak's N_ID2
      nid2 = (hyp > 17 ? 17 : hyp) / 6;
      begin
        longint best;
        longint total;
        best = -1;
        total = 0;
        sync.nid1 = 0;
        for (int nid1 = 0; nid1 < 336; nid1++) begin
          longint metric;
          sss_sequence(nid1, nid2, d_sss);
          metric = 0;
          for (int segment = 0; segment < 4; segment++) begin
            longint sum_i;
            longint sum_q;
            sum_i = 0;
            sum_q = 0;
            for (int n = 32 * segment; n < 32 * segment + 32 && n < 127; n++) begin
              sum_i += d_sss[n] * first_value(2, 56 + n, 0);
              sum_q += d_sss[n] * first_value(2, 56 + n, 1);
            end
            sum_i = (sum_i + 32) >>> 6;
            sum_q = (sum_q + 32) >>> 6;
            metric += sum_i * sum_i + sum_q * sum_q;
          end
          total += metric;
          if (metric > best) begin
            best = metric;
            sync.nid1 = nid1;
          end
        end
        sync.sss_found = 84 * best >= total;
      end

      // Fine correction: PSS and SSS 548 samples apart, the known sequences removed
      pss_sequence(nid2, d_pss);
      sss_sequence(sync.nid1, nid2, d_sss);
      sync.q_i = 0;
      sync.q_q = 0;
      for (int n = 0; n < 127; n++) begin
        longint a_i;
        longint a_q;
        longint b_i;
        longint b_q;
        longint p_i;
        longint p_q;
        a_i = first_value(2, 56 + n, 0);
        a_q = first_value(2, 56 + n, 1);
        b_i = first_value(0, 56 + n, 0);
        b_q = first_value(0, 56 + n, 1);
        b_q = b_q == -32768 ? 32767 : -b_q;
        p_i = a_i * b_i - a_q * b_q;
        p_q = a_i * b_q + a_q * b_i;
        if (d_pss[n] * d_sss[n] > 0) begin
          sync.q_i += p_i;
          sync.q_q += p_q;
        end else begin
          sync.q_i -= p_i;
          sync.q_q -= p_q;
        end
      end
      phase = phase20(real'(sync.q_i), real'(sync.q_q));
      if (phase >= 524288.0)
        phase -= 1048576.0;
      position = (1913.0 * phase + 524288.0) / 1048576.0;
      sync.fine = int'(longint'($floor(position)));
      sync.fine_edge = position - $floor(position);
      if (sync.fine_edge > 0.5)
        sync.fine_edge = 1.0 - sync.fine_edge;
      sync.fine_edge = sync.fine_edge * 1048576.0 / 1913.0;
      value = longint'(coarse) + longint'(sync.fine);
      if (value > 1023)
        value = 1023;
      if (value < -1024)
        value = -1024;
      sync.refinement = int'(value);
      sync.wide_products = wide_products;
    endfunction

    // One SSB through the decode chain, with the cell and SSS decision of the
    // synchronization. The increment is the one the record reports, BIN_FREQ[b] +
    // 16 x residual + refinement.
    function void decode(ssbv_search_model search, longint m0, int hyp, sync_t sync, longint increment, bit lmax4,
                         output decode_t result);
      int nid2;
      int nid;
      int nu;
      longint dmrs_i [144];
      longint dmrs_q [144];
      bit dmrs_symbol1 [144];
      int dmrs_hyp;
      longint best_metric;
      bit reference [$];
      longint column_i [60];
      longint column_q [60];
      longint magnitude;
      int top;
      int sigma;
      int data_symbol [432];
      int data_k [432];
      longint h_i [432];
      longint h_q [432];
      longint yn_i [432];
      longint yn_q [432];
      longint lambda [PBCH_BITS];
      bit scrambling [$];
      int v;
      longint root [$];
      bit u [POLAR_N];
      bit codeword [$];
      bit decoded [POLAR_K];
      bit payload_bits [$];
      bit c [POLAR_K];
      logic [23:0] parity;
      longint error_power;
      longint reference_power;
      int count;

      wide_products = 0;
      for (int l = 1; l <= 3; l++) begin
        longint bin_i [256];
        longint bin_q [256];
        transform(search, m0, increment, l, bin_i, bin_q);
        for (int b = 0; b < 256; b++) begin
          bins_i[l - 1][b] = bin_i[b];
          bins_q[l - 1][b] = bin_q[b];
        end
      end

      nid2 = (hyp > 17 ? 17 : hyp) / 6;
      nid = 3 * sync.nid1 + nid2;
      result.nid = nid;
      result.sss_found = sync.sss_found;
      nu = nid % 4;

      // DMRS in the order of the search: symbol 1, symbol 2 low and high, symbol 3
      count = 0;
      for (int l = 1; l <= 3; l++) begin
        for (int j = 0; j < 60; j++) begin
          if (l == 2 && j >= 12 && j < 48)
            continue;
          dmrs_i[count] = bin_value(l, 4 * j + nu, 0);
          dmrs_q[count] = bin_value(l, 4 * j + nu, 1);
          count++;
        end
      end

      // DMRS hypothesis
      best_metric = -1;
      dmrs_hyp = 0;
      for (int i = 0; i < 8; i++) begin
        bit r [$];
        longint metric;
        gold(2048 * (i + 1) * (nid / 4 + 1) + 64 * (i + 1) + nu, 288, r);
        metric = 0;
        for (int g = 0; g < 12; g++) begin
          longint z_i;
          longint z_q;
          z_i = 0;
          z_q = 0;
          for (int m = 12 * g; m < 12 * g + 12; m++) begin
            longint r_i;
            longint r_q;
            r_i = 1 - 2 * longint'(r[2 * m]);
            r_q = 1 - 2 * longint'(r[2 * m + 1]);
            z_i += dmrs_i[m] * r_i + dmrs_q[m] * r_q;
            z_q += dmrs_q[m] * r_i - dmrs_i[m] * r_q;
          end
          z_i = z_i >>> 7;
          z_q = z_q >>> 7;
          metric += z_i * z_i + z_q * z_q;
        end
        if (metric > best_metric) begin
          best_metric = metric;
          dmrs_hyp = i;
        end
      end
      result.dmrs_hypothesis = dmrs_hyp;
      gold(2048 * (dmrs_hyp + 1) * (nid / 4 + 1) + 64 * (dmrs_hyp + 1) + nu, 288, reference);

      // Channel estimate from the DMRS of symbols 1 and 3
      magnitude = 0;
      for (int j = 0; j < 60; j++) begin
        longint r1_i;
        longint r1_q;
        longint r3_i;
        longint r3_q;
        r1_i = 1 - 2 * longint'(reference[2 * j]);
        r1_q = 1 - 2 * longint'(reference[2 * j + 1]);
        r3_i = 1 - 2 * longint'(reference[2 * (84 + j)]);
        r3_q = 1 - 2 * longint'(reference[2 * (84 + j) + 1]);
        column_i[j] = dmrs_i[j] * r1_i + dmrs_q[j] * r1_q + dmrs_i[84 + j] * r3_i + dmrs_q[84 + j] * r3_q;
        column_q[j] = dmrs_q[j] * r1_i - dmrs_i[j] * r1_q + dmrs_q[84 + j] * r3_i - dmrs_i[84 + j] * r3_q;
        magnitude |= (column_i[j] < 0 ? -column_i[j] : column_i[j]) | (column_q[j] < 0 ? -column_q[j] : column_q[j]);
      end
      top = 0;
      for (int b = 0; b < 40; b++)
        if ((magnitude >> b) & 1)
          top = b;
      sigma = 8 - top;
      for (int j = 0; j < 60; j++) begin
        column_i[j] = scale(column_i[j], sigma);
        column_q[j] = scale(column_q[j], sigma);
      end

      // Data REs: channel and scaled samples
      count = 0;
      for (int l = 1; l <= 3; l++) begin
        for (int k = 0; k < 240; k++) begin
          int a;
          int delta;
          if (l == 2 && k >= 48 && k < 192)
            continue;
          if (k % 4 == nu)
            continue;
          a = (k - nu) < 0 ? 0 : (k - nu) / 4;
          if (a > 58)
            a = 58;
          delta = k - nu - 4 * a;
          data_symbol[count] = l;
          data_k[count] = k;
          h_i[count] = saturate(4 * column_i[a] + delta * (column_i[a + 1] - column_i[a]), 4095);
          h_q[count] = saturate(4 * column_q[a] + delta * (column_q[a + 1] - column_q[a]), 4095);
          yn_i[count] = saturate(scale(bin_value(l, k, 0), sigma + 4), 8191);
          yn_q[count] = saturate(scale(bin_value(l, k, 1), sigma + 4), 8191);
          count++;
        end
      end

      // LLRs, descrambling and rate recovery
      v = lmax4 ? dmrs_hyp % 4 : dmrs_hyp;
      gold(nid, PBCH_BITS * (v + 1), scrambling);
      for (int q = 0; q < 432; q++) begin
        longint z_i;
        longint z_q;
        z_i = yn_i[q] * h_i[q] + yn_q[q] * h_q[q];
        z_q = yn_q[q] * h_i[q] - yn_i[q] * h_q[q];
        lambda[2 * q] = saturate((z_i + 65536) >>> 17, 63);
        lambda[2 * q + 1] = saturate((z_q + 65536) >>> 17, 63);
      end
      result.saturated_llrs = 0;
      for (int e = 0; e < PBCH_BITS; e++) begin
        if (lambda[e] == 63 || lambda[e] == -63)
          result.saturated_llrs++;
        if (scrambling[PBCH_BITS * v + e])
          lambda[e] = -lambda[e];
      end
      for (int n = 0; n < POLAR_N; n++)
        root.push_back(0);
      for (int n = 0; n < POLAR_N; n++)
        root[16 * subblock_pattern[n / 16] + n % 16] = n < PBCH_BITS - POLAR_N ? lambda[n] + lambda[n + POLAR_N] : lambda[n];

      result.zero_llrs = 0;
      foreach (root[i])
        if (root[i] == 0)
          result.zero_llrs++;

      // Polar decoder and CRC
      foreach (u[i])
        u[i] = 0;
      decode_node(root, 0, u, codeword);
      for (int k = 0; k < POLAR_K; k++)
        decoded[k] = u[info_position[k]];
      for (int k = 0; k < POLAR_K; k++)
        c[input_pattern[k]] = decoded[k];
      for (int k = 0; k < 32; k++)
        payload_bits.push_back(c[k]);
      parity = crc24c(payload_bits);
      result.crc = 1;
      for (int k = 0; k < 24; k++)
        if (parity[23 - k] != c[32 + k])
          result.crc = 0;
      result.i_ssb = lmax4 ? dmrs_hyp % 4 : dmrs_hyp;
      result.n_hf = lmax4 ? dmrs_hyp / 4 : int'(c[0]);

      // EVM against the re-encoded word
      error_power = 0;
      reference_power = 0;
      for (int q = 0; q < 432; q++) begin
        bit b0;
        bit b1;
        longint t_i;
        longint t_q;
        longint e_i;
        longint e_q;
        b0 = codeword[16 * subblock_pattern[((2 * q) % POLAR_N) / 16] + (2 * q) % 16] ^ scrambling[PBCH_BITS * v + 2 * q];
        b1 = codeword[16 * subblock_pattern[((2 * q + 1) % POLAR_N) / 16] + (2 * q + 1) % 16] ^ scrambling[PBCH_BITS * v + 2 * q + 1];
        t_i = 1 - 2 * longint'(b0);
        t_q = 1 - 2 * longint'(b1);
        e_i = saturate(yn_i[q] - (h_i[q] * t_i - h_q[q] * t_q), 8191);
        e_q = saturate(yn_q[q] - (h_i[q] * t_q + h_q[q] * t_i), 8191);
        error_power += e_i * e_i + e_q * e_q;
        reference_power += 2 * (h_i[q] * h_i[q] + h_q[q] * h_q[q]);
      end
      // The all-zero word passes CRC24C, so a decode without reference power fails
      if (reference_power == 0)
        result.crc = 0;
      if (reference_power == 0 || 16 * error_power >= reference_power)
        result.evm = 255;
      else
        result.evm = int'(isqrt((error_power << 20) / reference_power));
      result.wide_products = wide_products + sync.wide_products;
    endfunction

    // SSB subcarrier k of symbol l
    function longint bin_value(int l, int k, bit quadrature);
      return quadrature ? bins_q[l - 1][(k + 136) % 256] : bins_i[l - 1][(k + 136) % 256];
    endfunction

    // SSB subcarrier k of symbol 0 or 2 with the first increment
    function longint first_value(int l, int k, bit quadrature);
      return quadrature ? first_q[l / 2][(k + 136) % 256] : first_i[l / 2][(k + 136) % 256];
    endfunction

    function longint isqrt(longint value);
      longint root;
      root = longint'($floor($sqrt(real'(value))));
      while (root * root > value)
        root--;
      while ((root + 1) * (root + 1) <= value)
        root++;
      return root;
    endfunction

  endclass

endpackage
