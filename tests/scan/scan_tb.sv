// ============================================================================
// scan_tb.sv : scan shift through every chain of the stitched netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_tb;

  // --------------------------------------------------------------------------
  // Timing
  // --------------------------------------------------------------------------

  // Tester cycles of 40 ns: scan_in changes at the start of a cycle,
  // scan_out is sampled 5 ns later, and scan_clk is high from 10 to 30 ns,
  // as in the specification, section Clocking, Capture Protocol
  localparam real SCAN_PERIOD     = 40.0;
  localparam real SAMPLE_AT       = 5.0;
  localparam real SCAN_HIGH_START = 10.0;
  localparam real SCAN_HIGH_END   = 30.0;

  // Functional clocks run as they would on a tester; in shift the clock
  // controllers and the cfg mux pass scan_clk alone
  localparam real CORE_PERIOD = 10.0;
  localparam real ADC_PERIOD  = 20.0;
  localparam real ADC_OFFSET  = 3.3;

  localparam int CHAINS = 8;

  // Cycles shifted beyond the longest expected chain, and the fewest bits
  // of the pattern that each chain must return
  localparam int EXTRA_CYCLES = 64;
  localparam int MIN_COMPARED = 32;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        adc_clk   = 1'b0;
  logic        core_clk  = 1'b0;
  logic        cfg_clk   = 1'b0;
  logic        scan_clk  = 1'b0;

  // Shift mode: test_mode and scan_en high (the shift mode's case values).
  // In test mode each domain reset is its pin, so the pins stay high and no
  // flop is cleared while the patterns move (the specification, section
  // Clocking, Reset Synchronizers).
  logic        test_mode = 1'b1;
  logic        scan_en   = 1'b1;
  logic        adc_rst_n  = 1'b1;
  logic        core_rst_n = 1'b1;
  logic        cfg_rst_n  = 1'b1;
  logic [7:0]  scan_in   = 8'h00;
  logic [7:0]  scan_out;

  logic [11:0] adc_data    = 12'h000;
  logic        demod_quiet = 1'b0;
  logic        occ_core_double = 1'b0;
  logic        occ_adc_double  = 1'b0;

  logic [11:0] s_axi_awaddr  = 12'h000;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata   = 32'h0;
  logic [3:0]  s_axi_wstrb   = 4'h0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_bready  = 1'b0;
  logic [11:0] s_axi_araddr  = 12'h000;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready  = 1'b0;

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

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(ADC_OFFSET);
    forever #(ADC_PERIOD / 2.0) adc_clk = ~adc_clk;
  end

  // cfg_clk is core_clk divided by 2, rising with it
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;

  // --------------------------------------------------------------------------
  // Expected chains
  // --------------------------------------------------------------------------

  // One line a chain: index, domain, length from the stitch log, length
  // traced in the netlist, inverters on the path
  string domain   [CHAINS];
  int    expected [CHAINS];
  int    traced   [CHAINS];

  task automatic read_chains();
    string path;
    int    fd;
    int    index;
    int    length;
    int    netlist_length;
    int    inversions;
    string name;
    bit    found [CHAINS];
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL no +chains=FILE given");
      $fatal(1, "no chain list");
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("SCAN FAIL cannot open %s", path);
      $fatal(1, "no chain list");
    end
    while ($fscanf(fd, "chain %d %s %d %d %d\n", index, name, length, netlist_length, inversions) == 5) begin
      if (index >= 0 && index < CHAINS) begin
        domain[index]   = name;
        expected[index] = length;
        traced[index]   = netlist_length;
        found[index]    = 1'b1;
      end
    end
    $fclose(fd);
    for (int k = 0; k < CHAINS; k++) begin
      if (!found[k] || expected[k] <= 0) begin
        $display("SCAN FAIL chain %0d missing from %s", k, path);
        $fatal(1, "incomplete chain list");
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // The pattern 0011 repeated, bit k being shifted in at edge k
  function automatic logic pattern(input int k);
    return (k % 4) >= 2;
  endfunction

  // seen[j] is scan_out sampled before edge j, after j edges
  logic [7:0] seen [];
  int         cycles;

  task automatic shift(input int count);
    seen = new[count];
    for (int j = 0; j < count; j++) begin
      scan_in = {8{pattern(j)}};
      #(SAMPLE_AT);
      seen[j] = scan_out;
      #(SCAN_HIGH_START - SAMPLE_AT);
      scan_clk = 1'b1;
      #(SCAN_HIGH_END - SCAN_HIGH_START);
      scan_clk = 1'b0;
      #(SCAN_PERIOD - SCAN_HIGH_END);
    end
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int failures = 0;
  int measured [CHAINS];

  // Every flop starts at X, and no reset clears one during shift, so
  // scan_out stays X until the first bit shifted in has passed the whole
  // chain: the count of X samples before the first known one is the chain's
  // length in cycles. From then on every sample must be the pattern, delayed
  // by that length, and known. A chain that starts known ends with a length
  // of 0 and fails.
  task automatic judge(input int k);
    int first_known;
    int compared;
    int mismatches;
    int first_bad;
    first_known = -1;
    for (int j = 0; j < cycles && first_known < 0; j++) begin
      if (!$isunknown(seen[j][k])) first_known = j;
    end
    if (first_known < 0) begin
      $display("scan: chain %0d (%s): scan_out still X after %0d cycles, expected %0d",
               k, domain[k], cycles, expected[k]);
      failures++;
      return;
    end
    measured[k] = first_known;
    mismatches = 0;
    first_bad  = -1;
    for (int j = first_known; j < cycles; j++) begin
      if (seen[j][k] !== pattern(j - first_known)) begin
        mismatches++;
        if (first_bad < 0) first_bad = j;
      end
    end
    compared = cycles - first_known;
    $display("scan: chain %0d (%s): length %0d measured, %0d in the stitch log, %0d in the netlist; %0d of %0d bits differ",
             k, domain[k], measured[k], expected[k], traced[k], mismatches, compared);
    if (measured[k] != expected[k]) begin
      $display("scan: chain %0d: measured length %0d, expected %0d", k, measured[k], expected[k]);
      failures++;
    end
    if (measured[k] != traced[k]) begin
      $display("scan: chain %0d: measured length %0d, netlist path %0d flops", k, measured[k], traced[k]);
      failures++;
    end
    if (compared < MIN_COMPARED) begin
      $display("scan: chain %0d: only %0d bits came back, %0d needed", k, compared, MIN_COMPARED);
      failures++;
    end
    if (mismatches != 0) begin
      $display("scan: chain %0d: %0d bits differ from the pattern, first at cycle %0d: %b, expected %b",
               k, mismatches, first_bad, seen[first_bad][k], pattern(first_bad - first_known));
      failures++;
    end
  endtask

  initial begin
    int longest;
    read_chains();
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (expected[k] > longest) longest = expected[k];
      if (traced[k] > longest)   longest = traced[k];
    end
    cycles = longest + EXTRA_CYCLES;
    $display("scan: shifting 0011 into %0d chains for %0d cycles", CHAINS, cycles);

    shift(cycles);
    for (int k = 0; k < CHAINS; k++) judge(k);

    if (failures == 0) begin
      $display("SCAN PASS %0d chains, lengths %0d %0d %0d %0d %0d %0d %0d %0d, %0d cycles",
               CHAINS, measured[0], measured[1], measured[2], measured[3],
               measured[4], measured[5], measured[6], measured[7], cycles);
      $finish;
    end else begin
      $display("SCAN FAIL (%0d errors)", failures);
      $fatal(1, "scan shift simulation failed");
    end
  end

  // Watchdog: the shift takes well under 1 ms
  initial begin
    #(1ms);
    $display("SCAN FAIL (watchdog)");
    $fatal(1, "scan shift simulation hung");
  end

endmodule
