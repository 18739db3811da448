// ============================================================================
// rxfe_pkg.sv : shared sizes and register offsets
// ============================================================================

package rxfe_pkg;

  // Sizes
  localparam int ADC_WIDTH    = 12;
  localparam int BB_WIDTH     = 16;
  localparam int BANDS        = 8;
  localparam int BIN_BITS     = 10;
  localparam int DELAY_BITS   = 10;
  localparam int NCO_BITS     = 32;

  // Register offsets
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONTROL    = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_DELAY      = 12'h00C;
  localparam logic [11:0] REG_DETECT     = 12'h010;
  localparam logic [11:0] REG_NOISE_EPS  = 12'h014;
  localparam logic [11:0] REG_THRESHOLD  = 12'h018;
  localparam logic [11:0] REG_TIMEOUT    = 12'h01C;
  localparam logic [11:0] REG_HOLD       = 12'h020;
  localparam logic [11:0] REG_FRAME      = 12'h024;
  localparam logic [11:0] REG_BAND_MASK  = 12'h028;
  localparam logic [11:0] REG_BAND_RANGE = 12'h040;
  localparam logic [11:0] REG_NCO_WORD   = 12'h060;

  localparam logic [31:0] ID_VALUE       = 32'h5258_4645;
  localparam logic [15:0] THRESHOLD_RESET = 16'd7819;

  // Sync states
  localparam logic [1:0] STATE_SEARCH = 2'd0;
  localparam logic [1:0] STATE_HOLD   = 2'd1;
  localparam logic [1:0] STATE_SYNC   = 2'd2;

endpackage
