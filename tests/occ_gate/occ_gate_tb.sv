// ============================================================================
// occ_gate_tb.sv : clock controllers of the routed netlist with delays
// ============================================================================

`timescale 1ns / 1ps

module occ_gate_tb;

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

  // The trees pass rising and falling edges with slightly different delays,
  // so a clock that is exact at the pin shows a duty cycle a little off 50%
  // at the registers. Widths are judged against the half period less this
  // allowance.
  localparam real WIDTH_ALLOWANCE = 0.25;

  localparam real SWEEP_STEP   = 0.25;
  localparam int  SWEEP_STEPS  = 80;
  localparam int  SHIFT_PULSES = 4;

  // Reset pins low with every clock running, then released between edges
  localparam real RESET_LOW          = 400.0;
  localparam real RESET_RELEASE_SKEW = 3.7;

  real scan_en_low;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        adc_clk   = 1'b0;
  logic        core_clk  = 1'b0;
  logic        cfg_clk   = 1'b0;
  logic        scan_clk  = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic        occ_core_double = 1'b0;
  logic        occ_adc_double  = 1'b0;

  logic        adc_rst_n  = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n  = 1'b0;

  // Held inputs
  logic [7:0]  scan_in       = 8'h00;
  logic [11:0] adc_data      = 12'h000;
  logic        demod_quiet   = 1'b0;
  logic [11:0] s_axi_awaddr  = 12'h000;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata   = 32'h0;
  logic [3:0]  s_axi_wstrb   = 4'h0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_bready  = 1'b1;
  logic [11:0] s_axi_araddr  = 12'h000;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready  = 1'b1;

  logic [7:0]  scan_out;
  logic [15:0] demod_i;
  logic [15:0] demod_q;
  logic        demod_valid;
  logic [2:0]  demod_band;
  logic        demod_sync;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;

  rxfe dut (
    .adc_clk         (adc_clk),
    .adc_rst_n       (adc_rst_n),
    .adc_data        (adc_data),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_clk         (cfg_clk),
    .demod_i         (demod_i),
    .demod_q         (demod_q),
    .demod_valid     (demod_valid),
    .demod_band      (demod_band),
    .demod_sync      (demod_sync),
    .demod_quiet     (demod_quiet),
    .cfg_rst_n       (cfg_rst_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .occ_core_double (occ_core_double),
    .occ_adc_double  (occ_adc_double)
  );

  // core_clk, and cfg_clk at half its rate, rising in the same step
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      {core_clk, cfg_clk} = {1'b1, ~cfg_clk};
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(ADC_OFFSET);
    forever #(ADC_PERIOD / 2.0) adc_clk = ~adc_clk;
  end

  // --------------------------------------------------------------------------
  // Observed clocks
  // --------------------------------------------------------------------------

  // Each controller's output and the cfg mux output, then a register clock
  // pin in each domain after its tree: the latest ungated sink of each
  // domain at the slow corner in capture
  localparam int POINTS = 6;

  wire [POINTS-1:0] probe;

  assign probe[0] = dut.\u_occ_core.u_mode_mux.u_cell .X;
  assign probe[1] = dut.\u_occ_adc.u_mode_mux.u_cell .X;
  assign probe[2] = dut.\u_cfg_mux.u_cell .X;

  // The leaf registers' names carry the flop kind that synthesis chose, so
  // they are looked up in the netlist under test
  `include "occ_gate_leaves.svh"

  function automatic int domain_of(input int k);
    return k % 3;
  endfunction

  function automatic string point_name(input int k);
    string domain;
    case (domain_of(k))
      0:       domain = "core";
      1:       domain = "adc";
      default: domain = "cfg";
    endcase
    return {domain, k < 3 ? " output" : " leaf"};
  endfunction

  function automatic string padded_name(input int k);
    string name;
    name = point_name(k);
    while (name.len() < 11) name = {name, " "};
    return name;
  endfunction

  function automatic real half_period(input int k);
    case (domain_of(k))
      0:       return CORE_PERIOD / 2.0;
      1:       return ADC_PERIOD / 2.0;
      default: return SCAN_PERIOD / 2.0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  // Pulse counts and narrowest high and low time of each point since the
  // last clear, and the narrowest seen in each mode over the whole run
  typedef enum int {FUNC, SHIFT, CAPTURE} mode_t;

  mode_t mode = FUNC;
  bit    watching = 1'b0;

  int  pulses   [POINTS];
  real rise_at  [POINTS];
  real fall_at  [POINTS];
  real min_high [POINTS];
  real min_low  [POINTS];
  real narrowest_high [3][POINTS];
  real narrowest_low  [3][POINTS];
  int  unknown  [POINTS];
  real first_unknown [POINTS];

  task automatic clear_monitors();
    for (int k = 0; k < POINTS; k++) begin
      pulses[k]   = 0;
      min_high[k] = 1.0e9;
      min_low[k]  = 1.0e9;
    end
  endtask

  task automatic edge_seen(input int k, input logic level);
    real now;
    now = $realtime;
    if (!watching) return;
    if ($isunknown(level)) begin
      if (unknown[k] == 0) first_unknown[k] = now;
      unknown[k]++;
      rise_at[k] = -1.0;
      fall_at[k] = -1.0;
    end else if (level) begin
      if (fall_at[k] >= 0.0) begin
        if (now - fall_at[k] < min_low[k]) min_low[k] = now - fall_at[k];
        if (now - fall_at[k] < narrowest_low[mode][k]) narrowest_low[mode][k] = now - fall_at[k];
      end
      rise_at[k] = now;
      pulses[k]++;
    end else begin
      if (rise_at[k] >= 0.0) begin
        if (now - rise_at[k] < min_high[k]) min_high[k] = now - rise_at[k];
        if (now - rise_at[k] < narrowest_high[mode][k]) narrowest_high[mode][k] = now - rise_at[k];
      end
      fall_at[k] = now;
    end
  endtask

  for (genvar k = 0; k < POINTS; k++) begin : g_monitor
    always @(probe[k]) edge_seen(k, probe[k]);
  end

  // Order of the capture pulses at the outputs and at the leaves: the rise
  // of the cfg pulse against the last fall of a core or adc pulse
  bit  capturing = 1'b0;
  real last_fast_fall [2];
  real cfg_rise       [2];
  real worst_gap      [2];

  for (genvar level = 0; level < 2; level++) begin : g_order
    always @(negedge probe[3 * level]) if (capturing) last_fast_fall[level] = $realtime;
    always @(negedge probe[3 * level + 1]) if (capturing) last_fast_fall[level] = $realtime;
    always @(posedge probe[3 * level + 2]) if (capturing && cfg_rise[level] < 0.0) cfg_rise[level] = $realtime;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int failures = 0;
  int trials   = 0;

  task automatic report(input string message);
    failures++;
    if (failures <= 20) $display("occ: %s", message);
  endtask

  // Times of the pin changes that the timing check classes refer to
  task automatic mark(input string pin_change);
    $display("mark: %0.3f %s", $realtime, pin_change);
  endtask

  task automatic expect_pulses(input int k, input int expected, input string phase, input real fall_time);
    if (pulses[k] != expected) begin
      report($sformatf("%s %s: %0d pulses, expected %0d (scan_en fall at %0.2f ns)",
                       point_name(k), phase, pulses[k], expected, fall_time));
    end
  endtask

  task automatic expect_widths(input int k, input string phase, input real fall_time);
    real limit;
    limit = half_period(k) - WIDTH_ALLOWANCE;
    if (min_high[k] < limit || min_low[k] < limit) begin
      report($sformatf("%s %s: narrowest high %0.3f ns, low %0.3f ns, below %0.3f ns (scan_en fall at %0.2f ns)",
                       point_name(k), phase, min_high[k], min_low[k], limit, fall_time));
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

  int fewest [POINTS][2];
  int most   [POINTS][2];

  task automatic record_counts(input int k, input bit two);
    if (pulses[k] < fewest[k][two]) fewest[k][two] = pulses[k];
    if (pulses[k] > most[k][two])   most[k][two]   = pulses[k];
  endtask

  // One capture, with scan_en falling at the given offset after the shift
  // and one cfg pulse on scan_clk late in its low time
  task automatic capture(input real fall_offset, input bit core_two, input bit adc_two);
    real fall_time;
    occ_core_double = core_two;
    occ_adc_double  = adc_two;

    mode = SHIFT;
    clear_monitors();
    scan_pulses(SHIFT_PULSES);
    for (int k = 0; k < POINTS; k++) expect_pulses(k, SHIFT_PULSES, "shift", $realtime + fall_offset);

    #(fall_offset);
    mode = CAPTURE;
    clear_monitors();
    for (int level = 0; level < 2; level++) begin
      last_fast_fall[level] = $realtime;
      cfg_rise[level] = -1.0;
    end
    capturing = 1'b1;
    fall_time = $realtime;
    scan_en = 1'b0;
    mark("scan_en fall capture");
    #(scan_en_low - CFG_PULSE_LEAD);
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
    #(CFG_PULSE_LEAD - SCAN_PERIOD / 2.0);
    scan_en = 1'b1;
    mark("scan_en rise capture");
    capturing = 1'b0;

    // The cfg pulse follows every at-speed pulse at both levels
    for (int level = 0; level < 2; level++) begin
      real gap;
      gap = cfg_rise[level] < 0.0 ? -1.0e9 : cfg_rise[level] - last_fast_fall[level];
      if (gap < worst_gap[level]) worst_gap[level] = gap;
      if (gap < PULSE_GAP_MIN) begin
        report($sformatf("cfg capture pulse at the %s rises %0.2f ns after the last at-speed pulse, below %0.1f ns (scan_en fall at %0.2f ns)",
                         level == 0 ? "outputs" : "leaves", gap, PULSE_GAP_MIN, fall_time));
      end
    end

    // Pulses of the capture alone, before the next shift pulse
    for (int k = 0; k < POINTS; k++) begin
      record_counts(k, domain_of(k) == 0 ? core_two : domain_of(k) == 1 ? adc_two : 1'b0);
    end

    // The first shift pulse after capture is judged with the capture
    mode = SHIFT;
    scan_pulses(1);
    for (int k = 0; k < POINTS; k++) begin
      bit two;
      two = domain_of(k) == 0 ? core_two : domain_of(k) == 1 ? adc_two : 1'b0;
      expect_pulses(k, (two ? 2 : 1) + 1, domain_of(k) == 2 ? "capture" : two ? "double capture" : "single capture",
                    fall_time);
      expect_widths(k, "capture", fall_time);
    end
    trials++;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    real window_start;

    scan_en_low = SCAN_EN_LOW_MIN;
    if ($value$plusargs("scan_en_low_ns=%f", scan_en_low)) begin
      $display("occ: scan_en low time %0.1f ns", scan_en_low);
    end
    for (int k = 0; k < POINTS; k++) begin
      fewest[k]  = '{99, 99};
      most[k]    = '{0, 0};
      rise_at[k] = -1.0;
      fall_at[k] = -1.0;
      unknown[k] = 0;
      for (int m = 0; m < 3; m++) begin
        narrowest_high[m][k] = 1.0e9;
        narrowest_low[m][k]  = 1.0e9;
      end
    end
    worst_gap = '{1.0e9, 1.0e9};

    // Functional mode from power-up: resets low with the clocks running,
    // released between edges, and the clocks watched from then on
    mark("scan_en fall power-up");
    #(RESET_LOW + RESET_RELEASE_SKEW);
    adc_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    mark("resets rise release");
    watching   = 1'b1;

    // 100 core cycles from a point clear of every delayed core edge
    @(posedge core_clk);
    #(CORE_PERIOD * 0.6);
    window_start = $realtime;
    clear_monitors();
    #(100 * CORE_PERIOD);
    if (pulses[0] != 100 || pulses[3] != 100 || pulses[2] != 50 || pulses[5] != 50
        || pulses[1] < 49 || pulses[1] > 51 || pulses[4] < 49 || pulses[4] > 51) begin
      report($sformatf("functional mode passed %0d/%0d core, %0d/%0d adc, %0d/%0d cfg pulses (output/leaf) in 100 core cycles",
                       pulses[0], pulses[3], pulses[1], pulses[4], pulses[2], pulses[5]));
    end
    $display("occ: functional  core %0d/%0d  adc %0d/%0d  cfg %0d/%0d pulses (output/leaf) from %0.1f ns over 1000 ns",
             pulses[0], pulses[3], pulses[1], pulses[4], pulses[2], pulses[5], window_start);

    // Shift mode, scan_en high for more than three functional cycles first.
    // In test mode each domain reset is its pin, so the pins stay high. The
    // switch of test_mode itself may cut a functional pulse and is not
    // judged, because test_mode changes only while the block is idle.
    scan_en = 1'b1;
    mark("scan_en rise func");
    #(SCAN_PERIOD);
    watching = 1'b0;
    test_mode = 1'b1;
    mark("test_mode rise shift");
    #(4 * ADC_PERIOD);
    mode = SHIFT;
    for (int k = 0; k < POINTS; k++) begin
      rise_at[k] = -1.0;
      fall_at[k] = -1.0;
    end
    watching = 1'b1;
    clear_monitors();
    scan_pulses(10);
    for (int k = 0; k < POINTS; k++) begin
      expect_pulses(k, 10, "shift", 0.0);
      expect_widths(k, "shift", 0.0);
    end
    $display("occ: shift       core %0d/%0d  adc %0d/%0d  cfg %0d/%0d pulses (output/leaf) for 10 scan_clk pulses",
             pulses[0], pulses[3], pulses[1], pulses[4], pulses[2], pulses[5]);

    // Capture, scan_en fall swept over one adc period (two core periods)
    for (int step = 0; step < SWEEP_STEPS; step++) capture(step * SWEEP_STEP, 1'b0, 1'b0);
    for (int step = 0; step < SWEEP_STEPS; step++) capture(step * SWEEP_STEP, 1'b1, 1'b1);
    for (int step = 0; step < SWEEP_STEPS; step++) capture(step * SWEEP_STEP, 1'b1, 1'b0);
    for (int step = 0; step < SWEEP_STEPS; step++) capture(step * SWEEP_STEP, 1'b0, 1'b1);

    // Summary
    $display("occ: %0d captures, scan_en low %0.1f ns, sweep step %0.2f ns",
             trials, scan_en_low, SWEEP_STEP);
    for (int k = 0; k < POINTS; k++) begin
      if (domain_of(k) == 2) begin
        $display("occ: capture pulses %s %0d to %0d", padded_name(k), fewest[k][0], most[k][0]);
      end else begin
        $display("occ: capture pulses %s single %0d to %0d, double %0d to %0d", padded_name(k),
                 fewest[k][0], most[k][0], fewest[k][1], most[k][1]);
      end
    end
    $display("occ: cfg capture pulse at least %0.2f ns (outputs) and %0.2f ns (leaves) after the last at-speed pulse",
             worst_gap[0], worst_gap[1]);
    for (int k = 0; k < POINTS; k++) begin
      $display("occ: %s narrowest high/low  func %7.3f %7.3f  shift %7.3f %7.3f  capture %7.3f %7.3f  limit %7.3f ns",
               padded_name(k), narrowest_high[FUNC][k], narrowest_low[FUNC][k],
               narrowest_high[SHIFT][k], narrowest_low[SHIFT][k],
               narrowest_high[CAPTURE][k], narrowest_low[CAPTURE][k], half_period(k) - WIDTH_ALLOWANCE);
      if (unknown[k] != 0) begin
        report($sformatf("%s unknown %0d times, first at %0.2f ns", point_name(k), unknown[k], first_unknown[k]));
      end
    end

    if (failures == 0) begin
      $display("OCC PASS");
      $finish;
    end else begin
      $display("OCC FAIL (%0d errors)", failures);
      $fatal(1, "clock controller simulation failed");
    end
  end

  // Watchdog: the run takes about 130 us
  initial begin
    #(1ms);
    $display("OCC FAIL (watchdog)");
    $fatal(1, "clock controller simulation hung");
  end

endmodule
