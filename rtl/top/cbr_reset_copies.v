// ============================================================================
// cbr_reset_copies.v  Registered copies of a synchronized reset
// ============================================================================

module cbr_reset_copies #(
  parameter COPIES = 1
) (
  input                   clk,
  input                   reset_in_n,
  output reg [COPIES-1:0] rst_n
);

  // Each copy is its own register, so it drives only its own branch
  always @(posedge clk) begin
    rst_n <= {COPIES{reset_in_n}};
  end

endmodule
