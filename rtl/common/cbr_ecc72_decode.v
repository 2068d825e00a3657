// ============================================================================
// cbr_ecc72_decode.v  Line word (72,64) Hsiao correction
// ============================================================================

module cbr_ecc72_decode (
  input  [63:0] data,
  input  [7:0]  check,
  output [63:0] corrected_data,
  output        corrected,
  output        uncorrectable
);

  localparam [63:0] ROW0 = 64'hdf04_2258_44b1_2cb7;
  localparam [63:0] ROW1 = 64'hef08_44a8_8952_555b;
  localparam [63:0] ROW2 = 64'hf710_8931_1264_9a6d;
  localparam [63:0] ROW3 = 64'h7b21_11c2_2388_e38e;
  localparam [63:0] ROW4 = 64'hbd42_1e04_3c0f_03f0;
  localparam [63:0] ROW5 = 64'h3e83_e007_c00f_fc00;
  localparam [63:0] ROW6 = 64'hc0fc_0007_fff0_0000;
  localparam [63:0] ROW7 = 64'h00ff_fff8_0000_0000;

  wire [7:0]  computed;
  wire [7:0]  syndrome;
  wire [63:0] flip;
  wire        data_error;
  wire        check_error;

  // Syndrome
  cbr_ecc72_encode u_encode (
    .data  (data),
    .check (computed)
  );

  assign syndrome = check ^ computed;

  // Data bit columns
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : g_column
      localparam [7:0] COLUMN = {ROW7[bit_index], ROW6[bit_index], ROW5[bit_index], ROW4[bit_index],
                                 ROW3[bit_index], ROW2[bit_index], ROW1[bit_index], ROW0[bit_index]};
      assign flip[bit_index] = (syndrome == COLUMN);
    end
  endgenerate

  // Outcome
  assign corrected_data = data ^ flip;
  assign data_error     = |flip;
  assign check_error    = (syndrome != 8'd0) & ((syndrome & (syndrome - 8'd1)) == 8'd0);
  assign corrected      = data_error | check_error;
  assign uncorrectable  = (syndrome != 8'd0) & ~data_error & ~check_error;

endmodule
