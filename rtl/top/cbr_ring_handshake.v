// ============================================================================
// cbr_ring_handshake.v  Four-phase request and acknowledge between clocks
// ============================================================================

module cbr_ring_handshake (
  input  source_clk,
  input  source_rst_n,
  input  source_valid,
  output source_launch,
  input  receive_clk,
  input  receive_rst_n,
  output receive_load
);

  reg  request;
  reg  acknowledge;
  reg  request_open;
  wire acknowledge_seen;
  wire request_seen;

  // ==========================================================================
  // Source side
  // ==========================================================================

  cbr_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_acknowledge_sync (
    .clk (source_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign source_launch = source_valid & ~request & ~acknowledge_seen;

  always @(posedge source_clk) begin
    if (!source_rst_n)
      request <= 1'b0;
    else if (source_launch)
      request <= 1'b1;
    else if (acknowledge_seen)
      request <= 1'b0;
  end

  // ==========================================================================
  // Receive side
  // ==========================================================================

  cbr_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_request_sync (
    .clk (receive_clk),
    .d   (request),
    .q   (request_seen)
  );

  // A request already up when the receiver leaves reset is acknowledged but
  // not loaded, because it may have been loaded before the reset. Only a
  // rising edge seen after the reset loads.
  assign receive_load = request_seen & ~acknowledge & request_open;

  always @(posedge receive_clk) begin
    if (!receive_rst_n) begin
      acknowledge  <= 1'b0;
      request_open <= 1'b0;
    end else begin
      acknowledge  <= request_seen;
      request_open <= request_open | ~request_seen;
    end
  end

endmodule
