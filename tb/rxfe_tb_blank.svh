// ============================================================================
// rxfe_tb_blank.svh : runs of the blanking after a band change
// ============================================================================

  // --------------------------------------------------------------------------
  // Hits of the sync model
  // --------------------------------------------------------------------------

  function automatic int blanked_between(input real from, input real to);
    int count;
    count = 0;
    foreach (blanked_tick[n]) if (blanked_tick[n] > from && blanked_tick[n] < to) count++;
    return count;
  endfunction

  function automatic int taken_between(input real from, input real to);
    int count;
    count = 0;
    foreach (taken_tick[n]) if (taken_tick[n] > from && taken_tick[n] < to) count++;
    return count;
  endfunction

  function automatic real tick_ns();
    return 64.0 * period_ns;
  endfunction

  // --------------------------------------------------------------------------
  // Neighbouring-band preamble across a band change
  // --------------------------------------------------------------------------

  // TIMEOUT 96 lies above the blanking, so the timeouts after the change to
  // band 5 fall on the same grid in either released, and the timeout that
  // tunes band 6 is known well ahead. A burst of three copies at band 5 is
  // placed so that the aligned window of its second copy ends 4 samples
  // after that timeout: its samples were all mixed on band 5, and it gives a
  // hit on band 6. Band 5 is disabled before the first copy reaches the
  // correlator, and band 6 is enabled alone after the timeout before it.
  localparam int BLANK_PEAKS_TIMEOUT = 96;
  localparam int BURST_LEAD_ADC      = 2048 + 2120;

  real blank_retune_time;
  real blank_mask_time;

  task automatic run_blank_peaks(input int peaks);
    string what;
    real   tuned;
    real   retune_at;
    real   burst_at;
    int    m;
    int    blanked;
    int    strobes;

    what = $sformatf("blank_peaks%0d", peaks);
    fresh_start(900.0);
    load_preamble();
    reset_all();
    arm_monitors();
    core_segment_start.push_back(0);
    set_timeout(BLANK_PEAKS_TIMEOUT);
    set_sync_registers(peaks, 128);
    reg_write(REG_DETECT, 32'h0000_0000);
    set_mask(8'h20);
    stim_noise(0, 256);
    start_polling();
    watch_states();
    start_detection(2.4 * WINDOW_US);
    stim_noise(0, 128);
    stim_tone(0, 5, 120);
    stim_tone(1, 6, 120);
    wait_band(5, 4.0 * WINDOW_US);
    @(posedge core_clk);
    tuned = band_change_time[band_change_time.size() - 1];

    // The timeout that tunes band 6, with room for the burst ahead of it
    m = 2;
    while (tuned + (m * BLANK_PEAKS_TIMEOUT - 300) * tick_ns() < $realtime) m++;
    retune_at = tuned + m * BLANK_PEAKS_TIMEOUT * tick_ns();
    burst_at = retune_at - delay_samples(delay_shadow) * 20.0 - BURST_LEAD_ADC * 20.0;
    while ($realtime < burst_at) @(posedge adc_clk);
    stim_preamble(5, 1400, 3);
    while ($realtime < retune_at - (BLANK_PEAKS_TIMEOUT - 2) * tick_ns()) @(posedge cfg_clk);
    set_mask(8'h40);
    blank_mask_time = mask_time[mask_time.size() - 1];
    wait_band(6, 2.0 * BLANK_PEAKS_TIMEOUT * tick_ns() / 1000.0);
    @(posedge core_clk);
    blank_retune_time = band_change_time[band_change_time.size() - 1];
    if (blank_retune_time < retune_at - 3.0 * tick_ns() || blank_retune_time > retune_at + 3.0 * tick_ns()) begin
      miss($sformatf("%s: band 6 tuned at %0.0f ns, not at the timeout planned for %0.0f ns", what, blank_retune_time, retune_at));
    end
    wait_us(200.0 * tick_ns() / 1000.0);
    stop_polling();
    state_watch_on = 1'b0;
    segment_close();

    analyse_sync();
    check_timeouts(0);
    check_band_changes(blank_mask_time, what);

    // The stimulus must give the hits that the blanking is to drop
    blanked = blanked_between(blank_retune_time - tick_ns() / 2.0, blank_retune_time + BLANK_TICKS * tick_ns());
    if (blanked == 0) miss($sformatf("%s: no hit on band 6 in the blanked windows, so nothing is tested", what));
    if (taken_between(blank_mask_time, $realtime) != 0) miss($sformatf("%s: the model takes a hit after band 5 was disabled", what));

    strobes = strobes_after(6, blank_retune_time);
    if (strobes != 0) miss($sformatf("%s: %0d demod_sync on band 6 after the band change", what, strobes));
    if (peaks == 0 && (states_entered(STATE_HOLD, blank_mask_time, $realtime) + states_entered(STATE_SYNC, blank_mask_time, $realtime)) != 0) begin
      miss($sformatf("%s: state left SEARCH after the band change", what));
    end
    if (peaks != 0 && states_entered(STATE_HOLD, blank_mask_time, $realtime) != 0) begin
      miss($sformatf("%s: HOLD entered after the band change", what));
    end
    note($sformatf("%s: band 6 tuned at %0.0f ns, %0d hits blanked on band 6, %0d strobes, %0d HOLD and %0d SYNC entries after BAND_MASK 0x40",
                   what, blank_retune_time, blanked, strobes, states_entered(STATE_HOLD, blank_mask_time, $realtime),
                   states_entered(STATE_SYNC, blank_mask_time, $realtime)));
    foreach (blanked_tick[n]) if (blanked_tick[n] > blank_mask_time) note($sformatf("%s: blanked hit %0.1f ticks after the change", what, (blanked_tick[n] - blank_retune_time) / tick_ns()));
  endtask

  // --------------------------------------------------------------------------
  // Core reset in mid-search
  // --------------------------------------------------------------------------

  // RUN holds through the core reset, which clears blank_done and sends band
  // 0's word, so the windows ending at r(0) to r(79) of the new segment are
  // blanked. THRESHOLD 0 makes every window a hit, so the first search must
  // open on r(80), 17 windows after the correlator's first window r(63).
  // Band 0's word is changed before the reset, so that its load shows in
  // the baseband.
  task automatic run_blank_reset();
    int  first;
    int  opened;
    int  blanked;
    int  strobe;
    real released;

    fresh_start(800.0);
    flip_setup(watchdog_us);
    set_sync_registers(0, 256);
    steer_band(3, -1);
    wait_band(3, 3.0 * WINDOW_US);
    set_word(0, 32'h4000_0000);
    wait_us(20.0);
    if (int'(last_status[1:0]) != STATE_SEARCH) miss("blank_reset: not in search before the core reset");

    watch_states();
    pulse_core_reset(40, 3.7);
    released = core_release_time;
    set_threshold(0);
    first = core_segment_start[core_segment_start.size() - 1];
    wait_us(130.0 * tick_ns() / 1000.0);
    stop_polling();
    state_watch_on = 1'b0;
    segment_close();

    analyse_sync();
    collect_retunes(0);
    analyse_chain();

    // The model's first search after the reset, and the blanked hits before it
    opened = -1;
    foreach (taken_tick[n]) begin
      if (taken_tick[n] > released) begin
        for (int w = 0; w < demod_sync_log.size() - first && opened < 0; w++) begin
          if (tick_time(first, w) == taken_tick[n]) opened = w;
        end
        break;
      end
    end
    blanked = blanked_between(released, tick_time(first, BLANK_TICKS) - tick_ns() / 2.0);
    if (opened != BLANK_TICKS) miss($sformatf("blank_reset: the model opens its first search on r(%0d), not r(%0d)", opened, BLANK_TICKS));
    if (blanked < BLANK_TICKS - 63) miss($sformatf("blank_reset: %0d hits blanked after the core reset, so r(63) to r(79) are not tested", blanked));

    // The port: no strobe and no state but SEARCH before the search on r(80) ends
    strobe = -1;
    for (int j = first; j < demod_sync_log.size(); j++) begin
      if (demod_sync_log[j]) begin
        strobe = j - first;
        break;
      end
    end
    if (strobe < BLANK_TICKS || strobe > BLANK_TICKS + SPAN) begin
      miss($sformatf("blank_reset: first demod_sync after the core reset on r(%0d), outside r(%0d) to r(%0d)", strobe,
                     BLANK_TICKS, BLANK_TICKS + SPAN));
    end
    if (states_entered(STATE_HOLD, released, tick_time(first, BLANK_TICKS + SPAN)) + states_entered(STATE_SYNC, released, tick_time(first, BLANK_TICKS + SPAN)) != 0) begin
      miss("blank_reset: state left SEARCH before the search on r(80) ended");
    end
    if (demod_band !== 3'd0) miss("blank_reset: band moved after the core reset without a noise table");
    note($sformatf("blank_reset: %0d hits blanked after the core reset, first search on r(%0d), first demod_sync on r(%0d)",
                   blanked, opened, strobe));
  endtask

  // --------------------------------------------------------------------------
  // Cases of the rule
  // --------------------------------------------------------------------------

  // A write that lands in the middle of the slot between ticks k and k + 1
  // after the tick at base, so that it acts from tick k + 1
  task automatic write_mid(input logic [11:0] addr, input logic [31:0] data, input real base, input int k);
    real    target;
    longint edge_number;
    target = base + (k + 0.5) * tick_ns();
    edge_number = longint'((target / period_ns + 1.5) / 2.0);
    if (cfg_edges + write_latency + 2 > edge_number) miss($sformatf("write of 0x%03h planned for tick %0d came too late", addr, k));
    timed_write(addr, data, edge_number);
    case (addr)
      REG_THRESHOLD: begin
        threshold_time.push_back(cfg_edge_time(last_b_edge));
        threshold_value.push_back(int'(data));
      end
      REG_CONTROL: begin
        run_time.push_back(cfg_edge_time(last_b_edge));
        run_value.push_back(data[0]);
      end
      REG_BAND_MASK: begin
        mask_time.push_back(cfg_edge_time(last_b_edge));
        mask_value.push_back(data[7:0]);
      end
      default: ;
    endcase
  endtask

  task automatic wait_seen(input int state, input real limit_us, input string what);
    real stop;
    stop = $realtime + limit_us * 1000.0;
    while (int'(last_status[1:0]) != state && $realtime < stop) @(posedge cfg_clk);
    if (int'(last_status[1:0]) != state) miss($sformatf("blank_cases: %s, state %0d not reached", what, state));
  endtask

  // Tick edge of the last state change that the poller has seen, on the
  // grid of the tick at base
  function automatic real seen_tick(input real base);
    return base + $floor((state_seen_time[state_seen_time.size() - 1] - base) / tick_ns()) * tick_ns();
  endfunction

  task automatic change_to(input int band, input logic [7:0] mask, output real changed);
    set_threshold(16'hFFFF);
    set_mask(mask);
    wait_band(band, 6.0 * WINDOW_US);
    @(posedge core_clk);
    changed = band_change_time[band_change_time.size() - 1];
  endtask

  // Expected results of each case from the model, over the span that it
  // gives them for
  localparam int CASE_SPAN = 160;

  string case_name_expected[$];
  int    case_first_expected[$];
  int    case_change_expected[$];

  task automatic read_blank_expected();
    int    file;
    string line;
    string name;
    int    first;
    int    change;
    file = $fopen({case_dir, "blank_cases_expected.txt"}, "r");
    if (file == 0) abort_run("expected results of blank_cases missing");
    while ($fgets(line, file) > 0) begin
      if (line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%s %d %d", name, first, change) != 3) abort_run($sformatf("bad line in blank_cases_expected: %s", line));
      case_name_expected.push_back(name);
      case_first_expected.push_back(first);
      case_change_expected.push_back(change);
    end
    $fclose(file);
  endtask

  // First search opened by the model at or after the tick after ref, the
  // first band change after ref and before it, and the first strobe from it,
  // each in ticks or samples after ref
  task automatic judge_case(input string name, input real ref_time);
    int  expected;
    int  first;
    int  change;
    int  ref_window;
    int  marked;
    real hit_time;
    expected = -1;
    foreach (case_name_expected[n]) if (case_name_expected[n] == name) expected = n;
    if (expected < 0) begin
      miss($sformatf("blank_cases: case %s has no expected result", name));
      return;
    end

    first = -1;
    hit_time = ref_time + CASE_SPAN * tick_ns();
    foreach (taken_tick[n]) begin
      if (taken_tick[n] > ref_time + tick_ns() / 2.0 && taken_tick[n] < hit_time) begin
        first = int'((taken_tick[n] - ref_time) / tick_ns());
        hit_time = taken_tick[n];
        break;
      end
    end
    change = -1;
    foreach (band_change_time[n]) begin
      if (band_change_time[n] > ref_time + tick_ns() / 2.0 && band_change_time[n] < hit_time) begin
        change = int'((band_change_time[n] - ref_time) / tick_ns());
        break;
      end
    end

    // Window of the ref tick, and the first strobe at or after it
    ref_window = -1;
    foreach (expected_tick[w]) begin
      if (ref_window < 0 && expected_tick[w] > ref_time - tick_ns() / 2.0) ref_window = w;
    end
    marked = -1;
    if (ref_window >= 0) begin
      for (int j = ref_window; j < demod_sync_log.size(); j++) begin
        if (demod_sync_log[j]) begin
          marked = j - ref_window;
          break;
        end
      end
    end

    if (first != case_first_expected[expected] || change != case_change_expected[expected]) begin
      miss($sformatf("blank_cases: %s: first hit taken %0d ticks and band change %0d ticks after the reference, model %0d and %0d",
                     name, first, change, case_first_expected[expected], case_change_expected[expected]));
    end
    note($sformatf("blank_cases: %s: first hit taken %0d ticks after the reference (model %0d), band change before it %0d (model %0d), first demod_sync on the sample %0d after it",
                   name, first, case_first_expected[expected], change, case_change_expected[expected], marked));
  endtask

  // Tick of the first return to SEARCH in the model after a time
  function automatic real model_return(input real after);
    for (int w = 1; w < expected_state.size(); w++) begin
      if (expected_tick[w] > after && expected_state[w] == STATE_SEARCH && expected_state[w - 1] != STATE_SEARCH) return expected_tick[w];
    end
    return -1.0;
  endfunction

  // Each case starts at a band change, or at a return to SEARCH, and
  // changes THRESHOLD (0 for a hit on every window, 0xFFFF for none), RUN,
  // BAND_MASK and NCO_WORD on given ticks after it, as the case file gives
  // them to the model. The ranges of bands 2, 5 and 6 all hold the DC bin,
  // so BAND_MASK alone picks the decision, which follows a write within a
  // window: 0x28 gives 5, 0x24 gives 2 on the tie, and a mask of one band
  // gives that band. Between cases, hits stop and the band is changed.
  task automatic run_blank_cases();
    real changed [6];
    real returned [2];
    real resend_at [3];

    fresh_start(1800.0);
    read_blank_expected();
    flip_setup(watchdog_us);
    set_sync_registers(1, 64);
    set_band_range(2, DC_BIN - 12, DC_BIN + 12);
    set_band_range(5, DC_BIN - 12, DC_BIN + 12);
    set_band_range(6, DC_BIN - 12, DC_BIN + 12);
    watch_states();

    // Timeout that changes the band, with TIMEOUT below 81
    change_to(3, 8'h08, changed[0]);
    set_mask(8'h28);
    wait_band(5, 4.0 * WINDOW_US);
    @(posedge core_clk);
    changed[1] = band_change_time[band_change_time.size() - 1];

    // A hit on the tick of the first timeout after the blanking, with band
    // 2 decided, then the return from SYNC
    set_mask(8'h24);
    write_mid(REG_THRESHOLD, 32'd0, changed[1], 40);
    wait_seen(STATE_SYNC, 4.0 * WINDOW_US, "timeout_hit");
    wait_seen(STATE_SEARCH, 4.0 * WINDOW_US, "sync_return");
    returned[0] = seen_tick(changed[1]);
    write_mid(REG_THRESHOLD, 32'h0000_FFFF, returned[0], 1);
    wait_band(2, 6.0 * WINDOW_US);
    @(posedge core_clk);
    changed[2] = band_change_time[band_change_time.size() - 1];

    // RUN cleared and set during the blanking
    write_mid(REG_CONTROL, 32'd0, changed[2], 29);
    write_mid(REG_CONTROL, 32'd1, changed[2], 39);
    write_mid(REG_THRESHOLD, 32'd0, changed[2], 49);
    wait_seen(STATE_SYNC, 4.0 * WINDOW_US, "run_toggle");
    change_to(6, 8'h40, changed[3]);

    // BAND_MASK written during the blanking, keeping band 6 and its decision
    write_mid(REG_BAND_MASK, 32'h0000_00C0, changed[3], 29);
    write_mid(REG_THRESHOLD, 32'd0, changed[3], 39);
    wait_seen(STATE_SYNC, 4.0 * WINDOW_US, "mask_write");
    change_to(1, 8'h02, changed[4]);

    // New words of the current band, each sent at the next kept timeout
    // (ticks 105, 129 and 153), and a hit from the tick after the last.
    // Band 1 is the only one enabled, so every timeout keeps it.
    collect_retunes(0);
    for (int k = 0; k < 3; k++) begin
      write_mid(REG_NCO_WORD + 12'(4 * 1), 32'(k + 1) * 32'h4000_0000 + 32'h0100_0000, changed[4], 89 + 24 * k);
      word_shadow[1] = 32'(k + 1) * 32'h4000_0000 + 32'h0100_0000;
      resend_at[k] = changed[4] + (105.0 + 24.0 * k) * tick_ns();
    end
    write_mid(REG_THRESHOLD, 32'd0, changed[4], 153);
    foreach (resend_at[k]) begin
      add_item(ITEM_LOAD, adc_edge_at(resend_at[k]) + 1, adc_edge_at(resend_at[k]) + 20, 32'(k + 1) * 32'h4000_0000 + 32'h0100_0000,
               resend_at[k], $sformatf("band 1 word %0d resent at the kept timeout on tick %0d", k, 105 + 24 * k));
    end
    wait_seen(STATE_SYNC, 4.0 * WINDOW_US, "kept_word");

    // Return from HOLD, band 2 decided again
    change_to(5, 8'h20, changed[5]);
    set_mask(8'h24);
    write_mid(REG_THRESHOLD, 32'd0, changed[5], 40);
    write_mid(REG_THRESHOLD, 32'h0000_FFFF, changed[5], 89);
    wait_seen(STATE_HOLD, 4.0 * WINDOW_US, "hold_return");
    wait_seen(STATE_SEARCH, 4.0 * WINDOW_US, "hold_return");
    returned[1] = seen_tick(changed[5]);
    write_mid(REG_THRESHOLD, 32'd0, returned[1], 1);
    wait_seen(STATE_HOLD, 4.0 * WINDOW_US, "hold_return");
    set_threshold(16'hFFFF);
    wait_us(30.0 * tick_ns() / 1000.0);
    stop_polling();
    state_watch_on = 1'b0;
    segment_close();

    analyse_sync();
    check_timeouts(0);
    check_band_changes(mask_time[0], "blank_cases");
    collect_retunes(1);
    analyse_chain();

    if (model_return(changed[1]) < 0.0 || model_return(changed[5]) < 0.0) begin
      miss("blank_cases: no return to SEARCH in the model");
      return;
    end
    if (model_return(changed[1]) - returned[0] > 5.0 * period_ns || returned[0] - model_return(changed[1]) > 5.0 * period_ns) begin
      miss($sformatf("blank_cases: the poller placed the return from SYNC at %0.0f ns, the model at %0.0f ns", returned[0], model_return(changed[1])));
    end
    judge_case("change", changed[0]);
    judge_case("timeout_hit", changed[1]);
    judge_case("sync_return", model_return(changed[1]));
    judge_case("run_toggle", changed[2]);
    judge_case("mask_write", changed[3]);
    judge_case("kept_word", changed[4]);
    judge_case("hold_return", model_return(changed[5]));
  endtask
