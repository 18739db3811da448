// ============================================================================
// rxfe_tb_cases.svh : case player, decision checks and detection runs
// ============================================================================

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  typedef struct {
    int samples;
    int quiet;
    int dc;
    int noise;
    int tone_band;
    int tone_gain;
    int tone2_band;
    int tone2_gain;
    int preamble_band;
    int preamble_gain;
    int preamble_copies;
  } segment_spec_t;

  segment_spec_t case_segments[$];
  int            case_expected[$];
  int            case_avg_shift  = 2;
  int            case_noise_log2 = 3;
  int            case_eps        = 1;
  int            echo_segment[$];
  int            echo_value[$][4];
  int            range_segment[$];
  int            range_band[$];
  int            range_low[$];
  int            range_high[$];
  int            play_start_edge = -1;
  int            segment_first_sample[$];

  localparam int EXPECT_ANY  = 8;
  localparam int EXPECT_NONE = 9;

  // Case files come from +cases=FOLDER/ where a run needs the patched copy's
  string case_dir = "tests/cases/";

  initial void'($value$plusargs("cases=%s", case_dir));

  task automatic read_case(input string name);
    int    file;
    string line;
    string word;
    segment_spec_t segment;
    int    value;

    file = $fopen({case_dir, name, ".txt"}, "r");
    if (file == 0) abort_run($sformatf("case %s missing", name));
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s", word) != 1 || word.substr(0, 0) == "#") continue;
      if (word == "detect") begin
        void'($sscanf(line, "%s %d %d", word, case_avg_shift, case_noise_log2));
      end else if (word == "eps") begin
        void'($sscanf(line, "%s %d", word, case_eps));
      end else if (word == "echo") begin
        int values [4];
        void'($sscanf(line, "%s %d %d %d %d", word, values[0], values[1], values[2], values[3]));
        echo_segment.push_back(case_segments.size());
        echo_value.push_back(values);
      end else if (word == "range") begin
        int band;
        int low;
        int high;
        void'($sscanf(line, "%s %d %d %d", word, band, low, high));
        range_segment.push_back(case_segments.size());
        range_band.push_back(band);
        range_low.push_back(low);
        range_high.push_back(high);
      end else if (word == "segment") begin
        if ($sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d %d", word, segment.samples, segment.quiet,
                    segment.dc, segment.noise, segment.tone_band, segment.tone_gain, segment.tone2_band,
                    segment.tone2_gain, segment.preamble_band, segment.preamble_gain,
                    segment.preamble_copies) != 12) abort_run($sformatf("bad line in case %s", name));
        case_segments.push_back(segment);
      end
    end
    $fclose(file);

    file = $fopen({case_dir, name, "_expected.txt"}, "r");
    if (file == 0) abort_run($sformatf("expected results of case %s missing", name));
    while ($fgets(line, file) > 0) begin
      if (line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%d", value) == 1) case_expected.push_back(value);
    end
    $fclose(file);
    if (case_expected.size() != case_segments.size()) abort_run($sformatf("case %s and its expected results differ in length", name));
  endtask

  // Segment n starts at the adc edge after the previous one ends. Sample 0 of
  // the case is the one generated after the first segment is applied.
  task automatic apply_segment(input segment_spec_t segment);
    stim.dc = segment.dc;
    stim.noise_gain = segment.noise;
    stim.tone_phase = '{32'd0, 32'd0};
    stim.tone_word[0] = (segment.tone_band < 0) ? 32'd0 : band_word(segment.tone_band);
    stim.tone_gain[0] = (segment.tone_band < 0) ? 0 : segment.tone_gain;
    stim.tone_word[1] = (segment.tone2_band < 0) ? 32'd0 : band_word(segment.tone2_band);
    stim.tone_gain[1] = (segment.tone2_band < 0) ? 0 : segment.tone2_gain;
    if (segment.preamble_band >= 0) stim_preamble(segment.preamble_band, segment.preamble_gain, segment.preamble_copies);
    demod_quiet = segment.quiet[0];
  endtask

  // Delayed copies for the preamble that segment n starts
  task automatic apply_echoes(input int n);
    foreach (echo_segment[e]) begin
      if (echo_segment[e] != n) continue;
      stim.echo_delay = '{echo_value[e][0], echo_value[e][2]};
      stim.echo_gain  = '{echo_value[e][1], echo_value[e][3]};
    end
  endtask

  task automatic play_case(input int from, input int to);
    int sample;
    if (from == 0) begin
      @(posedge adc_clk);
      #(DRIVE_SKEW);
      play_start_edge = adc_edges;
      stim.noise_state = 32'h1234_5678;
      sample = 0;
    end
    for (int n = from; n <= to && n < case_segments.size(); n++) begin
      segment_first_sample.push_back(adc_edges - play_start_edge);
      apply_segment(case_segments[n]);
      apply_echoes(n);
      fork
        write_ranges(n);
      join_none
      repeat (case_segments[n].samples) @(posedge adc_clk);
      #(DRIVE_SKEW);
    end
  endtask

  // Band ranges that the case changes at the start of segment n
  task automatic write_ranges(input int n);
    foreach (range_segment[r]) begin
      if (range_segment[r] == n) set_band_range(range_band[r], range_low[r], range_high[r]);
    end
  endtask

  task automatic play_all();
    play_case(0, case_segments.size() - 1);
    segment_first_sample.push_back(adc_edges - play_start_edge);
  endtask

  // --------------------------------------------------------------------------
  // Decisions against the model
  // --------------------------------------------------------------------------

  // A decision reported at t belongs to the window whose first sample was at
  // the pins 8,229 core cycles (first bin, last bin, arg max) and about 165 ns
  // (capture, crossing, half-band) before it
  localparam real DECISION_LAG_CYCLES = 8229.0;
  localparam real DECISION_LAG_NS     = 165.0;
  localparam int  WINDOW_GUARD        = 64;

  int  decisions_checked = 0;
  real checks_end_time   = 1.0e12;

  function automatic int window_first_sample(input real poll_time);
    real when;
    when = poll_time - 60.0 - DECISION_LAG_CYCLES * period_ns - DECISION_LAG_NS;
    return adc_edge_at(when) - play_start_edge;
  endfunction

  function automatic int segment_holding(input int first, input int last);
    for (int n = 0; n < case_segments.size(); n++) begin
      if (first >= segment_first_sample[n] && last < segment_first_sample[n + 1]) return n;
    end
    return -1;
  endfunction

  // The first window after each restart of the FFT is discarded, so no
  // decision comes until the second window has passed the detector
  task automatic check_restarts(input string what);
    int restarts;
    restarts = 0;
    for (int j = 1; j < expected_fft_on.size(); j++) begin
      if (!expected_fft_on[j] || expected_fft_on[j - 1]) continue;
      restarts++;
      foreach (decision_time[d]) begin
        if (decision_time[d] > expected_tick[j] && decision_time[d] < expected_tick[j] + 12000.0 * period_ns) begin
          miss($sformatf("%s: decision %0.0f ns after the FFT restart at %0.0f ns, within the discarded window",
                         what, decision_time[d] - expected_tick[j], expected_tick[j]));
        end
      end
    end
    note($sformatf("%s: %0d restarts of the FFT after the first", what, restarts));
  endtask

  task automatic check_decisions(input string what);
    int first;
    int segment;
    int seen [$];
    for (int n = 0; n < case_segments.size(); n++) seen.push_back(0);
    foreach (decision_time[d]) begin
      if (!fft_ran(decision_time[d] - 4300.0 * period_ns, decision_time[d])) begin
        miss($sformatf("%s: decision at %0.0f ns with the FFT clock stopped", what, decision_time[d]));
      end
      if (decision_time[d] > checks_end_time) break;
      first = window_first_sample(decision_time[d]);
      segment = segment_holding(first - WINDOW_GUARD, first + 2046 + WINDOW_GUARD);
      if (segment < 0) continue;
      seen[segment]++;
      case (case_expected[segment])
        EXPECT_ANY, -1: ;
        EXPECT_NONE: miss($sformatf("%s: decision %0d for a window of segment %0d, where none is reported",
                                    what, decision_band[d], segment));
        default: begin
          decisions_checked++;
          if (decision_band[d] != case_expected[segment]) begin
            miss($sformatf("%s: decision %0d in segment %0d, model %0d", what, decision_band[d], segment,
                           case_expected[segment]));
          end
        end
      endcase
    end
    for (int n = 0; n < case_segments.size(); n++) begin
      real segment_end;
      segment_end = adc_time[play_start_edge + segment_first_sample[n + 1]] + 2.0 * WINDOW_US * 1000.0;
      if (case_expected[n] >= 0 && case_expected[n] < 8 && seen[n] == 0 && segment_end < checks_end_time
          && fft_ran_throughout(adc_time[play_start_edge + segment_first_sample[n]], segment_end)) begin
        miss($sformatf("%s: no decision for segment %0d", what, n));
      end
    end
    note($sformatf("%s: %0d decisions compared with the model", what, decisions_checked));
  endtask

  // --------------------------------------------------------------------------
  // Detection set-up
  // --------------------------------------------------------------------------

  task automatic detection_setup(input string name, input real watchdog, input int timeout_samples);
    watchdog_us = watchdog;
    read_case(name);
    load_preamble();
    reset_all();
    arm_monitors();
    core_segment_start.push_back(0);
    set_timeout(timeout_samples);
    reg_write(REG_DETECT, 32'((case_noise_log2 << 8) | case_avg_shift));
    reg_write(REG_NOISE_EPS, 32'(case_eps));
    start_polling();
  endtask

  task automatic detection_finish(input string name, input int previous_band);
    stop_polling();
    segment_close();
    collect_retunes(previous_band);
    analyse_chain();
    analyse_sync();
    check_timeouts(0);

    // The model runs the FFT without a stop, so with averaging its decisions
    // hold only until the sync control first stops the FFT
    if (case_avg_shift != 0) begin
      for (int j = 1; j < expected_fft_on.size(); j++) begin
        if (expected_fft_on[j - 1] && !expected_fft_on[j] && expected_tick[j] < checks_end_time) begin
          checks_end_time = expected_tick[j];
          break;
        end
      end
    end
    check_decisions(name);
    check_restarts(name);
  endtask

  // --------------------------------------------------------------------------
  // Bands
  // --------------------------------------------------------------------------

  // A tone at every band centre in turn. Each band is decided and reached,
  // and the baseband follows every NCO word bit for bit.
  task automatic run_bands();
    bit reached [BANDS];
    detection_setup("bands", 1500.0, 24);
    set_run(1'b1);
    play_all();
    wait_us(20.0);
    detection_finish("bands", 0);
    foreach (reached[c]) reached[c] = (c == 0);
    foreach (band_change_to[n]) reached[band_change_to[n]] = 1'b1;
    foreach (reached[c]) if (!reached[c]) miss($sformatf("band %0d never reached", c));
  endtask

  // --------------------------------------------------------------------------
  // Strobes by band
  // --------------------------------------------------------------------------

  function automatic int strobes_on_band(input int band);
    int count;
    count = 0;
    foreach (demod_sync_log[j]) if (demod_sync_log[j] && demod_band_log[j] == band) count++;
    return count;
  endfunction

  task automatic set_sync_registers(input int hold_peaks, input int frame_samples);
    reg_write(REG_HOLD, 32'(hold_peaks));
    hold_shadow = hold_peaks;
    reg_write(REG_FRAME, 32'(frame_samples));
    frame_shadow = frame_samples;
  endtask

  // --------------------------------------------------------------------------
  // Detection right after reset
  // --------------------------------------------------------------------------

  // RUN right after reset, so the first window holds the FFT's power-up
  // contents. The first decision after the quiet slot must be band 3.
  task automatic run_after_reset();
    detection_setup("after_reset", 1100.0, 40);
    set_sync_registers(2, 320);
    set_run(1'b1);
    play_all();
    wait_us(10.0);
    detection_finish("after_reset", 0);
    if (decision_band.size() == 0 || decision_band[0] != 3) miss("first decision after reset is not band 3");
    if (strobes_on_band(3) == 0) miss("no demod_sync on band 3");
  endtask

  // --------------------------------------------------------------------------
  // Two frames back to back
  // --------------------------------------------------------------------------

  // HOLD.PEAKS = 0 marks the peak of the first search. For the second frame
  // THRESHOLD is set to the median metric of the first frame's peaks, so that
  // only some copies find a peak and the strobes follow the exact arithmetic
  // of the metric.
  task automatic run_frames();
    int first_frame_end;
    detection_setup("frames", 1700.0, 40);
    set_sync_registers(0, 256);
    set_run(1'b1);
    play_case(0, 1);
    first_frame_end = demod_count;
    fork
      play_case(2, 3);
      marginal_threshold(first_frame_end);
    join

    // The lone copy is searched with M_th = 0.1, so the direct path starts
    // the search, the first echo wins it and the second echo lies beyond it
    set_threshold(4887);
    play_case(4, 6);
    segment_first_sample.push_back(adc_edges - play_start_edge);
    wait_us(110.0);
    detection_finish("frames", 0);
    if (strobes_on_band(2) == 0) miss("no demod_sync on band 2 in the first frame");
    if (strobes_on_band(5) == 0) miss("no demod_sync on band 5 in the second frame");
  endtask

  // The windows of the first frame's peaks pass the port about 130 outputs
  // (the delay buffer) after its end. The largest critical threshold 4 Q / Rn
  // of each run of hits is taken, and the median of these is written.
  task automatic marginal_threshold(input int from);
    longint q;
    longint rn;
    bit     hit;
    longint critical[$];
    bit     in_run;
    int     stop;
    in_run = 1'b0;
    stop = from + 180;
    while (demod_count <= stop) @(negedge core_clk);
    load_reference();
    for (int w = from - 300; w < stop; w++) begin
      window_metric(0, w, q, rn, hit);
      if (hit && rn > 0) begin
        if (in_run) begin
          if (4 * q / rn > critical[critical.size() - 1]) critical[critical.size() - 1] = 4 * q / rn;
        end else begin
          critical.push_back(4 * q / rn);
        end
      end
      in_run = hit;
    end
    critical.sort();
    if (critical.size() < 3) begin
      miss("too few peaks in the first frame to set a marginal threshold");
      return;
    end
    set_threshold(int'(critical[critical.size() / 2]));
    note($sformatf("THRESHOLD %0d, the median of %0d peak windows of the first frame",
                   critical[critical.size() / 2], critical.size()));
  endtask

  // --------------------------------------------------------------------------
  // Quiet slots
  // --------------------------------------------------------------------------

  // The first decision after a slot belongs to the window after the pass.
  // After a short slot the pass is the first non-quiet window, so the first
  // decision comes from a window that starts after the slot. After a long
  // slot the pass fell inside it, so the first non-quiet window, which starts
  // inside the slot, reports at once.
  task automatic check_first_after(input int slot, input bit long_slot);
    int  first;
    real slot_end;
    slot_end = adc_time[play_start_edge + segment_first_sample[slot + 1]];
    foreach (decision_time[d]) begin
      if (decision_time[d] < slot_end) continue;
      first = window_first_sample(decision_time[d]);
      if (long_slot && first >= segment_first_sample[slot + 1]) begin
        miss($sformatf("long quiet slot %0d: first decision from the window at sample %0d, not the first non-quiet one", slot, first));
      end
      if (!long_slot && first < segment_first_sample[slot + 1] - WINDOW_GUARD) begin
        miss($sformatf("short quiet slot %0d: decision from the window at sample %0d, which is the pass", slot, first));
      end
      return;
    end
    miss($sformatf("no decision after quiet slot %0d", slot));
  endtask

  task automatic run_quiet();
    detection_setup("quiet", 1500.0, 40);
    set_sync_registers(1, 256);
    set_delay(100);
    set_run(1'b1);
    play_all();
    wait_us(10.0);
    detection_finish("quiet", 0);
    check_first_after(4, 1'b0);
    check_first_after(7, 1'b1);
    if (!last_status[8]) miss("NOISE_VALID low at the end");
  endtask

  // --------------------------------------------------------------------------
  // Coarse hit in the last L samples before a timeout
  // --------------------------------------------------------------------------

  // The receiver sits on band 0 with band 6 as the latest decision and RUN
  // low while a frame at band 0 arrives. The bench finds the period of its
  // coarse hits on the port stream and raises RUN so that a hit falls four
  // samples before the timeout that would retune to band 6.
  task automatic run_timeout_hit();
    int     cluster [$];
    int     target;
    int     run_tick;
    longint q;
    longint rn;
    bit     hit;
    bit     hit_before;
    int     w;
    real    run_at_time;
    int     seen;

    detection_setup("timeout_hit", 1100.0, 40);
    set_sync_registers(1, 256);
    set_run(1'b1);
    play_case(0, 2);
    segment_first_sample.push_back(adc_edges - play_start_edge);

    // Band 6 decided, RUN dropped before its timeout
    apply_segment(case_segments[3]);
    seen = decision_band.size();
    while (!(decision_band.size() > seen && decision_band[decision_band.size() - 1] == 6)) begin
      if (decision_band.size() > seen) seen = decision_band.size();
      @(negedge core_clk);
    end
    set_run(1'b0);
    checks_end_time = $realtime;
    segment_first_sample.push_back(adc_edges - play_start_edge);
    if (demod_band !== 3'd0) abort_run("band left 0 before RUN fell");

    // Frame at band 0 with RUN low
    stim_noise(0, 64);
    stim.tone_gain = '{0, 0};
    stim_preamble(0, 1400, 10);
    load_reference();
    w = demod_count;
    hit_before = 1'b0;
    while (cluster.size() < 2 || cluster[cluster.size() - 1] - cluster[cluster.size() - 2] != 64) begin
      while (demod_count <= w) @(negedge core_clk);
      window_metric(0, w, q, rn, hit);
      if (hit && !hit_before && w >= 63) cluster.push_back(w);
      hit_before = hit;
      w++;
      if ($realtime > 900000.0) abort_run("no periodic coarse hits in the frame");
    end

    // RUN high from tick target - 35, so the hit at target has waited 35
    target = cluster[cluster.size() - 1] + 64;
    run_tick = target - (timeout_shadow - 5);
    run_at_time = demod_time[demod_count - 1] + ((run_tick - 16 - (demod_count - 1)) * 64.0 - 41.0 - 30.0) * period_ns;
    while (cfg_edge_time(cfg_edges + write_latency + 1) < run_at_time) @(posedge cfg_clk);
    #(DRIVE_SKEW);
    set_run(1'b1);
    note($sformatf("coarse hits every 64 windows from window %0d, RUN raised for window %0d", cluster[0], run_tick));

    wait_us(260.0);
    detection_finish("timeout_hit", 0);
    if (coarse_before_timeout < 0 || coarse_before_timeout >= SPAN) begin
      miss($sformatf("first coarse hit %0d samples before the timeout, not within the last %0d", coarse_before_timeout, SPAN));
    end else begin
      note($sformatf("first coarse hit %0d samples before the timeout", coarse_before_timeout));
    end
    if (strobes_on_band(0) == 0) miss("no demod_sync on band 0");
    if (strobes_on_band(6) != 0 || demod_band !== 3'd0) miss("the timeout cut the fine search and retuned to band 6");
  endtask
