// ============================================================================
// cbr_slot_table.v  Slot versions, masks and current map entries
// ============================================================================

module cbr_slot_table (
  input             clk,
  input             rst_n,
  input  [7:0]      slot_rst_n,
  input             scan_en,

  // Reads for the lookup stage, one address copy for each map bank
  input  [63:0]     look_slots,
  input  [63:0]     look_words,
  output [79:0]     bank_entries,
  output [7:0]      bank_written,
  output [7:0]      bank_pending,
  output [7:0]      slot_bound,
  output reg [7:0]  bound_released,
  output reg [7:0]  version_renewed,

  // Update write
  input             write_valid,
  input  [2:0]      write_slot,
  input  [5:0]      write_line,
  input             write_new_version,
  input  [6:0]      write_version,
  input             write_new_line,
  input  [8:0]      write_storage_line,

  // Binding state, and fetches accepted and returned on each port
  input  [1:0]      fetch_accepted,
  input  [1:0]      fetch_returned,
  input             begin_now,
  input             begin_count_pending,
  input  [127:0]    version_nonzero,

  // Background clears
  input  [511:0]    pending_clear,
  input  [127:0]    dirty_clear,

  // Slot state
  output [55:0]     slot_versions,
  output [55:0]     slot_predecessors,
  output reg [7:0]  slot_pending_any_q,
  output [511:0]    slot_pending,
  output [127:0]    slot_dirty,
  output [5119:0]   slot_entries
);

  reg  [6:0]   version     [0:7];
  reg  [6:0]   predecessor [0:7];
  reg  [7:0]   bound;
  wire [7:0]   pending_any;
  wire [511:0] written_flat;
  wire [511:0] entry_load;

  genvar s;
  genvar l;

  // Entry write enables
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_load_slot
      for (l = 0; l < 64; l = l + 1) begin : g_load_line
        assign entry_load[s*64+l] = ~slot_rst_n[s] | (write_valid & write_new_line & (write_slot == s) & (write_line == l));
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
        if (!slot_rst_n[s/64])
          valid <= 1'b0;
        else
          valid <= 1'b1;
        line <= write_storage_line;
      end

      assign slot_entries[s*10 +: 10] = {valid, line};
    end
  endgenerate

  // Per-slot masks
  // Each slot's masks are clocked by four gates, one for each pair of map banks
  // (bank = line mod 8, so a pair shares line[2:1]). A gate clocks the 16 lines
  // and 4 map words of its pair, which stand beside those two banks, and opens
  // on a reset of the slot, an update to the slot or a clear of its own lines
  // and words.
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_slot
      wire        mine;
      wire        copy;
      wire [63:0] line_onehot;
      wire [63:0] valid_mask;
      wire [15:0] word_onehot;
      wire [63:0] line_clear;
      wire [15:0] word_clear;
      wire [3:0]  pair_clk;
      wire [63:0] written;
      wire [63:0] pending;
      wire [15:0] dirty;

      assign mine        = write_valid & (write_slot == s);
      assign copy        = mine & write_new_version;
      assign line_onehot = 64'd1 << write_line;
      assign word_onehot = 16'd1 << {write_line[5], write_line[2:0]};
      assign line_clear  = pending_clear[s*64 +: 64];
      assign word_clear  = dirty_clear[s*16 +: 16];

      for (l = 0; l < 64; l = l + 1) begin : g_valid
        assign valid_mask[l] = slot_entries[(s*64+l)*10+9];
      end

      for (l = 0; l < 4; l = l + 1) begin : g_pair
        wire [15:0] pair_lines;
        wire [3:0]  pair_words;
        genvar      k;

        // Lines 8*k + 2*l and 8*k + 2*l + 1; words 2*l, 2*l + 1, 8 + 2*l, 9 + 2*l
        for (k = 0; k < 8; k = k + 1) begin : g_line
          assign pair_lines[2*k]   = line_clear[8*k + 2*l];
          assign pair_lines[2*k+1] = line_clear[8*k + 2*l + 1];
        end
        assign pair_words = {word_clear[9 + 2*l], word_clear[8 + 2*l], word_clear[2*l + 1], word_clear[2*l]};

        cbr_clock_gate u_gate (
          .clk       (clk),
          .enable    (~slot_rst_n[s] | mine | (|pair_lines) | (|pair_words)),
          .scan_en   (scan_en),
          .gated_clk (pair_clk[l])
        );
      end

      // Initial versions have all map words to write
      for (l = 0; l < 64; l = l + 1) begin : g_line
        reg line_written;
        reg line_pending;

        always @(posedge pair_clk[(l / 2) % 4]) begin
          if (!slot_rst_n[s]) begin
            line_written <= 1'b0;
            line_pending <= 1'b0;
          end else if (copy) begin
            line_written <= line_onehot[l];
            line_pending <= valid_mask[l] & ~line_onehot[l];
          end else begin
            line_written <= line_written | (mine & line_onehot[l]);
            line_pending <= line_pending & ~line_clear[l] & ~(mine & line_onehot[l]);
          end
        end

        assign written[l] = line_written;
        assign pending[l] = line_pending;
      end

      for (l = 0; l < 16; l = l + 1) begin : g_word
        reg word_dirty;

        always @(posedge pair_clk[(l / 2) % 4]) begin
          if (!slot_rst_n[s] | copy)
            word_dirty <= 1'b1;
          else
            word_dirty <= (word_dirty & ~word_clear[l]) | (mine & word_onehot[l]);
        end

        assign dirty[l] = word_dirty;
      end

      assign written_flat[s*64 +: 64]  = written;
      assign slot_pending[s*64 +: 64]  = pending;
      assign slot_dirty[s*16 +: 16]    = dirty;
      assign pending_any[s]            = |pending;
      assign slot_versions[s*7 +: 7]     = version[s];
      assign slot_predecessors[s*7 +: 7] = predecessor[s];
    end
  endgenerate

  // Versions and bound flags
  // A bound flag is set at once by a begin and cleared a cycle late from the
  // binding counts, so a done may cost one extra version but never a lost one.
  wire [7:0] renew;
  reg  [7:0] holding;
  wire [7:0] returned;
  wire [7:0] releasing;
  reg  [7:0] waiting;
  reg  [5:0] accepted_count [0:1];
  reg  [5:0] returned_count [0:1];
  reg  [5:0] mark [0:15];

  // Binding counts of the current versions, registered, so a slot's version
  // is seen unbound a cycle late
  integer current;

  always @(posedge clk) begin
    for (current = 0; current < 8; current = current + 1)
      holding[current] <= version_nonzero[version[current]] | begin_count_pending;
  end

  // Fetch counts, wrapping; fewer than 32 fetches are ever out on a port
  always @(posedge clk) begin
    if (!rst_n) begin
      accepted_count[0] <= 6'd0;
      accepted_count[1] <= 6'd0;
      returned_count[0] <= 6'd0;
      returned_count[1] <= 6'd0;
    end else begin
      accepted_count[0] <= accepted_count[0] + {5'd0, fetch_accepted[0]};
      accepted_count[1] <= accepted_count[1] + {5'd0, fetch_accepted[1]};
      returned_count[0] <= returned_count[0] + {5'd0, fetch_returned[0]};
      returned_count[1] <= returned_count[1] + {5'd0, fetch_returned[1]};
    end
  end

  // A done may come before the returns of fetches accepted ahead of it. When
  // the last binding of a slot's version ends, the slot marks the fetch counts
  // and stays bound until those fetches have returned, so no update merges in
  // place into a line still being read.
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_bound
      wire [5:0] ahead0 = mark[2*s] - returned_count[0];
      wire [5:0] ahead1 = mark[2*s+1] - returned_count[1];

      assign renew[s]     = write_valid & write_new_version & (write_slot == s);
      assign returned[s]  = (ahead0 == 6'd0 | ahead0[5]) & (ahead1 == 6'd0 | ahead1[5]);
      assign releasing[s] = bound[s] & ~renew[s] & ~holding[s] & ~begin_now & waiting[s] & returned[s];

      always @(posedge clk) begin
        if (!rst_n)
          waiting[s] <= 1'b0;
        else
          waiting[s] <= bound[s] & ~renew[s] & ~holding[s] & ~begin_now & ~releasing[s];
        if (bound[s] & ~holding[s] & ~waiting[s]) begin
          mark[2*s]   <= accepted_count[0];
          mark[2*s+1] <= accepted_count[1];
        end
      end
    end
  endgenerate

  // Bound flags cleared by a done, for requests queued before it
  // Both events are registered and reach every queued request a cycle late,
  // which keeps the issue decision and the binding counts off their paths.
  always @(posedge clk) begin
    if (!rst_n) begin
      bound_released  <= 8'd0;
      version_renewed <= 8'd0;
    end else begin
      bound_released  <= releasing;
      version_renewed <= renew;
    end
  end

  integer slot;

  always @(posedge clk) begin
    for (slot = 0; slot < 8; slot = slot + 1) begin
      if (!rst_n) begin
        version[slot]     <= slot[6:0];
        predecessor[slot] <= slot[6:0];
        bound[slot]       <= 1'b0;
      end else begin
        if (renew[slot]) begin
          version[slot]     <= write_version;
          predecessor[slot] <= version[slot];
        end
        bound[slot] <= begin_now | (bound[slot] & ~renew[slot] & (holding[slot] | ~releasing[slot]));
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      slot_pending_any_q <= 8'd0;
    else
      slot_pending_any_q <= pending_any;
  end

  // Bank reads
  // Line l has its entry beside map bank l mod 8, so each bank reads the
  // looked-up slot's line among its own 64 entries, from its own decoded copy
  // of the address, and only the second lookup stage crosses the column.
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_read
      reg  [9:0]  entry;
      reg         written;
      reg         pending;
      integer     place;
      integer     index;
      reg         hit;

      always @(*) begin
        entry   = 10'd0;
        written = 1'b0;
        pending = 1'b0;
        for (place = 0; place < 64; place = place + 1) begin
          index   = (place / 8) * 64 + (place % 8) * 8 + s;
          hit     = look_slots[s*8 + place/8] & look_words[s*8 + place%8];
          entry   = entry | ({10{hit}} & slot_entries[index*10 +: 10]);
          written = written | (hit & written_flat[index]);
          pending = pending | (hit & slot_pending[index]);
        end
      end

      assign bank_entries[s*10 +: 10] = entry;
      assign bank_written[s]          = written;
      assign bank_pending[s]          = pending;
    end
  endgenerate

  assign slot_bound = bound;

endmodule
