// ============================================================================
// rxfe_delay.sv : raw sample delay buffer, five samples per word
// ============================================================================

module rxfe_delay
  import rxfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [ADC_WIDTH-1:0]  in_sample,
  input  logic [DELAY_BITS-1:0] delay_words,
  output logic [ADC_WIDTH-1:0]  out_sample
);

  localparam int WORDS      = 1024;
  localparam int WORD_WIDTH = 64;
  localparam int PACK       = 5;

  // --------------------------------------------------------------------------
  // Slot phase
  // --------------------------------------------------------------------------

  logic [2:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (phase == 3'(PACK - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Packing
  // --------------------------------------------------------------------------

  logic [ADC_WIDTH-1:0] pack [PACK-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < PACK - 1; k++) begin
        pack[k] <= '0;
      end
    end else if (phase != 3'(PACK - 1)) begin
      pack[phase[1:0]] <= in_sample;
    end
  end

  // --------------------------------------------------------------------------
  // Write pointer and fill state
  // --------------------------------------------------------------------------

  logic [DELAY_BITS-1:0] write_addr;
  logic                  filled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      filled     <= 1'b0;
    end else if (phase == 3'(PACK - 1)) begin
      write_addr <= write_addr + 1'b1;
      if (&write_addr) begin
        filled <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // SRAM requests
  // --------------------------------------------------------------------------

  // Write in phase 4, read in phase 2 of every slot
  logic [DELAY_BITS-1:0] read_addr;
  logic                  read_written;
  logic                  sram_enable;
  logic                  sram_write;
  logic [DELAY_BITS-1:0] sram_addr;
  logic                  request_written;

  assign read_addr    = write_addr - delay_words;
  assign read_written = filled | (read_addr < write_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable     <= 1'b0;
      sram_write      <= 1'b0;
      sram_addr       <= '0;
      request_written <= 1'b0;
    end else begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
      if (phase == 3'd1) begin
        sram_enable     <= 1'b1;
        sram_addr       <= read_addr;
        request_written <= read_written;
      end
      if (phase == 3'd3) begin
        sram_enable <= 1'b1;
        sram_write  <= 1'b1;
        sram_addr   <= write_addr;
      end
    end
  end

  // The fifth sample comes straight from the capture register, which holds it through phase 4
  logic [WORD_WIDTH-1:0] sram_wdata;
  logic [WORD_WIDTH-1:0] sram_rdata;

  assign sram_wdata = {4'b0, in_sample, pack[3], pack[2], pack[1], pack[0]};

  rxfe_sram_sp #(
    .WORDS (WORDS),
    .WIDTH (WORD_WIDTH)
  ) u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata)
  );

  // --------------------------------------------------------------------------
  // Unpacking
  // --------------------------------------------------------------------------

  // Read data arrives in phase 4 and holds until phase 3 of the next slot
  logic                 word_written;
  logic [2:0]           select;
  logic [ADC_WIDTH-1:0] word_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_written <= 1'b0;
    end else if (phase == 3'd3) begin
      word_written <= request_written;
    end
  end

  assign select = (phase == 3'(PACK - 1)) ? 3'd0 : phase + 3'd1;

  always_comb begin
    case (select)
      3'd0:    word_sample = sram_rdata[0*ADC_WIDTH +: ADC_WIDTH];
      3'd1:    word_sample = sram_rdata[1*ADC_WIDTH +: ADC_WIDTH];
      3'd2:    word_sample = sram_rdata[2*ADC_WIDTH +: ADC_WIDTH];
      3'd3:    word_sample = sram_rdata[3*ADC_WIDTH +: ADC_WIDTH];
      default: word_sample = sram_rdata[4*ADC_WIDTH +: ADC_WIDTH];
    endcase
  end

  // Send zeros for words not written since reset, which hold power-up contents
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sample <= '0;
    end else begin
      out_sample <= word_written ? word_sample : '0;
    end
  end

endmodule
