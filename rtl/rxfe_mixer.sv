// ============================================================================
// rxfe_mixer.sv : real sample times NCO, rounded to 16 bits
// ============================================================================

module rxfe_mixer
  import rxfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [ADC_WIDTH-1:0] sample,
  input  logic signed [13:0]   cos_in,
  input  logic signed [13:0]   sin_in,
  output logic [BB_WIDTH-1:0]  out_i,
  output logic [BB_WIDTH-1:0]  out_q
);

  localparam int PRODUCT_BITS = ADC_WIDTH + 14;
  localparam int SHIFT        = 10;

  // --------------------------------------------------------------------------
  // Products and rounding
  // --------------------------------------------------------------------------

  logic signed [ADC_WIDTH-1:0]    sample_value;
  logic signed [PRODUCT_BITS-1:0] product_i;
  logic signed [PRODUCT_BITS-1:0] product_q;
  logic signed [PRODUCT_BITS-1:0] rounded_i;
  logic signed [PRODUCT_BITS-1:0] rounded_q;

  assign sample_value = signed'(sample);
  assign product_i    = PRODUCT_BITS'(sample_value) * PRODUCT_BITS'(cos_in);
  assign product_q    = PRODUCT_BITS'(sample_value) * PRODUCT_BITS'(sin_in);

  // Q takes the negated product, as the subtraction from the rounding constant
  assign rounded_i = product_i + PRODUCT_BITS'(1 << (SHIFT - 1));
  assign rounded_q = PRODUCT_BITS'(1 << (SHIFT - 1)) - product_q;

  // --------------------------------------------------------------------------
  // Product register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= BB_WIDTH'(rounded_i >>> SHIFT);
      out_q <= BB_WIDTH'(rounded_q >>> SHIFT);
    end
  end

endmodule
