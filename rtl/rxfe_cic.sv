// ============================================================================
// rxfe_cic.sv : third-order CIC decimator, rate 8
// ============================================================================

module rxfe_cic
  import rxfe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [BB_WIDTH-1:0] in_i,
  input  logic [BB_WIDTH-1:0] in_q,
  output logic                out_valid,
  output logic [BB_WIDTH-1:0] out_i,
  output logic [BB_WIDTH-1:0] out_q,
  input  logic                scan_en
);

  localparam int WIDTH    = 25;
  localparam int SHIFT    = 9;
  localparam int CHANNELS = 2;

  // --------------------------------------------------------------------------
  // Decimation phase
  // --------------------------------------------------------------------------

  logic [2:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Integrators
  // --------------------------------------------------------------------------

  logic signed [WIDTH-1:0] in_value    [CHANNELS];
  logic signed [WIDTH-1:0] integrator1 [CHANNELS];
  logic signed [WIDTH-1:0] integrator2 [CHANNELS];
  logic signed [WIDTH-1:0] integrator3 [CHANNELS];

  assign in_value[0] = WIDTH'(signed'(in_i));
  assign in_value[1] = WIDTH'(signed'(in_q));

  // Registers wrap modulo 2^25, which the combs undo exactly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        integrator1[c] <= '0;
        integrator2[c] <= '0;
        integrator3[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        integrator1[c] <= integrator1[c] + in_value[c];
        integrator2[c] <= integrator2[c] + integrator1[c];
        integrator3[c] <= integrator3[c] + integrator2[c];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Combs
  // --------------------------------------------------------------------------

  // One comb stage per cycle after the decimation strobe
  logic signed [WIDTH-1:0] delay1 [CHANNELS];
  logic signed [WIDTH-1:0] delay2 [CHANNELS];
  logic signed [WIDTH-1:0] delay3 [CHANNELS];
  logic signed [WIDTH-1:0] comb1  [CHANNELS];
  logic signed [WIDTH-1:0] comb2  [CHANNELS];
  logic signed [WIDTH-1:0] comb3  [CHANNELS];

  // Third comb with the rounding constant
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      comb3[c] = comb2[c] - delay3[c] + WIDTH'(1 << (SHIFT - 1));
    end
  end

  // A gate for each phase. Every gate in this file also opens while rst_n
  // is low, because in simulation a register behind a closed gate takes its
  // reset only on a fall of rst_n, and a reset that is low from the start
  // has none.
  if (1'b1) begin : g_comb1
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      ((count == 3'd7) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int c = 0; c < CHANNELS; c++) begin
          comb1[c]  <= '0;
          delay1[c] <= '0;
        end
      end else begin
        for (int c = 0; c < CHANNELS; c++) begin
          comb1[c]  <= integrator3[c] - delay1[c];
          delay1[c] <= integrator3[c];
        end
      end
    end
  end

  if (1'b1) begin : g_comb2
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      ((count == 3'd0) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int c = 0; c < CHANNELS; c++) begin
          comb2[c]  <= '0;
          delay2[c] <= '0;
        end
      end else begin
        for (int c = 0; c < CHANNELS; c++) begin
          comb2[c]  <= comb1[c] - delay2[c];
          delay2[c] <= comb1[c];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= (count == 3'd1);
    end
  end

  // The third comb's delay and the output load together
  if (1'b1) begin : g_output
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      ((count == 3'd1) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int c = 0; c < CHANNELS; c++) begin
          delay3[c] <= '0;
        end
        out_i <= '0;
        out_q <= '0;
      end else begin
        for (int c = 0; c < CHANNELS; c++) begin
          delay3[c] <= comb2[c];
        end
        out_i <= BB_WIDTH'(comb3[0] >>> SHIFT);
        out_q <= BB_WIDTH'(comb3[1] >>> SHIFT);
      end
    end
  end

endmodule
