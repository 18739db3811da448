// ============================================================================
// rxfe_async_fifo.sv : dual-clock FIFO with Gray-coded pointers
// ============================================================================

module rxfe_async_fifo #(
  parameter int WIDTH      = 16,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_ready,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,

  input  logic             scan_en
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_BITS = DEPTH_LOG2 + 1;

  // Full when the pointers differ in their two top Gray bits only
  localparam logic [PTR_BITS-1:0] FULL_MASK = PTR_BITS'(3) << (DEPTH_LOG2 - 1);

  logic [DEPTH-1:0][WIDTH-1:0] store;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic [PTR_BITS-1:0] wr_binary;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] rd_gray_sync;
  logic [PTR_BITS-1:0] wr_binary_next;
  logic                push;

  assign wr_full = (wr_gray == (rd_gray_sync ^ FULL_MASK));
  assign push = wr_valid && !wr_full;
  assign wr_binary_next = wr_binary + PTR_BITS'(1);

  // A word offered while full is dropped
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (push) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // A gate for each word
  for (genvar k = 0; k < DEPTH; k++) begin : g_word
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (wr_clk),
      .enable      (push && (wr_binary[DEPTH_LOG2-1:0] == DEPTH_LOG2'(k))),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      store[k] <= wr_data;
    end
  end

  // --------------------------------------------------------------------------
  // Pointer synchronizers
  // --------------------------------------------------------------------------

  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] wr_gray_sync;

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_sync
    rxfe_sync_cell u_wr_gray_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_sync[i])
    );

    rxfe_sync_cell u_rd_gray_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_sync[i])
    );
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic [PTR_BITS-1:0] rd_binary;
  logic [PTR_BITS-1:0] rd_binary_next;
  logic                stored;
  logic                load;

  // The output register loads only on a word that the synchronized write
  // pointer has shown to be complete
  assign stored = (rd_gray != wr_gray_sync);
  assign load = stored && (!rd_valid || rd_ready);
  assign rd_binary_next = rd_binary + PTR_BITS'(1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_valid <= 1'b0;
    end else if (load) begin
      rd_valid <= 1'b1;
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  // Read pointer and output word. The gate also opens while rd_rst_n is
  // low, because in simulation a register behind a closed gate takes its
  // reset only on a fall of rd_rst_n, and a reset that is low from the start
  // has none.
  if (1'b1) begin : g_read
    logic bank_clk;

    rxfe_clock_gate u_bank_gate (
      .clk         (rd_clk),
      .enable      (load | ~rd_rst_n),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        rd_binary <= '0;
        rd_gray   <= '0;
        rd_data   <= '0;
      end else begin
        rd_binary <= rd_binary_next;
        rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
        rd_data   <= store[rd_binary[DEPTH_LOG2-1:0]];
      end
    end
  end

endmodule
