// ============================================================================
// reset_tb.sv : known control outputs of the netlist from reset on
// ============================================================================

`timescale 1ns / 1ps

module reset_tb;

  // --------------------------------------------------------------------------
  // Timing
  // --------------------------------------------------------------------------

  localparam real CORE_PERIOD = 10.0;
  localparam real ADC_PERIOD  = 20.0;
  localparam real ADC_OFFSET  = 3.3;

  // The reset pins are low from the start with every clock running, longer
  // than the minimum low times (80 ns for core and adc, three cfg cycles),
  // and rise together between clock edges (the interface, section Resets)
  localparam real RESET_LOW = 400.0;
  localparam real RESET_RELEASE_SKEW = 3.7;

  // The outputs are judged from the time each domain has had three clock
  // cycles with its pin low and a late first stage (the specification,
  // section Clocking, Reset Synchronizers), through the release to the end
  localparam real CHECK_FROM = 100.0;

  // Core cycles after the release with the AXI side idle, before and after
  // the transfers that set RUN
  localparam int IDLE_CYCLES     = 500;
  localparam int RUN_IDLE_CYCLES = 6000;

  localparam logic [31:0] ID_VALUE = 32'h5258_4645;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        adc_clk  = 1'b0;
  logic        core_clk = 1'b0;
  logic        cfg_clk  = 1'b0;
  logic        scan_clk = 1'b0;

  // Functional mode: test_mode and scan_en low
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = 8'h00;
  logic [7:0]  scan_out;
  logic        occ_core_double = 1'b0;
  logic        occ_adc_double  = 1'b0;

  logic        adc_rst_n  = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n  = 1'b0;

  logic [11:0] adc_data    = 12'h000;
  logic        demod_quiet = 1'b0;

  // AXI master idle: no valid, ready for responses
  logic [11:0] s_axi_awaddr  = 12'h000;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata   = 32'h0;
  logic [3:0]  s_axi_wstrb   = 4'h0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_bready  = 1'b1;
  logic [11:0] s_axi_araddr  = 12'h000;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready  = 1'b1;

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

  // A known sawtooth from the converter, 3 ns after each adc edge
  always @(posedge adc_clk) begin
    #3.0;
    adc_data <= adc_data + 12'd37;
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // Control outputs, after the interface's port table: every valid, ready,
  // strobe and response, and demod_band, the band index that the
  // demodulator acts on (it is 0 in reset by the interface, section Resets).
  // Left out: demod_i, demod_q and s_axi_rdata, data buses judged only while
  // their valid is high, and scan_out, which carries chain data in test mode
  // only.
  localparam int CONTROLS = 10;

  function automatic string control_name(input int k);
    case (k)
      0:       return "demod_valid";
      1:       return "demod_sync";
      2:       return "demod_band";
      3:       return "s_axi_awready";
      4:       return "s_axi_wready";
      5:       return "s_axi_bvalid";
      6:       return "s_axi_bresp";
      7:       return "s_axi_arready";
      8:       return "s_axi_rvalid";
      default: return "s_axi_rresp";
    endcase
  endfunction

  function automatic logic [2:0] control_value(input int k);
    case (k)
      0:       return {2'b00, demod_valid};
      1:       return {2'b00, demod_sync};
      2:       return demod_band;
      3:       return {2'b00, s_axi_awready};
      4:       return {2'b00, s_axi_wready};
      5:       return {2'b00, s_axi_bvalid};
      6:       return {1'b0, s_axi_bresp};
      7:       return {2'b00, s_axi_arready};
      8:       return {2'b00, s_axi_rvalid};
      default: return {1'b0, s_axi_rresp};
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------

  // Every output is sampled in the middle of each core cycle; cfg edges are
  // core edges, so this sees every value of both domains
  bit  checking = 1'b0;
  int  samples  = 0;
  int  unknown_count [CONTROLS];
  real first_unknown [CONTROLS];
  int  demod_valid_samples = 0;
  int  rvalid_samples = 0;
  int  unknown_data  = 0;
  real first_unknown_data = -1.0;
  string first_unknown_data_name;

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      for (int k = 0; k < CONTROLS; k++) begin
        if ($isunknown(control_value(k))) begin
          if (unknown_count[k] == 0) first_unknown[k] = $realtime;
          unknown_count[k]++;
        end
      end
      // Data buses while their valid is high
      if (demod_valid === 1'b1) begin
        demod_valid_samples++;
        if ($isunknown({demod_i, demod_q})) begin
          if (unknown_data == 0) begin
            first_unknown_data = $realtime;
            first_unknown_data_name = "demod_i, demod_q";
          end
          unknown_data++;
        end
      end
      if (s_axi_rvalid === 1'b1) begin
        rvalid_samples++;
        if ($isunknown(s_axi_rdata)) begin
          if (unknown_data == 0) begin
            first_unknown_data = $realtime;
            first_unknown_data_name = "s_axi_rdata";
          end
          unknown_data++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // AXI master
  // --------------------------------------------------------------------------

  // Inputs change 1 ns after a cfg edge
  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
    #1.0;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #1.0;
  endtask

  int failures = 0;
  int axi_timeouts = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    waited = 0;
    while ((s_axi_awvalid || s_axi_wvalid) && waited < 50) begin
      @(posedge cfg_clk);
      if (s_axi_awready === 1'b1) s_axi_awvalid = 1'b0;
      if (s_axi_wready === 1'b1)  s_axi_wvalid  = 1'b0;
      #1.0;
      waited++;
    end
    while (s_axi_bvalid !== 1'b1 && waited < 50) begin
      cfg_cycles(1);
      waited++;
    end
    if (waited >= 50) begin
      $display("reset: write of 0x%03h got no response", address);
      axi_timeouts++;
    end else if (s_axi_bresp !== 2'b00) begin
      $display("reset: write of 0x%03h answered %b", address, s_axi_bresp);
      failures++;
    end
    cfg_cycles(1);
    s_axi_awaddr = 12'h000;
    s_axi_wdata  = 32'h0;
    s_axi_wstrb  = 4'h0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (s_axi_arvalid && waited < 50) begin
      @(posedge cfg_clk);
      if (s_axi_arready === 1'b1) s_axi_arvalid = 1'b0;
      #1.0;
      waited++;
    end
    while (s_axi_rvalid !== 1'b1 && waited < 50) begin
      cfg_cycles(1);
      waited++;
    end
    data = s_axi_rdata;
    if (waited >= 50) begin
      $display("reset: read of 0x%03h got no response", address);
      axi_timeouts++;
    end else if (s_axi_rresp !== 2'b00) begin
      $display("reset: read of 0x%03h answered %b", address, s_axi_rresp);
      failures++;
    end
    cfg_cycles(1);
    s_axi_araddr = 12'h000;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] id_read;
    logic [31:0] status_read;
    real released_at;

    #(CHECK_FROM);
    checking = 1'b1;

    #(RESET_LOW - CHECK_FROM + RESET_RELEASE_SKEW);
    adc_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    released_at = $realtime;

    // AXI idle after the release
    core_cycles(IDLE_CYCLES);

    // CONTROL.RUN set, the identifier and the status read back
    axi_write(12'h004, 32'h1);
    axi_read(12'h000, id_read);
    axi_read(12'h008, status_read);
    if (id_read !== ID_VALUE) begin
      $display("reset: ID read 0x%08h, expected 0x%08h", id_read, ID_VALUE);
      failures++;
    end

    // AXI idle with the search running
    core_cycles(RUN_IDLE_CYCLES);
    checking = 1'b0;

    $display("reset: released at %0.1f ns, outputs judged from %0.1f ns to %0.1f ns in %0d core cycles",
             released_at, CHECK_FROM, $realtime, samples);
    $display("reset: ID 0x%08h, STATUS 0x%08h; demod_valid high in %0d samples, s_axi_rvalid in %0d",
             id_read, status_read, demod_valid_samples, rvalid_samples);
    for (int k = 0; k < CONTROLS; k++) begin
      if (unknown_count[k] != 0) begin
        $display("reset: %s unknown in %0d samples, first at %0.1f ns",
                 control_name(k), unknown_count[k], first_unknown[k]);
        failures++;
      end
    end
    // The data check must have seen the demodulator's samples
    if (demod_valid_samples == 0) begin
      $display("reset: demod_valid never rose, so demod_i and demod_q went unjudged");
      failures++;
    end
    if (unknown_data != 0) begin
      $display("reset: %s unknown with its valid high in %0d samples, first at %0.1f ns",
               first_unknown_data_name, unknown_data, first_unknown_data);
      failures++;
    end
    failures += axi_timeouts;

    if (failures == 0) begin
      $display("RESET PASS %0d control outputs known in %0d core cycles from reset on",
               CONTROLS, samples);
      $finish;
    end else begin
      $display("RESET FAIL (%0d errors)", failures);
      $fatal(1, "reset simulation failed");
    end
  end

  // Watchdog: the run takes about 66 us
  initial begin
    #(1ms);
    $display("RESET FAIL (watchdog)");
    $fatal(1, "reset simulation hung");
  end

endmodule
