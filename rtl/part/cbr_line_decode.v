// ============================================================================
// cbr_line_decode.v  SEC-DED correction of one 64-byte line
// ============================================================================

module cbr_line_decode (
  input  [511:0] data,
  input  [63:0]  check,
  output [511:0] corrected_data,
  output [7:0]   word_corrected,
  output [7:0]   word_uncorrectable
);

  genvar word;
  generate
    for (word = 0; word < 8; word = word + 1) begin : g_word
      cbr_ecc72_decode u_decode (
        .data           (data[64*word +: 64]),
        .check          (check[8*word +: 8]),
        .corrected_data (corrected_data[64*word +: 64]),
        .corrected      (word_corrected[word]),
        .uncorrectable  (word_uncorrectable[word])
      );
    end
  endgenerate

endmodule
