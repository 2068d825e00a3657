// ============================================================================
// cbr_update_issue.v  Update decision, merge commands and begin capture
// ============================================================================

module cbr_update_issue (
  input              clk,
  input              rst_n,
  input              scan_en,

  // Ingress
  input              look_valid,
  input              look_update,
  input              look_begin,
  input  [2:0]       look_slot,
  input  [5:0]       look_line,
  input  [5:0]       look_id,
  output             look_take,
  input  [511:0]     head_data,
  input  [63:0]      head_be,
  output             head_pop,

  // Slot table
  input  [9:0]       look_entry,
  input              look_written,
  input              look_pending,
  input              look_cleared,
  input              look_bound,
  input  [55:0]      slot_versions,
  input  [7:0]       slot_clean_q,
  input  [7:0]       slot_pending_any_q,
  output             write_valid,
  output [2:0]       write_slot,
  output [5:0]       write_line,
  output             write_new_version,
  output [6:0]       write_version,
  output             write_new_line,
  output [8:0]       write_storage_line,
  output             begin_now,

  // Stage line, and its increment sent on this edge
  output [2:0]       stage_slot_out,
  output [5:0]       stage_line_out,
  input              stage_cleared,

  // Versions
  input              free_valid,
  input  [6:0]       free_version,
  output             version_take,

  // Line pools and merge credits
  input  [7:0]       pool_avail,
  input  [71:0]      pool_line,
  output [7:0]       pool_pop,
  input  [7:0]       credit_avail,
  output [7:0]       credit_spend,

  // Count queues
  input  [3:0]       queue_room,
  output [3:0]       push_set,
  output [8:0]       set_line,
  output [3:0]       push_decrement,
  output [8:0]       decrement_line,

  // Bind queue
  input              bind_room,
  output             bind_push,
  output [5:0]       bind_id,
  output [55:0]      bind_versions,

  // Injection
  input              inject_armed,
  input  [1:0]       inject_mode,
  input              inject_target,
  input  [7:0]       inject_words,
  output reg         inject_taken,
  output             map_inject_set,
  output [5:0]       map_inject_check,

  // Merge channel, shared by the four partitions
  output reg [3:0]   mq_valid,
  output reg [8:0]   mq_line,
  output reg         mq_new,
  output reg [15:0]  mq_entry,
  output reg         mq_full,
  output reg [511:0] mq_data,
  output reg [63:0]  mq_be,
  output reg [15:0]  mq_flip
);

  // Decision stage
  reg        stage_valid;
  reg        stage_update;
  reg        stage_begin;
  reg [2:0]  stage_slot;
  reg [5:0]  stage_line;
  reg [5:0]  stage_id;
  reg [9:0]  found_entry;
  reg        found_written;
  reg        found_pending;
  reg        found_bound;

  // Operation that went on the edge that loaded the stage
  reg        last_valid;
  reg        last_update;
  reg        last_begin;
  reg [2:0]  last_slot;
  reg [5:0]  last_line;
  reg        last_new_version;
  reg [9:0]  last_entry;

  reg        inject_block;

  // Lookup corrected for the last operation
  // The lookup was taken before the last operation wrote the slot table.
  wire       same_slot = last_valid & last_update & (last_slot == stage_slot);
  wire       same_line = same_slot & (last_line == stage_line);
  wire       copied    = same_slot & last_new_version;
  wire [9:0] entry     = same_line ? last_entry : found_entry;
  wire       written   = same_line | (~copied & found_written);
  // An increment sent on this edge is no longer pending, so it is not
  // cancelled and the replaced line gets its decrement.
  wire       pending   = ~same_line & (copied ? found_entry[9] : found_pending) & ~stage_cleared;
  wire       bound     = (last_valid & last_begin) | (~copied & found_bound);

  // Decision
  wire       new_version = stage_update & bound;
  wire       in_place    = stage_update & ~new_version & written;
  wire       new_line    = stage_update & ~in_place;
  wire       replaced    = new_line & ~new_version & entry[9] & ~pending;

  wire [1:0] part = stage_line[1:0];
  wire [2:0] pool = {part, stage_line[2]};

  wire       pool_ok    = ~new_line | pool_avail[pool];
  wire       credit_ok  = credit_avail[pool];
  wire       queue_ok   = ~new_line | queue_room[part];
  wire       version_ok = ~new_version | (slot_clean_q[stage_slot] & ~slot_pending_any_q[stage_slot] & ~same_slot & free_valid);
  wire       update_ok  = ~stage_update | (pool_ok & credit_ok & queue_ok & version_ok);
  wire       begin_ok   = ~stage_begin | bind_room;
  wire       go         = stage_valid & update_ok & begin_ok;

  wire [8:0] storage_line = pool_line[pool*9 +: 9];
  wire [8:0] merge_line   = new_line ? storage_line : entry[8:0];

  assign look_take = look_valid & (~stage_valid | go);
  assign head_pop  = go;

  // Stage
  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      last_valid  <= 1'b0;
    end else begin
      stage_valid <= look_take | (stage_valid & ~go);
      last_valid  <= go & (stage_update | stage_begin);
    end
  end

  always @(posedge clk) begin
    if (look_take) begin
      stage_update  <= look_update;
      stage_begin   <= look_begin;
      stage_slot    <= look_slot;
      stage_line    <= look_line;
      stage_id      <= look_id;
      found_entry   <= look_entry;
      found_written <= look_written;
      found_pending <= look_pending & ~look_cleared;
      found_bound   <= look_bound;
    end else if (stage_valid & ~go) begin
      found_entry   <= entry;
      found_written <= written;
      found_pending <= pending;
      found_bound   <= bound;
    end
    if (go) begin
      last_update      <= stage_update;
      last_begin       <= stage_begin;
      last_slot        <= stage_slot;
      last_line        <= stage_line;
      last_new_version <= new_version;
      last_entry       <= new_line ? {1'b1, storage_line} : entry;
    end
  end

  // Slot table write
  assign write_valid        = go & stage_update;
  assign write_slot         = stage_slot;
  assign write_line         = stage_line;
  assign write_new_version  = new_version;
  assign write_version      = free_version;
  assign write_new_line     = new_line;
  assign write_storage_line = storage_line;
  assign begin_now          = go & stage_begin;
  assign version_take       = go & new_version;

  assign stage_slot_out  = stage_slot;
  assign stage_line_out  = stage_line;

  // Pools, credits and count commands
  genvar index;

  generate
    for (index = 0; index < 8; index = index + 1) begin : g_pool
      assign pool_pop[index]     = go & new_line & (pool == index);
      assign credit_spend[index] = go & stage_update & (pool == index);
    end
    for (index = 0; index < 4; index = index + 1) begin : g_part
      assign push_set[index]       = go & new_line & (part == index);
      assign push_decrement[index] = go & replaced & (part == index);
    end
  endgenerate

  assign set_line       = storage_line;
  assign decrement_line = entry[8:0];

  // Begin capture after the update of the same edge
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_begin
      assign bind_versions[index*7 +: 7] = (new_version & (stage_slot == index)) ? free_version : slot_versions[index*7 +: 7];
    end
  endgenerate

  assign bind_push = go & stage_begin;
  assign bind_id   = stage_id;

  // Injection
  wire        inject_use    = go & stage_update & inject_armed & ~inject_block;
  wire        inject_single = inject_mode == 2'd1;
  wire        inject_double = inject_mode == 2'd2;
  wire [15:0] line_flip;

  generate
    for (index = 0; index < 8; index = index + 1) begin : g_flip
      assign line_flip[2*index]   = inject_words[index] & (inject_single | inject_double);
      assign line_flip[2*index+1] = inject_words[index] & inject_double;
    end
  endgenerate

  // The armed flag stays high until the ring stop sees the taken pulse
  always @(posedge clk) begin
    if (!rst_n) begin
      inject_taken <= 1'b0;
      inject_block <= 1'b0;
    end else begin
      inject_taken <= inject_use;
      inject_block <= inject_armed & (inject_block | inject_use);
    end
  end

  assign map_inject_set   = inject_use & inject_target & (inject_single | inject_double);
  assign map_inject_check = inject_double ? 6'h03 : 6'h01;

  // Merge command
  wire [9:0] source_entry = entry[9] ? entry : 10'd0;
  wire [5:0] source_check;

  cbr_ecc16_encode u_source_encode (
    .data  (source_entry),
    .check (source_check)
  );

  wire merge_clk;

  cbr_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (go & stage_update),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always @(posedge clk) begin
    if (!rst_n)
      mq_valid <= 4'd0;
    else
      mq_valid <= {4{go & stage_update}} & (4'd1 << part);
  end

  always @(posedge merge_clk) begin
    mq_line  <= merge_line;
    mq_new   <= new_line;
    mq_entry <= {source_check, source_entry};
    mq_full  <= &head_be;
    mq_data  <= head_data;
    mq_be    <= head_be;
    mq_flip  <= (inject_use & ~inject_target) ? line_flip : 16'd0;
  end

endmodule
