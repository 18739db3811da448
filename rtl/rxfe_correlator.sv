// ============================================================================
// rxfe_correlator.sv : preamble correlator, threshold and fine search
// ============================================================================

module rxfe_correlator #(
  parameter int SPAN = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [15:0] threshold,
  input  logic        window_first,
  input  logic        window_take,
  input  logic        window_last,
  input  logic        sync_mark,
  output logic        tick,
  output logic        hit,
  output logic        done,
  output logic        peak,
  output logic [4:0]  peak_age,
  output logic [15:0] demod_i,
  output logic [15:0] demod_q,
  output logic        demod_valid,
  output logic        demod_sync,
  input  logic        scan_en
);

  localparam int LENGTH       = 64;
  localparam int OUTPUT_DELAY = 2 * SPAN + 1;
  localparam int OUTPUT_INDEX = LENGTH - 1 - OUTPUT_DELAY;
  localparam int PEAK_SHIFT   = 3;
  localparam int HIT_SHIFT    = 2;
  localparam int ACC_WIDTH    = 31;
  localparam int ENERGY_WIDTH = 38;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic               input_full;
  logic signed [15:0] input_i;
  logic signed [15:0] input_q;
  logic               slot_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_full <= 1'b0;
    end else if (in_valid) begin
      input_full <= 1'b1;
    end else if (slot_start) begin
      input_full <= 1'b0;
    end
  end

  if (1'b1) begin : g_input
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      input_i <= signed'(in_i);
      input_q <= signed'(in_q);
    end
  end

  // --------------------------------------------------------------------------
  // Slot sequence
  // --------------------------------------------------------------------------

  // One slot of 64 cycles per sample. A slot starts when a sample waits and
  // the previous slot is in its last cycle or over, so input jitter only
  // delays a slot and never shortens one.
  logic       slot_active;
  logic [5:0] step;
  logic [6:0] samples;

  assign slot_start = input_full && (!slot_active || (step == 6'd63));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      step        <= '0;
    end else if (slot_start) begin
      slot_active <= 1'b1;
      step        <= '0;
    end else if (slot_active) begin
      slot_active <= (step != 6'd63);
      step        <= step + 1'b1;
    end
  end

  // Samples seen since reset, including the one in the current slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples <= '0;
    end else if (slot_start && (samples != 7'd65)) begin
      samples <= samples + 1'b1;
    end
  end

  // Step decode
  logic at [LENGTH];

  always_comb begin
    for (int c = 0; c < LENGTH; c++) begin
      at[c] = slot_active && (step == 6'(c));
    end
  end

  // --------------------------------------------------------------------------
  // History memory
  // --------------------------------------------------------------------------

  // Reads run from the oldest sample up, and the address then reaches the
  // oldest word again at step 63, where the new sample replaces it.
  logic        sram_enable;
  logic        sram_write;
  logic [5:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;
  logic [5:0]  next_addr;

  // Requests from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
      sram_addr   <= '0;
      next_addr   <= '0;
    end else begin
      sram_enable <= slot_start || (slot_active && (step != 6'd63));
      sram_write  <= slot_active && (step == 6'd62);
      if (slot_start) begin
        sram_addr <= next_addr + 1'b1;
        next_addr <= next_addr + 1'b1;
      end else begin
        sram_addr <= sram_addr + 1'b1;
      end
    end
  end

  rxfe_sram_sp #(
    .WORDS (64),
    .WIDTH (64)
  ) u_history (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata)
  );

  // --------------------------------------------------------------------------
  // Multiply-accumulate pipeline
  // --------------------------------------------------------------------------

  // The newest sample enters first from the input register, and the 63
  // older ones follow two cycles behind their reads.
  logic       read_valid;
  logic       fetch_valid;
  logic       fetch_newest;
  logic [5:0] fetch_index;

  assign read_valid = slot_active && (step != 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid  <= 1'b0;
      fetch_newest <= 1'b0;
      fetch_index  <= '0;
    end else begin
      fetch_valid  <= slot_start || read_valid;
      fetch_newest <= slot_start;
      fetch_index  <= slot_start ? 6'd63 : step;
    end
  end

  // Preamble table
  logic signed [7:0] rom_i;
  logic signed [7:0] rom_q;

  rxfe_preamble_rom u_preamble (
    .index    (fetch_index),
    .sample_i (rom_i),
    .sample_q (rom_q)
  );

  // Reference terms for r * conj(s) with three products:
  // P_I += s_I (r_I + r_Q) - r_Q (s_I - s_Q), P_Q += s_I (r_I + r_Q) - r_I (s_I + s_Q)
  logic signed [7:0] ref_i;
  logic signed [8:0] ref_sum;
  logic signed [8:0] ref_diff;
  logic              mult_valid;
  logic              mult_newest;
  logic              mult_output;

  always_ff @(posedge clk) begin
    ref_i    <= rom_i;
    ref_sum  <= 9'(rom_i) + 9'(rom_q);
    ref_diff <= 9'(rom_i) - 9'(rom_q);
  end

  // Pipeline flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_valid  <= 1'b0;
      mult_newest <= 1'b0;
      mult_output <= 1'b0;
    end else begin
      mult_valid  <= fetch_valid;
      mult_newest <= fetch_newest;
      mult_output <= fetch_valid && !fetch_newest && (fetch_index == 6'(OUTPUT_INDEX));
    end
  end

  logic signed [15:0] data_i;
  logic signed [15:0] data_q;
  logic signed [16:0] data_sum;

  assign data_i   = mult_newest ? input_i : signed'(sram_rdata[31:16]);
  assign data_q   = mult_newest ? input_q : signed'(sram_rdata[15:0]);
  assign data_sum = 17'(data_i) + 17'(data_q);

  // Products
  logic signed [23:0] product_common;
  logic signed [23:0] product_i;
  logic signed [23:0] product_q;
  logic               sum_valid;
  logic               sum_first;

  always_ff @(posedge clk) begin
    product_common <= 24'(data_sum * ref_i);
    product_i      <= 24'(data_q * ref_diff);
    product_q      <= 24'(data_i * ref_sum);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
    end else begin
      sum_valid <= mult_valid;
      sum_first <= mult_newest;
    end
  end

  // Accumulators
  logic signed [ACC_WIDTH-1:0] acc_i;
  logic signed [ACC_WIDTH-1:0] acc_q;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      acc_i <= (sum_first ? '0 : acc_i) + ACC_WIDTH'(product_common) - ACC_WIDTH'(product_i);
      acc_q <= (sum_first ? '0 : acc_q) + ACC_WIDTH'(product_common) - ACC_WIDTH'(product_q);
    end
  end

  // --------------------------------------------------------------------------
  // Metric multiplier
  // --------------------------------------------------------------------------

  // One 16x16 unsigned multiplier serves the energy of the new sample and
  // every metric product of the previous sample, at fixed steps of the slot.
  // Squares take the magnitude, which holds 2^15 as well.
  logic [15:0] operand_a;
  logic [15:0] operand_b;
  logic [31:0] product;
  logic        operand_load;
  logic        product_load;

  logic [15:0] norm_i;
  logic [15:0] norm_q;
  logic [15:0] norm_energy;
  logic [31:0] power;
  logic [31:0] best_power;
  logic [15:0] best_energy;
  logic [15:0] square_source;
  logic [15:0] magnitude;

  // Operand select
  always_comb begin
    square_source = norm_q;
    if (at[0]) begin
      square_source = input_i;
    end
    if (at[1]) begin
      square_source = input_q;
    end
    if (at[3]) begin
      square_source = norm_i;
    end
  end

  assign magnitude = square_source[15] ? -square_source : square_source;

  // Products are read at steps 2, 3 and 5 to 11 only, so the operands load
  // at steps 0 to 9 and the product at steps 1 to 10
  assign operand_load = slot_active && (step <= 6'd9);
  assign product_load = slot_active && (step >= 6'd1) && (step <= 6'd10);

  if (1'b1) begin : g_operand
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (operand_load),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      operand_a <= magnitude;
      operand_b <= magnitude;
      if (at[5]) begin
        operand_a <= threshold;
        operand_b <= norm_energy;
      end
      if (at[6]) begin
        operand_a <= best_power[15:0];
        operand_b <= norm_energy;
      end
      if (at[7]) begin
        operand_a <= best_power[31:16];
        operand_b <= norm_energy;
      end
      if (at[8]) begin
        operand_a <= power[15:0];
        operand_b <= best_energy;
      end
      if (at[9]) begin
        operand_a <= power[31:16];
        operand_b <= best_energy;
      end
    end
  end

  if (1'b1) begin : g_product
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (product_load),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      product <= operand_a * operand_b;
    end
  end

  // --------------------------------------------------------------------------
  // Window energy
  // --------------------------------------------------------------------------

  // R is a running sum. Each word stores its sample's energy next to the
  // sample, so the energy leaving the window is read back, not recomputed.
  logic [31:0]             energy_old;
  logic [ENERGY_WIDTH-1:0] energy;

  // The write word collects the new sample and its energy
  if (1'b1) begin : g_write
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (at[2] || at[3]),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (at[2]) begin
        sram_wdata <= {product, input_i, input_q};
      end else begin
        sram_wdata[63:32] <= sram_wdata[63:32] + product;
      end
    end
  end

  // Running sum. This gate and the others of registers with a reset also
  // open while rst_n is low, because in simulation a register behind a
  // closed gate takes its reset only on a fall of rst_n, and a reset that is
  // low from the start has none.
  if (1'b1) begin : g_energy
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (at[2] || at[4] || !rst_n),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        energy <= '0;
      end else if (at[2]) begin
        energy <= energy - ENERGY_WIDTH'(energy_old);
      end else begin
        energy <= energy + ENERGY_WIDTH'(sram_wdata[63:32]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Normalization
  // --------------------------------------------------------------------------

  // R is shifted right by 2k, the smallest even amount that leaves 16 bits,
  // and P by k + 3. The ratio |P|^2 / R keeps its scale, and the Cauchy-Schwarz
  // bound with E_s below 2^20 keeps P within 16 bits.
  // Shift amount
  logic [3:0] scale;
  logic [3:0] scale_next;

  always_comb begin
    scale_next = '0;
    for (int k = 1; k < 12; k++) begin
      if ((energy >> (16 + 2 * (k - 1))) != '0) begin
        scale_next = 4'(k);
      end
    end
  end

  if (1'b1) begin : g_scale
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (at[1]),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      scale       <= scale_next;
      norm_energy <= 16'(energy >> (2 * scale_next));
    end
  end

  // Normalized correlation, and the energy leaving the window
  if (1'b1) begin : g_norm
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (at[2] || !rst_n),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      norm_i <= 16'(acc_i >>> (scale + 4'(PEAK_SHIFT)));
      norm_q <= 16'(acc_q >>> (scale + 4'(PEAK_SHIFT)));
    end

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        energy_old <= '0;
      end else begin
        energy_old <= (samples >= 7'd64) ? sram_rdata[63:32] : '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Coarse threshold
  // --------------------------------------------------------------------------

  logic candidate;
  logic complete;

  assign candidate = (samples >= 7'd2);
  assign complete  = (samples == 7'd65);

  // Normalized power
  if (1'b1) begin : g_power
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (at[5] || at[6]),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (at[5]) begin
        power <= product;
      end else begin
        power <= power + product;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick <= 1'b0;
      hit  <= 1'b0;
    end else begin
      tick <= at[7] && candidate;
      if (at[7]) begin
        hit <= complete && ({power, HIT_SHIFT'(0)} > {HIT_SHIFT'(0), product});
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fine search
  // --------------------------------------------------------------------------

  // Candidate d beats the best b when |P(d)|^2 R(b) > |P(b)|^2 R(d), both
  // sides in normalized units. The register collects the right side minus
  // the left, so its sign decides, and a tie keeps the earlier sample.
  logic signed [48:0] balance;

  if (1'b1) begin : g_balance
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (at[8] || at[9] || at[10] || at[11]),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (at[8]) begin
        balance <= 49'(product);
      end else if (at[9]) begin
        balance <= balance + 49'({product, 16'b0});
      end else if (at[10]) begin
        balance <= balance - 49'(product);
      end else begin
        balance <= balance - 49'({product, 16'b0});
      end
    end
  end

  // Window flags
  logic       take_pending;
  logic       first_pending;
  logic       last_pending;
  logic       best_found;
  logic [4:0] best_age;
  logic       replace;
  logic       found_next;
  logic [4:0] age_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_pending  <= 1'b0;
      first_pending <= 1'b0;
      last_pending  <= 1'b0;
    end else if (window_take) begin
      take_pending  <= 1'b1;
      first_pending <= window_first;
      last_pending  <= window_last;
    end else if (at[12]) begin
      take_pending  <= 1'b0;
      first_pending <= 1'b0;
      last_pending  <= 1'b0;
    end
  end

  // Best window
  assign replace    = first_pending || balance[48];
  assign found_next = first_pending ? hit : (best_found || hit);
  assign age_next   = replace ? '0 : best_age + 1'b1;

  if (1'b1) begin : g_best
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (at[12] && take_pending && replace),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      best_power  <= power;
      best_energy <= norm_energy;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_found <= 1'b0;
      best_age   <= '0;
      done       <= 1'b0;
      peak       <= 1'b0;
      peak_age   <= '0;
    end else begin
      done <= 1'b0;
      peak <= 1'b0;
      if (at[12] && take_pending) begin
        best_found <= found_next;
        best_age   <= age_next;
        if (last_pending) begin
          done     <= 1'b1;
          peak     <= found_next;
          peak_age <= age_next;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Delayed output
  // --------------------------------------------------------------------------

  // The output sample is the one OUTPUT_DELAY behind the newest, taken from
  // the read stream as it passes, so the delay line costs no storage.
  // Output and sync mark
  logic       mark_pending;
  logic [4:0] mark_count;
  logic       output_ready;

  assign output_ready = (samples > 7'(OUTPUT_DELAY));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_pending <= 1'b0;
      mark_count   <= '0;
      demod_valid  <= 1'b0;
      demod_sync   <= 1'b0;
    end else begin
      demod_valid <= 1'b0;
      demod_sync  <= 1'b0;
      if (sync_mark) begin
        mark_pending <= 1'b1;
        mark_count   <= 5'(OUTPUT_DELAY - 1) - peak_age;
      end
      if (mult_output && output_ready) begin
        demod_valid <= 1'b1;
        if (mark_pending) begin
          if (mark_count == '0) begin
            demod_sync   <= 1'b1;
            mark_pending <= 1'b0;
          end else begin
            mark_count <= mark_count - 1'b1;
          end
        end
      end
    end
  end

  if (1'b1) begin : g_demod
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      ((mult_output && output_ready) || !rst_n),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        demod_i <= '0;
        demod_q <= '0;
      end else begin
        demod_i <= sram_rdata[31:16];
        demod_q <= sram_rdata[15:0];
      end
    end
  end

endmodule
