// ============================================================================
// rxfe_detector.sv : band detector with power and noise tables
// ============================================================================

module rxfe_detector
  import rxfe_pkg::*;
#(
  parameter int FFT_WIDTH = 12
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        root_clk,
  input  logic                        gate_enable,
  input  logic                        scan_en,
  input  logic                        restart,
  input  logic                        in_valid,
  input  logic [BIN_BITS-1:0]         in_index,
  input  logic signed [FFT_WIDTH-1:0] in_i,
  input  logic signed [FFT_WIDTH-1:0] in_q,
  input  logic                        in_first,
  input  logic                        in_last,
  input  logic                        in_quiet,
  input  logic                        in_discard,
  input  logic                        quiet_now,
  input  logic [2:0]                  avg_shift,
  input  logic [3:0]                  noise_log2,
  input  logic [15:0]                 noise_eps,
  input  logic [BANDS*BIN_BITS-1:0]   band_lo,
  input  logic [BANDS*BIN_BITS-1:0]   band_hi,
  input  logic [BANDS-1:0]            band_mask,
  output logic                        noise_valid,
  output logic [2:0]                  decision_band,
  output logic                        decision_seq
);

  // --------------------------------------------------------------------------
  // Formats
  // --------------------------------------------------------------------------

  localparam int SQUARE_BITS = 2 * FFT_WIDTH - 1;
  localparam int POWER_BITS  = 2 * FFT_WIDTH;
  localparam int FRACTION    = 32 - POWER_BITS;
  localparam int Z_BITS      = 22;
  localparam int Z_FRACTION  = 8;

  typedef enum logic [2:0] {
    MODE_NONE        = 3'd0,
    MODE_QUIET_FIRST = 3'd1,
    MODE_QUIET_ADD   = 3'd2,
    MODE_PASS        = 3'd3,
    MODE_FIRST       = 3'd4,
    MODE_AVERAGE     = 3'd5
  } mode_t;

  function automatic logic [5:0] bit_length(input logic [31:0] value);
    bit_length = '0;
    for (int b = 0; b < 32; b++) begin
      if (value[b]) begin
        bit_length = 6'(b + 1);
      end
    end
  endfunction

  function automatic logic is_search(input mode_t mode);
    is_search = (mode == MODE_FIRST) | (mode == MODE_AVERAGE);
  endfunction

  function automatic logic reads_power(input mode_t mode);
    reads_power = (mode == MODE_QUIET_ADD) | (mode == MODE_PASS) | (mode == MODE_AVERAGE);
  endfunction

  // --------------------------------------------------------------------------
  // Window control
  // --------------------------------------------------------------------------

  logic       taken;
  logic       start;
  logic       active;
  mode_t      window_mode;
  mode_t      start_mode;
  mode_t      bin_mode;
  logic       fresh;
  logic [7:0] quiet_count;
  logic [7:0] pass_count;
  logic       count_full;
  logic       slot_closed;
  logic       slot_close;
  logic       quiet_fell;
  logic       quiet_fell_before;

  assign taken      = in_valid & ~restart & (in_first | active);
  assign start      = taken & in_first;
  assign count_full = (quiet_count >> noise_log2[2:0]) != 8'd0;

  always_comb begin
    if (in_discard) begin
      start_mode = MODE_NONE;
    end else if (slot_closed && in_quiet && !quiet_fell_before) begin
      start_mode = MODE_NONE;
    end else if (quiet_count != 8'd0 && in_quiet && !count_full) begin
      start_mode = MODE_QUIET_ADD;
    end else if (quiet_count != 8'd0) begin
      start_mode = MODE_PASS;
    end else if (in_quiet) begin
      start_mode = MODE_QUIET_FIRST;
    end else if (fresh) begin
      start_mode = MODE_FIRST;
    end else begin
      start_mode = MODE_AVERAGE;
    end
  end

  assign bin_mode   = start ? start_mode : window_mode;
  assign slot_close = start & (start_mode == MODE_PASS) & in_quiet;

  // quiet_fell_before tells whether demod_quiet was seen low before the
  // previous window began. A quiet window that follows a fall seen any later
  // may hold samples of the closed slot, so it is ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active            <= 1'b0;
      window_mode       <= MODE_NONE;
      fresh             <= 1'b1;
      quiet_count       <= '0;
      pass_count        <= '0;
      slot_closed       <= 1'b0;
      quiet_fell        <= 1'b0;
      quiet_fell_before <= 1'b0;
    end else if (restart) begin
      active            <= 1'b0;
      fresh             <= 1'b1;
      quiet_count       <= '0;
      slot_closed       <= 1'b0;
      quiet_fell        <= 1'b0;
      quiet_fell_before <= 1'b0;
    end else begin
      quiet_fell <= ~quiet_now | (quiet_fell & ~slot_close);

      if (taken) begin
        active <= ~in_last;
      end

      if (start) begin
        window_mode       <= start_mode;
        quiet_fell_before <= ~slot_close & (quiet_fell | ~quiet_now);

        case (start_mode)
          MODE_QUIET_FIRST: begin
            quiet_count <= 8'd1;
            fresh       <= 1'b1;
            slot_closed <= 1'b0;
          end
          MODE_QUIET_ADD: begin
            quiet_count <= quiet_count + 8'd1;
          end
          MODE_PASS: begin
            pass_count  <= quiet_count;
            quiet_count <= '0;
            fresh       <= in_quiet;
            slot_closed <= in_quiet;
          end
          MODE_FIRST, MODE_AVERAGE: begin
            fresh       <= 1'b0;
            slot_closed <= 1'b0;
          end
          default: begin
            if (in_discard) begin
              quiet_count <= '0;
              fresh       <= 1'b1;
              slot_closed <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bin pipeline
  // --------------------------------------------------------------------------

  // The kind, flags and index of each bin are written once, into one of two
  // tag words in turn. Bins come at least four cycles apart, so the eight
  // steps hold at most two of them, and a step with a newer bin ahead of it
  // reads the older word.
  localparam int TAG_BITS = 5 + BIN_BITS;

  logic [8:1]          valid;
  logic                bin_load;
  logic                tag_next;
  logic [TAG_BITS-1:0] tag [2];
  mode_t               mode  [1:8];
  logic [8:1]          first;
  logic [8:1]          last;
  logic [BIN_BITS-1:0] index [1:8];

  assign bin_load = taken & (bin_mode != MODE_NONE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid    <= '0;
      tag_next <= 1'b0;
    end else begin
      valid <= {valid[7:1], bin_load};
      if (bin_load) begin
        tag_next <= ~tag_next;
      end
    end
  end

  // A bin that is taken but not used also writes the next word, and the
  // next used bin overwrites it. The word that it replaces is then at least
  // eight cycles old and has left the steps.
  for (genvar w = 0; w < 2; w++) begin : g_tag
    logic                bank_clk;
    logic [TAG_BITS-1:0] word;

    rxfe_clock_gate u_bank_gate (
      .clk         (root_clk),
      .enable      (gate_enable & taken & (tag_next == 1'(w))),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      word <= {bin_mode, in_first, in_last, in_index};
    end

    assign tag[w] = word;
  end

  always_comb begin
    logic older;
    logic which;

    older = 1'b0;
    for (int k = 1; k <= 8; k++) begin
      which    = older ? tag_next : ~tag_next;
      mode[k]  = mode_t'(tag[which][TAG_BITS-1 -: 3]);
      first[k] = tag[which][BIN_BITS+1];
      last[k]  = tag[which][BIN_BITS];
      index[k] = tag[which][BIN_BITS-1:0];
      older    = older | valid[k];
    end
  end

  // --------------------------------------------------------------------------
  // Bin power, I^2 then Q^2 on one multiplier
  // --------------------------------------------------------------------------

  logic signed [FFT_WIDTH-1:0]   sample_i;
  logic signed [FFT_WIDTH-1:0]   sample_q;
  logic signed [FFT_WIDTH-1:0]   sample_q_late;
  logic signed [FFT_WIDTH-1:0]   square_operand;
  logic signed [SQUARE_BITS-1:0] square_full;
  logic        [SQUARE_BITS-1:0] square;
  logic        [SQUARE_BITS-1:0] square_i;

  assign square_operand = valid[1] ? sample_i : sample_q_late;
  assign square_full    = square_operand * square_operand;

  always_ff @(posedge clk) begin
    sample_i      <= in_i;
    sample_q      <= in_q;
    sample_q_late <= sample_q;
    square        <= square_full;
    square_i      <= square;
  end

  // --------------------------------------------------------------------------
  // Table operand
  // --------------------------------------------------------------------------

  // The average is taken as S - (S >> a) + (P * 2^F >> a) - borrow, which
  // equals S + ((P * 2^F - S) >> a) and lets the P terms be formed a cycle
  // ahead of the table read.
  logic [POWER_BITS-1:0] power;
  logic [31:0]           power_scaled;
  logic [31:0]           low_mask;
  logic [31:0]           operand_next;
  logic [31:0]           operand;
  logic [6:0]            operand_low;

  assign power        = POWER_BITS'(square_i) + POWER_BITS'(square);
  assign power_scaled = 32'(power) << FRACTION;
  assign low_mask     = ~(32'hFFFF_FFFF << avg_shift);

  always_comb begin
    case (mode[3])
      MODE_QUIET_FIRST,
      MODE_QUIET_ADD:   operand_next = 32'(power) + 32'(noise_eps);
      MODE_AVERAGE:     operand_next = power_scaled >> avg_shift;
      default:          operand_next = power_scaled;
    endcase
  end

  // Read at step 4 only
  if (1'b1) begin : g_operand
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (root_clk),
      .enable      (gate_enable & valid[3]),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      operand     <= operand_next;
      operand_low <= 7'(power_scaled & low_mask);
    end
  end

  // --------------------------------------------------------------------------
  // Power table
  // --------------------------------------------------------------------------

  logic                power_enable;
  logic                power_write;
  logic [BIN_BITS-1:0] power_address;
  logic [31:0]         power_wdata;
  logic [31:0]         power_rdata;
  logic [31:0]         power_next;
  logic [32:0]         quiet_total;
  logic                borrow;
  logic [31:0]         average;

  rxfe_sram_sp #(
    .WORDS (1024),
    .WIDTH (32)
  ) u_power_table (
    .clk    (clk),
    .enable (power_enable),
    .write  (power_write),
    .addr   (power_address),
    .wdata  (power_wdata),
    .rdata  (power_rdata)
  );

  assign quiet_total = 33'(power_rdata) + 33'(operand);
  assign borrow      = operand_low < 7'(power_rdata & low_mask);
  assign average     = power_rdata - (power_rdata >> avg_shift) + operand - 32'(borrow);

  always_comb begin
    case (mode[4])
      MODE_QUIET_ADD: power_next = quiet_total[32] ? '1 : quiet_total[31:0];
      MODE_AVERAGE:   power_next = average;
      default:        power_next = operand;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_enable <= 1'b0;
      power_write  <= 1'b0;
    end else begin
      power_enable <= (valid[1] & reads_power(mode[1])) | valid[4];
      power_write  <= valid[4];
    end
  end

  always_ff @(posedge clk) begin
    power_address <= valid[4] ? index[4] : index[1];
  end

  // Written to the table and normalized at step 5
  if (1'b1) begin : g_power
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (root_clk),
      .enable      (gate_enable & valid[4]),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      power_wdata <= power_next;
    end
  end

  // --------------------------------------------------------------------------
  // Noise pass, table value for the quiet sum
  // --------------------------------------------------------------------------

  logic [31:0] denominator;
  logic [5:0]  denominator_length;
  logic [6:0]  table_index;
  logic [15:0] table_value;
  logic [4:0]  exponent;
  logic [4:0]  exponent_late;

  // A zero sum needs noise_eps = 0 and is taken as 1
  assign denominator         = (power_rdata == '0) ? 32'd1 : power_rdata;
  assign denominator_length  = bit_length(denominator);
  assign table_index         = 7'({denominator, 7'd0} >> (denominator_length - 6'd1));

  rxfe_detector_reciprocal u_reciprocal (
    .index (table_index),
    .value (table_value)
  );

  always_ff @(posedge clk) begin
    exponent      <= 5'(denominator_length - 6'd1);
    exponent_late <= exponent;
  end

  // --------------------------------------------------------------------------
  // S to 16 significant bits
  // --------------------------------------------------------------------------

  logic [5:0]  s_length;
  logic [15:0] mantissa_s;
  logic [4:0]  shift_s;

  assign s_length = bit_length(power_wdata);

  always_ff @(posedge clk) begin
    if (s_length <= 6'd16) begin
      mantissa_s <= power_wdata[15:0];
      shift_s    <= '0;
    end else begin
      mantissa_s <= 16'(power_wdata >> (s_length - 6'd16));
      shift_s    <= 5'(s_length - 6'd16);
    end
  end

  // --------------------------------------------------------------------------
  // Shared multiplier: count times table value, or S times R
  // --------------------------------------------------------------------------

  logic        pass_load;
  logic        search_load;
  logic        pass_product;
  logic        search_product;
  logic [15:0] factor_a;
  logic [15:0] factor_b;
  logic [31:0] product;
  logic [31:0] noise_rdata;

  assign pass_load      = valid[4] & (mode[4] == MODE_PASS);
  assign search_load    = valid[6] & is_search(mode[6]);
  assign pass_product   = valid[5] & (mode[5] == MODE_PASS);
  assign search_product = valid[7] & is_search(mode[7]);

  // Factors load at step 4 of a pass or step 6 of a search, and the
  // product one step later
  if (1'b1) begin : g_factor
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (root_clk),
      .enable      (gate_enable & (pass_load | search_load)),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      factor_a <= pass_load ? {8'd0, pass_count} : mantissa_s;
      factor_b <= pass_load ? table_value : noise_rdata[15:0];
    end
  end

  if (1'b1) begin : g_product
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (root_clk),
      .enable      (gate_enable & (pass_product | search_product)),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      product <= factor_a * factor_b;
    end
  end

  // Count times table value to 16 significant bits
  logic [4:0]  product_length;
  logic [15:0] reciprocal_mantissa;
  logic [5:0]  reciprocal_exponent;

  assign product_length      = 5'(bit_length({9'd0, product[22:0]}));
  assign reciprocal_mantissa = 16'(product[22:0] >> (product_length - 5'd16));
  assign reciprocal_exponent = 6'd32 + 6'(exponent_late) - 6'(product_length);

  // --------------------------------------------------------------------------
  // Noise table
  // --------------------------------------------------------------------------

  logic                noise_enable;
  logic                noise_write;
  logic [BIN_BITS-1:0] noise_address;
  logic [31:0]         noise_wdata;
  logic                pass_write;

  rxfe_sram_sp #(
    .WORDS (1024),
    .WIDTH (32)
  ) u_noise_table (
    .clk    (clk),
    .enable (noise_enable),
    .write  (noise_write),
    .addr   (noise_address),
    .wdata  (noise_wdata),
    .rdata  (noise_rdata)
  );

  assign pass_write = valid[6] & (mode[6] == MODE_PASS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_enable <= 1'b0;
      noise_write  <= 1'b0;
      noise_valid  <= 1'b0;
    end else begin
      noise_enable <= (valid[3] & is_search(mode[3])) | pass_write;
      noise_write  <= pass_write;
      if (valid[7] & (mode[7] == MODE_PASS) & last[7]) begin
        noise_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    noise_address <= pass_write ? index[6] : index[3];
  end

  if (1'b1) begin : g_noise
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (root_clk),
      .enable      (gate_enable & pass_write),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      noise_wdata <= {10'd0, reciprocal_exponent, reciprocal_mantissa};
    end
  end

  // --------------------------------------------------------------------------
  // Normalized power Z
  // --------------------------------------------------------------------------

  logic signed [7:0] z_shift;
  logic signed [7:0] z_shift_late;
  logic [31:0]       quotient;
  logic [Z_BITS-1:0] z;

  always_ff @(posedge clk) begin
    z_shift      <= signed'(8'(noise_rdata[21:16])) + 8'(FRACTION - Z_FRACTION) - signed'(8'(shift_s));
    z_shift_late <= z_shift;
  end

  // A shift of zero or less comes only with S of 21 bits or more, where Z
  // saturates anyway.
  assign quotient = product >> z_shift_late[4:0];

  always_comb begin
    if (z_shift_late <= 8'sd0) begin
      z = '1;
    end else if (z_shift_late >= 8'sd32) begin
      z = '0;
    end else if (quotient[31:Z_BITS] != '0) begin
      z = '1;
    end else begin
      z = quotient[Z_BITS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Band sums and decision
  // --------------------------------------------------------------------------

  rxfe_detector_bands #(
    .VALUE_BITS (Z_BITS),
    .SUM_BITS   (32)
  ) u_bands (
    .clk           (clk),
    .rst_n         (rst_n),
    .root_clk      (root_clk),
    .gate_enable   (gate_enable),
    .scan_en       (scan_en),
    .bin_valid     (valid[8] & is_search(mode[8])),
    .bin_first     (first[8]),
    .bin_last      (last[8]),
    .bin_index     (index[8]),
    .bin_value     (z),
    .band_lo       (band_lo),
    .band_hi       (band_hi),
    .band_mask     (band_mask),
    .report        (noise_valid),
    .decision_band (decision_band),
    .decision_seq  (decision_seq)
  );

endmodule
