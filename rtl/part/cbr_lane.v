// ============================================================================
// cbr_lane.v  Partition lane: sub-bank, merge pipeline, buffer
// ============================================================================

module cbr_lane (
  input          clk,
  input          rst_n,
  input          scan_en,

  // Fetch at the pin stage: a read of this lane, an entry naming this lane,
  // and any fetch that may be for this lane
  input          fetch_valid,
  input          fetch_here,
  input          fetch_claim,
  input  [7:0]   fetch_row,

  // Merge at the pin stage, for this lane
  input          merge_valid,
  input  [7:0]   merge_row,
  input          merge_full,
  input          merge_source_zero,
  input          merge_source_poison,
  input  [7:0]   merge_source_row,
  input  [511:0] merge_data,
  input  [63:0]  merge_be,
  input  [15:0]  merge_flip,

  output         lb_busy,
  output         mq_ready,

  // Fetched line, three edges after the pin stage
  output [511:0] fetch_data,
  output [7:0]   fetch_word_corrected,
  output [7:0]   fetch_word_uncorrectable,

  // Merge read decode outcome
  output         read_corrected,
  output         read_uncorrectable
);

  // ==========================================================================
  // Slot scheduler and buffer
  // ==========================================================================

  wire         request_valid;
  wire         request_read;
  wire [1:0]   request_entry;
  wire         slot_valid;
  wire         slot_write;
  wire [1:0]   slot_entry;
  wire         slot_offer;
  reg          fetch_seen;
  wire [7:0]   slot_row;
  wire         encode_valid;
  wire [1:0]   encode_entry;
  wire [511:0] encode_data;
  wire [15:0]  encode_pattern;
  wire         lookup_hit;
  wire [1:0]   lookup_entry;
  wire [7:0]   lookup_read_row;
  wire [511:0] view_data;
  wire [63:0]  view_known;
  wire [15:0]  view_ok;
  wire [15:0]  view_unc;

  reg          decoded_merge;
  reg  [1:0]   decoded_root;
  reg  [511:0] decoded_data;
  reg  [7:0]   decoded_corrected;
  reg  [7:0]   decoded_uncorrectable;
  reg          fetch3_hit;
  reg  [1:0]   fetch3_entry;

  cbr_lane_scheduler u_scheduler (
    .clk           (clk),
    .rst_n         (rst_n),
    .request_valid (request_valid),
    .request_read  (request_read),
    .request_entry (request_entry),
    .fetch_here    (fetch_here),
    .fetch_seen    (fetch_seen),
    .lb_busy       (lb_busy),
    .slot_valid    (slot_valid),
    .slot_write    (slot_write),
    .slot_entry    (slot_entry),
    .slot_offer    (slot_offer),
    .encode_valid  (encode_valid),
    .encode_entry  (encode_entry)
  );

  cbr_write_buffer u_buffer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .insert_valid          (merge_valid),
    .insert_row            (merge_row),
    .insert_full           (merge_full),
    .insert_zero           (merge_source_zero),
    .insert_poison         (merge_source_poison),
    .insert_source_row     (merge_source_row),
    .insert_data           (merge_data),
    .insert_be             (merge_be),
    .insert_flip           (merge_flip),
    .request_valid         (request_valid),
    .request_read          (request_read),
    .request_entry         (request_entry),
    .slot_valid            (slot_valid),
    .slot_write            (slot_write),
    .slot_entry            (slot_entry),
    .slot_row              (slot_row),
    .mq_ready              (mq_ready),
    .encode_entry          (encode_entry),
    .encode_data           (encode_data),
    .encode_pattern        (encode_pattern),
    .lookup_row            (fetch_row),
    .lookup_hit            (lookup_hit),
    .lookup_entry          (lookup_entry),
    .lookup_read_row       (lookup_read_row),
    .decoded_merge         (decoded_merge),
    .decoded_root          (decoded_root),
    .decoded_data          (decoded_data),
    .decoded_uncorrectable (decoded_uncorrectable),
    .view_entry            (fetch3_entry),
    .view_data             (view_data),
    .view_known            (view_known),
    .view_ok               (view_ok),
    .view_unc              (view_unc)
  );

  // ==========================================================================
  // Sub-bank
  // ==========================================================================

  // Reserved slots go to merges, and an offered merge read goes only where no fetch
  // arrives. The offer gives way to any entry of this lane, also an uncorrectable one, so
  // that the address select stays off the error detection. A fetch whose line is held by
  // an entry reads that entry's source line, which supplies the bytes the entry does not
  // yet know.
  wire         sram_ce;
  wire         sram_we;
  wire [7:0]   sram_addr;
  wire [7:0]   fetch_addr;
  wire         merge_slot;
  wire [511:0] sram_rdata;
  wire [63:0]  sram_rcheck;
  reg  [511:0] write_data;
  reg  [63:0]  write_check;

  assign merge_slot = slot_valid | (slot_offer & ~fetch_here);
  assign fetch_addr = lookup_hit ? lookup_read_row : fetch_row;
  assign sram_ce    = slot_valid | slot_offer | fetch_valid;
  assign sram_we    = slot_valid & slot_write;
  assign sram_addr  = (slot_valid | ~fetch_here) ? slot_row : fetch_addr;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_data
      cbr_sram_256x128 u_data (
        .clk   (clk),
        .ce    (sram_ce),
        .we    (sram_we),
        .addr  (sram_addr),
        .wdata (write_data[128*bank +: 128]),
        .rdata (sram_rdata[128*bank +: 128])
      );
    end
  endgenerate

  cbr_sram_256x64 u_check (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (write_check),
    .rdata (sram_rcheck)
  );

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  reg          read_valid;
  reg          read_merge;
  reg  [1:0]   read_root;
  reg          fetch1_hit;
  reg  [1:0]   fetch1_entry;
  reg          raw_valid;
  reg          raw_merge;
  reg  [1:0]   raw_root;
  reg  [511:0] raw_data;
  reg  [63:0]  raw_check;
  reg          fetch2_hit;
  reg  [1:0]   fetch2_entry;

  wire         raw_clk;
  wire         decoded_clk;
  wire [511:0] corrected_data;
  wire [7:0]   word_corrected;
  wire [7:0]   word_uncorrectable;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      raw_valid     <= 1'b0;
      decoded_merge <= 1'b0;
      fetch_seen    <= 1'b0;
    end else begin
      read_valid    <= sram_ce & ~sram_we;
      raw_valid     <= read_valid;
      decoded_merge <= raw_valid & raw_merge;
      fetch_seen    <= fetch_claim;
    end
  end

  always @(posedge clk) begin
    read_merge   <= merge_slot;
    read_root    <= slot_entry;
    raw_merge    <= read_merge;
    raw_root     <= read_root;
    decoded_root <= raw_root;
    fetch1_hit   <= lookup_hit;
    fetch1_entry <= lookup_entry;
    fetch2_hit   <= fetch1_hit;
    fetch2_entry <= fetch1_entry;
    fetch3_hit   <= fetch2_hit;
    fetch3_entry <= fetch2_entry;
  end

  // Raw line
  cbr_clock_gate u_raw_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (raw_clk)
  );

  always @(posedge raw_clk) begin
    raw_data  <= sram_rdata;
    raw_check <= sram_rcheck;
  end

  // Corrected line
  cbr_line_decode u_decode (
    .data               (raw_data),
    .check              (raw_check),
    .corrected_data     (corrected_data),
    .word_corrected     (word_corrected),
    .word_uncorrectable (word_uncorrectable)
  );

  cbr_clock_gate u_decoded_gate (
    .clk       (clk),
    .enable    (raw_valid),
    .scan_en   (scan_en),
    .gated_clk (decoded_clk)
  );

  always @(posedge decoded_clk) begin
    decoded_data          <= corrected_data;
    decoded_corrected     <= word_corrected;
    decoded_uncorrectable <= word_uncorrectable;
  end

  assign read_corrected     = decoded_merge & (|decoded_corrected);
  assign read_uncorrectable = decoded_merge & (|decoded_uncorrectable);

  // ==========================================================================
  // Fetch overlay
  // ==========================================================================

  // Bytes known to the entry replace the line, and each word decodes as the pattern that
  // its write will carry.
  genvar byte_index;
  genvar word;
  generate
    for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin : g_overlay_byte
      assign fetch_data[8*byte_index +: 8] = (fetch3_hit & view_known[byte_index]) ? view_data[8*byte_index +: 8]
                                                                                   : decoded_data[8*byte_index +: 8];
    end
    for (word = 0; word < 8; word = word + 1) begin : g_overlay_word
      wire [1:0] pattern;
      assign pattern = decoded_uncorrectable[word] ? view_unc[2*word +: 2] : view_ok[2*word +: 2];
      assign fetch_word_corrected[word]     = fetch3_hit ? (pattern == 2'b01) | (pattern == 2'b10) : decoded_corrected[word];
      assign fetch_word_uncorrectable[word] = fetch3_hit ? (pattern == 2'b11) : decoded_uncorrectable[word];
    end
  endgenerate

  // ==========================================================================
  // Write data
  // ==========================================================================

  wire [63:0] encode_check;
  wire        write_clk;

  cbr_line_encode u_encode (
    .data    (encode_data),
    .pattern (encode_pattern),
    .check   (encode_check)
  );

  cbr_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (encode_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always @(posedge write_clk) begin
    write_data  <= encode_data;
    write_check <= encode_check;
  end

endmodule
