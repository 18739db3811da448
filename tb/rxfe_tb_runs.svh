// ============================================================================
// rxfe_tb_runs.svh : workload, retune and reset runs
// ============================================================================

  // --------------------------------------------------------------------------
  // Stimulus controls
  // --------------------------------------------------------------------------

  localparam real WINDOW_US = 40.96;

  task automatic stim_noise(input int dc, input int gain);
    stim.dc = dc;
    stim.noise_gain = gain;
  endtask

  task automatic stim_tone(input int slot, input int band, input int gain);
    stim.tone_word[slot] = band_word(band);
    stim.tone_gain[slot] = gain;
  endtask

  task automatic stim_preamble(input int band, input int gain, input int repeats);
    stim.preamble_word    = band_word(band);
    stim.preamble_gain    = gain;
    stim.preamble_elapsed = 0;
    stim.preamble_length  = repeats * PREAMBLE_UP;
    stim.echo_delay       = '{0, 0};
    stim.echo_gain        = '{0, 0};
  endtask

  // NCO words that keep the oscillator at +8191 or -8191 with no sine. Band 0
  // stays at phase 0 and every other band alternates between phase 0 and
  // 2^31, so each retune between them shows at once in the baseband.
  task automatic set_flip_words();
    set_word(0, 32'h0000_0000);
    for (int c = 1; c < BANDS; c++) set_word(c, 32'h8000_0000);
  endtask

  // RUN, then a quiet slot long enough for one full quiet window
  task automatic start_detection(input real quiet_us);
    set_run(1'b1);
    demod_quiet = 1'b1;
    wait_us(quiet_us);
    @(posedge core_clk);
    #(DRIVE_SKEW);
    demod_quiet = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Figures
  // --------------------------------------------------------------------------

  function automatic real baseband_rate();
    int  best;
    int  count;
    real span;
    best = -1;
    foreach (segments[s]) begin
      if (best < 0 || segments[s].j_last - segments[s].j_first > segments[best].j_last - segments[best].j_first) best = s;
    end
    if (best < 0) return 0.0;
    count = segments[best].j_last - segments[best].j_first;
    if (count < 100) return 0.0;
    span = demod_time[segments[best].j_last] - demod_time[segments[best].j_first];
    return count / span * 1000.0;
  endfunction

  // Least squares slope of the poll times of consecutive decisions
  function automatic real fft_rate(input int first, input int last);
    real sum_n;
    real sum_t;
    real sum_nn;
    real sum_nt;
    real count;
    real slope;
    sum_n = 0.0;
    sum_t = 0.0;
    sum_nn = 0.0;
    sum_nt = 0.0;
    count = last - first + 1;
    if (count < 4) return 0.0;
    for (int n = first; n <= last; n++) begin
      sum_n  += n;
      sum_t  += decision_time[n];
      sum_nn += real'(n) * n;
      sum_nt += n * decision_time[n];
    end
    slope = (count * sum_nt - sum_n * sum_t) / (count * sum_nn - sum_n * sum_n);
    return 1024.0 / slope * 1000.0;
  endfunction

  // --------------------------------------------------------------------------
  // Workload
  // --------------------------------------------------------------------------

  // Search traffic with tones that move between band 0 and other bands, so
  // every move is a retune to a different NCO word that the chain model
  // places. Then a retune with the input held constant meets a DELAY write in
  // the core cycle before its timeout.
  task automatic run_workload();
    int  tone_bands [7] = '{5, 0, 3, 0, 6, 0, 2};
    int  first_decision;
    int  last_decision;
    int  reached;
    real rate;

    watchdog_us = 1600.0;
    reset_all();
    arm_monitors();
    calibrate_write();

    set_flip_words();
    set_delay(40);
    set_timeout(24);
    reg_write(REG_DETECT, 32'h0000_0000);
    reg_write(REG_THRESHOLD, 32'h0000_FFFF);
    pulse_adc_reset(6);
    stim_noise(300, 256);
    wait_us(6.0);

    start_polling();
    learn_grid_when_seen();
    start_detection(2.4 * WINDOW_US);

    // Tone moves every two windows
    first_decision = -1;
    foreach (tone_bands[n]) begin
      stim_tone(0, tone_bands[n], 1200);
      if (n == 1) first_decision = decision_time.size();
      wait_us(2.0 * WINDOW_US);
    end
    last_decision = decision_time.size() - 1;
    check_grid();

    // Constant input, band 2 made the winner by its range alone
    stim_noise(300, 0);
    stim_tone(0, 0, 0);
    set_band_range(2, 500, 524);
    delay_write_at_timeout(2, 1, 44, reached);
    if (reached != 1 && reached != 2) miss($sformatf("DELAY write landed %0d core cycles before the timeout, not 1 or 2", reached));

    // Traffic again, with the new delay in force
    set_band_range(2, band_bin(2) - 22, band_bin(2) + 22);
    stim_noise(300, 256);
    stim_tone(0, 4, 1000);
    wait_us(1.5 * WINDOW_US);
    stop_polling();
    segment_close();

    collect_retunes(0);
    analyse_chain();

    // Figures
    rate = baseband_rate();
    if (rate <= 0.0) miss("baseband rate not measured");
    else $display("FIGURE baseband_msps %0.4f", rate);
    if (first_decision < 0 || last_decision - first_decision < 6) begin
      miss("too few decisions to measure the FFT rate");
    end else begin
      $display("FIGURE fft_msps %0.4f", fft_rate(first_decision, last_decision));
    end
    if (retunes_measured < 5) miss($sformatf("only %0d retunes measured", retunes_measured));
    else $display("FIGURE retune_adc_cycles %0d", int'(retune_worst));
  endtask

  // Every timeout in search falls on the grid of TIMEOUT outputs
  task automatic check_grid();
    int off_grid;
    off_grid = 0;
    for (int n = 0; n < band_change_time.size(); n++) begin
      if (band_change_time[n] <= demod_time[grid_output] + 1.0) continue;
      if (!on_grid(n)) off_grid++;
    end
    if (grid_output < 0) miss("no timeout seen");
    else if (off_grid > 0) miss($sformatf("%0d timeouts off the grid of %0d outputs", off_grid, timeout_shadow));
  endtask

  // Takes the first band change seen as the timeout grid
  task automatic learn_grid_when_seen();
    fork
      begin
        int seen;
        seen = band_change_time.size();
        while (band_change_time.size() == seen) @(negedge core_clk);
        learn_timeout_grid(seen);
      end
    join_none
  endtask

  // --------------------------------------------------------------------------
  // Common set-up for the retune and reset runs
  // --------------------------------------------------------------------------

  // Noise alone in the quiet slot, so that the DC level at bin 512 stands far
  // above its noise power afterwards. Whichever band's range holds bin 512
  // then wins every decision, and the band follows its range registers.
  localparam int DC_BIN = 512;

  task automatic steer_band(input int band, input int previous);
    if (previous >= 0) set_band_range(previous, band_bin(previous) - 22, band_bin(previous) + 22);
    set_band_range(band, DC_BIN - 12, DC_BIN + 12);
  endtask

  task automatic flip_setup(input real watchdog);
    watchdog_us = watchdog;
    reset_all();
    arm_monitors();
    calibrate_write();
    set_flip_words();
    set_delay(40);
    set_timeout(24);
    reg_write(REG_DETECT, 32'h0000_0000);
    reg_write(REG_THRESHOLD, 32'h0000_FFFF);
    pulse_adc_reset(6);
    stim_noise(0, 256);
    wait_us(6.0);
    start_polling();
    learn_grid_when_seen();
    start_detection(2.4 * WINDOW_US);
    stim_noise(300, 32);
  endtask

  task automatic wait_band(input int band, input real limit_us);
    real stop;
    stop = $realtime + limit_us * 1000.0;
    while (demod_band !== 3'(band) && $realtime < stop) @(negedge core_clk);
    if (demod_band !== 3'(band)) miss($sformatf("band %0d not reached in %0.0f us", band, limit_us));
  endtask

  // --------------------------------------------------------------------------
  // Retune meeting a DELAY write
  // --------------------------------------------------------------------------

  // Retunes between band 0 (word 0) and band 2 (word 2^31), each with a DELAY
  // write landing lead core cycles before its timeout edge
  task automatic run_retune_cfg();
    int leads [6] = '{1, 2, 1, 0, 3, 1};
    int reached;
    int before_hits;
    int band;
    int previous;

    flip_setup(1300.0);
    band = 0;
    previous = -1;
    before_hits = 0;
    steer_band(2, -1);
    wait_band(2, 3.0 * WINDOW_US);
    previous = 2;
    foreach (leads[n]) begin
      band = (previous == 2) ? 0 : 2;
      steer_band(band, previous);
      delay_write_at_timeout(band, leads[n], 40 + 2 * (n + 1), reached);
      if (reached == 1) before_hits++;
      if (reached == -99) miss($sformatf("retune %0d: DELAY write did not meet the timeout", n));
      previous = band;
    end
    if (before_hits == 0) miss("no DELAY write landed in the core cycle before a timeout");
    wait_us(0.6 * WINDOW_US);
    stop_polling();
    segment_close();
    collect_retunes(0);
    analyse_chain();
    if (retunes_measured < 6) miss($sformatf("only %0d retunes measured", retunes_measured));
    else note($sformatf("worst retune %0d adc cycles", int'(retune_worst)));
  endtask

  // --------------------------------------------------------------------------
  // adc reset alone
  // --------------------------------------------------------------------------

  task automatic run_rst_adc();
    int  count_before;
    int  band_before;
    real assert_time;
    logic [31:0] data;

    flip_setup(700.0);
    steer_band(3, -1);
    wait_band(3, 3.0 * WINDOW_US);
    wait_us(20.0);

    // Reset in mid-traffic, a register access in the first cfg cycle after
    // the pin rises
    band_before = int'(demod_band);
    assert_time = $realtime;
    fork
      pulse_adc_reset(8);
      begin
        wait_us(0.1);
        reg_expect(REG_ID, ID_VALUE, "ID in adc reset");
      end
    join
    count_before = demod_count;
    @(posedge cfg_clk);
    #(DRIVE_SKEW);
    fork
      reg_write(REG_FRAME, 32'd777);
      reg_expect(REG_ID, ID_VALUE, "ID read in the first cycle after adc reset");
    join
    reg_expect(REG_FRAME, 32'd777, "FRAME after the write in the first cycle");
    if (int'(demod_band) != band_before) miss("demod_band changed in adc reset");
    wait_us(60.0);
    if (demod_count == count_before) miss("baseband did not resume after adc reset");
    check_quiet_output(assert_time + 3 * 2.0 * period_ns + 2.0 * 64.0 * period_ns, adc_release_time(), "adc reset");
    stop_polling();
    segment_close();
    collect_retunes(0);
    analyse_chain();
    report_fill();
  endtask

  function automatic real adc_release_time();
    return adc_time[adc_release_edge];
  endfunction

  // No demodulator output between two times
  task automatic check_quiet_output(input real from, input real to, input string what);
    int seen;
    seen = 0;
    foreach (demod_time[j]) if (demod_time[j] > from && demod_time[j] < to) seen++;
    if (seen > 0) miss($sformatf("%0d demodulator outputs in %s", seen, what));
  endtask

  // The first sample used after an adc reset, from the placed refill. The
  // domain leaves reset on the second or third adc edge after the pin rises,
  // and the sample of the next edge is the first one used.
  task automatic report_fill();
    int first_used;
    first_used = -1;
    foreach (items[n]) begin
      if (items[n].kind == ITEM_FILL && int'(items[n].value) > adc_release_edge - 40) begin
        first_used = items[n].at - delay_samples(delay_shadow);
        if (items[n].hits != 1) miss($sformatf("refill after adc reset: %0d candidate edges match", items[n].hits));
      end
    end
    note($sformatf("first sample used after adc reset: pin edge %0d, pin released after edge %0d",
                   first_used, adc_release_edge));
    if (first_used < adc_release_edge + 3 || first_used > adc_release_edge + 4) begin
      miss("first sample used after adc reset is not that of the first edge after release");
    end
  endtask

  // --------------------------------------------------------------------------
  // core reset alone
  // --------------------------------------------------------------------------

  task automatic run_rst_core();
    logic [31:0] status;
    int  reads;
    int  count_before;

    flip_setup(800.0);
    steer_band(3, -1);
    wait_band(3, 3.0 * WINDOW_US);
    wait_us(20.0);

    // Asserted 3.7 ns after a core edge, with status reads during it
    fork
      pulse_core_reset(40, 3.7);
      begin
        reads = 0;
        wait_us(0.1);
        while (!core_rst_n) begin
          reg_read(REG_STATUS, status);
          if (!core_rst_n && $realtime > core_assert_time + 4 * period_ns) begin
            reads++;
            if (status[1:0] != 2'd0 || status[6:4] != 3'd0 || status[8] != 1'b0) begin
              miss($sformatf("STATUS 0x%08h in core reset, expected reset values", status));
            end
          end
        end
      end
    join
    if (reads == 0) miss("no STATUS read completed in core reset");
    if (demod_band !== 3'd0) miss("demod_band not 0 after core reset");
    count_before = demod_count;
    @(posedge cfg_clk);
    #(DRIVE_SKEW);
    fork
      reg_write(REG_HOLD, 32'd3);
      reg_expect(REG_ID, ID_VALUE, "ID read in the first cycle after core reset");
    join
    reg_expect(REG_HOLD, 32'd3, "HOLD after the write in the first cycle");
    check_quiet_output(core_assert_time + 3 * period_ns, core_release_time, "core reset");

    // No decision until a quiet slot has made a noise table
    wait_us(1.2 * WINDOW_US);
    if (demod_band !== 3'd0) miss("band moved after core reset without a noise table");
    stim_noise(0, 256);
    start_detection(2.4 * WINDOW_US);
    stim_noise(300, 32);
    wait_band(3, 4.0 * WINDOW_US);
    if (demod_count == count_before) miss("baseband did not resume after core reset");
    wait_us(15.0);
    stop_polling();
    segment_close();
    collect_retunes(0);
    analyse_chain();
  endtask

  // --------------------------------------------------------------------------
  // cfg reset alone
  // --------------------------------------------------------------------------

  task automatic run_rst_cfg();
    logic [31:0] data;
    logic [1:0]  resp;
    int  count_before;
    int  decisions_before;
    real release_time;

    flip_setup(700.0);
    steer_band(3, -1);
    wait_band(3, 3.0 * WINDOW_US);
    wait_us(20.0);
    stop_polling();

    // Requests made while the reset is asserted are held until it ends
    count_before = demod_count;
    @(posedge cfg_clk);
    #(DRIVE_SKEW);
    cfg_rst_n = 1'b0;
    delay_shadow = 830;
    add_item(ITEM_DELAY, adc_edges, adc_edges + 20, 32'(delay_samples(830)), 0.0, "DELAY reset by cfg reset");
    wait_cfg(4);
    fork
      begin
        axi_write(REG_HOLD, 32'd5, 4'hF, ORDER_TOGETHER, resp);
        if (resp != RESP_OKAY) miss("write held over cfg reset not OKAY");
      end
      begin
        axi_read(REG_HOLD, data, resp);
        if (resp != RESP_OKAY || data != 32'd2) miss($sformatf("read held over cfg reset gave 0x%0h, %0d", data, resp));
      end
      begin
        wait_cfg(40);
        if (demod_count - count_before < 1) miss("baseband stopped in cfg reset");
        if (demod_band !== 3'd3) miss("demod_band changed in cfg reset");
        release_time = $realtime;
        cfg_rst_n = 1'b1;
      end
    join
    if (cfg_edge_time(last_r_edge) - release_time > 5.0 * 2.0 * period_ns) miss("held read answered late after cfg reset");
    reg_expect(REG_HOLD, 32'd5, "HOLD after the held write");
    reg_write(REG_HOLD, 32'd2);
    check_reset_values("after cfg reset in traffic", 1'b0);

    // With RUN at 0 there is no decision and no retune, and the delay is 830
    decisions_before = decision_time.size();
    wait_us(2.2 * WINDOW_US);
    if (decision_time.size() != decisions_before) miss("decision reported with RUN = 0 after cfg reset");
    if (demod_band !== 3'd3) miss("demod_band changed after cfg reset");
    segment_close();
    collect_retunes(0);
    analyse_chain();
  endtask
