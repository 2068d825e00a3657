// ============================================================================
// cbr_version_alloc.v  Free version mask and next free version
// ============================================================================

module cbr_version_alloc (
  input            clk,
  input            rst_n,
  input            take,
  input            release_valid,
  input  [6:0]     release_version,
  output reg       free_valid,
  output reg [6:0] free_version
);

  reg  [127:0] free;
  wire         found;
  wire [6:0]   first;

  cbr_find_first u_first (
    .mask  (free),
    .found (found),
    .index (first)
  );

  // The candidate is registered, so after a take it is invalid for a cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      free         <= {{120{1'b1}}, 8'd0};
      free_valid   <= 1'b0;
      free_version <= 7'd0;
    end else begin
      free <= (free & ~(take ? (128'd1 << free_version) : 128'd0)) |
              (release_valid ? (128'd1 << release_version) : 128'd0);
      free_valid   <= found & ~take;
      free_version <= first;
    end
  end

endmodule
