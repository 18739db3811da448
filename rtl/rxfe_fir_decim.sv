// ============================================================================
// rxfe_fir_decim.sv : symmetric FIR, decimate by 2
// ============================================================================

module rxfe_fir_decim #(
  parameter int TAPS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  localparam int WORDS      = TAPS / 2;
  localparam int STEP_BITS  = $clog2(TAPS);
  localparam int PHASE_BITS = $clog2(WORDS);
  localparam int COEF_BITS  = (TAPS == 24) ? 14 : 15;
  localparam int ACC_WIDTH  = 32;
  localparam int SHIFT      = 15;

  // --------------------------------------------------------------------------
  // Coefficients
  // --------------------------------------------------------------------------

  // First half of each symmetric set, outermost tap first
  function automatic logic signed [15:0] tap(input int index);
    int half;
    half = (index < TAPS / 2) ? index : TAPS - 1 - index;
    if (TAPS == 24) begin
      case (half)
        0       : return 16'sd35;
        1       : return 16'sd335;
        2       : return 16'sd445;
        3       : return 16'sd337;
        4       : return -16'sd175;
        5       : return -16'sd913;
        6       : return -16'sd1369;
        7       : return -16'sd919;
        8       : return 16'sd786;
        9       : return 16'sd3479;
        10      : return 16'sd6278;
        11      : return 16'sd8065;
        default : return 16'sd0;
      endcase
    end
    case (half)
      0       : return 16'sd2319;
      1       : return -16'sd6860;
      2       : return 16'sd5958;
      3       : return 16'sd14967;
      default : return 16'sd0;
    endcase
  endfunction

  if ((TAPS != 24) && (TAPS != 8)) begin : g_unsupported
    $error("rxfe_fir_decim: no coefficient set for this length");
  end

  // --------------------------------------------------------------------------
  // Pair assembly
  // --------------------------------------------------------------------------

  // Even and odd samples, counted from reset, form one word
  logic        odd;
  logic        pair_ready;
  logic [31:0] even_sample;
  logic [31:0] odd_sample;
  logic        insert;
  logic        pair_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd        <= 1'b0;
      pair_ready <= 1'b0;
    end else begin
      if (in_valid) begin
        odd <= !odd;
      end
      if (in_valid && odd) begin
        pair_ready <= 1'b1;
      end else if (insert) begin
        pair_ready <= 1'b0;
      end
    end
  end

  // Pair registers
  if (1) begin : g_pair
    rxfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gclk        (pair_clk)
    );
  end

  always_ff @(posedge pair_clk) begin
    if (odd) begin
      odd_sample <= {in_i, in_q};
    end else begin
      even_sample <= {in_i, in_q};
    end
  end

  // --------------------------------------------------------------------------
  // Sample words
  // --------------------------------------------------------------------------

  // Each pair is written once, into the word of the oldest pair, and stays
  // there. The insert still waits for phase 0, up to WORDS - 1 cycles, as it
  // did when the words turned as a ring, because the stage's latency follows
  // from that wait.
  logic [63:0]           word [WORDS];
  logic [PHASE_BITS-1:0] pointer;
  logic [PHASE_BITS-1:0] phase;
  logic [PHASE_BITS:0]   needed;
  logic                  due;
  logic                  computing;
  logic [STEP_BITS-1:0]  step;

  assign insert = pair_ready && (phase == '0) && !computing;
  assign due    = insert && (needed == 1);

  // One gate per word
  for (genvar k = 0; k < WORDS; k++) begin : g_word
    logic        word_clk;
    logic [63:0] pair;

    rxfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (insert && (pointer == PHASE_BITS'(k))),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      pair <= {even_sample, odd_sample};
    end

    assign word[k] = pair;
  end

  // The pointer names the oldest word. It moves on at each insert, and once
  // per step while computing, which brings it round twice to where it began.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (insert || computing) begin
      pointer <= (pointer == PHASE_BITS'(WORDS - 1)) ? '0 : pointer + 1'b1;
    end
  end

  // Insert phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (insert || (phase == PHASE_BITS'(WORDS - 1))) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // Pairs still missing before the next output; the first needs WORDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      needed <= (PHASE_BITS + 1)'(WORDS);
    end else if (insert && (needed != 1)) begin
      needed <= needed - 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Multiply
  // --------------------------------------------------------------------------

  // Two turns follow the insert, odd halves first, each oldest word first.
  // With symmetric taps, step s of a turn takes tap 2s + 1 on the first turn
  // and tap 2s on the second.
  function automatic logic signed [COEF_BITS-1:0] coefficient(input logic [STEP_BITS-1:0] index);
    logic                 second;
    logic [STEP_BITS-1:0] turn;
    second = (index >= STEP_BITS'(WORDS));
    turn   = second ? index - STEP_BITS'(WORDS) : index;
    return COEF_BITS'(tap(2 * int'(turn) + int'(!second)));
  endfunction

  // Step counter
  logic second_turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      computing   <= 1'b0;
      second_turn <= 1'b0;
      step        <= '0;
    end else if (due) begin
      computing   <= 1'b1;
      second_turn <= 1'b0;
      step        <= '0;
    end else if (computing) begin
      computing   <= (step != STEP_BITS'(TAPS - 1));
      second_turn <= (step >= STEP_BITS'(WORDS - 1));
      step        <= step + 1'b1;
    end
  end

  logic signed [COEF_BITS-1:0] coef;
  logic [31:0]                 sample;
  logic signed [31:0]          product_i;
  logic signed [31:0]          product_q;
  logic                        product_valid;
  logic                        product_first;
  logic                        product_last;
  logic                        product_clk;

  // Coefficient register leads the words by one step
  always_ff @(posedge clk) begin
    if (due) begin
      coef <= coefficient('0);
    end else if (computing && (step != STEP_BITS'(TAPS - 1))) begin
      coef <= coefficient(step + 1'b1);
    end
  end

  // One-hot select, so that a pointer past the last word reads zero
  logic [63:0] selected;

  always_comb begin
    selected = '0;
    for (int k = 0; k < WORDS; k++) begin
      selected |= (pointer == PHASE_BITS'(k)) ? word[k] : '0;
    end
  end

  assign sample = second_turn ? selected[63:32] : selected[31:0];

  // Product registers
  if (1) begin : g_product
    rxfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (computing),
      .test_enable (scan_en),
      .gclk        (product_clk)
    );
  end

  // Shared coefficient, one multiplier each
  always_ff @(posedge product_clk) begin
    product_i <= signed'(sample[31:16]) * coef;
    product_q <= signed'(sample[15:0]) * coef;
  end

  // Step flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_valid <= computing;
      product_first <= computing && (step == '0);
      product_last  <= computing && (step == STEP_BITS'(TAPS - 1));
    end
  end

  // --------------------------------------------------------------------------
  // Accumulate
  // --------------------------------------------------------------------------

  // The rounding constant is loaded with the first product
  localparam logic signed [ACC_WIDTH-1:0] ROUNDING = ACC_WIDTH'(1 << (SHIFT - 1));

  logic signed [ACC_WIDTH-1:0] acc_i;
  logic signed [ACC_WIDTH-1:0] acc_q;
  logic                        acc_done;
  logic                        acc_clk;

  // Accumulators
  if (1) begin : g_acc
    rxfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (product_valid),
      .test_enable (scan_en),
      .gclk        (acc_clk)
    );
  end

  always_ff @(posedge acc_clk) begin
    acc_i <= (product_first ? ROUNDING : acc_i) + product_i;
    acc_q <= (product_first ? ROUNDING : acc_q) + product_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= product_last;
    end
  end

  // --------------------------------------------------------------------------
  // Round and saturate
  // --------------------------------------------------------------------------

  // The accumulator fits 32 bits because neither set sums above 2^16 in magnitude
  function automatic logic [15:0] saturate(input logic [ACC_WIDTH-1:0] value);
    if (value[ACC_WIDTH-1] != value[ACC_WIDTH-2]) begin
      return value[ACC_WIDTH-1] ? 16'h8000 : 16'h7FFF;
    end
    return value[SHIFT+15:SHIFT];
  endfunction

  logic output_clk;

  // The gate also opens while rst_n is low, because a simulation clears the
  // outputs only at a clock edge when rst_n starts low and never falls
  if (1) begin : g_output
    rxfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (acc_done || !rst_n),
      .test_enable (scan_en),
      .gclk        (output_clk)
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= acc_done;
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= saturate(acc_i);
      out_q <= saturate(acc_q);
    end
  end

endmodule
