// ============================================================================
// rxfe_adc_in.sv : ADC sample capture register
// ============================================================================

module rxfe_adc_in
  import rxfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [ADC_WIDTH-1:0] adc_data,
  output logic [ADC_WIDTH-1:0] sample
);

  // Keep logic out of this path because the pins arrive up to 9.0 ns after adc_clk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else begin
      sample <= adc_data;
    end
  end

endmodule
