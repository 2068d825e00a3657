// ============================================================================
// cbr_ecc72_encode.v  Line word (72,64) Hsiao check bits
// ============================================================================

module cbr_ecc72_encode (
  input  [63:0] data,
  output [7:0]  check
);

  // Parity rows of the check matrix
  localparam [63:0] ROW0 = 64'hdf04_2258_44b1_2cb7;
  localparam [63:0] ROW1 = 64'hef08_44a8_8952_555b;
  localparam [63:0] ROW2 = 64'hf710_8931_1264_9a6d;
  localparam [63:0] ROW3 = 64'h7b21_11c2_2388_e38e;
  localparam [63:0] ROW4 = 64'hbd42_1e04_3c0f_03f0;
  localparam [63:0] ROW5 = 64'h3e83_e007_c00f_fc00;
  localparam [63:0] ROW6 = 64'hc0fc_0007_fff0_0000;
  localparam [63:0] ROW7 = 64'h00ff_fff8_0000_0000;

  assign check[0] = ^(data & ROW0);
  assign check[1] = ^(data & ROW1);
  assign check[2] = ^(data & ROW2);
  assign check[3] = ^(data & ROW3);
  assign check[4] = ^(data & ROW4);
  assign check[5] = ^(data & ROW5);
  assign check[6] = ^(data & ROW6);
  assign check[7] = ^(data & ROW7);

endmodule
