// ============================================================================
// cbr_status_counter.v  Saturating 32-bit event counter
// ============================================================================

module cbr_status_counter #(
  parameter STEP_WIDTH = 5
) (
  input                  clk,
  input                  rst_n,
  input                  scan_en,
  input                  clear,
  input [STEP_WIDTH-1:0] step,
  output reg [31:0]      count
);

  wire        count_clk;
  wire [32:0] sum = {1'b0, count} + {{(33 - STEP_WIDTH){1'b0}}, step};
  wire        load = ~rst_n | clear | (|step);

  cbr_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always @(posedge count_clk) begin
    if (!rst_n || clear)
      count <= 32'd0;
    else if (sum[32])
      count <= 32'hFFFF_FFFF;
    else
      count <= sum[31:0];
  end

endmodule
