// ============================================================================
// cbr_sync.v         Multi-stage synchronizer
// ============================================================================

module cbr_sync #(
  parameter STAGES = 2,
  parameter WIDTH  = 1
) (
  input              clk,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stage [0:STAGES-1];

  integer index;

  // No reset on the stages, so each one feeds only the next
  always @(posedge clk) begin
    stage[0] <= d;
    for (index = 1; index < STAGES; index = index + 1)
      stage[index] <= stage[index-1];
  end

  assign q = stage[STAGES-1];

endmodule
