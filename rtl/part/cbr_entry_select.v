// ============================================================================
// cbr_entry_select.v  Field of one of the three buffer entries
// ============================================================================

module cbr_entry_select #(
  parameter WIDTH = 8
) (
  input  [1:0]         entry,
  input  [3*WIDTH-1:0] fields,
  output [WIDTH-1:0]   field
);

  // Index 3 never occurs and takes entry 2.
  assign field = (entry == 2'd0) ? fields[WIDTH-1:0]
               : (entry == 2'd1) ? fields[2*WIDTH-1:WIDTH]
               :                   fields[3*WIDTH-1:2*WIDTH];

endmodule
