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

      detect = (best_metric << 12) >= longint'(threshold) * (energy >> 8);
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
      phase = $atan2(z_q, z_i) / (2.0 * 3.14159265358979323846) * 1048576.0;
      increment = longint'($floor(phase / 64.0 + 0.5));
      field = increment >>> 4;
      // +pi and -pi are one angle, so the field wraps like its 10 bits
      if (field > 511)
        field -= 1024;
      return int'(field);
    endfunction

  endclass

endpackage
