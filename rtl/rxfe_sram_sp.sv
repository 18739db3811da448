// ============================================================================
// rxfe_sram_sp.sv : single-port SRAM macro with registered read data
// ============================================================================

module rxfe_sram_sp #(
  parameter int WORDS = 1024,
  parameter int WIDTH = 32,
  parameter int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0]     wdata,
  output logic [WIDTH-1:0]     rdata
);

  logic [WIDTH-1:0] macro_dout;
  logic             read;

  assign read = enable & ~write;

  // Kit macro for this size
  generate
    if (WORDS == 1024 && WIDTH == 64) begin : g_1024x64
      RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK (clk), .A_MEN (enable), .A_WEN (write), .A_REN (read),
        .A_ADDR (addr), .A_DIN (wdata), .A_DLY (1'b1), .A_DOUT (macro_dout),
        .A_BM ({WIDTH{1'b1}}),
        .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0), .A_BIST_ADDR ('0), .A_BIST_DIN ('0), .A_BIST_BM ('0)
      );
    end else if (WORDS == 1024 && WIDTH == 32) begin : g_1024x32
      RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
        .A_CLK (clk), .A_MEN (enable), .A_WEN (write), .A_REN (read),
        .A_ADDR (addr), .A_DIN (wdata), .A_DLY (1'b1), .A_DOUT (macro_dout),
        .A_BM ({WIDTH{1'b1}}),
        .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0), .A_BIST_ADDR ('0), .A_BIST_DIN ('0), .A_BIST_BM ('0)
      );
    end else if (WORDS == 512 && WIDTH == 32) begin : g_512x32
      RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK (clk), .A_MEN (enable), .A_WEN (write), .A_REN (read),
        .A_ADDR (addr), .A_DIN (wdata), .A_DLY (1'b1), .A_DOUT (macro_dout),
        .A_BM ({WIDTH{1'b1}}),
        .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0), .A_BIST_ADDR ('0), .A_BIST_DIN ('0), .A_BIST_BM ('0)
      );
    end else if (WORDS == 256 && WIDTH == 32) begin : g_256x32
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK (clk), .A_MEN (enable), .A_WEN (write), .A_REN (read),
        .A_ADDR (addr), .A_DIN (wdata), .A_DLY (1'b1), .A_DOUT (macro_dout),
        .A_BM ({WIDTH{1'b1}}),
        .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0), .A_BIST_ADDR ('0), .A_BIST_DIN ('0), .A_BIST_BM ('0)
      );
    end else if (WORDS == 64 && WIDTH == 64) begin : g_64x64
      RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK (clk), .A_MEN (enable), .A_WEN (write), .A_REN (read),
        .A_ADDR (addr), .A_DIN (wdata), .A_DLY (1'b1), .A_DOUT (macro_dout),
        .A_BM ({WIDTH{1'b1}}),
        .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0), .A_BIST_ADDR ('0), .A_BIST_DIN ('0), .A_BIST_BM ('0)
      );
    end else begin : g_unsupported
      $error("rxfe_sram_sp: no kit macro of this size");
    end
  endgenerate

  // Read register at the macro pins
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

endmodule
