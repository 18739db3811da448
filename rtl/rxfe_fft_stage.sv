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
  parameter bit HOLD       = 1'b0,  // output held for the twiddle stage
  parameter int MEMORY     = 0,     // 0 flops, 1 SRAM, 2 SRAM two samples a word
  parameter int SRAM_WIDTH = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        running,
  input  logic [1:0]                  phase,
  input  logic [9:0]                  slot,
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

  logic [9:0] position;
  logic       butterfly_cycle;
  logic       second_half;
  logic       rotate;

  // Constant over the four cycles from the read request to the butterfly.
  // The lines ahead of this stage delay the window by 1024 - 2 LENGTH.
  assign position = 10'(({slot, phase} - 12'(STEP - 3)) >> 2) + 10'(2 * LENGTH);

  assign butterfly_cycle = (phase == BUTTERFLY_PHASE);
  assign second_half     = position[LOG_LENGTH];

  if (ROTATE) begin : g_rotate
    assign rotate = position[LOG_LENGTH+1];
  end else begin : g_no_rotate
    assign rotate = 1'b0;
  end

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

  always_ff @(posedge clk) begin
    if (!HOLD || butterfly_cycle) begin
      out_i <= saturate(scale(sum_i));
      out_q <= saturate(scale(sum_q));
    end
  end

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------

  if (MEMORY == 0) begin : g_flops

    // The line shifts one digit every cycle and a sample is loaded every
    // fourth, so no register needs a hold multiplexer. The three extra digit
    // stages align the oldest sample with the butterfly cycle.
    localparam int DIGIT  = (2 * LINE_WIDTH + 3) / 4;
    localparam int STAGES = 4 * LENGTH + 3;

    logic [4*DIGIT-1:0]      word_in;
    logic [4*DIGIT-1:0]      word_out;
    logic [STAGES*DIGIT-1:0] line;

    assign word_in = (4*DIGIT)'({line_in_i, line_in_q});

    always_ff @(posedge clk) begin
      line[STAGES*DIGIT-1:4*DIGIT] <= line[(STAGES-1)*DIGIT-1:3*DIGIT];
      line[4*DIGIT-1:DIGIT]        <= butterfly_cycle ? word_in[4*DIGIT-1:DIGIT] : line[3*DIGIT-1:0];
      line[DIGIT-1:0]              <= word_in[DIGIT-1:0];
    end

    assign word_out = line[STAGES*DIGIT-1:(STAGES-4)*DIGIT];

    assign line_out_i = word_out[2*LINE_WIDTH-1:LINE_WIDTH];
    assign line_out_q = word_out[LINE_WIDTH-1:0];

  end else begin : g_sram

    // Two samples a word: even positions read, odd positions write
    localparam bit PACKED    = (MEMORY == 2);
    localparam int WORDS     = PACKED ? LENGTH / 2 : LENGTH;
    localparam int ADDR_BITS = $clog2(WORDS);

    logic                  even;
    logic                  read_request;
    logic                  write_request;
    logic                  sram_enable;
    logic                  sram_write;
    logic [ADDR_BITS-1:0]  sram_addr;
    logic [SRAM_WIDTH-1:0] sram_wdata;
    logic [SRAM_WIDTH-1:0] sram_rdata;
    logic [31:0]           sample_in;
    logic [31:0]           sample_out;

    assign even          = !PACKED || !position[0];
    assign read_request  = running && phase == READ_PHASE && even;
    assign write_request = running && butterfly_cycle && (!PACKED || !even);
    assign sample_in     = {16'(line_in_i), 16'(line_in_q)};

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

    if (PACKED) begin : g_packed
      logic [31:0] held;

      always_ff @(posedge clk) begin
        if (butterfly_cycle && even) begin
          held <= sample_in;
        end
      end

      always_ff @(posedge clk) begin
        sram_addr  <= position[ADDR_BITS:1];
        sram_wdata <= {held, sample_in};
      end

      assign sample_out = even ? sram_rdata[63:32] : sram_rdata[31:0];
    end else begin : g_single
      always_ff @(posedge clk) begin
        sram_addr  <= position[ADDR_BITS-1:0];
        sram_wdata <= SRAM_WIDTH'(sample_in);
      end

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
