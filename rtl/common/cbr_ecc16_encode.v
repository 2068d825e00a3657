// ============================================================================
// cbr_ecc16_encode.v  Map entry (16,10) Hsiao check bits
// ============================================================================

module cbr_ecc16_encode (
  input  [9:0] data,
  output [5:0] check
);

  // Parity rows of the check matrix
  localparam [9:0] ROW0 = 10'h155;
  localparam [9:0] ROW1 = 10'h1a5;
  localparam [9:0] ROW2 = 10'h299;
  localparam [9:0] ROW3 = 10'h266;
  localparam [9:0] ROW4 = 10'h19a;
  localparam [9:0] ROW5 = 10'h26a;

  assign check[0] = ^(data & ROW0);
  assign check[1] = ^(data & ROW1);
  assign check[2] = ^(data & ROW2);
  assign check[3] = ^(data & ROW3);
  assign check[4] = ^(data & ROW4);
  assign check[5] = ^(data & ROW5);

endmodule
