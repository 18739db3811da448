// ============================================================================
// rxfe_tb_pkg.sv : testbench constants, stimulus recipe and chain model
// ============================================================================

package rxfe_tb_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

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
  localparam logic [11:0] REG_BAND_RANGE = 12'h040;
  localparam logic [11:0] REG_NCO_WORD   = 12'h060;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE        = 32'h5258_4645;
  localparam logic [15:0] THRESHOLD_RESET = 16'd7819;

  localparam int STATE_SEARCH = 0;
  localparam int STATE_HOLD   = 1;
  localparam int STATE_SYNC   = 2;

  // Pin to product register, and the bounds of product register to port
  // for the search of a decimation phase
  localparam int  PIN_TO_PRODUCT    = 6;
  localparam real CHAIN_LATENCY_MIN = 9000.0;
  localparam real CHAIN_LATENCY_MAX = 15000.0;

  // Unknown instants of the receive chain model
  localparam int ITEM_LOAD  = 0;
  localparam int ITEM_CLEAR = 1;
  localparam int ITEM_DELAY = 2;
  localparam int ITEM_FILL  = 3;

  // Band plan
  localparam int BANDS = 8;

  function automatic int band_bin(input int band);
    int centre_bins [BANDS] = '{620, 671, 722, 773, 824, 876, 927, 978};
    return centre_bins[band];
  endfunction

  function automatic logic [31:0] band_word(input int band);
    logic [31:0] words [BANDS] = '{32'h0D70A3D7, 32'h13D70A3D, 32'h1A3D70A4, 32'h20A3D70A,
                                   32'h270A3D71, 32'h2D70A3D7, 32'h33D70A3D, 32'h3A3D70A4};
    return words[band];
  endfunction

  function automatic logic [31:0] band_range_reset(input int band);
    return {6'd0, 10'(band_bin(band) + 22), 6'd0, 10'(band_bin(band) - 22)};
  endfunction

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------

  // Oscillator table, round(8191 cos(2 pi p / 1024)) with halves away from zero
  int cos_table [1024];

  // Preamble upsampled to 50 MS/s at baseband, one cyclic period
  localparam int PREAMBLE_UP = 2048;
  logic [31:0] preamble_wave [PREAMBLE_UP];

  function automatic int round_away(input real value);
    if (value >= 0.0) return int'($floor(value + 0.5));
    return -int'($floor(-value + 0.5));
  endfunction

  function automatic void load_tables();
    for (int p = 0; p < 1024; p++) begin
      cos_table[p] = round_away(8191.0 * $cos(2.0 * 3.14159265358979323846 * p / 1024.0));
    end
  endfunction

  // Receive chain coefficients
  int cic_taps  [22];
  int fir1_taps [24];
  int fir2_taps [8];

  function automatic void load_filters();
    logic [15:0] words [32];
    int          stage [22];
    $readmemh("tests/cases/fir_taps.hex", words);
    for (int k = 0; k < 24; k++) fir1_taps[k] = int'(signed'(words[k]));
    for (int k = 0; k < 8; k++)  fir2_taps[k] = int'(signed'(words[24 + k]));

    // Cube of an eight-sample moving sum
    for (int k = 0; k < 22; k++) cic_taps[k] = (k < 8) ? 1 : 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < 22; k++) begin
        stage[k] = 0;
        for (int m = 0; m < 8; m++) if (k - m >= 0) stage[k] += cic_taps[k - m];
      end
      cic_taps = stage;
    end
  endfunction

  function automatic void load_preamble();
    $readmemh("tests/cases/preamble_wave.hex", preamble_wave);
  endfunction

  function automatic int table_cos(input logic [31:0] phase);
    return cos_table[phase[31:22]];
  endfunction

  function automatic int table_sin(input logic [31:0] phase);
    logic [9:0] index;
    index = phase[31:22] - 10'd256;
    return cos_table[index];
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus recipe
  // --------------------------------------------------------------------------

  // The reference model builds the same integers in the same order
  typedef struct {
    logic [31:0] noise_state;
    int          dc;
    int          noise_gain;
    logic [31:0] tone_word  [2];
    logic [31:0] tone_phase [2];
    int          tone_gain  [2];
    logic [31:0] preamble_word;
    int          preamble_gain;
    int          preamble_elapsed;
    int          preamble_length;
    int          echo_delay [2];
    int          echo_gain  [2];
  } stimulus_t;

  function automatic void stimulus_reset(ref stimulus_t stim);
    stim.noise_state      = 32'h1234_5678;
    stim.dc               = 0;
    stim.noise_gain       = 0;
    stim.tone_word        = '{32'd0, 32'd0};
    stim.tone_phase       = '{32'd0, 32'd0};
    stim.tone_gain        = '{0, 0};
    stim.preamble_word    = 32'd0;
    stim.preamble_gain    = 0;
    stim.preamble_elapsed = 0;
    stim.preamble_length  = 0;
    stim.echo_delay       = '{0, 0};
    stim.echo_gain        = '{0, 0};
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int wrap_bits(input longint value, input int bits);
    longint low;
    low = value & ((longint'(1) <<< bits) - 1);
    if (low >= (longint'(1) <<< (bits - 1))) low -= longint'(1) <<< bits;
    return int'(low);
  endfunction

  function automatic int saturate(input longint value, input int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top) return int'(top);
    if (value < -top - 1) return int'(-top - 1);
    return int'(value);
  endfunction

  function automatic int stimulus_next(ref stimulus_t stim);
    longint sum;
    longint term;
    int     noise;
    int     wave_i;
    int     wave_q;

    sum = stim.dc;

    // Noise, four uniform bytes
    stim.noise_state = xorshift(stim.noise_state);
    noise = int'(stim.noise_state[7:0]) + int'(stim.noise_state[15:8])
          + int'(stim.noise_state[23:16]) + int'(stim.noise_state[31:24]) - 510;
    sum += (longint'(noise) * stim.noise_gain) >>> 8;

    // Tones
    for (int k = 0; k < 2; k++) begin
      sum += (longint'(stim.tone_gain[k]) * table_cos(stim.tone_phase[k])) >>> 13;
      stim.tone_phase[k] += stim.tone_word[k];
    end

    // Preamble on its carrier, with up to two delayed copies of itself
    for (int path = 0; path < 3; path++) begin
      int          position;
      int          gain;
      logic [31:0] phase;
      position = stim.preamble_elapsed - ((path == 0) ? 0 : stim.echo_delay[path - 1]);
      gain     = (path == 0) ? stim.preamble_gain : stim.echo_gain[path - 1];
      if (gain == 0 || position < 0 || position >= stim.preamble_length) continue;
      phase  = stim.preamble_word * 32'(position);
      wave_i = int'(signed'(preamble_wave[position % PREAMBLE_UP][31:16]));
      wave_q = int'(signed'(preamble_wave[position % PREAMBLE_UP][15:0]));
      term = longint'(wave_i) * table_cos(phase) - longint'(wave_q) * table_sin(phase);
      sum += ((term >>> 13) * gain) >>> 15;
    end
    if (stim.preamble_elapsed < stim.preamble_length + stim.echo_delay[0] + stim.echo_delay[1]) stim.preamble_elapsed++;

    return saturate(sum, 12);
  endfunction

endpackage
