// ============================================================================
// rxfe_fft_twiddle.sv : FFT twiddle multiply on one shared multiplier
// ============================================================================

module rxfe_fft_twiddle #(
  parameter int WIDTH = 13,
  parameter int PAIR  = 1,  // stage pair 1 to 4
  parameter int STEP  = 2   // input capture cycle after the take
) (
  input  logic                    clk,
  input  logic                    root_clk,
  input  logic                    gate_enable,
  input  logic                    scan_en,
  input  logic                    rst_n,
  input  logic [1:0]              phase_next,
  input  logic [9:0]              slot_next,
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
  localparam int SHIFT       = 2 * (PAIR - 1);

  localparam logic [1:0] LOAD_PHASE = 2'(STEP % 4);

  // Constant over the four table reads of one sample. The lines ahead of
  // this stage delay the window by 1024 - BLOCK / 4.
  function automatic logic [9:0] position_at(input logic [9:0] at_slot, input logic [1:0] at_phase);
    position_at = 10'(({at_slot, at_phase} - 12'(STEP)) >> 2) + 10'(BLOCK / 4);
  endfunction

  // Exponent n3 (k1 + 2 k2) in steps of 2 pi / 1024, before the pair's shift
  function automatic logic [9-SHIFT:0] turn_at(input logic [9:0] at_position);
    logic [9-SHIFT:0] offset;
    logic [9-SHIFT:0] group;
    offset  = (10-SHIFT)'(at_position[LOG_QUARTER-1:0]);
    group   = (10-SHIFT)'({at_position[LOG_QUARTER], at_position[LOG_QUARTER+1]});
    turn_at = offset * group;
  endfunction

  localparam logic [9-SHIFT:0] RESET_TURN = turn_at(position_at(10'd0, 2'd0));

  logic [9-SHIFT:0] turn;
  logic [9:0]       exponent;

  // Registered a cycle ahead from the counters' next state, like the step
  // below, so that the table read starts at flops beside the stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= RESET_TURN;
    end else begin
      turn <= turn_at(position_at(slot_next, phase_next));
    end
  end

  assign exponent = 10'(turn) << SHIFT;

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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_step <= 2'(2'd0 - LOAD_PHASE);
    end else begin
      load_step <= phase_next - LOAD_PHASE;
    end
  end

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

  logic signed [WIDTH-1:0]   operand;
  logic signed [PRODUCT-1:0] product;
  logic                      product_negative;

  // Factors b sin and b cos are in the register on load steps 2 and 3
  assign operand = load_step[1] ? in_q : in_i;

  always_ff @(posedge clk) begin
    product          <= operand * $signed({1'b0, factor});
    product_negative <= factor_negative;
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  localparam int PARTIAL   = 0;
  localparam int REAL      = 1;
  localparam int IMAGINARY = 2;

  logic [2:0] bank_open;
  logic [2:0] bank_clk;

  // The first product of each part on load steps 0 and 2, the real part on
  // step 3 and the imaginary part on step 1
  assign bank_open[PARTIAL]   = !load_step[0];
  assign bank_open[REAL]      = load_step == 2'd3;
  assign bank_open[IMAGINARY] = load_step == 2'd1;

  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    rxfe_clock_gate u_bank_gate (
      .clk         (root_clk),
      .enable      (gate_enable && bank_open[bank]),
      .test_enable (scan_en),
      .gclk        (bank_clk[bank])
    );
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
  logic signed [WIDTH-1:0]   real_result;
  logic signed [WIDTH-1:0]   imaginary_result;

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

  always_ff @(posedge bank_clk[PARTIAL]) begin
    partial <= term + $signed((PRODUCT+2)'(product_negative)) + (PRODUCT+2)'(4096);
  end

  // Each part loads on the cycle of its own sum and holds until the next
  // stage reads both on load step 2
  always_ff @(posedge bank_clk[REAL]) begin
    real_result <= result;
  end

  always_ff @(posedge bank_clk[IMAGINARY]) begin
    imaginary_result <= result;
  end

  assign out_i = real_result;
  assign out_q = imaginary_result;

endmodule
