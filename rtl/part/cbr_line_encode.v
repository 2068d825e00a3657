// ============================================================================
// cbr_line_encode.v  Check bits of one 64-byte line as written
// ============================================================================

module cbr_line_encode (
  input  [511:0] data,
  input  [15:0]  pattern,
  output [63:0]  check
);

  // Pattern bits 2w+1:2w flip check bits 1:0 of word w (poison and injected errors).
  genvar word;
  generate
    for (word = 0; word < 8; word = word + 1) begin : g_word
      wire [7:0] computed;

      cbr_ecc72_encode u_encode (
        .data  (data[64*word +: 64]),
        .check (computed)
      );

      assign check[8*word +: 8] = computed ^ {6'd0, pattern[2*word +: 2]};
    end
  endgenerate

endmodule
