// ============================================================================
// rxfe_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module rxfe_tb;

  import rxfe_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // adc_clk is frequency-locked at half the core rate with an unrelated
  // start phase. Its period is 2 ps long for 5,000 cycles and then 2 ps
  // short, so its edges wander 10 ns against core_clk and back every 200 us.
  localparam real ADC_PHASE   = 7.3;
  localparam real ADC_WANDER  = 0.001;
  localparam int  ADC_LEG     = 5000;
  localparam real DRIVE_SKEW  = 1.0;

  real    period_ns = 10.0;
  real    adc_half;
  logic   core_clk = 1'b0;
  logic   cfg_clk  = 1'b0;
  logic   adc_clk  = 1'b0;
  longint core_edges = 0;
  longint cfg_edges  = 0;
  int     adc_edges  = 0;
  real    core_rise_time = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_rise_time = $realtime;
      core_edges++;
      if (!cfg_clk) cfg_edges++;
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        adc_rst_n  = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n  = 1'b0;
  logic [11:0] adc_data   = '0;
  logic        demod_quiet = 1'b0;

  logic [15:0] demod_i;
  logic [15:0] demod_q;
  logic        demod_valid;
  logic [2:0]  demod_band;
  logic        demod_sync;

  logic [11:0] s_axi_awaddr  = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [11:0] s_axi_araddr  = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;

  logic       scan_clk  = 1'b0;
  logic       occ_core_double = 1'b0;
  logic       occ_adc_double  = 1'b0;
  logic       scan_en   = 1'b0;
  logic       test_mode = 1'b0;
  logic [7:0] scan_in   = '0;
  logic [7:0] scan_out;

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

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  string test_name = "workload";
  int    misses    = 0;

  function automatic void miss(input string text);
    misses++;
    if (misses <= 40) $display("MISS %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void note(input string text);
    $display("%0.1f ns: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d misses", test_name, misses);
    end
    $finish;
  endtask

  task automatic abort_run(input string reason);
    $display("BENCH FAIL %s: %s", test_name, reason);
    $finish;
  endtask

  // Watchdog, set per run
  real watchdog_us = 5000.0;

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_us * 1000.0) abort_run($sformatf("watchdog after %0.0f us", watchdog_us));
    end
  end

  // --------------------------------------------------------------------------
  // ADC stimulus
  // --------------------------------------------------------------------------

  // Every sample is made in integers from the same recipe as the reference
  // model's, so both see the same stream
  stimulus_t stim;
  int        x_hist[$];
  real       adc_time[$];

  initial begin
    load_tables();
    load_filters();
    stimulus_reset(stim);
    x_hist.push_back(0);
    adc_time.push_back(0.0);
    x_hist.push_back(0);
    #(ADC_PHASE);
    forever begin
      adc_half = period_ns + (((adc_edges / ADC_LEG) % 2 == 0) ? ADC_WANDER : -ADC_WANDER);
      adc_edges++;
      adc_time.push_back($realtime);
      adc_clk = 1'b1;
      #(adc_half);
      adc_clk = 1'b0;
      x_hist.push_back(stimulus_next(stim));
      adc_data = x_hist[adc_edges + 1][11:0];
      #(adc_half);
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Pin changes are placed away from every edge, as a board would drive them
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #(DRIVE_SKEW);
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
    #(DRIVE_SKEW);
  endtask

  task automatic wait_adc(input int cycles);
    repeat (cycles) @(posedge adc_clk);
    #(DRIVE_SKEW);
  endtask

  task automatic wait_us(input real us);
    #(us * 1000.0);
  endtask

  // After the first reset the NCO takes band 0's reset word at an edge that
  // the chain model places, and the delay buffer gives zeros until filled
  task automatic reset_all();
    int release_edge;
    adc_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    wait_adc(8);
    adc_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    release_edge = adc_edges;
    add_item(ITEM_LOAD, release_edge, release_edge + 40, band_word(0), 0.0, "band 0 word after reset");
    add_item(ITEM_FILL, release_edge + 5 * 831 + 1 - 2, release_edge + 5 * 831 + 1 + 8, 32'd1, 0.0,
             "delay buffer filled after reset");
    wait_cfg(4);
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  // Requests change one skew after a cfg edge. READY and VALID are sampled at
  // the falling edge, where they hold what the next rising edge will see.
  localparam int ORDER_TOGETHER   = 0;
  localparam int ORDER_ADDR_FIRST = 1;
  localparam int ORDER_DATA_FIRST = 2;

  bit     write_busy = 1'b0;
  bit     read_busy  = 1'b0;
  int     read_waiting = 0;
  longint last_b_edge;
  longint last_r_edge;
  int     order_gap       = 0;
  int     response_delay  = 0;
  int     same_edge_seen  = 0;
  int     axi_stall_limit = 200;

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strb, input int order,
                           output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    bit aw_take;
    bit w_take;
    bit b_take;
    bit b_seen;
    int gap;
    int wait_b;
    int stall;

    while (write_busy) @(posedge cfg_clk);
    write_busy = 1'b1;
    aw_done = 1'b0;
    w_done  = 1'b0;
    b_seen  = 1'b0;
    gap     = order_gap;
    wait_b  = response_delay;
    stall   = 0;

    @(posedge cfg_clk);
    #(DRIVE_SKEW);
    s_axi_awaddr = addr;
    s_axi_wdata  = data;
    s_axi_wstrb  = strb;
    s_axi_bready = (wait_b == 0);
    if (order != ORDER_DATA_FIRST) s_axi_awvalid = 1'b1;
    if (order != ORDER_ADDR_FIRST) s_axi_wvalid  = 1'b1;

    forever begin
      @(negedge cfg_clk);
      aw_take = s_axi_awvalid && s_axi_awready;
      w_take  = s_axi_wvalid && s_axi_wready;
      b_take  = s_axi_bvalid && s_axi_bready;
      if (s_axi_bvalid && !b_seen) begin
        b_seen = 1'b1;
        last_b_edge = cfg_edges;
      end
      if (b_take) resp = s_axi_bresp;
      @(posedge cfg_clk);
      #(DRIVE_SKEW);
      if (aw_take) begin
        s_axi_awvalid = 1'b0;
        aw_done = 1'b1;
      end
      if (w_take) begin
        s_axi_wvalid = 1'b0;
        w_done = 1'b1;
      end
      if (b_take) begin
        if (!(aw_done && w_done)) miss($sformatf("BVALID before AW and W were taken at 0x%03h", addr));
        s_axi_bready = 1'b0;
        break;
      end
      if (b_seen && wait_b > 0) begin
        wait_b--;
        s_axi_bready = (wait_b == 0);
      end
      if (order == ORDER_ADDR_FIRST && aw_done && !w_done && !s_axi_wvalid) begin
        if (gap > 0) gap--;
        else s_axi_wvalid = 1'b1;
      end
      if (order == ORDER_DATA_FIRST && w_done && !aw_done && !s_axi_awvalid) begin
        if (gap > 0) gap--;
        else s_axi_awvalid = 1'b1;
      end
      stall++;
      if (stall > axi_stall_limit) begin
        abort_run($sformatf("write to 0x%03h not answered", addr));
      end
    end
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data,
                          output logic [1:0] resp);
    bit ar_take;
    bit ar_done;
    bit r_take;
    bit r_seen;
    int wait_r;
    int stall;

    read_waiting++;
    while (read_busy) @(posedge cfg_clk);
    read_waiting--;
    read_busy = 1'b1;
    r_seen  = 1'b0;
    ar_done = 1'b0;
    wait_r  = response_delay;
    stall  = 0;

    @(posedge cfg_clk);
    #(DRIVE_SKEW);
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = (wait_r == 0);

    forever begin
      @(negedge cfg_clk);
      ar_take = s_axi_arvalid && s_axi_arready;
      r_take  = s_axi_rvalid && s_axi_rready;
      if (s_axi_rvalid && !r_seen) begin
        r_seen = 1'b1;
        last_r_edge = cfg_edges;
      end
      if (r_take) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
      end
      @(posedge cfg_clk);
      #(DRIVE_SKEW);
      if (ar_take) begin
        s_axi_arvalid = 1'b0;
        ar_done = 1'b1;
      end
      if (r_take) begin
        if (!ar_done) miss($sformatf("RVALID before AR was taken at 0x%03h", addr));
        s_axi_rready = 1'b0;
        break;
      end
      if (r_seen && wait_r > 0) begin
        wait_r--;
        s_axi_rready = (wait_r == 0);
      end
      stall++;
      if (stall > axi_stall_limit) begin
        abort_run($sformatf("read of 0x%03h not answered", addr));
      end
    end
    read_busy = 1'b0;
  endtask

  // Plain accesses expecting OKAY
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, ORDER_TOGETHER, resp);
    if (resp != RESP_OKAY) miss($sformatf("write 0x%03h answered %0d", addr, resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp != RESP_OKAY) miss($sformatf("read 0x%03h answered %0d", addr, resp));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      miss($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h", what, addr, data, expected));
    end
  endtask

  // --------------------------------------------------------------------------
  // Port monitors
  // --------------------------------------------------------------------------

  // Demodulator stream, sampled mid-cycle
  bit     demod_armed = 1'b0;
  int     demod_count = 0;
  int     sync_count  = 0;
  int     demod_i_log[$];
  int     demod_q_log[$];
  real    demod_time[$];
  bit     demod_sync_log[$];
  int     demod_band_log[$];
  int     core_segment_start[$];
  logic [2:0] band_seen = 3'd0;
  real    band_change_time[$];
  int     band_change_to[$];

  always @(negedge core_clk) begin
    if (demod_armed) begin
      if (demod_sync && !demod_valid) miss("demod_sync without demod_valid");
      if ($isunknown({demod_valid, demod_sync, demod_band})) miss("demodulator control output unknown");
      if (demod_valid) begin
        demod_count++;
        demod_i_log.push_back(int'(signed'(demod_i)));
        demod_q_log.push_back(int'(signed'(demod_q)));
        demod_time.push_back(core_rise_time);
        demod_sync_log.push_back(demod_sync);
        demod_band_log.push_back(int'(demod_band));
        if (demod_sync) sync_count++;
      end
      if (demod_band != band_seen) begin
        band_change_time.push_back(core_rise_time);
        band_change_to.push_back(int'(demod_band));
        band_seen = demod_band;
      end
    end
  end

  // The demodulator port changes only on core edges, in every reset case
  bit edge_check_armed = 1'b0;

  always @(demod_valid or demod_sync or demod_band or demod_i or demod_q) begin
    if (edge_check_armed && $realtime != core_rise_time) begin
      miss("demodulator output changed between core edges");
    end
  end

  // No READY while the cfg domain is held in reset. The domain enters reset
  // on the second cfg edge after the pin falls, and a pin change may take one
  // edge more, so the check starts three edges in.
  int cfg_reset_edges = 0;

  always @(negedge cfg_clk) begin
    if (!cfg_rst_n) cfg_reset_edges++;
    else            cfg_reset_edges = 0;
    if (cfg_reset_edges >= 3) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready) miss("AXI READY raised in cfg reset");
      if (s_axi_bvalid || s_axi_rvalid) miss("BVALID or RVALID high in cfg reset");
    end
  end

  // demod_valid and demod_sync stay low in core reset
  int core_reset_edges = 0;

  always @(negedge core_clk) begin
    if (!core_rst_n) core_reset_edges++;
    else             core_reset_edges = 0;
    if (core_reset_edges >= 3 && (demod_valid || demod_sync)) miss("demod_valid or demod_sync high in core reset");
  end

  // --------------------------------------------------------------------------
  // Status poller
  // --------------------------------------------------------------------------

  // Reads STATUS back to back and logs every DECISION_SEQ change
  bit     poll_on = 1'b0;
  bit     poll_primed = 1'b0;
  logic   seq_seen;
  real    decision_time[$];
  int     decision_band[$];
  int     decision_state[$];
  logic [31:0] last_status;

  task automatic poll_status();
    logic [31:0] status;
    logic [1:0]  resp;
    axi_read(REG_STATUS, status, resp);
    last_status = status;
    if (resp != RESP_OKAY) miss("STATUS read not OKAY");
    if (!poll_primed) begin
      seq_seen = status[16];
      poll_primed = 1'b1;
    end else if (status[16] != seq_seen) begin
      seq_seen = status[16];
      decision_time.push_back($realtime);
      decision_band.push_back(int'(status[14:12]));
      decision_state.push_back(int'(status[1:0]));
    end
  endtask

  initial begin
    forever begin
      if (poll_on) poll_status();
      else @(posedge cfg_clk);
      while (read_waiting > 0) @(posedge cfg_clk);
    end
  end

  task automatic start_polling();
    poll_primed = 1'b0;
    poll_on = 1'b1;
  endtask

  task automatic stop_polling();
    poll_on = 1'b0;
    while (read_busy) @(posedge cfg_clk);
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  `include "rxfe_tb_chain.svh"
  `include "rxfe_tb_common.svh"
  `include "rxfe_tb_axi.svh"
  `include "rxfe_tb_sync.svh"
  `include "rxfe_tb_runs.svh"
  `include "rxfe_tb_cases.svh"
  `include "rxfe_tb_spectrum.svh"
  `include "rxfe_tb_mask.svh"

  task automatic run_named(input string name);
    case (name)
      "workload":    run_workload();
      "retune_cfg":  run_retune_cfg();
      "rst_adc":     run_rst_adc();
      "rst_core":    run_rst_core();
      "rst_cfg":     run_rst_cfg();
      "bands":       run_bands();
      "quiet":       run_quiet();
      "frames":      run_frames();
      "after_reset": run_after_reset();
      "timeout_hit": run_timeout_hit();
      "axi":         run_axi();
      "spectrum":    run_spectrum();
      "mask_access": run_mask_access();
      "mask_decide": run_mask_decide();
      "mask_none":   run_mask_none();
      "mask_edge":   run_mask_edge();
      "mask_held":   run_mask_held();
      "mask_cfg_reset": run_mask_cfg_reset();
      "mask_core_reset": run_mask_core_reset();
      "fir_timing":  run_fir_timing();
      default:    abort_run($sformatf("no run named %s", name));
    endcase
  endtask

  // The sign-off allows twelve runs, so further runs follow one of them in
  // the same simulation, named in +then=NAME,NAME
  initial begin
    string then_names;
    string name;
    void'($value$plusargs("test=%s", test_name));
    $display("run %s, core period %0.3f ns", test_name, period_ns);
    run_named(test_name);
    if ($value$plusargs("then=%s", then_names)) begin
      name = "";
      for (int k = 0; k <= then_names.len(); k++) begin
        if (k < then_names.len() && then_names[k] != ",") begin
          name = {name, then_names.substr(k, k)};
        end else if (name.len() > 0) begin
          note($sformatf("run %s", name));
          run_named(name);
          name = "";
        end
      end
    end
    finish_run();
  end

endmodule
