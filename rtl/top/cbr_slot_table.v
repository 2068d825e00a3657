// ============================================================================
// cbr_slot_table.v  Slot versions, masks and current map entries
// ============================================================================

module cbr_slot_table (
  input             clk,
  input             rst_n,
  input             scan_en,

  // Lookup for the issue stage
  input  [2:0]      look_slot,
  input  [5:0]      look_line,
  output [9:0]      look_entry,
  output            look_written,
  output            look_pending,
  output            look_bound,

  // Update write
  input             write_valid,
  input  [2:0]      write_slot,
  input  [5:0]      write_line,
  input             write_new_version,
  input  [6:0]      write_version,
  input             write_new_line,
  input  [8:0]      write_storage_line,

  // Binding state
  input             begin_now,
  input             begin_count_pending,
  input  [127:0]    version_nonzero,

  // Background clears
  input  [511:0]    pending_clear,
  input  [127:0]    dirty_clear,

  // Slot state
  output [55:0]     slot_versions,
  output [55:0]     slot_predecessors,
  output [7:0]      slot_pending_any,
  output reg [7:0]  slot_pending_any_q,
  output [511:0]    slot_pending,
  output [127:0]    slot_dirty,
  output [5119:0]   slot_entries
);

  reg  [6:0]   version     [0:7];
  reg  [6:0]   predecessor [0:7];
  reg  [7:0]   bound;
  wire [511:0] written_flat;
  wire [511:0] entry_load;

  genvar s;
  genvar l;

  // Entry write enables
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_load_slot
      for (l = 0; l < 64; l = l + 1) begin : g_load_line
        assign entry_load[s*64+l] = ~rst_n | (write_valid & write_new_line & (write_slot == s) & (write_line == l));
      end
    end
  endgenerate

  // Current entries, one gated register each
  generate
    for (s = 0; s < 512; s = s + 1) begin : g_entry
      wire       entry_clk;
      reg        valid;
      reg  [8:0] line;

      cbr_clock_gate u_gate (
        .clk       (clk),
        .enable    (entry_load[s]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (!rst_n)
          valid <= 1'b0;
        else
          valid <= 1'b1;
        line <= write_storage_line;
      end

      assign slot_entries[s*10 +: 10] = {valid, line};
    end
  endgenerate

  // Per-slot masks
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_slot
      wire        mask_clk;
      wire        mine;
      wire        copy;
      wire        touched;
      wire [63:0] line_onehot;
      wire [63:0] valid_mask;
      wire [15:0] word_onehot;
      reg  [63:0] written;
      reg  [63:0] pending;
      reg  [15:0] dirty;

      assign mine        = write_valid & (write_slot == s);
      assign copy        = mine & write_new_version;
      assign line_onehot = 64'd1 << write_line;
      assign word_onehot = 16'd1 << {write_line[5], write_line[2:0]};

      for (l = 0; l < 64; l = l + 1) begin : g_valid
        assign valid_mask[l] = slot_entries[(s*64+l)*10+9];
      end

      assign touched = ~rst_n | mine | (|pending_clear[s*64 +: 64]) | (|dirty_clear[s*16 +: 16]);

      cbr_clock_gate u_gate (
        .clk       (clk),
        .enable    (touched),
        .scan_en   (scan_en),
        .gated_clk (mask_clk)
      );

      // Initial versions have all map words to write
      always @(posedge mask_clk) begin
        if (!rst_n) begin
          written <= 64'd0;
          pending <= 64'd0;
          dirty   <= 16'hffff;
        end else if (copy) begin
          written <= line_onehot;
          pending <= valid_mask & ~line_onehot;
          dirty   <= 16'hffff;
        end else begin
          written <= written | (mine ? line_onehot : 64'd0);
          pending <= pending & ~pending_clear[s*64 +: 64] & ~(mine ? line_onehot : 64'd0);
          dirty   <= (dirty & ~dirty_clear[s*16 +: 16]) | (mine ? word_onehot : 16'd0);
        end
      end

      assign written_flat[s*64 +: 64]  = written;
      assign slot_pending[s*64 +: 64]  = pending;
      assign slot_dirty[s*16 +: 16]    = dirty;
      assign slot_pending_any[s]       = |pending;
      assign slot_versions[s*7 +: 7]     = version[s];
      assign slot_predecessors[s*7 +: 7] = predecessor[s];
    end
  endgenerate

  // Versions and bound flags
  // A bound flag is set at once by a begin and cleared a cycle late from the
  // binding counts, so a done may cost one extra version but never a lost one.
  integer slot;

  always @(posedge clk) begin
    for (slot = 0; slot < 8; slot = slot + 1) begin
      if (!rst_n) begin
        version[slot]     <= slot[6:0];
        predecessor[slot] <= slot[6:0];
        bound[slot]       <= 1'b0;
      end else begin
        if (write_valid & write_new_version & (write_slot == slot[2:0])) begin
          version[slot]     <= write_version;
          predecessor[slot] <= version[slot];
        end
        bound[slot] <= begin_now |
                       (bound[slot] &
                        ~(write_valid & write_new_version & (write_slot == slot[2:0])) &
                        (version_nonzero[version[slot]] | begin_count_pending));
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      slot_pending_any_q <= 8'd0;
    else
      slot_pending_any_q <= slot_pending_any;
  end

  // Lookup
  assign look_entry   = slot_entries[{look_slot, look_line}*10 +: 10];
  assign look_written = written_flat[{look_slot, look_line}];
  assign look_pending = slot_pending[{look_slot, look_line}];
  assign look_bound   = bound[look_slot];

endmodule
