// ============================================================================
// rxfe_nco.sv : phase accumulator and quarter-wave sine table
// ============================================================================

module rxfe_nco
  import rxfe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                load,
  input  logic [NCO_BITS-1:0] word,
  output logic signed [13:0]  cos_out,
  output logic signed [13:0]  sin_out
);

  localparam int          PHASE_BITS = 10;
  localparam logic [12:0] FULL_SCALE = 13'd8191;

  // round(8191 * sin(2 * pi * i / 1024)), i = 0 .. 255
  localparam logic [12:0] QUARTER [256] = '{
        13'd0,    13'd50,   13'd101,   13'd151,   13'd201,   13'd251,   13'd301,   13'd352,
      13'd402,   13'd452,   13'd502,   13'd552,   13'd603,   13'd653,   13'd703,   13'd753,
      13'd803,   13'd853,   13'd903,   13'd953,  13'd1003,  13'd1053,  13'd1102,  13'd1152,
     13'd1202,  13'd1252,  13'd1301,  13'd1351,  13'd1400,  13'd1450,  13'd1499,  13'd1549,
     13'd1598,  13'd1647,  13'd1696,  13'd1746,  13'd1795,  13'd1844,  13'd1893,  13'd1941,
     13'd1990,  13'd2039,  13'd2088,  13'd2136,  13'd2185,  13'd2233,  13'd2281,  13'd2330,
     13'd2378,  13'd2426,  13'd2474,  13'd2522,  13'd2569,  13'd2617,  13'd2665,  13'd2712,
     13'd2759,  13'd2807,  13'd2854,  13'd2901,  13'd2948,  13'd2995,  13'd3041,  13'd3088,
     13'd3135,  13'd3181,  13'd3227,  13'd3273,  13'd3319,  13'd3365,  13'd3411,  13'd3457,
     13'd3502,  13'd3547,  13'd3593,  13'd3638,  13'd3683,  13'd3728,  13'd3772,  13'd3817,
     13'd3861,  13'd3905,  13'd3950,  13'd3994,  13'd4037,  13'd4081,  13'd4124,  13'd4168,
     13'd4211,  13'd4254,  13'd4297,  13'd4340,  13'd4382,  13'd4425,  13'd4467,  13'd4509,
     13'd4551,  13'd4592,  13'd4634,  13'd4675,  13'd4716,  13'd4757,  13'd4798,  13'd4839,
     13'd4879,  13'd4920,  13'd4960,  13'd5000,  13'd5039,  13'd5079,  13'd5118,  13'd5157,
     13'd5196,  13'd5235,  13'd5274,  13'd5312,  13'd5350,  13'd5388,  13'd5426,  13'd5463,
     13'd5501,  13'd5538,  13'd5575,  13'd5612,  13'd5648,  13'd5684,  13'd5720,  13'd5756,
     13'd5792,  13'd5827,  13'd5863,  13'd5898,  13'd5932,  13'd5967,  13'd6001,  13'd6035,
     13'd6069,  13'd6103,  13'd6136,  13'd6169,  13'd6202,  13'd6235,  13'd6267,  13'd6300,
     13'd6332,  13'd6363,  13'd6395,  13'd6426,  13'd6457,  13'd6488,  13'd6519,  13'd6549,
     13'd6579,  13'd6609,  13'd6638,  13'd6668,  13'd6697,  13'd6726,  13'd6754,  13'd6783,
     13'd6811,  13'd6838,  13'd6866,  13'd6893,  13'd6920,  13'd6947,  13'd6973,  13'd7000,
     13'd7026,  13'd7051,  13'd7077,  13'd7102,  13'd7127,  13'd7152,  13'd7176,  13'd7200,
     13'd7224,  13'd7247,  13'd7271,  13'd7294,  13'd7316,  13'd7339,  13'd7361,  13'd7383,
     13'd7405,  13'd7426,  13'd7447,  13'd7468,  13'd7488,  13'd7509,  13'd7528,  13'd7548,
     13'd7567,  13'd7587,  13'd7605,  13'd7624,  13'd7642,  13'd7660,  13'd7678,  13'd7695,
     13'd7712,  13'd7729,  13'd7745,  13'd7762,  13'd7778,  13'd7793,  13'd7809,  13'd7824,
     13'd7838,  13'd7853,  13'd7867,  13'd7881,  13'd7894,  13'd7908,  13'd7921,  13'd7933,
     13'd7946,  13'd7958,  13'd7969,  13'd7981,  13'd7992,  13'd8003,  13'd8013,  13'd8024,
     13'd8034,  13'd8043,  13'd8053,  13'd8062,  13'd8070,  13'd8079,  13'd8087,  13'd8095,
     13'd8102,  13'd8110,  13'd8116,  13'd8123,  13'd8129,  13'd8135,  13'd8141,  13'd8146,
     13'd8152,  13'd8156,  13'd8161,  13'd8165,  13'd8169,  13'd8172,  13'd8176,  13'd8179,
     13'd8181,  13'd8183,  13'd8185,  13'd8187,  13'd8189,  13'd8190,  13'd8190,  13'd8191
  };

  // --------------------------------------------------------------------------
  // Increment and phase accumulator
  // --------------------------------------------------------------------------

  logic [NCO_BITS-1:0] increment;
  logic [NCO_BITS-1:0] acc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
    end else if (load) begin
      increment <= word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else begin
      acc <= acc + increment;
    end
  end

  // --------------------------------------------------------------------------
  // Quarter-wave lookup
  // --------------------------------------------------------------------------

  logic [PHASE_BITS-1:0] phase;
  logic [1:0]            quadrant;
  logic [7:0]            index;
  logic [8:0]            mirror;
  logic [12:0]           direct_value;
  logic [12:0]           mirror_value;
  logic [12:0]           sin_magnitude;
  logic [12:0]           cos_magnitude;
  logic                  sin_negative;
  logic                  cos_negative;
  logic signed [13:0]    sin_value;
  logic signed [13:0]    cos_value;

  assign phase    = acc[NCO_BITS-1 -: PHASE_BITS];
  assign quadrant = phase[9:8];
  assign index    = phase[7:0];
  assign mirror   = 9'd256 - {1'b0, index};

  // The mirrored index reaches 256 at the quadrant edge, one past the table
  assign direct_value = QUARTER[index];
  assign mirror_value = mirror[8] ? FULL_SCALE : QUARTER[mirror[7:0]];

  assign sin_magnitude = quadrant[0] ? mirror_value : direct_value;
  assign cos_magnitude = quadrant[0] ? direct_value : mirror_value;
  assign sin_negative  = quadrant[1];
  assign cos_negative  = quadrant[1] ^ quadrant[0];
  assign sin_value     = signed'({1'b0, sin_magnitude});
  assign cos_value     = signed'({1'b0, cos_magnitude});

  // --------------------------------------------------------------------------
  // Signed outputs
  // --------------------------------------------------------------------------

  // cos_out resets to full scale, the table value at phase 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_out <= signed'({1'b0, FULL_SCALE});
      sin_out <= '0;
    end else begin
      cos_out <= cos_negative ? -cos_value : cos_value;
      sin_out <= sin_negative ? -sin_value : sin_value;
    end
  end

endmodule
