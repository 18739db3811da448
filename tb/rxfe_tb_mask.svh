// ============================================================================
// rxfe_tb_mask.svh : BAND_MASK runs and the FIR2 insert schedule
// ============================================================================

  localparam logic [11:0] REG_BAND_MASK = 12'h028;

  // --------------------------------------------------------------------------
  // Mask history
  // --------------------------------------------------------------------------

  // A core edge uses the value of the last write edge strictly before it
  real        mask_time[$];
  logic [7:0] mask_value[$];

  function automatic logic [7:0] mask_at(input real when);
    logic [7:0] value;
    value = 8'hFF;
    foreach (mask_time[n]) if (mask_time[n] < when - 1.0) value = mask_value[n];
    return value;
  endfunction

  task automatic set_mask(input logic [7:0] value);
    reg_write(REG_BAND_MASK, 32'(value));
    mask_time.push_back(cfg_edge_time(last_b_edge));
    mask_value.push_back(value);
  endtask

  // Decision under each mask, from the model
  logic [7:0] table_mask[$];
  int         table_decision[$];

  task automatic read_masks(input string name);
    int    file;
    string line;
    int    mask;
    int    decision;
    file = $fopen({case_dir, name, "_masks.txt"}, "r");
    if (file == 0) abort_run($sformatf("mask table of case %s missing", name));
    while ($fgets(line, file) > 0) begin
      if (line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h %d", mask, decision) == 2) begin
        table_mask.push_back(8'(mask));
        table_decision.push_back(decision);
      end
    end
    $fclose(file);
    if (table_mask.size() == 0) abort_run($sformatf("mask table of case %s is empty", name));
  endtask

  function automatic int expected_under(input logic [7:0] mask);
    foreach (table_mask[n]) if (table_mask[n] == mask) return table_decision[n];
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Fresh start
  // --------------------------------------------------------------------------

  // Runs may follow one another in one simulation, so each starts from
  // empty logs and the reset values of every shadow
  task automatic fresh_start(input real budget_us);
    stop_polling();
    demod_armed = 1'b0;
    edge_check_armed = 1'b0;
    watchdog_us = $realtime / 1000.0 + budget_us;

    demod_count = 0;
    sync_count = 0;
    demod_i_log.delete();
    demod_q_log.delete();
    demod_time.delete();
    demod_sync_log.delete();
    demod_band_log.delete();
    core_segment_start.delete();
    band_change_time.delete();
    band_change_to.delete();
    decision_time.delete();
    decision_band.delete();
    decision_state.delete();
    items.delete();
    segments.delete();
    retune_items_from = 0;
    grid_output = -1;

    run_time.delete();
    run_value.delete();
    threshold_time.delete();
    threshold_value.delete();
    case_segments.delete();
    case_expected.delete();
    echo_segment.delete();
    echo_value.delete();
    range_segment.delete();
    range_band.delete();
    range_low.delete();
    range_high.delete();
    segment_first_sample.delete();
    play_start_edge = -1;
    hits_seen = 0;
    sync_expected_total = 0;
    coarse_before_timeout = -1;
    checks_end_time = 1.0e12;

    mask_time.delete();
    mask_value.delete();
    table_mask.delete();
    table_decision.delete();

    for (int c = 0; c < BANDS; c++) word_shadow[c] = band_word(c);
    delay_shadow = 830;
    timeout_shadow = 136;
    threshold_shadow = 7819;
    hold_shadow = 2;
    frame_shadow = 1024;
    stimulus_reset(stim);
    demod_quiet = 1'b0;

    // The core reset that every run starts with puts the band back to 0
    band_seen = 3'd0;
  endtask

  // --------------------------------------------------------------------------
  // Checks on decisions and retunes
  // --------------------------------------------------------------------------

  // Writes are placed far from every take edge, so each decision is judged
  // by the mask in force a microsecond before the poller saw it
  localparam real WRITE_CLEARANCE_NS = 2000.0;

  task automatic check_write_clearance(input string what);
    foreach (mask_time[n]) begin
      foreach (decision_time[d]) begin
        if (decision_time[d] > mask_time[n] - 200.0 && decision_time[d] < mask_time[n] + WRITE_CLEARANCE_NS) begin
          miss($sformatf("%s: mask write at %0.0f ns too close to the decision seen at %0.0f ns",
                         what, mask_time[n], decision_time[d]));
        end
      end
    end
  endtask

  // Every band change goes to the held decision, which must be enabled at
  // that edge. A decision seen up to 200 ns after the change may be the
  // one held, because the poller sees it late.
  task automatic check_band_changes(input real from, input string what);
    int         held;
    int         late;
    logic [7:0] mask;
    for (int n = 0; n < band_change_time.size(); n++) begin
      if (band_change_time[n] <= from) continue;
      held = -1;
      late = -1;
      foreach (decision_time[d]) begin
        if (decision_time[d] < band_change_time[n]) held = decision_band[d];
        else if (late < 0 && decision_time[d] < band_change_time[n] + 200.0) late = decision_band[d];
      end
      if (band_change_to[n] != held && band_change_to[n] != late) begin
        miss($sformatf("%s: band changed to %0d at %0.0f ns, held decision %0d", what, band_change_to[n],
                       band_change_time[n], held));
      end
      mask = mask_at(band_change_time[n]);
      if (!mask[band_change_to[n]]) begin
        miss($sformatf("%s: band changed to %0d at %0.0f ns with BAND_MASK 0x%02h", what, band_change_to[n],
                       band_change_time[n], mask));
      end
    end
  endtask

  function automatic int decisions_between(input real from, input real to);
    int count;
    count = 0;
    foreach (decision_time[d]) if (decision_time[d] > from && decision_time[d] < to) count++;
    return count;
  endfunction

  task automatic wait_decisions(input int count, input real limit_us);
    int  target;
    real stop;
    target = decision_time.size() + count;
    stop = $realtime + limit_us * 1000.0;
    while (decision_time.size() < target && $realtime < stop) @(negedge core_clk);
    if (decision_time.size() < target) abort_run($sformatf("no decision for %0.0f us", limit_us));
  endtask

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  task automatic run_mask_access();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [1:0]  resp;

    fresh_start(200.0);
    reset_all();

    axi_read(REG_BAND_MASK, data, resp);
    if (resp != RESP_OKAY || data !== 32'h0000_00FF) begin
      miss($sformatf("BAND_MASK after reset read 0x%08h, %0d", data, resp));
    end

    // Upper bits read 0 whatever is written
    axi_write(REG_BAND_MASK, 32'hFFFF_FF00, 4'hF, ORDER_TOGETHER, resp);
    if (resp != RESP_OKAY) miss($sformatf("BAND_MASK write answered %0d", resp));
    reg_expect(REG_BAND_MASK, 32'h0000_0000, "BAND_MASK after 0xFFFFFF00");
    axi_write(REG_BAND_MASK, 32'h5A5A_5AA5, 4'hF, ORDER_ADDR_FIRST, resp);
    if (resp != RESP_OKAY) miss($sformatf("BAND_MASK write, address first, answered %0d", resp));
    reg_expect(REG_BAND_MASK, 32'h0000_00A5, "BAND_MASK after 0x5A5A5AA5");
    axi_write(REG_BAND_MASK, 32'h0000_003C, 4'hF, ORDER_DATA_FIRST, resp);
    if (resp != RESP_OKAY) miss($sformatf("BAND_MASK write, data first, answered %0d", resp));
    reg_expect(REG_BAND_MASK, 32'h0000_003C, "BAND_MASK after 0x3C");

    // Only byte 0 holds bits
    for (int strb = 1; strb < 16; strb++) begin
      reg_write(REG_BAND_MASK, 32'h0000_0000);
      axi_write(REG_BAND_MASK, 32'hC3B2_A196, 4'(strb), ORDER_TOGETHER, resp);
      if (resp != RESP_OKAY) miss($sformatf("BAND_MASK write with WSTRB %04b answered %0d", 4'(strb), resp));
      pattern = strb[0] ? 32'h0000_0096 : 32'h0000_0000;
      reg_expect(REG_BAND_MASK, pattern, $sformatf("BAND_MASK with WSTRB %04b", 4'(strb)));
    end

    // Neighbours keep their values
    reg_write(REG_BAND_MASK, 32'h0000_0011);
    reg_expect(REG_FRAME, 32'd1024, "FRAME beside BAND_MASK");
    axi_read(12'h02C, data, resp);
    if (resp != RESP_SLVERR || data != 0) miss($sformatf("read of unmapped 0x02C gave 0x%08h, %0d", data, resp));
    reg_expect(REG_BAND_MASK, 32'h0000_0011, "BAND_MASK beside the unmapped word");
    reg_expect(12'h02B, 32'h0000_0011, "BAND_MASK at byte address 0x02B");

    // Reset value again after a cfg reset
    cfg_rst_n = 1'b0;
    wait_cfg(4);
    cfg_rst_n = 1'b1;
    reg_expect(REG_BAND_MASK, 32'h0000_00FF, "BAND_MASK after cfg reset");
  endtask

  // --------------------------------------------------------------------------
  // Decisions under masks
  // --------------------------------------------------------------------------

  // The mask_decide case: a silent quiet slot, then a tone whose band sums
  // keep one order in every window. Detection runs from the case's start.
  task automatic mask_case_start(input string name, input int timeout_samples, input real budget_us);
    fresh_start(budget_us);
    detection_setup(name, watchdog_us, timeout_samples);
    read_masks(name);
    set_threshold(16'hFFFF);
    set_run(1'b1);
    fork
      play_all();
    join_none
  endtask

  // Window period of the FFT in search, 2,048 adc cycles
  localparam real FFT_WINDOW_NS = 2048.0 * 20.0;

  // Each mask of the table in turn, written half a window after a decision
  task automatic run_mask_decide();
    real start;
    real first_write;
    real write_at;
    int  expected;
    int  seen;

    mask_case_start("mask_decide", 40, 1200.0);
    while (segment_first_sample.size() < 2) @(posedge adc_clk);
    wait_decisions(3, 8.0 * WINDOW_US);
    start = decision_time[decision_time.size() - 1];
    foreach (table_mask[n]) begin
      write_at = start + (n + 0.5) * FFT_WINDOW_NS;
      while ($realtime < write_at) @(posedge cfg_clk);
      set_mask(table_mask[n]);
    end
    first_write = mask_time[0];
    wait_us(1.2 * WINDOW_US);
    stop_polling();

    // One decision per mask, or none, as the model gives
    foreach (table_mask[n]) begin
      seen = decisions_between(mask_time[n], (n + 1 < mask_time.size()) ? mask_time[n + 1] : $realtime);
      if (seen != (table_decision[n] == EXPECT_NONE ? 0 : 1)) begin
        miss($sformatf("mask 0x%02h: %0d decisions in its window, model %0s", table_mask[n], seen,
                       table_decision[n] == EXPECT_NONE ? "none" : "one"));
      end
    end
    foreach (decision_time[d]) begin
      if (decision_time[d] < first_write) continue;
      expected = expected_under(mask_at(decision_time[d] - 1000.0));
      if (expected == EXPECT_NONE) begin
        miss($sformatf("decision %0d at %0.0f ns under BAND_MASK 0x00", decision_band[d], decision_time[d]));
      end else if (decision_band[d] != expected) begin
        miss($sformatf("decision %0d at %0.0f ns under BAND_MASK 0x%02h, model %0d", decision_band[d],
                       decision_time[d], mask_at(decision_time[d] - 1000.0), expected));
      end
    end
    check_write_clearance("mask_decide");
    check_band_changes(first_write, "mask_decide");
    note($sformatf("mask_decide: %0d decisions under %0d masks", decisions_between(first_write, $realtime),
                   table_mask.size()));
  endtask

  // --------------------------------------------------------------------------
  // No band enabled
  // --------------------------------------------------------------------------

  // Band 7 is tuned, then a decision for band 0 is held and band 0 is
  // disabled with every other band before the next timeout. No decision
  // follows, and no timeout retunes, until band 0 is enabled again.
  task automatic run_mask_none();
    real cleared;
    real enabled;
    int  outputs_before;
    int  decisions_before;
    int  changes_before;
    logic [31:0] status;

    mask_case_start("mask_decide", 24, 900.0);
    while (segment_first_sample.size() < 2) @(posedge adc_clk);
    wait_decisions(2, 8.0 * WINDOW_US);
    wait_us(0.4 * WINDOW_US);
    set_mask(8'h80);
    wait_band(7, 2.0 * WINDOW_US);
    wait_us(0.2 * WINDOW_US);
    set_mask(8'h01);

    // Band 0 decided, and every band off at once
    wait_decisions(1, 1.5 * WINDOW_US);
    if (decision_band[decision_band.size() - 1] != 0) miss("mask_none: decision under 0x01 is not band 0");
    changes_before = band_change_time.size();
    set_mask(8'h00);
    cleared = mask_time[mask_time.size() - 1];
    if (band_change_time.size() != changes_before || demod_band !== 3'd7) begin
      miss("mask_none: a timeout came before BAND_MASK 0x00 was written, so nothing is tested");
    end
    outputs_before = demod_count;
    decisions_before = decision_time.size();
    wait_us(2.5 * WINDOW_US);

    if (decision_time.size() != decisions_before) miss("mask_none: DECISION_SEQ toggled with no band enabled");
    if (band_change_time.size() != changes_before) begin
      miss($sformatf("mask_none: band changed to %0d with no band enabled", band_change_to[changes_before]));
    end
    if (demod_count - outputs_before < 3 * timeout_shadow) miss("mask_none: too few timeouts with no band enabled");
    reg_read(REG_STATUS, status);
    if (status[14:12] != 3'd0 || status[6:4] != 3'd7) begin
      miss($sformatf("mask_none: STATUS 0x%08h, expected decision 0 held and band 7", status));
    end

    // The held decision is tuned at the first timeout once its band is on
    set_mask(8'h01);
    enabled = mask_time[mask_time.size() - 1];
    wait_band(0, 2.0 * (timeout_shadow + 2) * 64.0 * period_ns / 1000.0);
    if (band_change_time.size() > changes_before && band_change_time[changes_before] < enabled) begin
      miss("mask_none: band 0 tuned before it was enabled");
    end
    wait_decisions(1, 1.5 * WINDOW_US);
    stop_polling();
    check_band_changes(mask_time[0], "mask_none");
    note($sformatf("mask_none: %0d outputs with no band enabled, band 0 tuned %0.0f ns after it was enabled",
                   demod_count - outputs_before, band_change_time[band_change_time.size() - 1] - enabled));
  endtask

  // --------------------------------------------------------------------------
  // Take edge
  // --------------------------------------------------------------------------

  // Edges are numbered as core edges here: core edge c rises at c - 0.5
  // periods, and the cfg edges are the odd ones.
  function automatic longint core_edge_at(input real when);
    return longint'($floor(when / period_ns + 0.5));
  endfunction

  function automatic real core_time(input longint edge_number);
    return (edge_number - 0.5) * period_ns;
  endfunction

  // The half-band starts its sample grid on the first sample that crosses
  // after reset, and the FFT slots follow that grid, so the parity of the
  // take edge is set by the core edge on which a sample first crosses. That
  // edge is the first after the adc edge. Gives its parity, or -1 where the
  // two edges lie within 1.5 ns.
  function automatic int crossing_parity();
    real    t;
    longint next_edge;
    t = adc_time[adc_edges];
    next_edge = longint'($floor(t / period_ns + 0.5)) + 1;
    if (core_time(next_edge) - t < 1.5 || t - core_time(next_edge - 1) < 1.5) return -1;
    return int'(next_edge % 2);
  endfunction

  task automatic wait_crossing_parity(input int parity);
    while (crossing_parity() != parity) @(posedge adc_clk);
  endtask

  // STATUS sampled at a given cfg edge, as a core edge number
  task automatic status_at(input longint edge_number, output logic [31:0] status);
    logic [1:0] resp;
    while (read_busy) @(posedge cfg_clk);
    while (core_edges < edge_number - 6) @(posedge core_clk);
    #(DRIVE_SKEW);
    axi_read(REG_STATUS, status, resp);
    if (2 * last_r_edge - 1 != edge_number) miss($sformatf("STATUS read on core edge %0d, planned %0d", 2 * last_r_edge - 1, edge_number));
    if (resp != RESP_OKAY) miss("STATUS read not OKAY");
  endtask

  // BAND_MASK written on a given cfg edge, as a core edge number
  task automatic mask_at_edge(input longint edge_number, input logic [7:0] value);
    logic [1:0] resp;
    while (core_edges < edge_number - 6) @(posedge core_clk);
    #(DRIVE_SKEW);
    axi_write(REG_BAND_MASK, 32'(value), 4'hF, ORDER_TOGETHER, resp);
    if (2 * last_b_edge - 1 != edge_number) miss($sformatf("BAND_MASK written on core edge %0d, planned %0d", 2 * last_b_edge - 1, edge_number));
    if (resp != RESP_OKAY) miss("BAND_MASK write not OKAY");
    mask_time.push_back(core_time(edge_number));
    mask_value.push_back(value);
  endtask

  // Decisions come exactly 4,096 core cycles apart in search, so a toggle
  // can be bracketed one read a window. seen_edge is the first cfg edge
  // whose read sees the toggle of window 0, which lies one or two core
  // cycles before it. Window k is then seen_edge + 4096 k.
  localparam longint DECISION_PERIOD = 4096;

  longint seen_edge;
  longint window_base;
  logic   seq_after;

  function automatic longint next_window();
    longint k;
    k = (core_edge_at($realtime) + 40 - seen_edge) / DECISION_PERIOD + 1;
    return (k < 1) ? 1 : k;
  endfunction

  task automatic find_seen_edge();
    logic [31:0] status;
    logic        seq_before;
    longint      edge_number;
    longint      low;
    longint      high;
    longint      probe;
    longint      k;
    real         stop;

    stop_polling();
    reg_read(REG_STATUS, status);
    seq_before = status[16];
    stop = $realtime + 1.2 * FFT_WINDOW_NS;

    // Back-to-back reads, one every four cfg cycles, over the next toggle
    edge_number = core_edge_at($realtime) + 10;
    if (edge_number % 2 == 0) edge_number++;
    forever begin
      status_at(edge_number, status);
      if (status[16] != seq_before) break;
      edge_number += 8;
      if ($realtime > stop) abort_run("no DECISION_SEQ toggle found");
    end
    seen_edge = edge_number;
    seq_after = status[16];
    low = -8;
    high = 0;

    // One read a window, halving the bracket
    while (high - low > 2) begin
      probe = low + 2 * ((high - low) / 4);
      k = next_window();
      status_at(seen_edge + probe + DECISION_PERIOD * k, status);
      if (status[16] == (seq_after ^ k[0])) high = probe;
      else low = probe;
    end
    seen_edge += high;
    note($sformatf("DECISION_SEQ first seen on core edge %0d, so it toggled on edge %0d or %0d",
                   seen_edge, seen_edge - 2, seen_edge - 1));
  endtask

  // BAND_MASK changed on core edge seen_edge + offset of the next window.
  // Gives 1 if the window's decision follows the new mask, 0 if the old one.
  localparam logic [7:0] PROBE_MASK_A = 8'h01;
  localparam logic [7:0] PROBE_MASK_B = 8'h40;

  task automatic probe_take(input longint offset, output int applied);
    logic [31:0] status;
    logic [7:0]  old_mask;
    logic [7:0]  new_mask;
    longint      k;
    int          decision;

    old_mask = mask_at($realtime);
    new_mask = (old_mask == PROBE_MASK_A) ? PROBE_MASK_B : PROBE_MASK_A;
    k = next_window();
    mask_at_edge(seen_edge + DECISION_PERIOD * k + offset, new_mask);
    status_at(seen_edge + DECISION_PERIOD * k + 16, status);
    decision = int'(status[14:12]);
    applied = -1;
    if (status[16] != (seq_after ^ k[0])) miss($sformatf("no decision in window %0d of the take probes", k));
    else if (decision == expected_under(new_mask)) applied = 1;
    else if (decision == expected_under(old_mask)) applied = 0;
    else miss($sformatf("decision %0d after BAND_MASK 0x%02h to 0x%02h", decision, old_mask, new_mask));
  endtask

  // Calibration set-up shared by the take edge runs: detection under mask A
  // from a reset whose first crossing falls on an edge of the given parity
  task automatic take_setup(input int parity, input real budget_us);
    fresh_start(budget_us);
    wait_crossing_parity(parity);
    detection_setup("mask_decide", watchdog_us, 40);
    read_masks("mask_decide");
    set_threshold(16'hFFFF);
    set_run(1'b1);
    fork
      play_all();
    join_none
    while (segment_first_sample.size() < 2) @(posedge adc_clk);
    wait_decisions(2, 8.0 * WINDOW_US);
    set_mask(PROBE_MASK_A);
    wait_decisions(1, 1.5 * WINDOW_US);
    find_seen_edge();
  endtask

  // --------------------------------------------------------------------------
  // Writes that meet the take edge
  // --------------------------------------------------------------------------

  // The take edge lies four core cycles before the toggle, on seen_edge - 6
  // or seen_edge - 5. Writes land on the cfg edges seen_edge - 8, - 6 and
  // - 4, which are one cfg cycle before the take, on it and one after when
  // the take is a cfg edge. From a reset with the other crossing parity the
  // take moves by one core cycle, and the middle write then lands one core
  // cycle before it. So the middle write must take effect in exactly one of
  // the two set-ups, and the other two writes in every set-up as rule 2 says.
  task automatic run_mask_edge();
    int applied [2][3];
    int offsets [3] = '{-8, -6, -4};

    for (int parity = 0; parity < 2; parity++) begin
      take_setup(parity, 900.0);
      foreach (offsets[n]) probe_take(offsets[n], applied[parity][n]);
      stop_polling();
      note($sformatf("take probes from crossing parity %0d: %0d %0d %0d", parity, applied[parity][0],
                     applied[parity][1], applied[parity][2]));
      if (applied[parity][0] != 1) miss($sformatf("parity %0d: BAND_MASK written before the take edge did not apply", parity));
      if (applied[parity][2] != 0) miss($sformatf("parity %0d: BAND_MASK written after the take edge applied", parity));
    end
    if (applied[0][1] < 0 || applied[1][1] < 0 || applied[0][1] == applied[1][1]) begin
      miss($sformatf("write at seen edge - 6 gave %0d and %0d from the two crossing parities, expected one of each",
                     applied[0][1], applied[1][1]));
    end
  endtask

  // --------------------------------------------------------------------------
  // cfg reset with a decision in flight
  // --------------------------------------------------------------------------

  // A cfg reset also clears RUN, which stops the FFT clock, so a decision in
  // flight is reported once RUN is set again. The case's settings are
  // written back first, because the reset returns them to their defaults.
  task automatic restore_case_settings();
    set_timeout(timeout_shadow);
    reg_write(REG_DETECT, 32'((case_noise_log2 << 8) | case_avg_shift));
    reg_write(REG_NOISE_EPS, 32'(case_eps));
    set_threshold(16'hFFFF);
    foreach (range_band[r]) set_band_range(range_band[r], range_low[r], range_high[r]);
    set_run(1'b1);
  endtask

  // From the odd crossing parity the take edge is a cfg edge, seen_edge - 6.
  // Band 6 is enabled alone for window k, and cfg_rst_n falls so that the
  // cfg domain enters reset on the cfg edge after the take, before the
  // decision. That decision must still be band 6, and the window after the
  // restart must take 0xFF. A second cfg reset is followed by a write and a
  // read of BAND_MASK in the first cfg cycle, and the decisions after it
  // follow the value written.
  task automatic run_mask_cfg_reset();
    longint      k;
    longint      take_edge;
    int          first;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  wresp;
    logic [1:0]  rresp;

    take_setup(1, 900.0);
    k = next_window() + 1;
    take_edge = seen_edge + DECISION_PERIOD * k - 6;
    mask_at_edge(take_edge - DECISION_PERIOD / 2, PROBE_MASK_B);

    // The domain enters reset on the second cfg edge after the pin falls
    while (core_edges < take_edge - 2) @(posedge core_clk);
    #(DRIVE_SKEW);
    cfg_rst_n = 1'b0;
    mask_time.push_back(core_time(take_edge + 2));
    mask_value.push_back(8'hFF);
    wait_cfg(40);
    cfg_rst_n = 1'b1;
    wait_cfg(2);
    reg_read(REG_STATUS, status);
    if (status[16] != (seq_after ^ (k[0] ^ 1'b1)) || status[14:12] != 3'(expected_under(PROBE_MASK_A))) begin
      miss($sformatf("STATUS 0x%08h after cfg reset, expected the decision of the window before the take", status));
    end
    reg_expect(REG_BAND_MASK, 32'h0000_00FF, "BAND_MASK after cfg reset");

    // The decision in flight, then the next window under 0xFF
    first = decision_time.size();
    start_polling();
    restore_case_settings();
    wait_decisions(2, 4.0 * WINDOW_US);
    if (decision_band[first] != expected_under(PROBE_MASK_B)) begin
      miss($sformatf("decision in flight over cfg reset gave %0d, expected %0d from the mask taken before it",
                     decision_band[first], expected_under(PROBE_MASK_B)));
    end
    if (decision_band[first + 1] != expected_under(8'hFF)) begin
      miss($sformatf("first window after cfg reset decided %0d, expected %0d under 0xFF",
                     decision_band[first + 1], expected_under(8'hFF)));
    end
    stop_polling();

    // Write and read in the first cfg cycle after a reset, which end on the
    // same edge, so the read returns the reset value
    cfg_rst_n = 1'b0;
    wait_cfg(4);
    cfg_rst_n = 1'b1;
    mask_time.push_back(cfg_edge_time(cfg_edges));
    mask_value.push_back(8'hFF);
    @(posedge cfg_clk);
    #(DRIVE_SKEW);
    fork
      axi_write(REG_BAND_MASK, 32'h0000_0084, 4'hF, ORDER_TOGETHER, wresp);
      axi_read(REG_BAND_MASK, data, rresp);
    join
    mask_time.push_back(cfg_edge_time(last_b_edge));
    mask_value.push_back(8'h84);
    if (wresp != RESP_OKAY) miss($sformatf("BAND_MASK write in the first cycle after cfg reset answered %0d", wresp));
    if (rresp != RESP_OKAY || data !== 32'h0000_00FF || last_r_edge != last_b_edge) begin
      miss($sformatf("BAND_MASK read in the first cycle after cfg reset gave 0x%08h, %0d, on edge %0d against write edge %0d",
                     data, rresp, last_r_edge, last_b_edge));
    end
    reg_expect(REG_BAND_MASK, 32'h0000_0084, "BAND_MASK after the write in the first cycle");
    first = decision_time.size();
    start_polling();
    restore_case_settings();
    wait_decisions(2, 6.0 * WINDOW_US);
    for (int d = first; d < decision_time.size(); d++) begin
      if (decision_band[d] != expected_under(8'h84)) begin
        miss($sformatf("decision %0d after the write in the first cycle after cfg reset, expected %0d",
                       decision_band[d], expected_under(8'h84)));
      end
    end
    wait_us(0.5 * WINDOW_US);
    stop_polling();
    check_band_changes(mask_time[0], "mask_cfg_reset");
  endtask

  // --------------------------------------------------------------------------
  // Baseband schedule
  // --------------------------------------------------------------------------

  // Every demod_valid cycle follows from the reset and the adc edge times by
  // the schedule rules of the baseband units: the CIC output cycles after
  // the adc reset, the Gray pointer crossing, the insert rule of each FIR
  // stage, and the correlator slots. The model runs one core cycle at a time
  // from the cycle in which the core domain leaves reset.
  typedef struct {
    int taps;
    bit odd;
    bit pair_ready;
    int phase;
    int needed;
    int computing;
    int pending[$];
  } fir_state_t;

  function automatic void fir_reset(ref fir_state_t fir, input int taps);
    fir.taps       = taps;
    fir.odd        = 1'b0;
    fir.pair_ready = 1'b0;
    fir.phase      = 0;
    fir.needed     = taps / 2;
    fir.computing  = 0;
    fir.pending.delete();
  endfunction

  // One cycle with in_valid as given. Gives 1 in the cycle of out_valid, and
  // the insert of this cycle, if any, in inserted.
  function automatic bit fir_cycle(ref fir_state_t fir, input bit in_valid, input int cycle, output bit inserted);
    bit insert;
    bit out_valid;
    insert = fir.pair_ready && fir.phase == 0 && fir.computing == 0;
    inserted = insert;
    out_valid = (fir.pending.size() > 0 && fir.pending[0] == cycle);
    if (out_valid) void'(fir.pending.pop_front());
    if (fir.computing > 0) fir.computing--;
    if (insert && fir.needed == 1) begin
      fir.computing = fir.taps;
      fir.pending.push_back(cycle + fir.taps + 3);
    end
    if (insert && fir.needed != 1) fir.needed--;
    fir.phase = (insert || fir.phase == fir.taps / 2 - 1) ? 0 : fir.phase + 1;
    if (in_valid && fir.odd) fir.pair_ready = 1'b1;
    else if (insert) fir.pair_ready = 1'b0;
    if (in_valid) fir.odd = !fir.odd;
    return out_valid;
  endfunction

  // First core edge strictly after a time, counted in whole picoseconds
  function automatic longint core_edge_after(input real when);
    longint when_ps;
    longint period_ps;
    when_ps = longint'(when * 1000.0);
    period_ps = longint'(period_ns * 1000.0);
    return (when_ps + period_ps / 2) / period_ps + 1;
  endfunction

  // Predicted demod_valid cycles, and the FIR2 latency of each output, from
  // the adc edge that ends the reset and the core edge on which it ends
  longint predicted_valid[$];
  int     fir2_latency[$];

  task automatic predict_baseband(input int adc_zero, input longint core_zero, input longint last_cycle);
    fir_state_t fir1;
    fir_state_t fir2;
    longint     arrival[$];
    longint     cycle;
    int         j;
    int         fir2_odd_cycle;
    bit         bb_valid;
    bit         fir1_valid;
    bit         fir2_valid;
    bit         inserted;
    bit         input_full;
    bit         slot_active;
    int         step;
    int         samples;
    bit         slot_start;
    bit         odd_input;

    predicted_valid.delete();
    fir2_latency.delete();

    // CIC output j is pushed on the edge that ends adc cycle 8 j + 2, seen
    // by the second core flop one edge after the first, and read out on the
    // edge after that
    j = 0;
    while (adc_zero + 8 * j + 3 <= adc_edges) begin
      arrival.push_back(core_edge_after(adc_time[adc_zero + 8 * j + 3]) + 2);
      j++;
    end

    fir_reset(fir1, 24);
    fir_reset(fir2, 8);
    input_full = 1'b0;
    slot_active = 1'b0;
    step = 0;
    samples = 0;
    odd_input = 1'b0;
    fir2_odd_cycle = -1;
    j = 0;
    for (cycle = core_zero; cycle <= last_cycle; cycle++) begin
      bb_valid = (j < arrival.size() && arrival[j] == cycle);
      if (bb_valid) j++;
      fir1_valid = fir_cycle(fir1, bb_valid, int'(cycle), inserted);
      fir2_valid = fir_cycle(fir2, fir1_valid, int'(cycle), inserted);
      if (fir1_valid) begin
        if (odd_input) fir2_odd_cycle = int'(cycle);
        odd_input = !odd_input;
      end
      if (fir2_valid && fir2_odd_cycle >= 0) fir2_latency.push_back(int'(cycle) - fir2_odd_cycle);

      // Correlator slots, 64 cycles from the cycle after the sample waits
      slot_start = input_full && (!slot_active || step == 63);
      if (slot_active && step == 49 && samples > 17) predicted_valid.push_back(cycle);
      if (fir2_valid) input_full = 1'b1;
      else if (slot_start) input_full = 1'b0;
      if (slot_start) begin
        slot_active = 1'b1;
        step = 0;
        if (samples != 65) samples++;
      end else if (slot_active) begin
        slot_active = (step != 63);
        step++;
      end
    end
  endtask

  // Reset, baseband traffic for a few adc wander legs, and every demod_valid
  // cycle against the schedule model
  task automatic run_fir_timing();
    int     release_edge;
    int     adc_zero;
    longint core_zero;
    longint cycle;
    int     differ;
    int     latency_count [16];

    fresh_start(300.0);
    adc_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    wait_adc(8);
    adc_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    release_edge = adc_edges;

    // Two synchronizer flops in each domain
    adc_zero = release_edge + 2;
    core_zero = core_edge_after(adc_time[release_edge] + DRIVE_SKEW) + 1;
    demod_armed = 1'b1;
    edge_check_armed = 1'b1;
    stim_noise(0, 256);
    wait_us(160.0);

    predict_baseband(adc_zero, core_zero, core_edges - 1);
    differ = 0;
    for (int n = 0; n < demod_time.size() || n < predicted_valid.size(); n++) begin
      if (n >= demod_time.size() || n >= predicted_valid.size()) begin
        differ++;
        if (differ <= 5) miss($sformatf("demod_valid %0d: %0d seen, %0d predicted", n, demod_time.size(), predicted_valid.size()));
        continue;
      end
      cycle = core_edge_at(demod_time[n]);
      if (cycle != predicted_valid[n]) begin
        differ++;
        if (differ <= 5) miss($sformatf("demod_valid %0d in core cycle %0d, schedule %0d", n, cycle, predicted_valid[n]));
      end
    end
    foreach (latency_count[k]) latency_count[k] = 0;
    foreach (fir2_latency[n]) if (fir2_latency[n] >= 0 && fir2_latency[n] < 16) latency_count[fir2_latency[n]]++;
    note($sformatf("baseband schedule: %0d demod_valid cycles compared, %0d differ; FIR2 latency 12 to 15 taken %0d %0d %0d %0d times",
                   demod_time.size(), differ, latency_count[12], latency_count[13], latency_count[14], latency_count[15]));
  endtask
  // --------------------------------------------------------------------------
  // Held and synchronized band disabled
  // --------------------------------------------------------------------------

  task automatic wait_state(input int state, input real limit_us, input string what);
    real stop;
    stop = $realtime + limit_us * 1000.0;
    while (int'(last_status[1:0]) != state && $realtime < stop) @(posedge cfg_clk);
    if (int'(last_status[1:0]) != state) miss($sformatf("mask_held: %s, state %0d not reached", what, state));
  endtask

  // Strobes on one band, or on any band if band is negative
  function automatic int strobes_after(input int band, input real from);
    int count;
    count = 0;
    foreach (demod_sync_log[j]) begin
      if (demod_sync_log[j] && (band < 0 || demod_band_log[j] == band) && demod_time[j] > from) count++;
    end
    return count;
  endfunction

  function automatic int masked_between(input real from, input real to);
    int count;
    count = 0;
    foreach (masked_tick[n]) if (masked_tick[n] > from && masked_tick[n] < to) count++;
    return count;
  endfunction

  // Disables the tuned band once the sync control is in the given state.
  // The band must stay through hold and sync with its strobes, and search
  // must then take no hit on it and time out TIMEOUT samples after it
  // resumed, to the next band. Gives the times of search and of the retune.
  task automatic disable_tuned(input int band, input int segment, input int state, input logic [7:0] mask,
                               input int next, output real resumed, output real left);
    real written;
    real stop;
    int  changes;
    bit  held_again;

    // The band is tuned at the timeout after the decision of the first
    // window inside the frame, at most about 3.4 windows after it starts
    while (segment_first_sample.size() <= segment) @(posedge adc_clk);
    wait_band(band, 4.0 * WINDOW_US);
    wait_state(state, 4.0 * WINDOW_US, $sformatf("frame at band %0d", band));
    set_mask(mask);
    written = mask_time[mask_time.size() - 1];
    changes = band_change_time.size();
    if (state == STATE_HOLD) wait_state(STATE_SYNC, 4.0 * WINDOW_US, $sformatf("band %0d disabled in hold", band));
    wait_state(STATE_SEARCH, 10.0 * WINDOW_US, $sformatf("band %0d disabled", band));
    resumed = $realtime;
    if (band_change_time.size() != changes) begin
      miss($sformatf("mask_held: band %0d left for %0d in hold or sync after it was disabled", band, band_change_to[changes]));
    end
    if (demod_band !== 3'(band)) miss($sformatf("mask_held: band %0d not held to the end of sync", band));
    if (strobes_after(band, written) == 0) miss($sformatf("mask_held: no demod_sync on band %0d after it was disabled", band));

    // The poller sees SEARCH a few reads late, so 1 us is allowed
    held_again = 1'b0;
    stop = resumed + timeout_shadow * 64.0 * period_ns + 1000.0;
    while (demod_band === 3'(band) && $realtime < stop) begin
      if (int'(last_status[1:0]) != STATE_SEARCH) held_again = 1'b1;
      @(posedge cfg_clk);
    end
    left = $realtime;
    if (held_again) miss($sformatf("mask_held: search on disabled band %0d took a hit", band));
    if (demod_band !== 3'(next)) begin
      miss($sformatf("mask_held: band %0d, not %0d, %0.0f ns after search resumed on disabled band %0d",
                     demod_band, next, left - resumed, band));
    end
    note($sformatf("mask_held: band %0d disabled in state %0d at %0.0f ns, search again at %0.0f ns, band %0d at %0.0f ns, %0d strobes after",
                   band, state, written, resumed, demod_band, left, strobes_after(band, written)));
  endtask

  // Each decision against the model's decision for its segment, judged
  // under the mask in force a microsecond before the poller saw it. Where
  // that mask disables the model's band, the decision must only be an
  // enabled band, and under 0x00 there must be none.
  task automatic check_masked_decisions(input string what);
    int         first;
    int         segment;
    int         expected;
    int         compared;
    int         masked;
    logic [7:0] mask;

    compared = 0;
    masked = 0;
    foreach (decision_time[d]) begin
      mask = mask_at(decision_time[d] - 1000.0);
      if (mask == 8'h00) begin
        miss($sformatf("%s: decision %0d at %0.0f ns under BAND_MASK 0x00", what, decision_band[d], decision_time[d]));
        continue;
      end
      if (!mask[decision_band[d]]) begin
        miss($sformatf("%s: decision %0d at %0.0f ns, disabled in BAND_MASK 0x%02h", what, decision_band[d],
                       decision_time[d], mask));
      end
      first = window_first_sample(decision_time[d]);
      segment = segment_holding(first - WINDOW_GUARD, first + 2046 + WINDOW_GUARD);
      if (segment < 0) continue;
      expected = case_expected[segment];
      if (expected == EXPECT_NONE) begin
        miss($sformatf("%s: decision %0d for a window of segment %0d, where none is reported", what,
                       decision_band[d], segment));
      end else if (expected >= 0 && expected < BANDS && !mask[expected]) begin
        masked++;
      end else if (expected >= 0 && expected < BANDS) begin
        compared++;
        if (decision_band[d] != expected) begin
          miss($sformatf("%s: decision %0d in segment %0d under BAND_MASK 0x%02h, model %0d", what,
                         decision_band[d], segment, mask, expected));
        end
      end
    end
    check_write_clearance(what);
    if (compared == 0) miss($sformatf("%s: no decision compared with the model", what));
    note($sformatf("%s: %0d decisions compared with the model, %0d on segments whose band was disabled",
                   what, compared, masked));
  endtask

  // Band 2 is disabled in hold and band 5 in sync. Each stays tuned through
  // sync, and the next retune goes to band 6. Band 5 sends three more copies
  // just after its sync has ended, which search must not take. Then no band
  // is enabled while three copies come at the tuned band 6. The sync model
  // checks every strobe and timeout under the mask.
  task automatic run_mask_held();
    real resumed [2];
    real left [2];
    real written;
    real copies_in;
    bit  held_again;
    int  late_hits;
    int  none_hits;

    fresh_start(1500.0);
    detection_setup("mask_held", watchdog_us, 24);
    set_sync_registers(2, 128);
    set_run(1'b1);
    fork
      play_all();
    join_none

    disable_tuned(2, 2, STATE_HOLD, 8'hFB, 6, resumed[0], left[0]);
    disable_tuned(5, 4, STATE_SYNC, 8'hDB, 6, resumed[1], left[1]);

    // No band enabled
    set_mask(8'h00);
    written = mask_time[mask_time.size() - 1];
    held_again = 1'b0;
    while (segment_first_sample.size() <= case_segments.size()) begin
      if (int'(last_status[1:0]) != STATE_SEARCH) held_again = 1'b1;
      @(posedge cfg_clk);
    end

    // The last copies reach the correlator within the tail segment, and
    // the sync model needs 17 outputs after them
    repeat (1500) begin
      if (int'(last_status[1:0]) != STATE_SEARCH) held_again = 1'b1;
      @(posedge cfg_clk);
    end
    if (held_again) miss("mask_held: search with no band enabled took a hit");
    stop_polling();
    segment_close();
    analyse_sync();
    check_timeouts(0);
    check_band_changes(mask_time[0], "mask_held");

    if (strobes_after(-1, written) != 0) miss("mask_held: demod_sync with no band enabled");
    check_masked_decisions("mask_held");

    // The case must give the hits that search is to ignore. The retune to
    // band 6 comes while band 5 copies still arrive, and the correlator
    // window then still holds band 5 samples from before the retune, which
    // give a hit on band 6. The copies at band 6 are therefore counted only
    // from the buffer's delay after their segment starts.
    late_hits = masked_between(resumed[1] - 64.0 * period_ns, left[1]);
    copies_in = adc_time[play_start_edge + segment_first_sample[8] + delay_samples(delay_shadow)];
    none_hits = masked_between(copies_in, $realtime);
    if (late_hits == 0) miss("mask_held: no hit on disabled band 5 in search");
    if (none_hits == 0) miss("mask_held: no hit at band 6 with no band enabled");
    note($sformatf("mask_held: %0d hits on disabled band 5 in search, %0d at band 6 with no band enabled",
                   late_hits, none_hits));
  endtask

  // --------------------------------------------------------------------------
  // Core reset onto a disabled band 0
  // --------------------------------------------------------------------------

  // First modelled timeout of the reset segment after a time, or -1
  function automatic int timeout_after(input real when);
    foreach (expected_timeout[m]) if (tick_time(0, expected_timeout[m]) > when) return expected_timeout[m];
    return -1;
  endfunction

  // Bands 0 and 3 share the DC range, so band 0 would win every decision on
  // the tie. Band 0 is disabled and a core reset puts the block on it. At
  // THRESHOLD 0 every tick is a hit, and none may start a search on band 0.
  // Each timeout keeps band 0 and resends its word, which is changed once so
  // that the resend shows in the baseband. After a quiet slot the detector
  // decides band 3 and the next timeout tunes it, and only then does the
  // block synchronize.
  task automatic run_mask_core_reset();
    int  changes_at_reset;
    int  decisions_at_reset;
    int  resend;
    int  masked_hits;
    real word_written;
    real tuned;

    fresh_start(900.0);
    flip_setup(watchdog_us);
    set_threshold(16'hFFFF);
    steer_band(3, -1);
    wait_band(3, 3.0 * WINDOW_US);
    set_mask(8'hFE);
    set_band_range(0, DC_BIN - 12, DC_BIN + 12);
    wait_decisions(1, 1.5 * WINDOW_US);
    if (decision_band[decision_band.size() - 1] != 3) begin
      miss($sformatf("mask_core_reset: decision %0d on the tie with band 0 disabled", decision_band[decision_band.size() - 1]));
    end

    // Core reset in traffic, then every tick a hit
    changes_at_reset = band_change_time.size();
    decisions_at_reset = decision_time.size();
    pulse_core_reset(40, 3.7);
    if (demod_band !== 3'd0) miss("mask_core_reset: demod_band not 0 after core reset");
    set_threshold(0);

    // The new word must reach the mixer after the outputs that place the
    // segment's decimation phase, which end about 25 us after release,
    // because that placement varies no word load inside its outputs
    wait_us(40.0);
    set_word(0, 32'h4000_0000);
    word_written = $realtime;
    wait_us(60.0);
    if (int'(last_status[1:0]) != STATE_SEARCH) miss("mask_core_reset: state left search on disabled band 0");
    if (demod_band !== 3'd0) miss("mask_core_reset: band moved after core reset without a noise table");
    if (decision_time.size() != decisions_at_reset) miss("mask_core_reset: decision reported without a noise table");

    // Noise table, then band 3 decided and tuned
    stim_noise(0, 256);
    start_detection(2.4 * WINDOW_US);
    stim_noise(300, 32);
    wait_band(3, 4.0 * WINDOW_US);
    tuned = $realtime;
    wait_us(60.0);
    stop_polling();
    segment_close();

    analyse_sync();
    resend = timeout_after(word_written + 10.0 * period_ns);
    if (resend < 0 || tick_time(0, resend) > tuned - 100.0 * period_ns) begin
      miss("mask_core_reset: no timeout on band 0 after its word was written");
    end else begin
      add_item(ITEM_LOAD, adc_edge_at(tick_time(0, resend)) + 1, adc_edge_at(tick_time(0, resend)) + 20,
               32'h4000_0000, tick_time(0, resend), "band 0 word resent at a timeout on disabled band 0");
    end
    collect_retunes(0);
    analyse_chain();
    check_timeouts(changes_at_reset + 1);
    check_band_changes(core_release_time, "mask_core_reset");

    for (int d = decisions_at_reset; d < decision_time.size(); d++) begin
      if (decision_band[d] != 3) miss($sformatf("mask_core_reset: decision %0d after core reset with band 0 disabled", decision_band[d]));
    end
    for (int n = changes_at_reset + 1; n < band_change_time.size(); n++) begin
      if (band_change_to[n] != 3) miss($sformatf("mask_core_reset: band changed to %0d after core reset", band_change_to[n]));
    end
    masked_hits = masked_between(core_release_time, tuned);
    if (masked_hits == 0) miss("mask_core_reset: no hit on disabled band 0, so nothing is tested");
    if (strobes_after(0, core_release_time) != 0) miss("mask_core_reset: demod_sync on disabled band 0");
    if (hits_seen == 0) miss("mask_core_reset: no search started once band 3 was tuned");
    note($sformatf("mask_core_reset: %0d hits on disabled band 0, band 3 tuned %0.0f ns after release, %0d searches on band 3",
                   masked_hits, tuned - core_release_time, hits_seen));
  endtask
