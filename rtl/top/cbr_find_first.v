// ============================================================================
// cbr_find_first.v  Lowest set bit of a 128-bit mask
// ============================================================================

module cbr_find_first (
  input  [127:0] mask,
  output         found,
  output [6:0]   index
);

  function [2:0] first_of_eight;
    input [7:0] bits;
    integer position;
    begin
      first_of_eight = 3'd0;
      for (position = 7; position >= 0; position = position - 1)
        if (bits[position])
          first_of_eight = position[2:0];
    end
  endfunction

  function [3:0] first_of_sixteen;
    input [15:0] bits;
    integer position;
    begin
      first_of_sixteen = 4'd0;
      for (position = 15; position >= 0; position = position - 1)
        if (bits[position])
          first_of_sixteen = position[3:0];
    end
  endfunction

  // Groups of eight, then the first group
  wire [15:0] group_any;
  wire [47:0] group_first;
  wire [3:0]  group;

  genvar g;

  generate
    for (g = 0; g < 16; g = g + 1) begin : g_group
      assign group_any[g]          = |mask[g*8 +: 8];
      assign group_first[g*3 +: 3] = first_of_eight(mask[g*8 +: 8]);
    end
  endgenerate

  assign group = first_of_sixteen(group_any);
  assign found = |group_any;
  assign index = {group, group_first[group*3 +: 3]};

endmodule
