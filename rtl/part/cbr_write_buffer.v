// ============================================================================
// cbr_write_buffer.v  Three-entry write-combining buffer of one lane
// ============================================================================

module cbr_write_buffer (
  input              clk,
  input              rst_n,
  input              scan_en,

  // Merge at the pin stage
  input              insert_valid,
  input      [7:0]   insert_row,
  input              insert_full,
  input              insert_zero,
  input              insert_poison,
  input      [7:0]   insert_source_row,
  input      [511:0] insert_data,
  input      [63:0]  insert_be,
  input      [15:0]  insert_flip,

  // Slot request for the merge entered at the last edge
  output reg         request_valid,
  output reg         request_read,
  output reg [1:0]   request_entry,

  // Sub-bank operation at the next edge
  input              slot_valid,
  input              slot_write,
  input      [1:0]   slot_entry,
  output     [7:0]   slot_row,
  output reg         mq_ready,

  // Write data for the write two edges ahead
  input      [1:0]   encode_entry,
  output     [511:0] encode_data,
  output     [15:0]  encode_pattern,

  // Fetch lookup at the pin stage
  input      [7:0]   lookup_row,
  output             lookup_hit,
  output     [1:0]   lookup_entry,
  output     [7:0]   lookup_read_row,

  // Decoded line of a merge read
  input              decoded_merge,
  input      [1:0]   decoded_root,
  input      [511:0] decoded_data,
  input      [7:0]   decoded_uncorrectable,

  // Entry seen by a fetch three edges after its lookup
  input      [1:0]   view_entry,
  output     [511:0] view_data,
  output     [63:0]  view_known,
  output     [15:0]  view_ok,
  output     [15:0]  view_unc
);

  localparam ENTRIES = 3;

  // ==========================================================================
  // Entry state
  // ==========================================================================

  // An entry is complete once every byte is known. Until then its missing bytes come from
  // the line at read_row, which its root entry reads. Pattern ok (unc) is the pair of
  // check-bit flips written for a word when that source word decodes clean
  // (uncorrectable); 2'b11 means the word will read as uncorrectable.
  reg  [ENTRIES-1:0]   entry_valid;
  reg  [ENTRIES-1:0]   entry_complete;
  reg  [2*ENTRIES-1:0] entry_root;
  reg  [8*ENTRIES-1:0] entry_dest;
  reg  [8*ENTRIES-1:0] entry_read_row;
  reg  [1:0]           tail;

  // Merge whose source is held in the buffer, resolved one edge after it enters
  reg                  resolve_valid;
  reg  [1:0]           resolve_entry;
  reg  [1:0]           resolve_parent;

  wire [512*ENTRIES-1:0] entry_data;
  wire [64*ENTRIES-1:0]  entry_known;
  wire [16*ENTRIES-1:0]  entry_ok;
  wire [16*ENTRIES-1:0]  entry_unc;

  // Completed view of each entry, with a merge read that returns in this cycle applied
  wire [ENTRIES-1:0]     completing;
  wire [512*ENTRIES-1:0] fill_data;
  wire [16*ENTRIES-1:0]  fill_pattern;
  wire [512*ENTRIES-1:0] current_data;
  wire [64*ENTRIES-1:0]  current_known;
  wire [16*ENTRIES-1:0]  current_ok;
  wire [16*ENTRIES-1:0]  current_unc;
  wire [ENTRIES-1:0]     current_complete;

  // ==========================================================================
  // Merge entry
  // ==========================================================================

  wire [ENTRIES-1:0] source_match;
  wire [2:0]         source_parent;
  wire               insert_parent;
  wire               insert_read;
  wire [511:0]       insert_masked;
  wire [63:0]        insert_known;
  wire [15:0]        insert_source_bad;
  wire [15:0]        insert_ok;
  wire [15:0]        insert_unc;

  genvar entry;
  genvar word;
  genvar byte_index;

  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_match
      assign source_match[entry] = entry_valid[entry] & (entry_dest[8*entry +: 8] == insert_source_row);
    end
  endgenerate

  assign source_parent = youngest(source_match, tail);
  assign insert_parent = ~insert_full & ~insert_zero & ~insert_poison & source_parent[2];
  assign insert_read   = ~insert_full & ~insert_zero & ~insert_poison & ~source_parent[2];
  assign insert_known  = (insert_full | insert_zero | insert_poison) ? {64{1'b1}} : insert_be;

  // A word read as uncorrectable is written poisoned unless the update enables all of it.
  generate
    for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin : g_insert_byte
      assign insert_masked[8*byte_index +: 8] = (insert_full | insert_be[byte_index]) ? insert_data[8*byte_index +: 8] : 8'd0;
    end
    for (word = 0; word < 8; word = word + 1) begin : g_insert_word
      assign insert_source_bad[2*word +: 2] = (insert_full | (&insert_be[8*word +: 8])) ? 2'b00 : 2'b11;
    end
  endgenerate

  assign insert_ok  = insert_poison ? insert_flip ^ insert_source_bad : insert_flip;
  assign insert_unc = insert_zero   ? insert_flip : insert_flip ^ insert_source_bad;

  always @(posedge clk) begin
    if (!rst_n) begin
      tail          <= 2'd0;
      request_valid <= 1'b0;
      resolve_valid <= 1'b0;
    end else begin
      if (insert_valid)
        tail <= (tail == 2'd2) ? 2'd0 : tail + 2'd1;
      request_valid <= insert_valid;
      resolve_valid <= insert_valid & insert_parent;
    end
  end

  always @(posedge clk) begin
    request_read   <= insert_read;
    request_entry  <= tail;
    resolve_entry  <= tail;
    resolve_parent <= source_parent[1:0];
  end

  // ==========================================================================
  // Resolution against the parent entry
  // ==========================================================================

  // The new entry keeps its own bytes, takes the parent's known bytes, inherits the
  // parent's source, and composes the parent's word patterns with its own.
  wire [511:0] parent_data;
  wire [63:0]  parent_known;
  wire [15:0]  parent_ok;
  wire [15:0]  parent_unc;
  wire         parent_complete;
  wire [1:0]   parent_root;
  wire [7:0]   parent_read_row;
  wire [511:0] child_data;
  wire [63:0]  child_known;
  wire [15:0]  child_ok;
  wire [15:0]  child_unc;
  wire [511:0] resolved_data;
  wire [63:0]  resolved_known;
  wire [15:0]  resolved_ok;
  wire [15:0]  resolved_unc;

  // Parent state as {read_row, root, complete, unc, ok, known, data}, child as the last four
  localparam STATE = 8 + 2 + 1 + 16 + 16 + 64 + 512;
  localparam LINE  = 16 + 16 + 64 + 512;

  wire [3*STATE-1:0] parent_states;
  wire [3*LINE-1:0]  line_states;
  wire [STATE-1:0]   parent_state;
  wire [LINE-1:0]    child_state;

  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_state
      assign parent_states[STATE*entry +: STATE] = {entry_read_row[8*entry +: 8], entry_root[2*entry +: 2],
                                                    current_complete[entry], current_unc[16*entry +: 16],
                                                    current_ok[16*entry +: 16], current_known[64*entry +: 64],
                                                    current_data[512*entry +: 512]};
      assign line_states[LINE*entry +: LINE]    = {entry_unc[16*entry +: 16], entry_ok[16*entry +: 16],
                                                    entry_known[64*entry +: 64], entry_data[512*entry +: 512]};
    end
  endgenerate

  cbr_entry_select #(
    .WIDTH (STATE)
  ) u_parent (
    .entry  (resolve_parent),
    .fields (parent_states),
    .field  (parent_state)
  );

  cbr_entry_select #(
    .WIDTH (LINE)
  ) u_child (
    .entry  (resolve_entry),
    .fields (line_states),
    .field  (child_state)
  );

  assign {parent_read_row, parent_root, parent_complete, parent_unc, parent_ok, parent_known, parent_data} = parent_state;
  assign {child_unc, child_ok, child_known, child_data} = child_state;

  generate
    for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin : g_resolve_byte
      assign resolved_data[8*byte_index +: 8] = child_known[byte_index] ? child_data[8*byte_index +: 8]
                                                                        : parent_data[8*byte_index +: 8];
    end
    for (word = 0; word < 8; word = word + 1) begin : g_resolve_word
      assign resolved_ok[2*word +: 2]  = (parent_ok[2*word +: 2] == 2'b11)  ? child_unc[2*word +: 2] : child_ok[2*word +: 2];
      assign resolved_unc[2*word +: 2] = (parent_unc[2*word +: 2] == 2'b11) ? child_unc[2*word +: 2] : child_ok[2*word +: 2];
    end
  endgenerate

  assign resolved_known = parent_complete ? {64{1'b1}} : child_known | parent_known;

  // ==========================================================================
  // Entries
  // ==========================================================================

  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry

      localparam [1:0] INDEX = entry;

      reg  [511:0] data;
      reg  [63:0]  known;
      reg  [15:0]  ok;
      reg  [15:0]  unc;

      wire         inserting;
      wire         resolving;
      wire         releasing;
      wire         entry_clk;

      assign inserting = insert_valid & (tail == entry);
      assign resolving = resolve_valid & (resolve_entry == entry);
      assign releasing = slot_valid & slot_write & (slot_entry == entry);

      // Completion by the root's read
      assign completing[entry] = decoded_merge & entry_valid[entry] & ~entry_complete[entry] & ~resolving
                               & (entry_root[2*entry +: 2] == decoded_root);

      for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin : g_fill_byte
        assign fill_data[512*entry + 8*byte_index +: 8] = known[byte_index] ? data[8*byte_index +: 8]
                                                                            : decoded_data[8*byte_index +: 8];
      end
      for (word = 0; word < 8; word = word + 1) begin : g_fill_word
        assign fill_pattern[16*entry + 2*word +: 2] = decoded_uncorrectable[word] ? unc[2*word +: 2] : ok[2*word +: 2];
      end

      assign current_data[512*entry +: 512] = completing[entry] ? fill_data[512*entry +: 512] : data;
      assign current_known[64*entry +: 64]  = completing[entry] ? {64{1'b1}} : known;
      assign current_ok[16*entry +: 16]     = completing[entry] ? fill_pattern[16*entry +: 16] : ok;
      assign current_unc[16*entry +: 16]    = completing[entry] ? fill_pattern[16*entry +: 16] : unc;
      assign current_complete[entry]        = entry_complete[entry] | completing[entry];

      // Control
      always @(posedge clk) begin
        if (!rst_n) begin
          entry_valid[entry]    <= 1'b0;
          entry_complete[entry] <= 1'b0;
        end else begin
          if (inserting)
            entry_valid[entry] <= 1'b1;
          else if (releasing)
            entry_valid[entry] <= 1'b0;
          if (inserting)
            entry_complete[entry] <= insert_full | insert_zero | insert_poison;
          else if (resolving)
            entry_complete[entry] <= parent_complete;
          else if (completing[entry])
            entry_complete[entry] <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (inserting) begin
          entry_root[2*entry +: 2]     <= INDEX;
          entry_dest[8*entry +: 8]     <= insert_row;
          entry_read_row[8*entry +: 8] <= insert_source_row;
        end else if (resolving) begin
          entry_root[2*entry +: 2]     <= parent_root;
          entry_read_row[8*entry +: 8] <= parent_read_row;
        end
      end

      // Line content
      cbr_clock_gate u_gate (
        .clk       (clk),
        .enable    (inserting | resolving | completing[entry]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (inserting) begin
          data  <= insert_masked;
          known <= insert_known;
          ok    <= insert_ok;
          unc   <= insert_unc;
        end else if (resolving) begin
          data  <= resolved_data;
          known <= resolved_known;
          ok    <= resolved_ok;
          unc   <= resolved_unc;
        end else begin
          data  <= fill_data[512*entry +: 512];
          known <= {64{1'b1}};
          ok    <= fill_pattern[16*entry +: 16];
          unc   <= fill_pattern[16*entry +: 16];
        end
      end

      assign entry_data[512*entry +: 512] = data;
      assign entry_known[64*entry +: 64]  = known;
      assign entry_ok[16*entry +: 16]     = ok;
      assign entry_unc[16*entry +: 16]    = unc;
    end
  endgenerate

  // ==========================================================================
  // Release
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n)
      mq_ready <= 1'b0;
    else
      mq_ready <= slot_valid & slot_write;
  end

  // ==========================================================================
  // Sub-bank address, write data, fetch lookup and view
  // ==========================================================================

  wire [ENTRIES-1:0] lookup_match;
  wire [2:0]         lookup_youngest;

  wire [7:0] slot_dest;
  wire [7:0] slot_read_row;

  cbr_entry_select #(
    .WIDTH (8)
  ) u_slot_dest (
    .entry  (slot_entry),
    .fields (entry_dest),
    .field  (slot_dest)
  );

  cbr_entry_select #(
    .WIDTH (8)
  ) u_slot_read_row (
    .entry  (slot_entry),
    .fields (entry_read_row),
    .field  (slot_read_row)
  );

  assign slot_row = slot_write ? slot_dest : slot_read_row;

  cbr_entry_select #(
    .WIDTH (512)
  ) u_encode_data (
    .entry  (encode_entry),
    .fields (entry_data),
    .field  (encode_data)
  );

  cbr_entry_select #(
    .WIDTH (16)
  ) u_encode_pattern (
    .entry  (encode_entry),
    .fields (entry_ok),
    .field  (encode_pattern)
  );

  // A merge that takes its source from the buffer learns its read row on the edge after
  // it enters, so a fetch lookup in that cycle takes the parent's read row. The row is
  // chosen per entry from registers, off the fetch's address path.
  wire [8*ENTRIES-1:0] lookup_rows;

  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_lookup
      assign lookup_match[entry]       = entry_valid[entry] & (entry_dest[8*entry +: 8] == lookup_row);
      assign lookup_rows[8*entry +: 8] = (resolve_valid & (resolve_entry == entry)) ? parent_read_row
                                                                                   : entry_read_row[8*entry +: 8];
    end
  endgenerate

  assign lookup_youngest = youngest(lookup_match, tail);
  assign lookup_hit      = lookup_youngest[2];
  assign lookup_entry    = lookup_youngest[1:0];

  cbr_entry_select #(
    .WIDTH (8)
  ) u_lookup_read_row (
    .entry  (lookup_entry),
    .fields (lookup_rows),
    .field  (lookup_read_row)
  );

  cbr_entry_select #(
    .WIDTH (LINE)
  ) u_view (
    .entry  (view_entry),
    .fields (line_states),
    .field  ({view_unc, view_ok, view_known, view_data})
  );

  // ==========================================================================
  // Youngest matching entry: {found, index}
  // ==========================================================================

  // Entries are taken in ring order, so the youngest is just below the tail.
  function [2:0] youngest;
    input [2:0] match;
    input [1:0] next;
    begin
      case (next)
        2'd0:    youngest = match[2] ? 3'b110 : match[1] ? 3'b101 : match[0] ? 3'b100 : 3'b000;
        2'd1:    youngest = match[0] ? 3'b100 : match[2] ? 3'b110 : match[1] ? 3'b101 : 3'b000;
        default: youngest = match[1] ? 3'b101 : match[0] ? 3'b100 : match[2] ? 3'b110 : 3'b000;
      endcase
    end
  endfunction

endmodule
