// ============================================================================
// rxfe_tb_sync.svh : correlator and sync control model on the port stream
// ============================================================================

  // The demodulator stream is the correlator input delayed by 17 samples,
  // so the metric of every window follows from the outputs seen at the port.
  // The state machine is then run over the windows, and every demod_sync,
  // state and timeout is known.

  localparam int SPAN = 8;

  // --------------------------------------------------------------------------
  // Register history
  // --------------------------------------------------------------------------

  real run_time[$];
  bit  run_value[$];
  real threshold_time[$];
  int  threshold_value[$];
  int  threshold_shadow = 7819;
  int  hold_shadow      = 2;
  int  frame_shadow     = 1024;

  task automatic set_run(input bit value);
    reg_write(REG_CONTROL, 32'(value));
    run_time.push_back(cfg_edge_time(last_b_edge));
    run_value.push_back(value);
  endtask

  task automatic set_threshold(input int tau);
    reg_write(REG_THRESHOLD, 32'(tau));
    threshold_time.push_back(cfg_edge_time(last_b_edge));
    threshold_value.push_back(tau);
  endtask

  // THRESHOLD as the correlator compares with it at a tick
  function automatic int threshold_at(input real when);
    int value;
    value = threshold_shadow;
    foreach (threshold_time[n]) if (threshold_time[n] + period_ns <= when) value = threshold_value[n];
    return value;
  endfunction

  function automatic bit run_at(input real when);
    bit value;
    value = 1'b0;
    foreach (run_time[n]) if (run_time[n] + period_ns <= when) value = run_value[n];
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Metric
  // --------------------------------------------------------------------------

  int preamble_i [64];
  int preamble_q [64];

  function automatic void load_reference();
    logic [15:0] words [64];
    $readmemh("tests/cases/preamble_ref.hex", words);
    foreach (words[n]) begin
      preamble_i[n] = int'(signed'(words[n][15:8]));
      preamble_q[n] = int'(signed'(words[n][7:0]));
    end
  endfunction

  longint metric_q[$];
  longint metric_rn[$];
  bit     metric_hit[$];

  // Window ending at r(w), where r(i) is output first + i
  function automatic void window_metric(input int first, input int w, output longint q, output longint rn,
                                        output bit hit, input int tau = -1);
    longint p_i;
    longint p_q;
    longint energy;
    longint pn_i;
    longint pn_q;
    int     k;
    p_i = 0;
    p_q = 0;
    energy = 0;
    for (int n = 0; n < 64; n++) begin
      int i;
      longint r_i;
      longint r_q;
      i = w - 63 + n;
      if (i < 0) continue;
      r_i = demod_i_log[first + i];
      r_q = demod_q_log[first + i];
      p_i += r_i * preamble_i[n] + r_q * preamble_q[n];
      p_q += r_q * preamble_i[n] - r_i * preamble_q[n];
      energy += r_i * r_i + r_q * r_q;
    end
    k = 0;
    while (k < 11 && (energy >> (2 * k)) >= 65536) k++;
    rn   = energy >> (2 * k);
    pn_i = p_i >>> (k + 3);
    pn_q = p_q >>> (k + 3);
    q    = pn_i * pn_i + pn_q * pn_q;
    hit  = (w >= 63) && (4 * q > longint'(tau < 0 ? threshold_shadow : tau) * rn);
  endfunction

  task automatic compute_metric(input int first, input int count);
    longint q;
    longint rn;
    bit     hit;
    metric_q.delete();
    metric_rn.delete();
    metric_hit.delete();
    for (int w = 0; w < count; w++) begin
      window_metric(first, w, q, rn, hit, threshold_at(tick_time(first, w)));
      metric_q.push_back(q);
      metric_rn.push_back(rn);
      metric_hit.push_back(hit);
    end
  endtask

  // --------------------------------------------------------------------------
  // State machine
  // --------------------------------------------------------------------------

  bit  expected_sync[$];
  int  expected_timeout[$];
  int  expected_state[$];
  bit  expected_fft_on[$];
  real expected_tick[$];
  int  sync_expected_total = 0;
  int  hits_seen = 0;
  real masked_tick[$];
  int  coarse_before_timeout = -1;

  // +mask_read_shift=N moves the model's BAND_MASK read by N core edges, so
  // that a run can be shown to fail when the model reads on the wrong edge
  int mask_read_shift = 0;

  initial void'($value$plusargs("mask_read_shift=%d", mask_read_shift));

  function automatic real tick_time(input int first, input int w);
    if (first + w - 16 >= 0 && w >= 16 && first + w - 16 < demod_time.size()) return demod_time[first + w - 16] - 41.0 * period_ns;
    return demod_time[first] - ((16 - w) * 64.0 + 41.0) * period_ns;
  endfunction

  // Band register as the edge at the given time reads it, 0 after reset
  function automatic int band_at(input real when);
    int band;
    band = 0;
    foreach (band_change_time[n]) if (band_change_time[n] < when - 1.0) band = band_change_to[n];
    return band;
  endfunction

  // Runs the sync control over the windows of one core reset segment
  task automatic run_sync_model(input int first, input int count);
    int  state;
    int  waited;
    int  taken;
    int  since;
    int  confirmed;
    bit  searching;
    bit  found;
    int  best;
    int  age;
    bit  take;
    bit  last;
    bit  opening;
    bit  enabled;
    real at_edge;
    logic [7:0] mask;
    int  s;

    state = STATE_SEARCH;
    waited = 0;
    taken = 0;
    since = 0;
    confirmed = 0;
    searching = 1'b0;
    found = 1'b0;
    best = 0;
    for (int w = 0; w < count; w++) begin
      take = 1'b0;
      last = 1'b0;
      opening = 1'b0;

      // A coarse hit counts only on a band enabled at the edge of its tick
      at_edge = tick_time(first, w) + mask_read_shift * period_ns;
      mask = mask_at(at_edge);
      enabled = mask[band_at(at_edge)];

      if (!run_at(tick_time(first, w))) begin
        state = STATE_SEARCH;
        waited = 0;
        taken = 0;
        since = 0;
        confirmed = 0;
        searching = 1'b0;
      end else begin
        case (state)
          STATE_SEARCH: begin
            if (searching) begin
              take = 1'b1;
              last = (taken == SPAN);
              taken++;
            end else if (metric_hit[w] && enabled) begin
              searching = 1'b1;
              opening = 1'b1;
              take = 1'b1;
              taken = 1;
              hits_seen++;
              if (coarse_before_timeout < 0) coarse_before_timeout = timeout_shadow - 1 - waited;
            end else begin
              if (metric_hit[w]) masked_tick.push_back(tick_time(first, w));
              if (waited + 1 >= (timeout_shadow == 0 ? 1 : timeout_shadow)) begin
                waited = 0;
                expected_timeout.push_back(first + w);
              end else begin
                waited++;
              end
            end
          end
          STATE_HOLD: begin
            s = since + 1;
            since = s;
            if (s >= 56 && s <= 72) begin
              take = 1'b1;
              if (s == 56) begin
                searching = 1'b1;
                opening = 1'b1;
              end
              last = (s == 72);
            end
          end
          default: begin
            s = since + 1;
            if (s >= frame_shadow) begin
              state = STATE_SEARCH;
              waited = 0;
              searching = 1'b0;
            end else begin
              since = s;
              if (s >= 56 && ((s % 64) >= 56 || (s % 64) <= 8)) begin
                take = 1'b1;
                if (s % 64 == 56) begin
                  searching = 1'b1;
                  opening = 1'b1;
                end
                last = (s % 64 == 8);
              end
            end
          end
        endcase
      end

      // Fine search over the taken windows, the first one starting as best
      if (take && opening) begin
        best = w;
        found = metric_hit[w];
      end else if (take) begin
        if (metric_q[w] * metric_rn[best] > metric_q[best] * metric_rn[w]) best = w;
        if (metric_hit[w]) found = 1'b1;
      end
      if (take && last && searching) begin
        searching = 1'b0;
        age = w - best;
        if (found) begin
          since = age;
          case (state)
            STATE_SEARCH: begin
              if (hold_shadow == 0) begin
                state = STATE_SYNC;
                mark_sync(first + best);
              end else begin
                state = STATE_HOLD;
                confirmed = 0;
              end
            end
            STATE_HOLD: begin
              if (confirmed + 1 >= hold_shadow) begin
                state = STATE_SYNC;
                mark_sync(first + best);
              end else begin
                confirmed++;
              end
            end
            default: mark_sync(first + best);
          endcase
        end else if (state == STATE_HOLD) begin
          state = STATE_SEARCH;
          waited = 0;
        end
      end
      expected_state.push_back(state);
      expected_fft_on.push_back(run_at(tick_time(first, w)) && (state == STATE_SEARCH
                                || (state == STATE_SYNC && since + 192 >= frame_shadow)));
      expected_tick.push_back(tick_time(first, w));
    end
  endtask

  // The FFT clock ran at some tick in [from, to]
  function automatic bit fft_ran(input real from, input real to);
    foreach (expected_tick[j]) if (expected_tick[j] >= from && expected_tick[j] <= to && expected_fft_on[j]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit fft_ran_throughout(input real from, input real to);
    foreach (expected_tick[j]) if (expected_tick[j] >= from && expected_tick[j] <= to && !expected_fft_on[j]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void mark_sync(input int index);
    while (expected_sync.size() <= index) expected_sync.push_back(1'b0);
    expected_sync[index] = 1'b1;
    sync_expected_total++;
  endfunction

  // --------------------------------------------------------------------------
  // Check against the port
  // --------------------------------------------------------------------------

  task automatic analyse_sync();
    int first;
    int count;
    int differ;
    int seen;
    load_reference();
    expected_sync.delete();
    expected_state.delete();
    expected_fft_on.delete();
    expected_tick.delete();
    expected_timeout.delete();
    masked_tick.delete();
    if (core_segment_start.size() == 0) core_segment_start.push_back(0);
    foreach (core_segment_start[n]) begin
      first = core_segment_start[n];
      count = ((n + 1 < core_segment_start.size()) ? core_segment_start[n + 1] : demod_i_log.size()) - first;
      if (count <= 0) continue;
      compute_metric(first, count);
      run_sync_model(first, count);
    end
    while (expected_sync.size() < demod_sync_log.size()) expected_sync.push_back(1'b0);

    // Every strobe on its sample, except that the last 17 outputs may still owe one
    differ = 0;
    seen = 0;
    foreach (demod_sync_log[j]) begin
      if (demod_sync_log[j]) seen++;
      if (j >= demod_sync_log.size() - 17) continue;
      if (demod_sync_log[j] != expected_sync[j]) begin
        differ++;
        if (differ <= 5) miss($sformatf("demod_sync %0d on output %0d, model %0d", demod_sync_log[j], j, expected_sync[j]));
      end
    end
    note($sformatf("sync: %0d coarse searches, %0d strobes expected, %0d seen, %0d differ",
                   hits_seen, sync_expected_total, seen, differ));
  endtask

  // A band changes only on a modelled timeout tick
  task automatic check_timeouts(input int first_change);
    int  matched;
    real when;
    for (int n = first_change; n < band_change_time.size(); n++) begin
      matched = 0;
      foreach (expected_timeout[m]) begin
        when = tick_time(0, expected_timeout[m]);
        if (band_change_time[n] > when - 3.0 * period_ns && band_change_time[n] < when + 3.0 * period_ns) matched = 1;
      end
      if (!matched) miss($sformatf("band change to %0d at %0.0f ns is on no modelled timeout", band_change_to[n], band_change_time[n]));
    end
  endtask
