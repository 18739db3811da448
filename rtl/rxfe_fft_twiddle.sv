// ============================================================================
// rxfe_fft_twiddle.sv : FFT twiddle multiply on one shared multiplier
// ============================================================================

module rxfe_fft_twiddle #(
  parameter int WIDTH = 13,
  parameter int PAIR  = 1,  // stage pair 1 to 4
  parameter int STEP  = 2   // input capture cycle after the take
) (
  input  logic                    clk,
  input  logic [1:0]              phase,
  input  logic [9:0]              slot,
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  output logic signed [WIDTH-1:0] out_i,
  output logic signed [WIDTH-1:0] out_q
);

  // --------------------------------------------------------------------------
  // Twiddle exponent
  // --------------------------------------------------------------------------

  localparam int BLOCK       = 1024 >> (2 * (PAIR - 1));
  localparam int LOG_QUARTER = $clog2(BLOCK / 4);

  localparam logic [1:0] LOAD_PHASE = 2'(STEP % 4);

  logic [9:0] position;
  logic [9:0] group;
  logic [9:0] offset;
  logic [9:0] exponent;

  // Constant over the four table reads of one sample. The lines ahead of
  // this stage delay the window by 1024 - BLOCK / 4.
  assign position = 10'(({slot, phase} - 12'(STEP)) >> 2) + 10'(BLOCK / 4);

  // Exponent n3 (k1 + 2 k2) in steps of 2 pi / 1024
  assign offset   = 10'(position[LOG_QUARTER-1:0]);
  assign group    = {8'd0, position[LOG_QUARTER], position[LOG_QUARTER+1]};
  assign exponent = (offset * group) << (2 * (PAIR - 1));

  // --------------------------------------------------------------------------
  // Table read
  // --------------------------------------------------------------------------

  logic [1:0]  quadrant;
  logic [7:0]  angle;
  logic [8:0]  cosine_index;
  logic [8:0]  sine_index;
  logic        cosine_negative;
  logic        sine_negative;
  logic [1:0]  load_step;
  logic [8:0]  index;
  logic        negative;
  logic [13:0] magnitude;

  assign quadrant        = exponent[9:8];
  assign angle           = exponent[7:0];
  assign cosine_index    = quadrant[0] ? 9'd256 - 9'(angle) : 9'(angle);
  assign sine_index      = quadrant[0] ? 9'(angle) : 9'd256 - 9'(angle);
  assign cosine_negative = (quadrant == 2'd1) || (quadrant == 2'd2);
  assign sine_negative   = quadrant[1];

  // Product order a cos, b sin, b cos, a sin, for (a + jb)(cos - j sin)
  assign load_step = phase - LOAD_PHASE;

  always_comb begin
    case (load_step)
      2'd0    : index = cosine_index;
      2'd1    : index = sine_index;
      2'd2    : index = cosine_index;
      default : index = sine_index;
    endcase
  end

  always_comb begin
    case (load_step)
      2'd0    : negative = cosine_negative;
      2'd1    : negative = sine_negative;
      2'd2    : negative = cosine_negative;
      default : negative = !sine_negative;
    endcase
  end

  rxfe_fft_rom u_rom (
    .index  (index),
    .cosine (magnitude)
  );

  logic [13:0] factor;
  logic        factor_negative;

  always_ff @(posedge clk) begin
    factor          <= magnitude;
    factor_negative <= negative;
  end

  // --------------------------------------------------------------------------
  // Multiplier
  // --------------------------------------------------------------------------

  localparam int PRODUCT = WIDTH + 13;

  logic [1:0]                multiply_step;
  logic signed [WIDTH-1:0]   operand;
  logic signed [PRODUCT-1:0] product;
  logic                      product_negative;

  assign multiply_step = phase - LOAD_PHASE - 2'd1;
  assign operand       = (multiply_step == 2'd1 || multiply_step == 2'd2) ? in_q : in_i;

  always_ff @(posedge clk) begin
    product          <= operand * $signed({1'b0, factor});
    product_negative <= factor_negative;
  end

  // --------------------------------------------------------------------------
  // Accumulate, round and saturate
  // --------------------------------------------------------------------------

  localparam logic signed [WIDTH+2:0] HIGH = (WIDTH+3)'((64'sd1 <<< (WIDTH - 1)) - 1);
  localparam logic signed [WIDTH+2:0] LOW  = (WIDTH+3)'(-(64'sd1 <<< (WIDTH - 1)));

  logic signed [PRODUCT+1:0] term;
  logic signed [PRODUCT+1:0] partial;
  logic signed [PRODUCT+1:0] total;
  logic signed [WIDTH+2:0]   rounded;
  logic signed [WIDTH-1:0]   result;
  logic signed [WIDTH-1:0]   rounded_sum;
  logic signed [WIDTH-1:0]   real_delayed;
  logic signed [WIDTH-1:0]   real_result;

  // A negative term is the complement plus one, the one entering as a carry
  assign term    = (PRODUCT+2)'(product) ^ {(PRODUCT+2){product_negative}};
  assign total   = partial + term + $signed((PRODUCT+2)'(product_negative));
  assign rounded = (WIDTH+3)'(total >>> 13);

  always_comb begin
    if (rounded > HIGH) begin
      result = WIDTH'(HIGH);
    end else if (rounded < LOW) begin
      result = WIDTH'(LOW);
    end else begin
      result = WIDTH'(rounded);
    end
  end

  // The real part is ready two cycles before the imaginary part
  always_ff @(posedge clk) begin
    partial      <= term + $signed((PRODUCT+2)'(product_negative)) + (PRODUCT+2)'(4096);
    rounded_sum  <= result;
    real_delayed <= rounded_sum;
    real_result  <= real_delayed;
  end

  assign out_i = real_result;
  assign out_q = rounded_sum;

endmodule
