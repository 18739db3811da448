// ============================================================================
// rxfe_tb_common.svh : configuration, resets and timing helpers
// ============================================================================

  // --------------------------------------------------------------------------
  // Register shadows
  // --------------------------------------------------------------------------

  logic [31:0] word_shadow [BANDS];
  int          delay_shadow   = 830;
  int          timeout_shadow = 136;

  initial for (int c = 0; c < BANDS; c++) word_shadow[c] = band_word(c);

  // Pin to product register through the capture register, 5 (W + 1) cycles
  // of buffer and the mixer, where W = 0 stands for 1024
  function automatic int delay_samples(input int words);
    return 5 * ((words == 0) ? 1024 : words) + PIN_TO_PRODUCT;
  endfunction

  task automatic set_word(input int band, input logic [31:0] word);
    reg_write(REG_NCO_WORD + 12'(4 * band), word);
    word_shadow[band] = word;
  endtask

  // The delay reaches the adc side through the configuration handshake
  task automatic set_delay(input int words);
    int edge_now;
    int fill_end;
    reg_write(REG_DELAY, 32'(words));
    edge_now = adc_edges;
    delay_shadow = words;

    // A shorter delay set during a refill ends the refill sooner
    foreach (items[n]) begin
      if (items[n].kind != ITEM_FILL || items[n].done || items[n].last <= edge_now) continue;
      fill_end = items[n].first + 2 - 5 * 830 + 5 * words;
      if (fill_end < items[n].first && fill_end > edge_now + 20) begin
        items[n].first = fill_end - 2;
        items[n].last  = fill_end + 8;
        items[n].at    = items[n].first;
      end
    end
    add_item(ITEM_DELAY, edge_now, edge_now + 14, 32'(delay_samples(words)), 0.0,
             $sformatf("DELAY %0d", words));
  endtask

  task automatic set_timeout(input int samples);
    reg_write(REG_TIMEOUT, 32'(samples));
    timeout_shadow = samples;
  endtask

  task automatic set_band_range(input int band, input int low, input int high);
    reg_write(REG_BAND_RANGE + 12'(4 * band), {6'd0, 10'(high), 6'd0, 10'(low)});
  endtask

  // --------------------------------------------------------------------------
  // Baseband segments and resets
  // --------------------------------------------------------------------------

  task automatic segment_open();
    segment_t segment;
    segment.j_first = demod_count;
    segment.j_last  = -1;
    segment.dm      = 0;
    segments.push_back(segment);
  endtask

  task automatic segment_close();
    if (segments.size() > 0) segments[segments.size() - 1].j_last = demod_count - 1;
  endtask

  task automatic arm_monitors();
    demod_armed      = 1'b1;
    edge_check_armed = 1'b1;
    segment_open();
  endtask

  // After adc_rst_n alone the NCO restarts from phase 0 with the current
  // band's word, and the delay buffer gives zeros until it has been refilled
  int adc_release_edge;

  task automatic pulse_adc_reset(input int cycles);
    int assert_edge;
    wait_adc(1);
    assert_edge = adc_edges + 1;
    adc_rst_n = 1'b0;
    wait_adc(cycles);
    adc_rst_n = 1'b1;
    adc_release_edge = adc_edges;
    segment_close();
    segment_open();

    // An earlier refill ends here at the latest
    foreach (items[n]) begin
      if (items[n].kind == ITEM_FILL && items[n].last > assert_edge) begin
        items[n].first = assert_edge;
        items[n].last  = assert_edge;
        items[n].at    = assert_edge;
        items[n].done  = 1'b1;
      end
    end
    add_item(ITEM_CLEAR, assert_edge, assert_edge + 4, 32'd0, 0.0, "NCO clear in adc reset");
    add_item(ITEM_DELAY, assert_edge, assert_edge + 4, 32'(delay_samples(830)), 0.0, "delay reset in adc reset");
    add_item(ITEM_DELAY, adc_release_edge, adc_release_edge + 40, 32'(delay_samples(delay_shadow)), 0.0,
             "delay resent after adc reset");
    add_item(ITEM_LOAD, adc_release_edge, adc_release_edge + 40, word_shadow[band_seen], 0.0,
             "NCO word resent after adc reset");
    add_item(ITEM_FILL, adc_release_edge + delay_samples(delay_shadow) - 2,
             adc_release_edge + delay_samples(delay_shadow) + 8, 32'(assert_edge), 0.0,
             "delay buffer refilled after adc reset");
  endtask

  // core_rst_n alone, changed between core edges. The adc side of the
  // crossings is cleared with it, and band 0's word is resent after it.
  real core_assert_time;
  real core_release_time;

  task automatic pulse_core_reset(input int cycles, input real skew);
    int assert_edge;
    int release_edge;
    @(posedge core_clk);
    #(skew);
    core_assert_time = $realtime;
    core_rst_n = 1'b0;
    assert_edge = adc_edge_at($realtime);
    repeat (cycles) @(posedge core_clk);
    #(skew);
    core_release_time = $realtime;
    core_rst_n = 1'b1;
    release_edge = adc_edges;
    segment_close();
    segment_open();
    core_segment_start.push_back(demod_count);
    add_item(ITEM_CLEAR, assert_edge + 1, assert_edge + 6, 32'd0, 0.0, "NCO clear in core reset");
    add_item(ITEM_DELAY, assert_edge + 1, assert_edge + 6, 32'(delay_samples(830)), 0.0, "delay reset in core reset");
    add_item(ITEM_DELAY, release_edge, release_edge + 40, 32'(delay_samples(delay_shadow)), 0.0,
             "delay resent after core reset");
    add_item(ITEM_LOAD, release_edge, release_edge + 40, word_shadow[0], 0.0,
             "band 0 word resent after core reset");
  endtask

  // --------------------------------------------------------------------------
  // Retunes seen at the port
  // --------------------------------------------------------------------------

  // Every band change is a timeout. One that changes the NCO word gives an
  // item whose placement is the retune latency.
  int retune_items_from = 0;

  task automatic collect_retunes(input int previous_band);
    int from_band;
    int at;
    from_band = previous_band;
    for (int n = retune_items_from; n < band_change_time.size(); n++) begin
      if (band_change_time[n] > core_assert_time - 1.0 && band_change_time[n] < core_release_time + 100.0) begin
        from_band = band_change_to[n];
        continue;
      end
      at = adc_edge_at(band_change_time[n]);
      if (word_shadow[from_band] != word_shadow[band_change_to[n]]) begin
        add_item(ITEM_LOAD, at + 1, at + 20, word_shadow[band_change_to[n]], band_change_time[n],
                 $sformatf("retune %0d to %0d at %0.0f ns", from_band, band_change_to[n], band_change_time[n]));
      end
      from_band = band_change_to[n];
    end
    retune_items_from = band_change_time.size();
  endtask

  // --------------------------------------------------------------------------
  // Timeout grid and timed writes
  // --------------------------------------------------------------------------

  // A timeout falls a fixed number of core cycles after the demodulator
  // output of its decimated sample, every TIMEOUT outputs while search runs
  int grid_output = -1;
  int grid_offset = 0;

  function automatic int output_before(input real when);
    int j;
    j = demod_time.size() - 1;
    while (j > 0 && demod_time[j] > when) j--;
    return j;
  endfunction

  task automatic learn_timeout_grid(input int change);
    int j;
    j = output_before(band_change_time[change]);
    grid_output = j;
    grid_offset = int'((band_change_time[change] - demod_time[j]) / period_ns + 0.5);
    note($sformatf("timeout grid: output %0d + %0d core cycles, every %0d outputs", j, grid_offset, timeout_shadow));
  endtask

  function automatic bit on_grid(input int change);
    int j;
    int offset;
    j = output_before(band_change_time[change]);
    offset = int'((band_change_time[change] - demod_time[j]) / period_ns + 0.5);
    return ((j - grid_output) % timeout_shadow == 0) && offset == grid_offset;
  endfunction

  // Core edge c rises at (c - 0.5) periods and cfg edge n is core edge 2n - 1
  function automatic real cfg_edge_time(input longint edge_number);
    return (2.0 * edge_number - 1.5) * period_ns;
  endfunction

  // A write is answered a fixed number of
  // cfg edges after its request, measured here.
  int write_latency = -1;

  task automatic calibrate_write();
    longint start;
    int first;
    for (int n = 0; n < 2; n++) begin
      @(posedge cfg_clk);
      #(DRIVE_SKEW);
      start = cfg_edges;
      reg_write(REG_HOLD, 32'd2);
      if (n == 0) first = int'(last_b_edge - start);
      else if (first != int'(last_b_edge - start)) miss("write latency not constant");
    end
    write_latency = first;
    note($sformatf("a write is answered %0d cfg edges after it is requested", write_latency));
  endtask

  task automatic timed_write(input logic [11:0] addr, input logic [31:0] data, input longint target_cfg_edge);
    logic [1:0] resp;
    while (cfg_edges < target_cfg_edge - write_latency) @(posedge cfg_clk);
    #(DRIVE_SKEW);
    axi_write(addr, data, 4'hF, ORDER_TOGETHER, resp);
    if (resp != RESP_OKAY) miss("timed write not OKAY");
  endtask

  // Waits until the poller sees the decision change to the given band, then
  // lands a DELAY write lead core cycles before the next timeout edge (one
  // more when that is not a cfg edge). Gives the lead reached, or -99.
  task automatic delay_write_at_timeout(input int band, input int lead, input int new_delay,
                                        output int reached);
    int     seen;
    int     j_now;
    int     j_timeout;
    longint target_core;
    int     changes_before;
    real    predicted;

    reached = -99;
    if (grid_output < 0 || write_latency < 0) begin
      miss("timeout grid or write latency unknown");
      return;
    end
    seen = decision_band.size();
    while (!(decision_band.size() > seen && decision_band[decision_band.size() - 1] == band)) begin
      if (decision_band.size() > seen) seen = decision_band.size();
      @(negedge core_clk);
    end

    // Next timeout far enough ahead for the write
    j_now = demod_count - 1;
    j_timeout = grid_output + ((j_now - grid_output + timeout_shadow) / timeout_shadow) * timeout_shadow;
    if (j_timeout - timeout_shadow >= j_now) j_timeout -= timeout_shadow;
    predicted = demod_time[j_now] + ((j_timeout - j_now) * 64 + grid_offset) * period_ns;
    if (predicted - $realtime < (2 * write_latency + 2) * period_ns) begin
      j_timeout += timeout_shadow;
    end
    while (demod_count - 1 < j_timeout - 1) @(negedge core_clk);
    predicted = demod_time[j_timeout - 1] + (64 + grid_offset) * period_ns;
    target_core = longint'(predicted / period_ns + 0.5) - lead;
    if (target_core % 2 == 0) target_core--;

    changes_before = band_change_time.size();
    delay_shadow = new_delay;
    timed_write(REG_DELAY, 32'(new_delay), (target_core + 1) / 2);
    add_item(ITEM_DELAY, adc_edges, adc_edges + 14, 32'(delay_samples(new_delay)), 0.0,
             $sformatf("DELAY %0d near a timeout", new_delay));
    while (core_rise_time < predicted + 20.0 * period_ns) @(posedge core_clk);
    if (band_change_time.size() == changes_before) begin
      note("no retune at the predicted timeout");
      return;
    end
    reached = int'((band_change_time[changes_before] - cfg_edge_time(last_b_edge)) / period_ns + 0.5);
    note($sformatf("DELAY write took effect %0d core cycles before the timeout edge at %0.0f ns",
                   reached, band_change_time[changes_before]));
  endtask
