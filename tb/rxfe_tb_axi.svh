// ============================================================================
// rxfe_tb_axi.svh : register access run
// ============================================================================

  // --------------------------------------------------------------------------
  // Response channel rules
  // --------------------------------------------------------------------------

  // BVALID and RVALID hold, with their payload, until taken
  logic        b_hold = 1'b0;
  logic [1:0]  b_resp_held;
  logic        r_hold = 1'b0;
  logic [33:0] r_payload_held;

  // The AXI rules hold in functional mode only: in test mode the register
  // file runs on scan_clk and its flops shift
  always @(negedge cfg_clk) begin
    if (cfg_rst_n && cfg_reset_edges == 0 && !test_mode) begin
      if (b_hold && (!s_axi_bvalid || s_axi_bresp != b_resp_held)) miss("BVALID or BRESP changed before BREADY");
      if (r_hold && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != r_payload_held)) miss("RVALID or RDATA changed before RREADY");
    end
    b_hold = s_axi_bvalid && !s_axi_bready;
    b_resp_held = s_axi_bresp;
    r_hold = s_axi_rvalid && !s_axi_rready;
    r_payload_held = {s_axi_rresp, s_axi_rdata};
  end

  // --------------------------------------------------------------------------
  // Reset values and field masks
  // --------------------------------------------------------------------------

  localparam int RW_COUNT = 25;

  function automatic logic [11:0] rw_address(input int k);
    if (k < 9)  return 12'h004 + 12'(4 * k);
    if (k < 17) return REG_BAND_RANGE + 12'(4 * (k - 9));
    return REG_NCO_WORD + 12'(4 * (k - 17));
  endfunction

  function automatic logic [31:0] rw_mask(input logic [11:0] addr);
    case (addr)
      REG_CONTROL:   return 32'h0000_0001;
      REG_STATUS:    return 32'h0001_7173;
      REG_DELAY:     return 32'h0000_03FF;
      REG_DETECT:    return 32'h0000_0707;
      REG_NOISE_EPS: return 32'h0000_FFFF;
      REG_THRESHOLD: return 32'h0000_FFFF;
      REG_TIMEOUT:   return 32'h0000_FFFF;
      REG_HOLD:      return 32'h0000_000F;
      REG_FRAME:     return 32'h0000_FFFF;
      default: begin
        if (addr >= REG_BAND_RANGE && addr < REG_NCO_WORD) return 32'h03FF_03FF;
        return 32'hFFFF_FFFF;
      end
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] addr);
    case (addr)
      REG_CONTROL:   return 32'd0;
      REG_DELAY:     return 32'd830;
      REG_DETECT:    return 32'h0000_0302;
      REG_NOISE_EPS: return 32'd1;
      REG_THRESHOLD: return 32'(THRESHOLD_RESET);
      REG_TIMEOUT:   return 32'd136;
      REG_HOLD:      return 32'd2;
      REG_FRAME:     return 32'd1024;
      default: begin
        if (addr >= REG_BAND_RANGE && addr < REG_NCO_WORD) return band_range_reset((addr - REG_BAND_RANGE) / 4);
        return band_word((addr - REG_NCO_WORD) / 4);
      end
    endcase
  endfunction

  task automatic check_reset_values(input string when, input bit core_too = 1'b1);
    logic [31:0] data;
    reg_expect(REG_ID, ID_VALUE, when);
    for (int k = 0; k < RW_COUNT; k++) begin
      if (rw_address(k) != REG_STATUS) reg_expect(rw_address(k), reset_value(rw_address(k)), when);
    end
    reg_read(REG_STATUS, data);
    if ((data & ~rw_mask(REG_STATUS)) != 0) miss($sformatf("%s: STATUS unused bits set, 0x%08h", when, data));
    if (core_too && (data[1:0] != 2'(STATE_SEARCH) || data[6:4] != 3'd0 || data[8] != 1'b0)) begin
      miss($sformatf("%s: STATUS 0x%08h, expected search, band 0, no noise table", when, data));
    end
  endtask

  // --------------------------------------------------------------------------
  // Register access run
  // --------------------------------------------------------------------------

  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [1:0]  resp;
    logic [11:0] addr;

    watchdog_us = 400.0;
    reset_all();
    check_reset_values("reset value");

    // Every field writable, unused bits read 0
    for (int k = 0; k < RW_COUNT; k++) begin
      addr = rw_address(k);
      if (addr == REG_STATUS || addr == REG_CONTROL) continue;
      reg_write(addr, 32'hFFFF_FFFF);
      reg_expect(addr, rw_mask(addr), "all ones");
      pattern = 32'hA5C3_5A3C ^ (32'(k) * 32'h0101_0101);
      reg_write(addr, pattern);
      reg_expect(addr, pattern & rw_mask(addr), "pattern");
    end

    // Address and data in every order
    for (int order = 0; order < 3; order++) begin
      for (int gap = 0; gap < 3; gap++) begin
        order_gap = gap * order;
        pattern = 32'h1357_9BDF + 32'(order * 16 + gap);
        axi_write(REG_NCO_WORD + 12'(4 * order), pattern, 4'hF, order, resp);
        if (resp != RESP_OKAY) miss($sformatf("write in order %0d answered %0d", order, resp));
        reg_expect(REG_NCO_WORD + 12'(4 * order), pattern, $sformatf("order %0d, gap %0d", order, gap));
      end
    end
    order_gap = 0;

    // Byte strobes
    reg_write(REG_NCO_WORD + 12'h010, 32'h0000_0000);
    for (int strb = 1; strb < 16; strb++) begin
      axi_write(REG_NCO_WORD + 12'h010, 32'h0000_0000, 4'hF, ORDER_TOGETHER, resp);
      axi_write(REG_NCO_WORD + 12'h010, 32'hA1B2_C3D4, 4'(strb), ORDER_TOGETHER, resp);
      pattern = 0;
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (strb[byte_index]) pattern[8 * byte_index +: 8] = 8'(32'hA1B2_C3D4 >> (8 * byte_index));
      end
      reg_expect(REG_NCO_WORD + 12'h010, pattern, $sformatf("WSTRB %04b", 4'(strb)));
    end
    reg_write(REG_DELAY, 32'h0000_0155);
    axi_write(REG_DELAY, 32'hFFFF_FFFF, 4'b0010, ORDER_TOGETHER, resp);
    reg_expect(REG_DELAY, 32'h0000_03FF & 32'h0000_FF55, "DELAY with WSTRB 0010");

    // Read-only and unmapped addresses
    axi_write(REG_ID, 32'h0, 4'hF, ORDER_TOGETHER, resp);
    if (resp != RESP_SLVERR) miss("write to ID not answered SLVERR");
    reg_expect(REG_ID, ID_VALUE, "ID after write");
    axi_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, ORDER_TOGETHER, resp);
    if (resp != RESP_SLVERR) miss("write to STATUS not answered SLVERR");
    reg_read(REG_STATUS, data);
    if ((data & ~rw_mask(REG_STATUS)) != 0) miss("STATUS unused bits set after write");
    for (int k = 0; k < 6; k++) begin
      addr = (k < 4) ? 12'h02C + 12'(4 * k) : (k == 4 ? 12'h080 : 12'hFFC);
      reg_read(REG_DELAY, pattern);
      axi_write(addr, 32'hFFFF_FFFF, 4'hF, k % 3, resp);
      if (resp != RESP_SLVERR) miss($sformatf("write to unmapped 0x%03h answered %0d", addr, resp));
      axi_read(addr, data, resp);
      if (resp != RESP_SLVERR || data != 0) miss($sformatf("read of unmapped 0x%03h gave 0x%08h, %0d", addr, data, resp));
      reg_expect(REG_DELAY, pattern, $sformatf("DELAY after write to 0x%03h", addr));
    end

    // Read and write of one register close together
    for (int skew = -3; skew <= 3; skew++) begin
      read_write_race(skew);
    end
    if (same_edge_seen == 0) miss("no read and write of one register completed on the same edge");
    note($sformatf("read and write of DELAY on the same edge in %0d of 7 tries", same_edge_seen));

    // Slow response takers
    response_delay = 3;
    reg_write(REG_FRAME, 32'h0000_1234);
    reg_expect(REG_FRAME, 32'h0000_1234, "FRAME with late BREADY and RREADY");
    response_delay = 0;

    // Back to back, and a reset that puts every value back
    for (int k = 0; k < 8; k++) reg_write(REG_BAND_RANGE + 12'(4 * k), 32'(k * 32'h0011_0011));
    for (int k = 0; k < 8; k++) reg_expect(REG_BAND_RANGE + 12'(4 * k), 32'(k * 32'h0011_0011) & 32'h03FF_03FF, "back to back");
    cfg_rst_n = 1'b0;
    wait_cfg(4);
    cfg_rst_n = 1'b1;
    check_reset_values("after cfg reset");

    // Address bits 1 and 0 are ignored
    reg_expect(12'h003, ID_VALUE, "ID at byte address 3");
    reg_write(12'h00E, 32'd123);
    reg_expect(REG_DELAY, 32'd123, "DELAY written at byte address 0x00E");

    test_mode_visit();
  endtask

  // Shift, captures of one and two pulses and shift again, then functional
  // mode and a reset, after which the block must work as before
  localparam real SCAN_PERIOD = 40.0;

  task automatic scan_cycles(input int count);
    repeat (count) begin
      #(10.0) scan_clk = 1'b1;
      #(20.0) scan_clk = 1'b0;
      #(10.0);
    end
  endtask

  task automatic test_mode_visit();
    demod_armed = 1'b0;
    edge_check_armed = 1'b0;
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    test_mode = 1'b1;
    scan_in = 8'hA5;
    scan_cycles(6);
    for (int pulses = 0; pulses < 2; pulses++) begin
      occ_core_double = pulses[0];
      occ_adc_double  = pulses[0];
      scan_cycles(1);
      scan_en = 1'b0;
      scan_cycles(3);
      #(10.0) scan_clk = 1'b1;
      #(20.0) scan_clk = 1'b0;
      #(10.0);
      scan_en = 1'b1;
      scan_cycles(4);
    end
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    occ_core_double = 1'b0;
    occ_adc_double  = 1'b0;
    reset_all();
    check_reset_values("after test mode and reset");
  endtask

  // A write and a read of DELAY launched skew cycles apart. A read that
  // completes before or on the edge at which BVALID rises returns the old value.
  task automatic read_write_race(input int skew);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [1:0]  wresp;
    logic [1:0]  rresp;

    reg_read(REG_DELAY, old_value);
    new_value = (old_value + 32'd77) & 32'h3FF;
    @(posedge cfg_clk);
    fork
      begin
        if (skew > 0) repeat (skew) @(posedge cfg_clk);
        axi_write(REG_DELAY, new_value, 4'hF, ORDER_TOGETHER, wresp);
      end
      begin
        if (skew < 0) repeat (-skew) @(posedge cfg_clk);
        axi_read(REG_DELAY, data, rresp);
      end
    join
    if (last_r_edge <= last_b_edge && data != old_value) begin
      miss($sformatf("read on edge %0d, write on edge %0d: read 0x%0h, expected old 0x%0h",
                     last_r_edge, last_b_edge, data, old_value));
    end
    if (last_r_edge > last_b_edge && data != new_value) begin
      miss($sformatf("read on edge %0d, write on edge %0d: read 0x%0h, expected new 0x%0h",
                     last_r_edge, last_b_edge, data, new_value));
    end
    if (last_r_edge == last_b_edge) same_edge_seen++;
  endtask
