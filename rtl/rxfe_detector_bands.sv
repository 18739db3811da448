// ============================================================================
// rxfe_detector_bands.sv : band sums and arg max
// ============================================================================

module rxfe_detector_bands
  import rxfe_pkg::*;
#(
  parameter int VALUE_BITS = 22,
  parameter int SUM_BITS   = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      root_clk,
  input  logic                      gate_enable,
  input  logic                      scan_en,
  input  logic                      bin_valid,
  input  logic                      bin_first,
  input  logic                      bin_last,
  input  logic [BIN_BITS-1:0]       bin_index,
  input  logic [VALUE_BITS-1:0]     bin_value,
  input  logic [BANDS*BIN_BITS-1:0] band_lo,
  input  logic [BANDS*BIN_BITS-1:0] band_hi,
  input  logic [BANDS-1:0]          band_mask,
  input  logic                      report,
  output logic [2:0]                decision_band,
  output logic                      decision_seq
);

  // --------------------------------------------------------------------------
  // Bin register
  // --------------------------------------------------------------------------

  logic [BANDS-1:0]      in_band;
  logic [BANDS-1:0]      held_band;
  logic [VALUE_BITS-1:0] held_value;
  logic                  held_first;
  logic                  held_last;

  for (genvar c = 0; c < BANDS; c++) begin : g_range
    assign in_band[c] = (bin_index >= band_lo[c*BIN_BITS +: BIN_BITS])
                      & (bin_index <= band_hi[c*BIN_BITS +: BIN_BITS]);
  end

  // Held for the four cycles of the bin's slot
  if (1'b1) begin : g_held
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (root_clk),
      .enable      (gate_enable & bin_valid),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      held_band  <= in_band;
      held_value <= bin_value;
      held_first <= bin_first;
      held_last  <= bin_last;
    end
  end

  // --------------------------------------------------------------------------
  // Band sums
  // --------------------------------------------------------------------------

  // Each band keeps its sum in a word of its own, and head names the pair
  // of bands at the two adders. Over the four cycles of a bin every pair
  // passes once. The adder controls are registered one cycle ahead for the
  // pair that head names next.
  logic [2:0]          add_step;
  logic [1:0]          head;
  logic [SUM_BITS-1:0] sum [BANDS];
  logic                next_adding;
  logic [BANDS-1:0]    next_band;
  logic [1:0]          next_head;
  logic                clear;
  logic                take_low;
  logic                take_high;
  logic [SUM_BITS-1:0] low_sum;
  logic [SUM_BITS-1:0] high_sum;
  logic [SUM_BITS-1:0] low_total;
  logic [SUM_BITS-1:0] high_total;

  assign next_adding = bin_valid | (add_step[2:0] != '0);
  assign next_band   = bin_valid ? in_band : held_band;
  assign next_head   = head + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear     <= 1'b0;
      take_low  <= 1'b0;
      take_high <= 1'b0;
    end else begin
      clear     <= next_adding & (bin_valid ? bin_first : held_first);
      take_low  <= next_adding & next_band[{next_head, 1'b0}];
      take_high <= next_adding & next_band[{next_head, 1'b1}];
    end
  end

  // A sum reaches its adder only when it is added to, so that the adders
  // stay still between the bins of the bands
  assign low_sum  = (take_low & ~clear) ? sum[{head, 1'b0}] : '0;
  assign high_sum = (take_high & ~clear) ? sum[{head, 1'b1}] : '0;

  assign low_total  = low_sum + (take_low ? SUM_BITS'(held_value) : '0);
  assign high_total = high_sum + (take_high ? SUM_BITS'(held_value) : '0);

  // Band words
  for (genvar c = 0; c < BANDS; c++) begin : g_sum
    logic                bank_clk;
    logic                take;
    logic [SUM_BITS-1:0] word;

    assign take = (c % 2 == 0) ? take_low : take_high;

    rxfe_clock_gate u_bank_gate (
      .clk         (root_clk),
      .enable      (gate_enable & (head == 2'(c / 2)) & (clear | take)),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      word <= (c % 2 == 0) ? low_total : high_total;
    end

    assign sum[c] = word;
  end

  // --------------------------------------------------------------------------
  // Arg max
  // --------------------------------------------------------------------------

  // Steps start one cycle after the last bin's first add, so each reads the
  // pair that left the adders in the cycle before, just after its final add
  // and before the next window's first bin reaches it. Pairs come in any
  // order, so a tie is settled by the key {enabled, sum, 7 - band}, in which
  // an enabled band is larger than any disabled one and the lower band is
  // larger.
  logic [3:0]            max_step;
  logic                  max_start;
  logic                  max_active;
  logic [1:0]            max_pair;
  logic [BANDS-1:0]      mask_taken;
  logic                  low_enabled;
  logic                  high_enabled;
  logic [SUM_BITS-1:0]   max_low;
  logic [SUM_BITS-1:0]   max_high;
  logic [SUM_BITS+3:0]   low_key;
  logic [SUM_BITS+3:0]   high_key;
  logic [SUM_BITS+3:0]   best_key;
  logic [SUM_BITS+3:0]   middle_key;
  logic [SUM_BITS+3:0]   next_key;

  assign max_start = add_step[0] & held_last;

  // The band mask of a window is taken on the edge that starts its steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_taken <= '1;
    end else if (max_start) begin
      mask_taken <= band_mask;
    end
  end

  // Sums reach the comparators only during the steps, for the same reason
  assign max_active   = max_step != '0;
  assign max_pair     = head - 2'd1;
  assign low_enabled  = max_active & mask_taken[{max_pair, 1'b0}];
  assign high_enabled = max_active & mask_taken[{max_pair, 1'b1}];
  assign max_low      = max_active ? sum[{max_pair, 1'b0}] : '0;
  assign max_high     = max_active ? sum[{max_pair, 1'b1}] : '0;
  assign low_key      = {low_enabled, max_low, ~{max_pair, 1'b0}};
  assign high_key     = {high_enabled, max_high, ~{max_pair, 1'b1}};

  always_comb begin
    middle_key = low_key;
    if (!max_step[0] && best_key > low_key) begin
      middle_key = best_key;
    end

    next_key = middle_key;
    if (high_key > middle_key) begin
      next_key = high_key;
    end
  end

  // Read in steps 1 to 3 only
  if (1'b1) begin : g_best
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (root_clk),
      .enable      (gate_enable & (max_step[2:0] != '0)),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      best_key <= next_key;
    end
  end

  // --------------------------------------------------------------------------
  // Steps and decision
  // --------------------------------------------------------------------------

  // A window in which no band is enabled makes no decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_step      <= '0;
      max_step      <= '0;
      head          <= '0;
      decision_band <= '0;
      decision_seq  <= 1'b0;
    end else begin
      add_step <= {add_step[1:0], bin_valid};
      max_step <= {max_step[2:0], max_start};
      head     <= head + 2'd1;
      if (max_step[3] & report & next_key[SUM_BITS+3]) begin
        decision_band <= ~next_key[2:0];
        decision_seq  <= ~decision_seq;
      end
    end
  end

endmodule
