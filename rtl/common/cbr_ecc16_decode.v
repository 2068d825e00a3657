// ============================================================================
// cbr_ecc16_decode.v  Map entry (16,10) Hsiao correction
// ============================================================================

module cbr_ecc16_decode (
  input  [15:0] entry,
  output [9:0]  data,
  output        corrected,
  output        uncorrectable
);

  localparam [9:0] ROW0 = 10'h155;
  localparam [9:0] ROW1 = 10'h1a5;
  localparam [9:0] ROW2 = 10'h299;
  localparam [9:0] ROW3 = 10'h266;
  localparam [9:0] ROW4 = 10'h19a;
  localparam [9:0] ROW5 = 10'h26a;

  wire [5:0] computed;
  wire [5:0] syndrome;
  wire [9:0] flip;
  wire       data_error;
  wire       check_error;

  // Syndrome
  cbr_ecc16_encode u_encode (
    .data  (entry[9:0]),
    .check (computed)
  );

  assign syndrome = entry[15:10] ^ computed;

  // Data bit columns
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : g_column
      localparam [5:0] COLUMN = {ROW5[bit_index], ROW4[bit_index], ROW3[bit_index],
                                 ROW2[bit_index], ROW1[bit_index], ROW0[bit_index]};
      assign flip[bit_index] = (syndrome == COLUMN);
    end
  endgenerate

  // Outcome
  assign data          = entry[9:0] ^ flip;
  assign data_error    = |flip;
  assign check_error   = (syndrome != 6'd0) & ((syndrome & (syndrome - 6'd1)) == 6'd0);
  assign corrected     = data_error | check_error;
  assign uncorrectable = (syndrome != 6'd0) & ~data_error & ~check_error;

endmodule
