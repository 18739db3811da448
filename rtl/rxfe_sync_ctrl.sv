// ============================================================================
// rxfe_sync_ctrl.sv : search, hold and sync state machine
// ============================================================================

module rxfe_sync_ctrl
  import rxfe_pkg::*;
#(
  parameter int SPAN = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [15:0] timeout,
  input  logic [3:0]  hold_peaks,
  input  logic [15:0] frame_time,
  input  logic [BANDS-1:0] band_mask,
  input  logic        demod_quiet,
  output logic        quiet,
  input  logic [2:0]  decision_band,
  input  logic        decision_seq,
  input  logic        noise_valid,
  input  logic        corr_tick,
  input  logic        corr_hit,
  input  logic        corr_done,
  input  logic        corr_peak,
  input  logic [4:0]  corr_peak_age,
  output logic        window_first,
  output logic        window_take,
  output logic        window_last,
  output logic        sync_mark,
  output logic        retune,
  output logic [2:0]  band,
  output logic [1:0]  state,
  output logic        fft_enable,
  output logic        fft_restart
);

  localparam int PERIOD        = 64;
  localparam int WINDOW_OPEN   = PERIOD - SPAN;
  localparam int WINDOW_CLOSE  = PERIOD + SPAN;
  localparam int RESTART_AHEAD = 3 * PERIOD;
  localparam int RESTART_HOLD  = 4;

  // --------------------------------------------------------------------------
  // Quiet slot input
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 1'b0;
    end else begin
      quiet <= demod_quiet;
    end
  end

  // --------------------------------------------------------------------------
  // Detector decisions
  // --------------------------------------------------------------------------

  // A toggle of decision_seq counts only while the noise table is valid
  logic       seq_seen;
  logic       decided;
  logic [2:0] chosen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_seen <= 1'b0;
      decided  <= 1'b0;
      chosen   <= '0;
    end else begin
      seq_seen <= decision_seq;
      if (noise_valid && (decision_seq != seq_seen)) begin
        decided <= 1'b1;
        chosen  <= decision_band;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------

  logic [1:0]  state_next;
  logic        searching;
  logic        searching_next;
  logic [3:0]  taken;
  logic [3:0]  taken_next;
  logic [15:0] waited;
  logic [15:0] waited_next;
  logic [15:0] since;
  logic [15:0] since_next;
  logic [15:0] since_tick;
  logic [3:0]  confirmed;
  logic [3:0]  confirmed_next;
  logic        timed_out;
  logic        first_next;
  logic        take_next;
  logic        last_next;
  logic        mark_next;
  logic [5:0]  phase;
  logic        hit_enabled;

  assign since_tick = (since == 16'hFFFF) ? since : since + 1'b1;
  assign phase      = since_tick[5:0];

  // A coarse hit on a disabled band starts no fine search, so the search
  // times out and retunes to an enabled band
  assign hit_enabled = corr_hit & band_mask[band];

  always_comb begin
    state_next     = state;
    searching_next = searching;
    taken_next     = taken;
    waited_next    = waited;
    since_next     = since;
    confirmed_next = confirmed;
    timed_out      = 1'b0;
    first_next     = 1'b0;
    take_next      = 1'b0;
    last_next      = 1'b0;
    mark_next      = 1'b0;

    if (!run) begin
      state_next     = STATE_SEARCH;
      searching_next = 1'b0;
      taken_next     = '0;
      waited_next    = '0;
      since_next     = '0;
      confirmed_next = '0;
    end else begin

      // Samples as the correlator reports them
      if (corr_tick) begin
        case (state)
          STATE_SEARCH : begin
            if (searching || hit_enabled) begin
              first_next     = !searching;
              take_next      = 1'b1;
              last_next      = (taken == 4'(SPAN));
              searching_next = 1'b1;
              taken_next     = taken + 1'b1;
            end else if (waited + 1'b1 >= timeout) begin
              timed_out   = 1'b1;
              waited_next = '0;
            end else begin
              waited_next = waited + 1'b1;
            end
          end

          STATE_HOLD : begin
            since_next = since_tick;
            first_next = (since_tick == 16'(WINDOW_OPEN));
            take_next  = (since_tick >= 16'(WINDOW_OPEN)) && (since_tick <= 16'(WINDOW_CLOSE));
            last_next  = (since_tick == 16'(WINDOW_CLOSE));
          end

          STATE_SYNC : begin
            since_next = since_tick;
            if (since_tick >= frame_time) begin
              state_next  = STATE_SEARCH;
              waited_next = '0;
            end else begin
              first_next = (phase == 6'(WINDOW_OPEN));
              take_next  = (since_tick >= 16'(WINDOW_OPEN)) && ((phase >= 6'(WINDOW_OPEN)) || (phase <= 6'(SPAN)));
              last_next  = (phase == 6'(SPAN)) && (since_tick > 16'(SPAN));
            end
          end

          default : begin
            state_next = STATE_SEARCH;
          end
        endcase
      end

      // End of a window
      if (corr_done) begin
        case (state)
          STATE_SEARCH : begin
            searching_next = 1'b0;
            taken_next     = '0;
            since_next     = 16'(corr_peak_age);
            confirmed_next = '0;
            if (searching && corr_peak && (hold_peaks == '0)) begin
              state_next = STATE_SYNC;
              mark_next  = 1'b1;
            end else if (searching && corr_peak) begin
              state_next = STATE_HOLD;
            end
          end

          STATE_HOLD : begin
            if (!corr_peak) begin
              state_next  = STATE_SEARCH;
              waited_next = '0;
            end else if (confirmed + 1'b1 >= hold_peaks) begin
              state_next = STATE_SYNC;
              since_next = 16'(corr_peak_age);
              mark_next  = 1'b1;
            end else begin
              since_next     = 16'(corr_peak_age);
              confirmed_next = confirmed + 1'b1;
            end
          end

          STATE_SYNC : begin
            if (corr_peak) begin
              since_next = 16'(corr_peak_age);
              mark_next  = 1'b1;
            end
          end

          default : begin
            state_next = STATE_SEARCH;
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // State registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_SEARCH;
      searching    <= 1'b0;
      taken        <= '0;
      waited       <= '0;
      since        <= '0;
      confirmed    <= '0;
      window_first <= 1'b0;
      window_take  <= 1'b0;
      window_last  <= 1'b0;
      sync_mark    <= 1'b0;
    end else begin
      state        <= state_next;
      searching    <= searching_next;
      taken        <= taken_next;
      waited       <= waited_next;
      since        <= since_next;
      confirmed    <= confirmed_next;
      window_first <= first_next;
      window_take  <= take_next;
      window_last  <= last_next;
      sync_mark    <= mark_next;
    end
  end

  // --------------------------------------------------------------------------
  // Band and retune
  // --------------------------------------------------------------------------

  // The band and the retune pulse change on the same edge, so the word that
  // the retune crossing samples on the next edge is already the new band's.
  // A held decision whose band has since been disabled is not tuned to.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band   <= '0;
      retune <= 1'b0;
    end else begin
      retune <= timed_out;
      if (timed_out && decided && band_mask[chosen]) begin
        band <= chosen;
      end
    end
  end

  // --------------------------------------------------------------------------
  // FFT and detector clock gate
  // --------------------------------------------------------------------------

  logic       enable_next;
  logic [1:0] restart_left;

  assign enable_next = run && ((state_next == STATE_SEARCH) ||
                               ((state_next == STATE_SYNC) &&
                                ({1'b0, since_next} + 17'(RESTART_AHEAD) >= {1'b0, frame_time})));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_enable   <= 1'b0;
      fft_restart  <= 1'b0;
      restart_left <= '0;
    end else begin
      fft_enable  <= enable_next;
      fft_restart <= enable_next && (!fft_enable || (restart_left != '0));
      if (enable_next && !fft_enable) begin
        restart_left <= 2'(RESTART_HOLD - 1);
      end else if (restart_left != '0) begin
        restart_left <= restart_left - 1'b1;
      end
    end
  end

endmodule
