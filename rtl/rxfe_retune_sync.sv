// ============================================================================
// rxfe_retune_sync.sv : NCO word toggle handshake, core to adc
// ============================================================================

module rxfe_retune_sync
  import rxfe_pkg::*;
(
  input  logic                src_clk,
  input  logic                src_rst_n,
  input  logic                send,
  input  logic [NCO_BITS-1:0] src_word,
  output logic                src_busy,

  input  logic                dst_clk,
  input  logic                dst_rst_n,
  output logic                dst_load,
  output logic [NCO_BITS-1:0] dst_word,

  input  logic                scan_en
);

  // --------------------------------------------------------------------------
  // Source side
  // --------------------------------------------------------------------------

  logic                request;
  logic                acknowledge;
  logic                acknowledge_sync;
  logic                pending;
  logic                in_flight;
  logic                launch;
  logic [NCO_BITS-1:0] held_word;
  logic                bank_clk;

  assign in_flight = (request != acknowledge_sync);
  assign launch = (send || pending) && !in_flight;
  assign src_busy = in_flight || pending;

  // Request toggle and pending send. pending is set by reset, so the word of
  // the current band goes out once both sides are out of reset.
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
      pending <= 1'b1;
    end else if (launch) begin
      request <= !request;
      pending <= 1'b0;
    end else if (send) begin
      pending <= 1'b1;
    end
  end

  rxfe_clock_gate u_bank_gate (
    .clk         (src_clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gclk        (bank_clk)
  );

  // No reset here, so a load made while the source enters reset sees a steady word
  always_ff @(posedge bank_clk) begin
    held_word <= src_word;
  end

  // Acknowledge back to the source
  rxfe_sync_cell u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // --------------------------------------------------------------------------
  // Destination side
  // --------------------------------------------------------------------------

  logic request_sync;

  // Request into adc
  rxfe_sync_cell u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // Detect straight from the synchronizer to save an adc cycle of the retune budget
  assign dst_load = (request_sync != acknowledge);
  assign dst_word = held_word;

endmodule
