// ============================================================================
// rxfe_regs.sv : AXI4-Lite slave and configuration registers
// ============================================================================

module rxfe_regs
  import rxfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [11:0]               s_axi_awaddr,
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  output logic [1:0]                s_axi_bresp,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  input  logic [11:0]               s_axi_araddr,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,

  output logic                      run,
  output logic [DELAY_BITS-1:0]     delay_words,
  output logic [2:0]                avg_shift,
  output logic [3:0]                noise_log2,
  output logic [15:0]               noise_eps,
  output logic [15:0]               threshold,
  output logic [15:0]               timeout,
  output logic [3:0]                hold_peaks,
  output logic [15:0]               frame_time,
  output logic [BANDS*BIN_BITS-1:0] band_lo,
  output logic [BANDS*BIN_BITS-1:0] band_hi,
  output logic [BANDS*NCO_BITS-1:0] nco_words,
  output logic [BANDS-1:0]          band_mask,

  input  logic [1:0]                sync_state,
  input  logic [2:0]                band,
  input  logic                      noise_valid,
  input  logic [2:0]                decision_band,
  input  logic                      decision_seq
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // Reset values
  // --------------------------------------------------------------------------

  localparam logic [DELAY_BITS-1:0] DELAY_RESET     = 10'd830;
  localparam logic [2:0]            AVG_SHIFT_RESET = 3'd2;
  localparam logic [2:0]            NOISE_LOG_RESET = 3'd3;
  localparam logic [15:0]           EPS_RESET       = 16'd1;
  localparam logic [15:0]           TIMEOUT_RESET   = 16'd136;
  localparam logic [3:0]            HOLD_RESET      = 4'd2;
  localparam logic [15:0]           FRAME_RESET     = 16'd1024;
  localparam int                    BAND_HALF_WIDTH = 22;

  // Natural FFT bin of each band centre
  localparam logic [BIN_BITS-1:0] BAND_CENTRE [BANDS] = '{
    10'd620, 10'd671, 10'd722, 10'd773, 10'd824, 10'd876, 10'd927, 10'd978
  };

  // round(f_c / 50 MHz * 2^32), f_c = 2.625 + 1.25 c MHz
  localparam logic [NCO_BITS-1:0] NCO_RESET [BANDS] = '{
    32'h0D70_A3D7, 32'h13D7_0A3D, 32'h1A3D_70A4, 32'h20A3_D70A,
    32'h270A_3D71, 32'h2D70_A3D7, 32'h33D7_0A3D, 32'h3A3D_70A4
  };

  // --------------------------------------------------------------------------
  // Register indices
  // --------------------------------------------------------------------------

  localparam logic [9:0] INDEX_ID        = REG_ID[11:2];
  localparam logic [9:0] INDEX_CONTROL   = REG_CONTROL[11:2];
  localparam logic [9:0] INDEX_STATUS    = REG_STATUS[11:2];
  localparam logic [9:0] INDEX_DELAY     = REG_DELAY[11:2];
  localparam logic [9:0] INDEX_DETECT    = REG_DETECT[11:2];
  localparam logic [9:0] INDEX_NOISE_EPS = REG_NOISE_EPS[11:2];
  localparam logic [9:0] INDEX_THRESHOLD = REG_THRESHOLD[11:2];
  localparam logic [9:0] INDEX_TIMEOUT   = REG_TIMEOUT[11:2];
  localparam logic [9:0] INDEX_HOLD      = REG_HOLD[11:2];
  localparam logic [9:0] INDEX_FRAME     = REG_FRAME[11:2];
  localparam logic [9:0] INDEX_BAND_MASK = REG_BAND_MASK[11:2];
  localparam logic [6:0] GROUP_BAND      = REG_BAND_RANGE[11:5];
  localparam logic [6:0] GROUP_NCO       = REG_NCO_WORD[11:5];

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  logic        aw_held;
  logic        w_held;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        aw_fire;
  logic        w_fire;
  logic        commit;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;

  assign aw_fire      = s_axi_awvalid & s_axi_awready;
  assign w_fire       = s_axi_wvalid & s_axi_wready;
  assign commit       = aw_held & w_held;
  assign aw_held_next = ~commit & (aw_held | aw_fire);
  assign w_held_next  = ~commit & (w_held | w_fire);
  assign bvalid_next  = commit | (s_axi_bvalid & ~s_axi_bready);

  // Ready stays low from each handshake until the response is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
    end else begin
      aw_held       <= aw_held_next;
      w_held        <= w_held_next;
      s_axi_awready <= ~aw_held_next & ~bvalid_next;
      s_axi_wready  <= ~w_held_next & ~bvalid_next;
      s_axi_bvalid  <= bvalid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      write_data  <= '0;
      write_strb  <= '0;
    end else begin
      if (aw_fire) begin
        write_index <= s_axi_awaddr[11:2];
      end
      if (w_fire) begin
        write_data <= s_axi_wdata;
        write_strb <= s_axi_wstrb;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  logic [31:0]      byte_mask;
  logic [31:0]      write_merge;
  logic             write_table;
  logic [BANDS-1:0] write_band;
  logic [BANDS-1:0] write_nco;
  logic             write_ok;
  logic             write_bank;
  logic             write_mask;
  logic             write_control;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      byte_mask[8*b +: 8] = {8{write_strb[b]}};
    end
  end

  // Bytes without a strobe keep their value
  assign write_merge = write_data & byte_mask;
  assign write_table = (write_index[9:3] == GROUP_BAND) | (write_index[9:3] == GROUP_NCO);

  always_comb begin
    for (int c = 0; c < BANDS; c++) begin
      write_band[c] = commit & (write_index == {GROUP_BAND, 3'(c)});
      write_nco[c]  = commit & (write_index == {GROUP_NCO, 3'(c)});
    end
  end

  always_comb begin
    case (write_index)
      INDEX_CONTROL,
      INDEX_DELAY,
      INDEX_DETECT,
      INDEX_NOISE_EPS,
      INDEX_THRESHOLD,
      INDEX_TIMEOUT,
      INDEX_HOLD,
      INDEX_FRAME: write_bank = 1'b1;
      default:     write_bank = 1'b0;
    endcase
  end

  assign write_mask    = commit & (write_index == INDEX_BAND_MASK);
  assign write_ok      = write_bank | write_table | (write_index == INDEX_BAND_MASK);
  assign write_control = commit & write_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bresp <= RESP_OKAY;
    end else if (commit) begin
      s_axi_bresp <= write_ok ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  logic [2:0] noise_log2_field;

  assign noise_log2 = {1'b0, noise_log2_field};

  // One gate for the bank, open on a write to any register in it. Every
  // gate in this file also opens while rst_n is low, because in simulation a
  // register behind a closed gate takes its reset only on a fall of rst_n,
  // and a reset that is low from the start has none.
  if (1'b1) begin : g_control
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (write_control | ~rst_n),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        run              <= 1'b0;
        delay_words      <= DELAY_RESET;
        avg_shift        <= AVG_SHIFT_RESET;
        noise_log2_field <= NOISE_LOG_RESET;
        noise_eps        <= EPS_RESET;
        threshold        <= THRESHOLD_RESET;
        timeout          <= TIMEOUT_RESET;
        hold_peaks       <= HOLD_RESET;
        frame_time       <= FRAME_RESET;
      end else begin
        case (write_index)
          INDEX_CONTROL: begin
            run <= (run & ~byte_mask[0]) | write_merge[0];
          end
          INDEX_DELAY: begin
            delay_words <= (delay_words & ~byte_mask[9:0]) | write_merge[9:0];
          end
          INDEX_DETECT: begin
            avg_shift        <= (avg_shift & ~byte_mask[2:0]) | write_merge[2:0];
            noise_log2_field <= (noise_log2_field & ~byte_mask[10:8]) | write_merge[10:8];
          end
          INDEX_NOISE_EPS: begin
            noise_eps <= (noise_eps & ~byte_mask[15:0]) | write_merge[15:0];
          end
          INDEX_THRESHOLD: begin
            threshold <= (threshold & ~byte_mask[15:0]) | write_merge[15:0];
          end
          INDEX_TIMEOUT: begin
            timeout <= (timeout & ~byte_mask[15:0]) | write_merge[15:0];
          end
          INDEX_HOLD: begin
            hold_peaks <= (hold_peaks & ~byte_mask[3:0]) | write_merge[3:0];
          end
          INDEX_FRAME: begin
            frame_time <= (frame_time & ~byte_mask[15:0]) | write_merge[15:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Band mask
  // --------------------------------------------------------------------------

  // On the free-running clock with a load enable, so that the control bank
  // and its gate stay as they are
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_mask <= '1;
    end else if (write_mask) begin
      band_mask <= (band_mask & ~byte_mask[7:0]) | write_merge[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Band tables
  // --------------------------------------------------------------------------

  // A gate for each entry
  for (genvar c = 0; c < BANDS; c++) begin : g_band
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (write_band[c] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        band_lo[c*BIN_BITS +: BIN_BITS] <= BAND_CENTRE[c] - BIN_BITS'(BAND_HALF_WIDTH);
        band_hi[c*BIN_BITS +: BIN_BITS] <= BAND_CENTRE[c] + BIN_BITS'(BAND_HALF_WIDTH);
      end else begin
        band_lo[c*BIN_BITS +: BIN_BITS] <= (band_lo[c*BIN_BITS +: BIN_BITS] & ~byte_mask[9:0])
                                           | write_merge[9:0];
        band_hi[c*BIN_BITS +: BIN_BITS] <= (band_hi[c*BIN_BITS +: BIN_BITS] & ~byte_mask[25:16])
                                           | write_merge[25:16];
      end
    end
  end

  for (genvar c = 0; c < BANDS; c++) begin : g_nco
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (write_nco[c] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        nco_words[c*NCO_BITS +: NCO_BITS] <= NCO_RESET[c];
      end else begin
        nco_words[c*NCO_BITS +: NCO_BITS] <= (nco_words[c*NCO_BITS +: NCO_BITS] & ~byte_mask) | write_merge;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic       ar_held;
  logic [9:0] read_index;
  logic       ar_fire;
  logic       rvalid_next;

  assign ar_fire     = s_axi_arvalid & s_axi_arready;
  assign rvalid_next = ar_held | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_held       <= 1'b0;
      read_index    <= '0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
    end else begin
      ar_held       <= ar_fire;
      s_axi_arready <= ~ar_fire & ~rvalid_next;
      s_axi_rvalid  <= rvalid_next;
      if (ar_fire) begin
        read_index <= s_axi_araddr[11:2];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read decode
  // --------------------------------------------------------------------------

  logic [31:0] read_word;
  logic        read_ok;
  logic [2:0]  read_entry;

  assign read_entry = read_index[2:0];

  always_comb begin
    read_word = '0;
    read_ok   = 1'b1;
    case (read_index)
      INDEX_ID: begin
        read_word = ID_VALUE;
      end
      INDEX_CONTROL: begin
        read_word[0] = run;
      end
      INDEX_STATUS: begin
        read_word[1:0]   = sync_state;
        read_word[6:4]   = band;
        read_word[8]     = noise_valid;
        read_word[14:12] = decision_band;
        read_word[16]    = decision_seq;
      end
      INDEX_DELAY: begin
        read_word[9:0] = delay_words;
      end
      INDEX_DETECT: begin
        read_word[2:0]  = avg_shift;
        read_word[10:8] = noise_log2_field;
      end
      INDEX_NOISE_EPS: begin
        read_word[15:0] = noise_eps;
      end
      INDEX_THRESHOLD: begin
        read_word[15:0] = threshold;
      end
      INDEX_TIMEOUT: begin
        read_word[15:0] = timeout;
      end
      INDEX_HOLD: begin
        read_word[3:0] = hold_peaks;
      end
      INDEX_FRAME: begin
        read_word[15:0] = frame_time;
      end
      INDEX_BAND_MASK: begin
        read_word[7:0] = band_mask;
      end
      default: begin
        if (read_index[9:3] == GROUP_BAND) begin
          read_word[9:0]   = band_lo[read_entry*BIN_BITS +: BIN_BITS];
          read_word[25:16] = band_hi[read_entry*BIN_BITS +: BIN_BITS];
        end else if (read_index[9:3] == GROUP_NCO) begin
          read_word = nco_words[read_entry*NCO_BITS +: NCO_BITS];
        end else begin
          read_ok = 1'b0;
        end
      end
    endcase
  end

  // Read data is sampled on the edge at which RVALID rises
  if (1'b1) begin : g_read
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (ar_held | ~rst_n),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        s_axi_rdata <= '0;
        s_axi_rresp <= RESP_OKAY;
      end else begin
        s_axi_rdata <= read_word;
        s_axi_rresp <= read_ok ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

endmodule
