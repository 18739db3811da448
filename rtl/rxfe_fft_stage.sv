// ============================================================================
// rxfe_fft_stage.sv : FFT butterfly with its delay line
// ============================================================================

module rxfe_fft_stage #(
  parameter int IN_WIDTH   = 12,
  parameter int OUT_WIDTH  = 12,
  parameter int LENGTH     = 512,
  parameter int STEP       = 1,     // butterfly cycle after the take
  parameter bit ROUND      = 1'b1,  // halve the output
  parameter bit ROTATE     = 1'b0,  // -j on the second half of odd blocks
  parameter int MEMORY     = 0,     // 0 flops, 1 SRAM, 2 SRAM two samples a word
  parameter int SRAM_WIDTH = 32
) (
  input  logic                        clk,
  input  logic                        root_clk,
  input  logic                        gate_enable,
  input  logic                        scan_en,
  input  logic                        rst_n,
  input  logic [1:0]                  phase,
  input  logic [9:0]                  slot,
  input  logic                        running_next,
  input  logic [1:0]                  phase_next,
  input  logic [9:0]                  slot_next,
  input  logic signed [IN_WIDTH-1:0]  in_i,
  input  logic signed [IN_WIDTH-1:0]  in_q,
  output logic signed [OUT_WIDTH-1:0] out_i,
  output logic signed [OUT_WIDTH-1:0] out_q
);

  // --------------------------------------------------------------------------
  // Sample position
  // --------------------------------------------------------------------------

  localparam int LINE_WIDTH = IN_WIDTH + 1;
  localparam int LOG_LENGTH = $clog2(LENGTH);

  localparam logic [1:0] BUTTERFLY_PHASE = 2'(STEP % 4);
  localparam logic [1:0] READ_PHASE      = 2'((STEP + 1) % 4);

  // Constant over the four cycles from the read request to the butterfly.
  // The lines ahead of this stage delay the window by 1024 - 2 LENGTH.
  function automatic logic [9:0] position_at(input logic [9:0] at_slot, input logic [1:0] at_phase);
    position_at = 10'(({at_slot, at_phase} - 12'(STEP - 3)) >> 2) + 10'(2 * LENGTH);
  endfunction

  localparam logic [9:0] RESET_POSITION = position_at(10'd0, 2'd0);

  logic [9:0] position;
  logic [9:0] position_next;
  logic       butterfly_cycle;
  logic       second_half;
  logic       rotate;

  assign position      = position_at(slot, phase);
  assign position_next = position_at(slot_next, phase_next);

  // Decoded a cycle ahead from the counters' next state, so that the
  // butterfly selects start at flops beside the stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      butterfly_cycle <= 1'b0;
      second_half     <= RESET_POSITION[LOG_LENGTH];
    end else begin
      butterfly_cycle <= running_next && phase_next == BUTTERFLY_PHASE;
      second_half     <= position_next[LOG_LENGTH];
    end
  end

  if (ROTATE) begin : g_rotate
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rotate <= RESET_POSITION[LOG_LENGTH+1];
      end else begin
        rotate <= position_next[LOG_LENGTH+1];
      end
    end
  end else begin : g_no_rotate
    assign rotate = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic bank_clk;

  rxfe_clock_gate u_bank_gate (
    .clk         (root_clk),
    .enable      (gate_enable && butterfly_cycle),
    .test_enable (scan_en),
    .gclk        (bank_clk)
  );

  // --------------------------------------------------------------------------
  // Butterfly
  // --------------------------------------------------------------------------

  // The rotated operand is -j x = (x_q, -x_i), so the real path takes x_q and
  // the imaginary path swaps its add and subtract
  logic signed [LINE_WIDTH-1:0] line_out_i;
  logic signed [LINE_WIDTH-1:0] line_out_q;
  logic signed [LINE_WIDTH-1:0] line_in_i;
  logic signed [LINE_WIDTH-1:0] line_in_q;
  logic signed [LINE_WIDTH-1:0] operand_i;
  logic signed [LINE_WIDTH-1:0] operand_q;
  logic signed [LINE_WIDTH-1:0] sum_i;
  logic signed [LINE_WIDTH-1:0] sum_q;
  logic signed [LINE_WIDTH-1:0] difference_i;
  logic signed [LINE_WIDTH-1:0] difference_q;

  assign operand_i = second_half ? LINE_WIDTH'(rotate ? in_q : in_i) : '0;
  assign operand_q = second_half ? LINE_WIDTH'(rotate ? in_i : in_q) : '0;

  assign sum_i        = line_out_i + operand_i;
  assign difference_i = line_out_i - operand_i;
  assign sum_q        = rotate ? line_out_q - operand_q : line_out_q + operand_q;
  assign difference_q = rotate ? line_out_q + operand_q : line_out_q - operand_q;

  assign line_in_i = second_half ? difference_i : LINE_WIDTH'(in_i);
  assign line_in_q = second_half ? difference_q : LINE_WIDTH'(in_q);

  // --------------------------------------------------------------------------
  // Scaling and output register
  // --------------------------------------------------------------------------

  // Halve with rounding half to odd, which needs no carry and cannot overflow
  function automatic logic signed [LINE_WIDTH-1:0] scale(input logic signed [LINE_WIDTH-1:0] value);
    if (ROUND) begin
      scale = {value[LINE_WIDTH-1], value[LINE_WIDTH-1:2], value[1] | value[0]};
    end else begin
      scale = value;
    end
  endfunction

  localparam logic signed [LINE_WIDTH-1:0] OUT_HIGH = LINE_WIDTH'((64'sd1 <<< (OUT_WIDTH - 1)) - 1);
  localparam logic signed [LINE_WIDTH-1:0] OUT_LOW  = LINE_WIDTH'(-(64'sd1 <<< (OUT_WIDTH - 1)));

  function automatic logic signed [OUT_WIDTH-1:0] saturate(input logic signed [LINE_WIDTH-1:0] value);
    if (value > OUT_HIGH) begin
      saturate = OUT_WIDTH'(OUT_HIGH);
    end else if (value < OUT_LOW) begin
      saturate = OUT_WIDTH'(OUT_LOW);
    end else begin
      saturate = OUT_WIDTH'(value);
    end
  endfunction

  // The next stage reads the output in the cycle after the butterfly and a
  // twiddle stage over the four cycles after it, so it loads on the
  // butterfly cycle alone
  always_ff @(posedge bank_clk) begin
    out_i <= saturate(scale(sum_i));
    out_q <= saturate(scale(sum_q));
  end

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------

  if (MEMORY == 0) begin : g_flops

    // One word per sample, shifted on the butterfly cycle
    logic [LENGTH-1:0][2*LINE_WIDTH-1:0] line;

    always_ff @(posedge bank_clk) begin
      line[0] <= {line_in_i, line_in_q};
      for (int word = 1; word < LENGTH; word++) begin
        line[word] <= line[word-1];
      end
    end

    assign line_out_i = line[LENGTH-1][2*LINE_WIDTH-1:LINE_WIDTH];
    assign line_out_q = line[LENGTH-1][LINE_WIDTH-1:0];

  end else begin : g_sram

    // Two samples a word: even positions read, odd positions write
    localparam bit PACKED    = (MEMORY == 2);
    localparam int WORDS     = PACKED ? LENGTH / 2 : LENGTH;
    localparam int ADDR_BITS = $clog2(WORDS);
    localparam int ADDR_LOW  = PACKED ? 1 : 0;

    logic                  read_cycle;
    logic                  even;
    logic                  read_request;
    logic                  write_request;
    logic                  sram_enable;
    logic                  sram_write;
    logic [ADDR_BITS-1:0]  sram_addr;
    logic [SRAM_WIDTH-1:0] sram_wdata;
    logic [SRAM_WIDTH-1:0] sram_rdata;
    logic [31:0]           sample_out;

    // Each component is sign-extended to 16 bits in the word, so only the
    // line width is registered
    function automatic logic [31:0] sram_sample(input logic [2*LINE_WIDTH-1:0] sample);
      sram_sample = {16'($signed(sample[2*LINE_WIDTH-1:LINE_WIDTH])), 16'($signed(sample[LINE_WIDTH-1:0]))};
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_cycle <= 1'b0;
      end else begin
        read_cycle <= running_next && phase_next == READ_PHASE;
      end
    end

    assign read_request  = read_cycle && even;
    assign write_request = butterfly_cycle && (!PACKED || !even);

    // Requests
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sram_enable <= 1'b0;
        sram_write  <= 1'b0;
      end else begin
        sram_enable <= read_request || write_request;
        sram_write  <= write_request;
      end
    end

    always_ff @(posedge clk) begin
      sram_addr <= position[ADDR_LOW+ADDR_BITS-1:ADDR_LOW];
    end

    if (PACKED) begin : g_packed
      logic [2*LINE_WIDTH-1:0] held;
      logic [2*LINE_WIDTH-1:0] write_sample;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          even <= !RESET_POSITION[0];
        end else begin
          even <= !position_next[0];
        end
      end

      // The even sample stays in held until after its odd partner's write
      always_ff @(posedge bank_clk) begin
        if (even) begin
          held <= {line_in_i, line_in_q};
        end
        write_sample <= {line_in_i, line_in_q};
      end

      assign sram_wdata = {sram_sample(held), sram_sample(write_sample)};
      assign sample_out = even ? sram_rdata[63:32] : sram_rdata[31:0];
    end else begin : g_single
      logic [2*LINE_WIDTH-1:0] write_sample;

      assign even = 1'b1;

      always_ff @(posedge bank_clk) begin
        write_sample <= {line_in_i, line_in_q};
      end

      assign sram_wdata = SRAM_WIDTH'(sram_sample(write_sample));
      assign sample_out = sram_rdata[31:0];
    end

    rxfe_sram_sp #(
      .WORDS (WORDS),
      .WIDTH (SRAM_WIDTH)
    ) u_sram (
      .clk    (clk),
      .enable (sram_enable),
      .write  (sram_write),
      .addr   (sram_addr),
      .wdata  (sram_wdata),
      .rdata  (sram_rdata)
    );

    assign line_out_i = sample_out[16+LINE_WIDTH-1:16];
    assign line_out_q = sample_out[LINE_WIDTH-1:0];

  end

endmodule
