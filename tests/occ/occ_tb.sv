// ============================================================================
// occ_tb.sv : clock controller simulation at full rate
// ============================================================================

`timescale 1ns / 1ps

module occ_tb;

  // --------------------------------------------------------------------------
  // Timing
  // --------------------------------------------------------------------------

  localparam real CORE_PERIOD = 10.0;
  localparam real ADC_PERIOD  = 20.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real ADC_OFFSET  = 3.3;

  // Tester cycles of 40 ns with scan_clk high from 10 to 30 ns. scan_en
  // changes at the start of a cycle and stays low for four cycles, with the
  // cfg capture pulse in the last one.
  localparam real SCAN_HIGH_START = 10.0;
  localparam real SCAN_EN_LOW_MIN = 160.0;
  localparam real CFG_PULSE_LEAD  = 30.0;
  localparam real PULSE_GAP_MIN   = 10.0;

  localparam real SWEEP_STEP   = 0.25;
  localparam int  SWEEP_STEPS  = 80;
  localparam int  SHIFT_PULSES = 4;

  real scan_en_low;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic core_clk  = 1'b0;
  logic adc_clk   = 1'b0;
  logic scan_clk  = 1'b0;
  logic scan_en   = 1'b1;
  logic test_mode = 1'b0;
  logic core_double = 1'b0;
  logic adc_double  = 1'b0;
  logic cfg_clk;
  logic core_out;
  logic adc_out;
  logic cfg_out;

  rxfe_occ u_occ_core (
    .func_clk     (core_clk),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .double_pulse (core_double),
    .clk_out      (core_out)
  );

  rxfe_occ u_occ_adc (
    .func_clk     (adc_clk),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .double_pulse (adc_double),
    .clk_out      (adc_out)
  );

  rxfe_clock_mux u_cfg_mux (
    .clk0    (cfg_clk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (cfg_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(ADC_OFFSET);
    forever #(ADC_PERIOD / 2.0) adc_clk = ~adc_clk;
  end

  // cfg_clk is core_clk divided by 2, rising with it
  logic cfg_div = 1'b0;
  always @(posedge core_clk) cfg_div <= ~cfg_div;
  assign cfg_clk = cfg_div;

  // --------------------------------------------------------------------------
  // Output monitors
  // --------------------------------------------------------------------------

  // Pulse counts and narrowest high and low time, per output, since the last
  // clear. Only widths seen while test_mode is high are judged.
  int  pulses   [3];
  real rise_at  [3];
  real fall_at  [3];
  real min_high [3];
  real min_low  [3];
  real worst_high [3];
  real worst_low  [3];

  task automatic clear_monitors();
    for (int k = 0; k < 3; k++) begin
      pulses[k]   = 0;
      min_high[k] = 1.0e9;
      min_low[k]  = 1.0e9;
    end
  endtask

  task automatic edge_seen(input int k, input logic level);
    real now;
    now = $realtime;
    if (level) begin
      if (test_mode && fall_at[k] >= 0.0 && now - fall_at[k] < min_low[k]) begin
        min_low[k] = now - fall_at[k];
      end
      rise_at[k] = now;
      pulses[k]++;
    end else begin
      if (test_mode && rise_at[k] >= 0.0 && now - rise_at[k] < min_high[k]) begin
        min_high[k] = now - rise_at[k];
      end
      fall_at[k] = now;
    end
  endtask

  always @(core_out) edge_seen(0, core_out);
  always @(adc_out)  edge_seen(1, adc_out);
  always @(cfg_out)  edge_seen(2, cfg_out);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int failures = 0;
  int trials   = 0;

  function automatic string output_name(input int k);
    case (k)
      0:       return "core";
      1:       return "adc";
      default: return "cfg";
    endcase
  endfunction

  function automatic real half_period(input int k);
    case (k)
      0:       return CORE_PERIOD / 2.0;
      1:       return ADC_PERIOD / 2.0;
      default: return SCAN_PERIOD / 2.0;
    endcase
  endfunction

  task automatic expect_pulses(input int k, input int expected, input string phase);
    if (pulses[k] != expected) begin
      failures++;
      if (failures <= 20) begin
        $display("occ: %s %s: %0d pulses, expected %0d (scan_en fall at %0.2f ns)",
                 output_name(k), phase, pulses[k], expected, $realtime);
      end
    end
  endtask

  task automatic expect_widths(input int k, input string phase);
    if (min_high[k] < worst_high[k]) worst_high[k] = min_high[k];
    if (min_low[k] < worst_low[k])   worst_low[k]  = min_low[k];
    if (min_high[k] < half_period(k) - 0.001 || min_low[k] < half_period(k) - 0.001) begin
      failures++;
      if (failures <= 20) begin
        $display("occ: %s %s: narrowest high %0.3f ns, low %0.3f ns, below %0.3f ns",
                 output_name(k), phase, min_high[k], min_low[k], half_period(k));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Protocol steps
  // --------------------------------------------------------------------------

  task automatic scan_pulses(input int count);
    repeat (count) begin
      #(SCAN_HIGH_START) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
      #(SCAN_PERIOD - SCAN_HIGH_START - SCAN_PERIOD / 2.0);
    end
  endtask

  // One capture, with scan_en falling at the given offset after the shift
  // and one cfg pulse on scan_clk late in its low time
  real last_fast_fall;
  real cfg_pulse_rise;
  real worst_gap = 1.0e9;

  always @(negedge core_out) if (test_mode && !scan_en) last_fast_fall = $realtime;
  always @(negedge adc_out)  if (test_mode && !scan_en) last_fast_fall = $realtime;

  int fewest [3][2];
  int most   [3][2];

  task automatic record_counts(input int k, input bit two);
    if (pulses[k] < fewest[k][two]) fewest[k][two] = pulses[k];
    if (pulses[k] > most[k][two])   most[k][two]   = pulses[k];
  endtask

  task automatic capture(input real fall_offset, input bit core_two, input bit adc_two);
    core_double = core_two;
    adc_double  = adc_two;

    clear_monitors();
    scan_pulses(SHIFT_PULSES);
    for (int k = 0; k < 3; k++) expect_pulses(k, SHIFT_PULSES, "shift");

    #(fall_offset);
    clear_monitors();
    last_fast_fall = $realtime;
    scan_en = 1'b0;
    #(scan_en_low - CFG_PULSE_LEAD);
    cfg_pulse_rise = $realtime;
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
    #(CFG_PULSE_LEAD - SCAN_PERIOD / 2.0);
    scan_en = 1'b1;

    // The cfg pulse follows every at-speed pulse
    if (cfg_pulse_rise - last_fast_fall < worst_gap) worst_gap = cfg_pulse_rise - last_fast_fall;
    if (cfg_pulse_rise - last_fast_fall < PULSE_GAP_MIN) begin
      failures++;
      if (failures <= 20) begin
        $display("occ: cfg capture pulse %0.2f ns after the last at-speed pulse (scan_en fall at %0.2f ns)",
                 cfg_pulse_rise - last_fast_fall, cfg_pulse_rise - scan_en_low + CFG_PULSE_LEAD);
      end
    end

    // Pulses of the capture alone, before the next shift pulse
    record_counts(0, core_two);
    record_counts(1, adc_two);
    record_counts(2, 1'b0);

    // The first shift pulse after capture is judged with the capture
    scan_pulses(1);
    expect_pulses(0, (core_two ? 2 : 1) + 1, core_two ? "double capture" : "single capture");
    expect_pulses(1, (adc_two ? 2 : 1) + 1, adc_two ? "double capture" : "single capture");
    expect_pulses(2, 2, "capture");
    for (int k = 0; k < 3; k++) expect_widths(k, "capture");
    trials++;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int cycles_seen;

  initial begin
    scan_en_low = SCAN_EN_LOW_MIN;
    if ($value$plusargs("scan_en_low_ns=%f", scan_en_low)) begin
      $display("occ: scan_en low time %0.1f ns", scan_en_low);
    end
    for (int k = 0; k < 3; k++) begin
      fewest[k] = '{99, 99};
      most[k]   = '{0, 0};
      rise_at[k]    = -1.0;
      fall_at[k]    = -1.0;
      worst_high[k] = 1.0e9;
      worst_low[k]  = 1.0e9;
    end

    // Functional mode
    test_mode = 1'b0;
    scan_en   = 1'b0;
    #(5 * ADC_PERIOD);
    clear_monitors();
    cycles_seen = 0;
    fork
      repeat (100) @(posedge core_clk) cycles_seen++;
    join
    #1;
    if (pulses[0] != 100 || pulses[2] != 50 || pulses[1] < 49 || pulses[1] > 51) begin
      failures++;
      $display("occ: functional mode passed %0d core, %0d adc, %0d cfg pulses in 100 core cycles",
               pulses[0], pulses[1], pulses[2]);
    end
    $display("occ: functional  core %0d  adc %0d  cfg %0d pulses in 1000 ns",
             pulses[0], pulses[1], pulses[2]);

    // Shift mode, scan_en high for more than three functional cycles first
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    test_mode = 1'b1;
    #(4 * ADC_PERIOD);
    clear_monitors();
    scan_pulses(10);
    for (int k = 0; k < 3; k++) begin
      expect_pulses(k, 10, "shift");
      expect_widths(k, "shift");
    end
    $display("occ: shift       core %0d  adc %0d  cfg %0d pulses for 10 scan_clk pulses",
             pulses[0], pulses[1], pulses[2]);

    // Capture, scan_en fall swept over one adc period (two core periods)
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      capture(step * SWEEP_STEP, 1'b0, 1'b0);
    end
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      capture(step * SWEEP_STEP, 1'b1, 1'b1);
    end
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      capture(step * SWEEP_STEP, 1'b1, 1'b0);
    end

    $display("occ: %0d captures, scan_en low %0.1f ns, sweep step %0.2f ns",
             trials, scan_en_low, SWEEP_STEP);
    $display("occ: capture pulses, single: core %0d to %0d  adc %0d to %0d  cfg %0d to %0d",
             fewest[0][0], most[0][0], fewest[1][0], most[1][0], fewest[2][0], most[2][0]);
    $display("occ: capture pulses, double: core %0d to %0d  adc %0d to %0d",
             fewest[0][1], most[0][1], fewest[1][1], most[1][1]);
    $display("occ: cfg capture pulse at least %0.2f ns after the last at-speed pulse", worst_gap);
    for (int k = 0; k < 3; k++) begin
      $display("occ: %4s narrowest high %7.3f ns  low %7.3f ns  limit %7.3f ns",
               output_name(k), worst_high[k], worst_low[k], half_period(k));
    end

    if (failures == 0) begin
      $display("OCC PASS");
      $finish;
    end else begin
      $display("OCC FAIL (%0d errors)", failures);
      $fatal(1, "clock controller simulation failed");
    end
  end

  // Watchdog
  initial begin
    #(5ms);
    $display("OCC FAIL (watchdog)");
    $fatal(1, "clock controller simulation hung");
  end

endmodule
