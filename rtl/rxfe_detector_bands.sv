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
  input  logic                      bin_valid,
  input  logic                      bin_first,
  input  logic                      bin_last,
  input  logic [BIN_BITS-1:0]       bin_index,
  input  logic [VALUE_BITS-1:0]     bin_value,
  input  logic [BANDS*BIN_BITS-1:0] band_lo,
  input  logic [BANDS*BIN_BITS-1:0] band_hi,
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
  always_ff @(posedge clk) begin
    if (bin_valid) begin
      held_band  <= in_band;
      held_value <= bin_value;
      held_first <= bin_first;
      held_last  <= bin_last;
    end
  end

  // --------------------------------------------------------------------------
  // Band sums, a ring of four pairs
  // --------------------------------------------------------------------------

  // The ring turns every cycle, so its registers need no load enable.
  // Position 0 feeds the two adders and position 3 takes their result. Over
  // the four cycles of a bin every pair passes the adders once. The adder
  // controls are registered one cycle ahead for the pair that reaches
  // position 0 next.
  logic [2:0]            add_step;
  logic [1:0]            head;
  logic [2*SUM_BITS-1:0] ring [4];
  logic                  next_adding;
  logic [BANDS-1:0]      next_band;
  logic [1:0]            next_head;
  logic                  clear;
  logic                  take_low;
  logic                  take_high;
  logic [SUM_BITS-1:0]   low_total;
  logic [SUM_BITS-1:0]   high_total;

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

  assign low_total  = (clear ? '0 : ring[0][SUM_BITS-1:0])
                    + (take_low ? SUM_BITS'(held_value) : '0);
  assign high_total = (clear ? '0 : ring[0][2*SUM_BITS-1:SUM_BITS])
                    + (take_high ? SUM_BITS'(held_value) : '0);

  always_ff @(posedge clk) begin
    ring[0] <= ring[1];
    ring[1] <= ring[2];
    ring[2] <= ring[3];
    ring[3] <= {high_total, low_total};
  end

  // --------------------------------------------------------------------------
  // Arg max at ring position 3
  // --------------------------------------------------------------------------

  // Steps start one cycle after the last bin's first add, so each reads a
  // pair just after its final add and before the next window's first bin
  // reaches it. Pairs come in any order, so a tie is settled by the key
  // {sum, 7 - band}, in which the lower band is larger.
  logic [3:0]            max_step;
  logic [1:0]            max_pair;
  logic [SUM_BITS+2:0]   low_key;
  logic [SUM_BITS+2:0]   high_key;
  logic [SUM_BITS+2:0]   best_key;
  logic [SUM_BITS+2:0]   middle_key;
  logic [SUM_BITS+2:0]   next_key;

  assign max_pair = head - 2'd1;
  assign low_key  = {ring[3][SUM_BITS-1:0], ~{max_pair, 1'b0}};
  assign high_key = {ring[3][2*SUM_BITS-1:SUM_BITS], ~{max_pair, 1'b1}};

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

  always_ff @(posedge clk) begin
    best_key <= next_key;
  end

  // --------------------------------------------------------------------------
  // Steps and decision
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_step      <= '0;
      max_step      <= '0;
      head          <= '0;
      decision_band <= '0;
      decision_seq  <= 1'b0;
    end else begin
      add_step <= {add_step[1:0], bin_valid};
      max_step <= {max_step[2:0], add_step[0] & held_last};
      head     <= head + 2'd1;
      if (max_step[3] & report) begin
        decision_band <= ~next_key[2:0];
        decision_seq  <= ~decision_seq;
      end
    end
  end

endmodule
