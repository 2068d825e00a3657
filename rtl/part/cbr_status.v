// ============================================================================
// cbr_status.v  Per-cycle error and lost-line counts
// ============================================================================

module cbr_status #(
  parameter EVENTS = 6
) (
  input                   clk,
  input                   rst_n,

  input      [EVENTS-1:0] corrected,
  input      [EVENTS-1:0] uncorrectable,
  input                   lost,

  output reg [2:0]        st_corrected,
  output reg [2:0]        st_uncorrectable,
  output reg              st_lost
);

  reg [EVENTS-1:0] corrected_q;
  reg [EVENTS-1:0] uncorrectable_q;

  // Events are taken from several pipeline stages and summed one edge later.
  always @(posedge clk) begin
    if (!rst_n) begin
      corrected_q      <= {EVENTS{1'b0}};
      uncorrectable_q  <= {EVENTS{1'b0}};
      st_corrected     <= 3'd0;
      st_uncorrectable <= 3'd0;
      st_lost          <= 1'b0;
    end else begin
      corrected_q      <= corrected;
      uncorrectable_q  <= uncorrectable;
      st_corrected     <= ones(corrected_q);
      st_uncorrectable <= ones(uncorrectable_q);
      st_lost          <= lost;
    end
  end

  function [2:0] ones;
    input [EVENTS-1:0] events;
    integer index;
    begin
      ones = 3'd0;
      for (index = 0; index < EVENTS; index = index + 1)
        ones = ones + {2'd0, events[index]};
    end
  endfunction

endmodule
