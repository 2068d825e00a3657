// ============================================================================
// cbr_map_ctrl.v  Version map banks and their background work
// ============================================================================

module cbr_map_ctrl (
  input            clk,
  input            rst_n,
  input            scan_en,

  // Slot table
  input  [127:0]   slot_dirty,
  input  [511:0]   slot_pending,
  input  [5119:0]  slot_entries,
  input  [55:0]    slot_versions,
  output [127:0]   dirty_clear,
  output [511:0]   pending_clear,
  input  [7:0]     version_renewed,
  output [7:0]     slot_bind_clean,
  output [7:0]     slot_old,
  output reg [7:0] slot_copy_ready_q,
  output reg       stage_read_q,

  // Issue stage
  output [7:0]     clear_valid,
  output [23:0]    clear_slot,
  output [47:0]    clear_line,
  input  [2:0]     stage_slot,
  input  [5:0]     stage_line,
  input            stage_update,
  input            stage_fresh,
  output           stage_cleared,
  input            inject_set,
  input  [5:0]     inject_check,
  input            update_valid,

  // Increments, bank b to the count queue of partition b mod 4
  output [7:0]     increment_valid,
  output [71:0]    increment_line,
  input  [7:0]     increment_take,

  // Bank ports
  input  [7:0]     fetch_hit,
  input  [63:0]    fetch_address,
  input  [7:0]     retire_request,
  input  [63:0]    retire_address,
  output [7:0]     retire_grant,
  output [7:0]     bank_reserved,
  output [511:0]   bank_rdata
);

  // Map injection record
  reg        inject_valid;
  reg [2:0]  inject_slot;
  reg [5:0]  inject_line;
  reg [5:0]  inject_check_q;
  wire [7:0] inject_consume;

  always @(posedge clk) begin
    if (!rst_n)
      inject_valid <= 1'b0;
    else
      inject_valid <= inject_set | (inject_valid & ~(|inject_consume));
    if (inject_set) begin
      inject_slot    <= stage_slot;
      inject_line    <= stage_line;
      inject_check_q <= inject_check;
    end
  end

  wire [63:0]  busy_slots;
  wire [63:0]  old_slots;
  wire [127:0] read_next;

  // Update of the last edge, for the increment buffers
  reg        cancel_valid;
  reg [2:0]  cancel_slot;
  reg [5:0]  cancel_line;

  always @(posedge clk) begin
    if (!rst_n)
      cancel_valid <= 1'b0;
    else
      cancel_valid <= update_valid;
    cancel_slot <= stage_slot;
    cancel_line <= stage_line;
  end

  genvar b;
  genvar s;
  genvar h;
  genvar j;

  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      wire [15:0]  dirty;
      wire [15:0]  bank_dirty_clear;
      wire [63:0]  pending;
      wire [639:0] entries;

      // Bank b holds lines b + 8k, word {slot, half} holds k = 4 half + j
      for (s = 0; s < 8; s = s + 1) begin : g_slot
        for (h = 0; h < 2; h = h + 1) begin : g_half
          assign dirty[s*2+h] = slot_dirty[s*16 + h*8 + b];
          assign dirty_clear[s*16 + h*8 + b] = bank_dirty_clear[s*2+h];
          for (j = 0; j < 4; j = j + 1) begin : g_entry
            assign pending[(s*2+h)*4 + j]            = slot_pending[s*64 + b + 8*(4*h+j)];
            assign entries[((s*2+h)*4 + j)*10 +: 10] = slot_entries[(s*64 + b + 8*(4*h+j))*10 +: 10];
          end
        end
      end

      cbr_map_bank #(
        .BANK (b)
      ) u_bank (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .dirty               (dirty),
        .dirty_clear         (bank_dirty_clear),
        .pending             (pending),
        .entries             (entries),
        .slot_versions       (slot_versions),
        .version_renewed     (version_renewed),
        .busy_slots          (busy_slots[b*8 +: 8]),
        .old_slots           (old_slots[b*8 +: 8]),
        .read_next           (read_next[b*16 +: 16]),
        .stage_fresh         (stage_fresh),
        .stage_slot          (stage_slot),
        .stage_line          (stage_line),
        .inject_valid        (inject_valid),
        .inject_slot         (inject_slot),
        .inject_line         (inject_line),
        .inject_check        (inject_check_q),
        .inject_consume      (inject_consume[b]),
        .cancel_valid        (cancel_valid),
        .cancel_slot         (cancel_slot),
        .cancel_line         (cancel_line),
        .increment_valid     (increment_valid[b]),
        .increment_line      (increment_line[b*9 +: 9]),
        .increment_take      (increment_take[b]),
        .pending_clear_valid (clear_valid[b]),
        .pending_clear_slot  (clear_slot[b*3 +: 3]),
        .pending_clear_line  (clear_line[b*6 +: 6]),
        .fetch_hit           (fetch_hit[b]),
        .fetch_address       (fetch_address[b*8 +: 8]),
        .retire_request      (retire_request[b]),
        .retire_address      (retire_address[b*8 +: 8]),
        .retire_grant        (retire_grant[b]),
        .reserved            (bank_reserved[b]),
        .rdata               (bank_rdata[b*64 +: 64])
      );
    end
  endgenerate

  // Pending clears, line l only from bank l mod 8
  generate
    for (s = 0; s < 512; s = s + 1) begin : g_clear
      localparam [8:0] INDEX = s;
      assign pending_clear[s] = clear_valid[s%8] & (clear_slot[(s%8)*3 +: 3] == INDEX[8:6]) & (clear_line[(s%8)*6 +: 6] == INDEX[5:0]);
    end
  endgenerate

  // Pending bit of the line being decided, cleared on this edge
  wire [7:0] stage_hit;

  generate
    for (b = 0; b < 8; b = b + 1) begin : g_stage
      assign stage_hit[b] = clear_valid[b] & (clear_slot[b*3 +: 3] == stage_slot) & (clear_line[b*6 +: 6] == stage_line);
    end
  endgenerate

  assign stage_cleared = |stage_hit;

  // A slot is clean when no word of it is dirty or on its way to the map
  wire [7:0] slot_clean;
  reg  [7:0] slot_clean_q;

  generate
    for (s = 0; s < 8; s = s + 1) begin : g_clean
      wire [7:0] busy;
      wire [7:0] old;
      for (b = 0; b < 8; b = b + 1) begin : g_busy
        assign busy[b] = busy_slots[b*8 + s];
        assign old[b]  = old_slots[b*8 + s];
      end
      assign slot_clean[s] = ~(|slot_dirty[s*16 +: 16]) & ~(|busy);
      assign slot_old[s]   = |old;

      // For the binds, from registers only: the copy of the last cycle, unless
      // an update of the last edge made a word of the slot dirty since.
      assign slot_bind_clean[s] = slot_clean_q[s] & ~(cancel_valid & (cancel_slot == s));
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      slot_clean_q <= 8'd0;
    else
      slot_clean_q <= slot_clean;
  end

  // Slots ready for a new version on the next edge
  // Every word of the slot that is still dirty after this edge must be read
  // on the next edge, before a new version changes the slot's registers and
  // address. The word of the update in the issue stage is flagged apart, and
  // the issue stage needs it read only when that update went.
  wire [127:0] unread;
  wire [7:0]   copy_ready;
  wire [15:0]  stage_bank_next = read_next[stage_line[2:0]*16 +: 16];

  generate
    for (s = 0; s < 8; s = s + 1) begin : g_ready
      for (h = 0; h < 2; h = h + 1) begin : g_half
        for (b = 0; b < 8; b = b + 1) begin : g_bank
          localparam integer WORD = s*16 + h*8 + b;
          assign unread[WORD] = slot_dirty[WORD] & ~dirty_clear[WORD] & ~read_next[b*16 + s*2 + h];
        end
      end
      assign copy_ready[s] = ~(|unread[s*16 +: 16]);
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_copy_ready_q <= 8'd0;
      stage_read_q      <= 1'b0;
    end else begin
      slot_copy_ready_q <= copy_ready;
      stage_read_q      <= stage_update & stage_bank_next[{stage_slot, stage_line[5]}];
    end
  end

endmodule
