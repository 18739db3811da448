// ============================================================================
// rxfe_fft.sv : 1024-point radix-2^2 SDF FFT
// ============================================================================

module rxfe_fft
  import rxfe_pkg::*;
#(
  parameter int FFT_WIDTH = 12
) (
  input  logic                 clk,
  input  logic                 root_clk,
  input  logic                 gate_enable,
  input  logic                 scan_en,
  input  logic                 rst_n,
  input  logic                 restart,
  input  logic                 in_valid,
  input  logic [FFT_WIDTH-1:0] in_i,
  input  logic [FFT_WIDTH-1:0] in_q,
  input  logic                 in_quiet,
  output logic                 out_valid,
  output logic [BIN_BITS-1:0]  out_index,
  output logic [FFT_WIDTH-1:0] out_i,
  output logic [FFT_WIDTH-1:0] out_q,
  output logic                 out_first,
  output logic                 out_last,
  output logic                 out_quiet,
  output logic                 out_discard
);

  // --------------------------------------------------------------------------
  // Slot grid
  // --------------------------------------------------------------------------

  // The grid starts on the first sample after reset or restart and then runs
  // freely, one slot every four cycles, because every stage works on a fixed
  // cycle of the slot.
  logic       running;
  logic [1:0] phase;
  logic [9:0] slot;
  logic       running_next;
  logic [1:0] phase_next;
  logic [9:0] slot_next;
  logic       take;

  // Next state, which the stages also decode into flops of their own
  always_comb begin
    running_next = running;
    phase_next   = phase;
    slot_next    = slot;
    if (restart) begin
      running_next = 1'b0;
      phase_next   = 2'd0;
      slot_next    = 10'd0;
    end else if (!running) begin
      running_next = in_valid;
    end else begin
      phase_next = phase + 2'd1;
      if (phase == 2'd3) begin
        slot_next = slot + 10'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase   <= 2'd0;
      slot    <= 10'd0;
      take    <= 1'b0;
    end else begin
      running <= running_next;
      phase   <= phase_next;
      slot    <= slot_next;
      take    <= running_next && phase_next == 2'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Input sample
  // --------------------------------------------------------------------------

  logic                        fresh;
  logic signed [FFT_WIDTH-1:0] held_i;
  logic signed [FFT_WIDTH-1:0] held_q;
  logic                        held_quiet;
  logic signed [FFT_WIDTH-1:0] sample_i;
  logic signed [FFT_WIDTH-1:0] sample_q;
  logic                        sample_quiet;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      held_i     <= in_i;
      held_q     <= in_q;
      held_quiet <= in_quiet;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else if (restart) begin
      fresh <= 1'b0;
    end else if (in_valid) begin
      fresh <= 1'b1;
    end else if (take) begin
      fresh <= 1'b0;
    end
  end

  // A slot without a new sample takes zero
  assign sample_quiet = fresh && held_quiet;

  // Stage 1 reads the sample only in the cycle after the take
  logic sample_clk;

  rxfe_clock_gate u_bank_gate (
    .clk         (root_clk),
    .enable      (gate_enable && take),
    .test_enable (scan_en),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_i <= fresh ? held_i : '0;
    sample_q <= fresh ? held_q : '0;
  end

  // --------------------------------------------------------------------------
  // Window tags
  // --------------------------------------------------------------------------

  localparam logic [1:0] OUTPUT_PHASE = 2'd2;

  logic       quiet_first;
  logic       discard_next;
  logic       pending;
  logic       pending_quiet;
  logic       pending_discard;
  logic       active;
  logic [9:0] bin_position;
  logic       output_cycle;
  logic       window_start;
  logic       emit;

  // The last butterfly works on the sample taken seven slots earlier
  assign bin_position = slot - 10'd6;
  assign output_cycle = running && phase == OUTPUT_PHASE;
  assign window_start = output_cycle && bin_position == 10'd0 && pending;
  assign emit         = output_cycle && (active || window_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_first     <= 1'b0;
      discard_next    <= 1'b1;
      pending         <= 1'b0;
      pending_quiet   <= 1'b0;
      pending_discard <= 1'b0;
      active          <= 1'b0;
      out_quiet       <= 1'b0;
      out_discard     <= 1'b0;
    end else if (restart) begin
      quiet_first     <= 1'b0;
      discard_next    <= 1'b1;
      pending         <= 1'b0;
      pending_quiet   <= 1'b0;
      pending_discard <= 1'b0;
      active          <= 1'b0;
      out_quiet       <= 1'b0;
      out_discard     <= 1'b0;
    end else begin
      if (take && slot == 10'd0) begin
        quiet_first <= sample_quiet;
      end

      if (take && slot == 10'd1023) begin
        pending         <= 1'b1;
        pending_quiet   <= quiet_first && sample_quiet;
        pending_discard <= discard_next;
        discard_next    <= 1'b0;
      end

      if (window_start) begin
        pending     <= 1'b0;
        active      <= 1'b1;
        out_quiet   <= pending_quiet;
        out_discard <= pending_discard;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pair 1: 512 and 256 lines in SRAM
  // --------------------------------------------------------------------------

  localparam int WIDTH_1 = FFT_WIDTH + 1;
  localparam int WIDTH_2 = FFT_WIDTH + 2;
  localparam int WIDTH_3 = FFT_WIDTH + 3;
  localparam int WIDTH_4 = FFT_WIDTH + 4;

  logic signed [FFT_WIDTH-1:0] stage_1_i;
  logic signed [FFT_WIDTH-1:0] stage_1_q;
  logic signed [WIDTH_1-1:0]   stage_2_i;
  logic signed [WIDTH_1-1:0]   stage_2_q;
  logic signed [WIDTH_1-1:0]   twiddle_1_i;
  logic signed [WIDTH_1-1:0]   twiddle_1_q;

  rxfe_fft_stage #(
    .IN_WIDTH  (FFT_WIDTH),
    .OUT_WIDTH (FFT_WIDTH),
    .LENGTH    (512),
    .STEP      (1),
    .ROUND     (1'b1),
    .MEMORY    (1)
  ) u_stage_1 (
    .clk          (clk),
    .root_clk     (root_clk),
    .gate_enable  (gate_enable),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .phase        (phase),
    .slot         (slot),
    .running_next (running_next),
    .phase_next   (phase_next),
    .slot_next    (slot_next),
    .in_i         (sample_i),
    .in_q         (sample_q),
    .out_i        (stage_1_i),
    .out_q        (stage_1_q)
  );

  rxfe_fft_stage #(
    .IN_WIDTH  (FFT_WIDTH),
    .OUT_WIDTH (WIDTH_1),
    .LENGTH    (256),
    .STEP      (2),
    .ROUND     (1'b0),
    .ROTATE    (1'b1),
    .MEMORY    (1)
  ) u_stage_2 (
    .clk          (clk),
    .root_clk     (root_clk),
    .gate_enable  (gate_enable),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .phase        (phase),
    .slot         (slot),
    .running_next (running_next),
    .phase_next   (phase_next),
    .slot_next    (slot_next),
    .in_i         (stage_1_i),
    .in_q         (stage_1_q),
    .out_i        (stage_2_i),
    .out_q        (stage_2_q)
  );

  rxfe_fft_twiddle #(
    .WIDTH (WIDTH_1),
    .PAIR  (1),
    .STEP  (2)
  ) u_twiddle_1 (
    .clk         (clk),
    .root_clk    (root_clk),
    .gate_enable (gate_enable),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .phase_next  (phase_next),
    .slot_next   (slot_next),
    .in_i         (stage_2_i),
    .in_q         (stage_2_q),
    .out_i        (twiddle_1_i),
    .out_q        (twiddle_1_q)
  );

  // --------------------------------------------------------------------------
  // Pair 2: 128 line two samples a word, 64 line in SRAM
  // --------------------------------------------------------------------------

  logic signed [WIDTH_1-1:0] stage_3_i;
  logic signed [WIDTH_1-1:0] stage_3_q;
  logic signed [WIDTH_2-1:0] stage_4_i;
  logic signed [WIDTH_2-1:0] stage_4_q;
  logic signed [WIDTH_2-1:0] twiddle_2_i;
  logic signed [WIDTH_2-1:0] twiddle_2_q;

  rxfe_fft_stage #(
    .IN_WIDTH   (WIDTH_1),
    .OUT_WIDTH  (WIDTH_1),
    .LENGTH     (128),
    .STEP       (8),
    .ROUND      (1'b1),
    .MEMORY     (2),
    .SRAM_WIDTH (64)
  ) u_stage_3 (
    .clk          (clk),
    .root_clk     (root_clk),
    .gate_enable  (gate_enable),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .phase        (phase),
    .slot         (slot),
    .running_next (running_next),
    .phase_next   (phase_next),
    .slot_next    (slot_next),
    .in_i         (twiddle_1_i),
    .in_q         (twiddle_1_q),
    .out_i        (stage_3_i),
    .out_q        (stage_3_q)
  );

  rxfe_fft_stage #(
    .IN_WIDTH   (WIDTH_1),
    .OUT_WIDTH  (WIDTH_2),
    .LENGTH     (64),
    .STEP       (9),
    .ROUND      (1'b0),
    .ROTATE     (1'b1),
    .MEMORY     (1),
    .SRAM_WIDTH (64)
  ) u_stage_4 (
    .clk          (clk),
    .root_clk     (root_clk),
    .gate_enable  (gate_enable),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .phase        (phase),
    .slot         (slot),
    .running_next (running_next),
    .phase_next   (phase_next),
    .slot_next    (slot_next),
    .in_i         (stage_3_i),
    .in_q         (stage_3_q),
    .out_i        (stage_4_i),
    .out_q        (stage_4_q)
  );

  rxfe_fft_twiddle #(
    .WIDTH (WIDTH_2),
    .PAIR  (2),
    .STEP  (9)
  ) u_twiddle_2 (
    .clk         (clk),
    .root_clk    (root_clk),
    .gate_enable (gate_enable),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .phase_next  (phase_next),
    .slot_next   (slot_next),
    .in_i         (stage_4_i),
    .in_q         (stage_4_q),
    .out_i        (twiddle_2_i),
    .out_q        (twiddle_2_q)
  );

  // --------------------------------------------------------------------------
  // Pair 3: 32 and 16 lines in flops
  // --------------------------------------------------------------------------

  logic signed [WIDTH_2-1:0] stage_5_i;
  logic signed [WIDTH_2-1:0] stage_5_q;
  logic signed [WIDTH_3-1:0] stage_6_i;
  logic signed [WIDTH_3-1:0] stage_6_q;
  logic signed [WIDTH_3-1:0] twiddle_3_i;
  logic signed [WIDTH_3-1:0] twiddle_3_q;

  rxfe_fft_stage #(
    .IN_WIDTH  (WIDTH_2),
    .OUT_WIDTH (WIDTH_2),
    .LENGTH    (32),
    .STEP      (15),
    .ROUND     (1'b1)
  ) u_stage_5 (
    .clk          (clk),
    .root_clk     (root_clk),
    .gate_enable  (gate_enable),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .phase        (phase),
    .slot         (slot),
    .running_next (running_next),
    .phase_next   (phase_next),
    .slot_next    (slot_next),
    .in_i         (twiddle_2_i),
    .in_q         (twiddle_2_q),
    .out_i        (stage_5_i),
    .out_q        (stage_5_q)
  );

  rxfe_fft_stage #(
    .IN_WIDTH  (WIDTH_2),
    .OUT_WIDTH (WIDTH_3),
    .LENGTH    (16),
    .STEP      (16),
    .ROUND     (1'b0),
    .ROTATE    (1'b1)
  ) u_stage_6 (
    .clk          (clk),
    .root_clk     (root_clk),
    .gate_enable  (gate_enable),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .phase        (phase),
    .slot         (slot),
    .running_next (running_next),
    .phase_next   (phase_next),
    .slot_next    (slot_next),
    .in_i         (stage_5_i),
    .in_q         (stage_5_q),
    .out_i        (stage_6_i),
    .out_q        (stage_6_q)
  );

  rxfe_fft_twiddle #(
    .WIDTH (WIDTH_3),
    .PAIR  (3),
    .STEP  (16)
  ) u_twiddle_3 (
    .clk         (clk),
    .root_clk    (root_clk),
    .gate_enable (gate_enable),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .phase_next  (phase_next),
    .slot_next   (slot_next),
    .in_i         (stage_6_i),
    .in_q         (stage_6_q),
    .out_i        (twiddle_3_i),
    .out_q        (twiddle_3_q)
  );

  // --------------------------------------------------------------------------
  // Pair 4: 8 and 4 lines in flops
  // --------------------------------------------------------------------------

  logic signed [WIDTH_3-1:0] stage_7_i;
  logic signed [WIDTH_3-1:0] stage_7_q;
  logic signed [WIDTH_4-1:0] stage_8_i;
  logic signed [WIDTH_4-1:0] stage_8_q;
  logic signed [WIDTH_4-1:0] twiddle_4_i;
  logic signed [WIDTH_4-1:0] twiddle_4_q;

  rxfe_fft_stage #(
    .IN_WIDTH  (WIDTH_3),
    .OUT_WIDTH (WIDTH_3),
    .LENGTH    (8),
    .STEP      (22),
    .ROUND     (1'b1)
  ) u_stage_7 (
    .clk          (clk),
    .root_clk     (root_clk),
    .gate_enable  (gate_enable),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .phase        (phase),
    .slot         (slot),
    .running_next (running_next),
    .phase_next   (phase_next),
    .slot_next    (slot_next),
    .in_i         (twiddle_3_i),
    .in_q         (twiddle_3_q),
    .out_i        (stage_7_i),
    .out_q        (stage_7_q)
  );

  rxfe_fft_stage #(
    .IN_WIDTH  (WIDTH_3),
    .OUT_WIDTH (WIDTH_4),
    .LENGTH    (4),
    .STEP      (23),
    .ROUND     (1'b0),
    .ROTATE    (1'b1)
  ) u_stage_8 (
    .clk          (clk),
    .root_clk     (root_clk),
    .gate_enable  (gate_enable),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .phase        (phase),
    .slot         (slot),
    .running_next (running_next),
    .phase_next   (phase_next),
    .slot_next    (slot_next),
    .in_i         (stage_7_i),
    .in_q         (stage_7_q),
    .out_i        (stage_8_i),
    .out_q        (stage_8_q)
  );

  rxfe_fft_twiddle #(
    .WIDTH (WIDTH_4),
    .PAIR  (4),
    .STEP  (23)
  ) u_twiddle_4 (
    .clk         (clk),
    .root_clk    (root_clk),
    .gate_enable (gate_enable),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .phase_next  (phase_next),
    .slot_next   (slot_next),
    .in_i         (stage_8_i),
    .in_q         (stage_8_q),
    .out_i        (twiddle_4_i),
    .out_q        (twiddle_4_q)
  );

  // --------------------------------------------------------------------------
  // Pair 5: 2 and 1 lines in flops, output
  // --------------------------------------------------------------------------

  logic signed [WIDTH_4-1:0]   stage_9_i;
  logic signed [WIDTH_4-1:0]   stage_9_q;
  logic signed [FFT_WIDTH-1:0] stage_10_i;
  logic signed [FFT_WIDTH-1:0] stage_10_q;

  rxfe_fft_stage #(
    .IN_WIDTH  (WIDTH_4),
    .OUT_WIDTH (WIDTH_4),
    .LENGTH    (2),
    .STEP      (29),
    .ROUND     (1'b1)
  ) u_stage_9 (
    .clk          (clk),
    .root_clk     (root_clk),
    .gate_enable  (gate_enable),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .phase        (phase),
    .slot         (slot),
    .running_next (running_next),
    .phase_next   (phase_next),
    .slot_next    (slot_next),
    .in_i         (twiddle_4_i),
    .in_q         (twiddle_4_q),
    .out_i        (stage_9_i),
    .out_q        (stage_9_q)
  );

  // Saturates the pair's WIDTH_5 result to the output width
  rxfe_fft_stage #(
    .IN_WIDTH  (WIDTH_4),
    .OUT_WIDTH (FFT_WIDTH),
    .LENGTH    (1),
    .STEP      (30),
    .ROUND     (1'b0),
    .ROTATE    (1'b1)
  ) u_stage_10 (
    .clk          (clk),
    .root_clk     (root_clk),
    .gate_enable  (gate_enable),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .phase        (phase),
    .slot         (slot),
    .running_next (running_next),
    .phase_next   (phase_next),
    .slot_next    (slot_next),
    .in_i         (stage_9_i),
    .in_q         (stage_9_q),
    .out_i        (stage_10_i),
    .out_q        (stage_10_q)
  );

  assign out_i = stage_10_i;
  assign out_q = stage_10_q;

  // --------------------------------------------------------------------------
  // Bin index and strobes
  // --------------------------------------------------------------------------

  logic [BIN_BITS-1:0] reversed;

  always_comb begin
    for (int bit_index = 0; bit_index < BIN_BITS; bit_index++) begin
      reversed[bit_index] = bin_position[BIN_BITS-1-bit_index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_index <= '0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= emit && !restart;
      if (emit) begin
        out_index <= reversed;
        out_first <= bin_position == 10'd0;
        out_last  <= bin_position == 10'd1023;
      end
    end
  end

endmodule
