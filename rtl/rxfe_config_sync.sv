// ============================================================================
// rxfe_config_sync.sv : setting toggle handshake, core to adc
// ============================================================================

module rxfe_config_sync #(
  parameter int WIDTH       = 10,
  parameter int RESET_VALUE = 830
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_value,
  output logic             src_busy,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_value
);

  // --------------------------------------------------------------------------
  // Source side
  // --------------------------------------------------------------------------

  logic             request;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             resend;
  logic             launch;
  logic [WIDTH-1:0] held_value;

  assign src_busy = (request != acknowledge_sync);
  assign launch = !src_busy && (resend || (src_value != held_value));

  // Request toggle and held value. resend is set by reset, so the current
  // value goes out once both sides are out of reset.
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request    <= 1'b0;
      resend     <= 1'b1;
      held_value <= WIDTH'(RESET_VALUE);
    end else if (launch) begin
      request    <= !request;
      resend     <= 1'b0;
      held_value <= src_value;
    end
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
  logic load;

  // Request into adc
  rxfe_sync_cell u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign load = (request_sync != acknowledge);

  // Delay register of the adc side, defined from reset on
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_value   <= WIDTH'(RESET_VALUE);
    end else begin
      acknowledge <= request_sync;
      if (load) begin
        dst_value <= held_value;
      end
    end
  end

endmodule
