// ============================================================================
// rxfe_halfband.sv : quarter-rate shift and half-band decimator
// ============================================================================

module rxfe_halfband
  import rxfe_pkg::*;
#(
  parameter int FFT_WIDTH = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [ADC_WIDTH-1:0] in_sample,
  output logic                 out_valid,
  output logic [FFT_WIDTH-1:0] out_i,
  output logic [FFT_WIDTH-1:0] out_q
);

  // --------------------------------------------------------------------------
  // Input queue
  // --------------------------------------------------------------------------

  logic [ADC_WIDTH-1:0] queue_head;
  logic [ADC_WIDTH-1:0] queue_next;
  logic [1:0]           queue_count;
  logic                 take;
  logic                 pop;
  logic                 push_kept;
  logic [ADC_WIDTH-1:0] sample;

  assign pop       = take && queue_count != 2'd0;
  assign push_kept = in_valid && (queue_count != 2'd2 || pop);
  assign sample    = (queue_count != 2'd0) ? queue_head : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(push_kept) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop && queue_count == 2'd2) begin
      queue_head <= queue_next;
    end else if (in_valid && (queue_count == 2'd0 || (queue_count == 2'd1 && pop))) begin
      queue_head <= in_sample;
    end
    if (in_valid && ((queue_count == 2'd1 && !pop) || (queue_count == 2'd2 && pop))) begin
      queue_next <= in_sample;
    end
  end

  // --------------------------------------------------------------------------
  // Sample grid
  // --------------------------------------------------------------------------

  // Samples are taken every second cycle from two cycles after the first
  // arrival, so a one-cycle wobble of the crossing never empties the queue.
  // Phase 0 takes an even sample, phase 2 an odd one.
  logic       started;
  logic [1:0] phase;
  logic       take_even;
  logic       take_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      phase   <= 2'd0;
    end else if (!started) begin
      started <= in_valid;
      phase   <= 2'd3;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign take      = started && !phase[0];
  assign take_even = take && phase == 2'd0;
  assign take_odd  = take && phase == 2'd2;

  // --------------------------------------------------------------------------
  // Sample lines
  // --------------------------------------------------------------------------

  // Each line shifts one whole sample per take, so the sample of age a
  // sits in word a
  localparam int ODD_WORDS  = 18;
  localparam int EVEN_WORDS = 11;

  logic [ADC_WIDTH-1:0] odd_line  [ODD_WORDS];
  logic [ADC_WIDTH-1:0] even_line [EVEN_WORDS];
  logic                 odd_clk;
  logic                 even_clk;

  // The gates also open while rst_n is low, because a simulation clears the
  // lines only at a clock edge when rst_n starts low and never falls
  if (1) begin : g_odd
    rxfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (take_odd || !rst_n),
      .test_enable (scan_en),
      .gclk        (odd_clk)
    );
  end

  if (1) begin : g_even
    rxfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (take_even || !rst_n),
      .test_enable (scan_en),
      .gclk        (even_clk)
    );
  end

  // Odd takes
  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_line <= '{default: '0};
    end else begin
      odd_line[0] <= sample;
      for (int a = 1; a < ODD_WORDS; a++) begin
        odd_line[a] <= odd_line[a-1];
      end
    end
  end

  // Even takes
  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_line <= '{default: '0};
    end else begin
      even_line[0] <= sample;
      for (int a = 1; a < EVEN_WORDS; a++) begin
        even_line[a] <= even_line[a-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tap pairs
  // --------------------------------------------------------------------------

  // Taps from model/halfband_taps.py, |h(2t+1)| * 2^13; the alternating signs
  // of h and of the shift cancel, so every pair is newer minus older
  localparam int TAP [9] = '{2592, 825, 450, 278, 177, 110, 67, 37, 21};

  function automatic logic signed [ADC_WIDTH:0] pair(input int newer, input int older);
    logic signed [ADC_WIDTH-1:0] newer_sample;
    logic signed [ADC_WIDTH-1:0] older_sample;
    newer_sample = odd_line[newer];
    older_sample = odd_line[older];
    pair         = (ADC_WIDTH+1)'(newer_sample) - (ADC_WIDTH+1)'(older_sample);
  endfunction

  // Taps 2k and 2k+1 in the cycle k after the odd load, tap 8 with k = 0
  logic [1:0]                step;
  logic signed [ADC_WIDTH:0] pair_a;
  logic signed [ADC_WIDTH:0] pair_b;
  logic signed [ADC_WIDTH:0] pair_c;

  assign step = phase + 2'd1;

  always_ff @(posedge clk) begin
    case (step)
      2'd0 : begin
        pair_a <= pair(8, 9);
        pair_b <= pair(7, 10);
      end
      2'd1 : begin
        pair_a <= pair(6, 11);
        pair_b <= pair(5, 12);
      end
      2'd2 : begin
        pair_a <= pair(4, 13);
        pair_b <= pair(3, 14);
      end
      default : begin
        pair_a <= pair(2, 15);
        pair_b <= pair(1, 16);
      end
    endcase
    pair_c <= pair(0, 17);
  end

  // --------------------------------------------------------------------------
  // Products and sum
  // --------------------------------------------------------------------------

  localparam int PRODUCT = ADC_WIDTH + 13;
  localparam int SUM     = ADC_WIDTH + 15;
  localparam int SHIFT   = 25 - FFT_WIDTH;

  logic [11:0]               coefficient_a;
  logic [9:0]                coefficient_b;
  logic signed [PRODUCT-1:0] product_a;
  logic signed [PRODUCT-1:0] product_b;
  logic signed [PRODUCT-1:0] product_c;
  logic signed [SUM-1:0]     sum;

  always_comb begin
    case (phase)
      2'd0    : coefficient_a = 12'(TAP[0]);
      2'd1    : coefficient_a = 12'(TAP[2]);
      2'd2    : coefficient_a = 12'(TAP[4]);
      default : coefficient_a = 12'(TAP[6]);
    endcase
    case (phase)
      2'd0    : coefficient_b = 10'(TAP[1]);
      2'd1    : coefficient_b = 10'(TAP[3]);
      2'd2    : coefficient_b = 10'(TAP[5]);
      default : coefficient_b = 10'(TAP[7]);
    endcase
  end

  // Tap 8 is 16 + 4 + 1 and needs no multiplier. It also carries the
  // rounding constant of the sum.
  always_ff @(posedge clk) begin
    product_a <= pair_a * $signed({1'b0, coefficient_a});
    product_b <= pair_b * $signed({1'b0, coefficient_b});
    product_c <= (PRODUCT'(pair_c) <<< 4)
               + (PRODUCT'(pair_c) <<< 2)
               + PRODUCT'(pair_c)
               + PRODUCT'(64'sd1 <<< (SHIFT - 1));
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      sum <= SUM'(product_c) + SUM'(product_a) + SUM'(product_b);
    end else begin
      sum <= sum + SUM'(product_a) + SUM'(product_b);
    end
  end

  // --------------------------------------------------------------------------
  // Output sign, rounding and saturation
  // --------------------------------------------------------------------------

  // Output m is (-1)^m (x_even / 2 - j sum). The flag flips on each odd take
  // and in the output cycle already holds the parity of output m + 1.
  logic output_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_odd <= 1'b1;
    end else if (take_odd) begin
      output_odd <= !output_odd;
    end
  end

  localparam int RESULT_WIDTH = ADC_WIDTH + 3;

  localparam logic signed [RESULT_WIDTH-1:0] HIGH = RESULT_WIDTH'((64'sd1 <<< (FFT_WIDTH - 1)) - 1);
  localparam logic signed [RESULT_WIDTH-1:0] LOW  = RESULT_WIDTH'(-(64'sd1 <<< (FFT_WIDTH - 1)));

  function automatic logic signed [FFT_WIDTH-1:0] limit(input logic signed [RESULT_WIDTH-1:0] value);
    if (value > HIGH) begin
      limit = FFT_WIDTH'(HIGH);
    end else if (value < LOW) begin
      limit = FFT_WIDTH'(LOW);
    end else begin
      limit = FFT_WIDTH'(value);
    end
  endfunction

  // The even sample of output m is ten samples old one cycle after an even
  // load. It is scaled by 2^(FFT_WIDTH-13) with rounding half to even.
  localparam int DIGIT = ADC_WIDTH / 4;

  logic [1:0]                     lag;
  logic [2*ADC_WIDTH-1:0]         centre_pair;
  logic signed [ADC_WIDTH-1:0]    centre;
  logic signed [ADC_WIDTH+12:0]   centre_scaled;
  logic signed [ADC_WIDTH+12:0]   centre_biased;
  logic signed [RESULT_WIDTH-1:0] centre_rounded;
  logic signed [RESULT_WIDTH-1:0] sum_rounded;

  // Between outputs, out_i repeats what the former digit-serial line gave:
  // the low digits of the centre sample above the high digits of the next
  // newer one, one more digit each cycle after the load. The port then
  // matches release 1.0 on every cycle.
  assign lag            = phase - 2'd1;
  assign centre_pair    = {even_line[10], even_line[9]};
  assign centre         = centre_pair[ADC_WIDTH-DIGIT*lag +: ADC_WIDTH];
  assign centre_scaled  = (ADC_WIDTH+13)'(centre) <<< 12;
  assign centre_biased  = centre_scaled
                        + (ADC_WIDTH+13)'((64'sd1 <<< (SHIFT - 1)) - 1)
                        + $signed((ADC_WIDTH+13)'(centre_scaled[SHIFT]));
  assign centre_rounded = RESULT_WIDTH'(centre_biased >>> SHIFT);
  assign sum_rounded    = RESULT_WIDTH'(sum >>> SHIFT);

  always_ff @(posedge clk) begin
    out_i <= limit(output_odd ? centre_rounded : -centre_rounded);
    out_q <= limit(output_odd ? -sum_rounded : sum_rounded);
  end

  // --------------------------------------------------------------------------
  // Output strobe
  // --------------------------------------------------------------------------

  // Output m is ready eight cycles after the odd load of its newest sample
  logic first_odd;
  logic primed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_odd <= 1'b0;
      primed    <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (take_odd) begin
        first_odd <= 1'b1;
        primed    <= first_odd;
      end
      out_valid <= primed && phase == 2'd1;
    end
  end

endmodule
