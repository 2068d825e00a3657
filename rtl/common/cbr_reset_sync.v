// ============================================================================
// cbr_reset_sync.v   Reset synchronizer, synchronous assert and release
// ============================================================================

module cbr_reset_sync #(
  parameter STAGES = 3
) (
  input  clk,
  input  reset_pin_n,
  output rst_n
);

  cbr_sync #(
    .STAGES (STAGES),
    .WIDTH  (1)
  ) u_sync (
    .clk (clk),
    .d   (reset_pin_n),
    .q   (rst_n)
  );

endmodule
