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
  input  [7:0]       look_kept,
  output             look_take,

  input  [511:0]     head_data,
  input  [63:0]      head_be,
  input              head_full,
  input              head_inject,
  input  [1:0]       head_inject_mode,
  input              head_inject_target,
  input  [7:0]       head_inject_words,
  output             head_pop,

  // Slot table reads, one for each map bank
  output [63:0]      look_slots,
  output [63:0]      look_words,
  input  [79:0]      bank_entries,
  input  [7:0]       bank_written,
  input  [7:0]       bank_pending,
  input  [7:0]       slot_bound,

  // Increments taken on this edge, one from each map bank
  input  [7:0]       clear_valid,
  input  [23:0]      clear_slot,
  input  [47:0]      clear_line,

  // Slot table
  input  [7:0]       bound_released,
  input  [7:0]       version_renewed,
  input  [55:0]      slot_versions,
  input  [7:0]       slot_copy_ready_q,
  input              stage_read_q,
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
  output             stage_update_out,
  output             stage_fresh_out,
  input              stage_cleared,

  // Versions
  input              free_valid,
  input  [6:0]       free_version,
  output             version_take,
  output             version_wait,

  // Line pools and merge credits
  input  [7:0]       pool_avail,
  input  [71:0]      pool_line,
  output [7:0]       pool_pop,
  input  [7:0]       credit_avail,
  output [7:0]       credit_spend,

  // Count queues
  input  [3:0]       queue_room,
  output reg [3:0]   push_set,
  output reg [8:0]   set_line,
  output reg [3:0]   push_decrement,
  output reg [8:0]   decrement_line,

  // Bind queue
  input              bind_room,
  output             bind_push,
  output [5:0]       bind_id,
  output [55:0]      bind_versions,

  // Map injection
  output             map_inject_set,
  output [5:0]       map_inject_check,

  // Merge channel, shared by the four partitions
  // Merge channel: data and enables shared by the four partitions, the other
  // fields one copy a partition
  output reg [3:0]   mq_valid,
  output [35:0]      mq_line,
  output [3:0]       mq_new,
  output [63:0]      mq_entry,
  output [3:0]       mq_full,
  output reg [511:0] mq_data,
  output reg [63:0]  mq_be,
  output [63:0]      mq_flip
);

  // Lookup stages
  // The first stage holds the address, with a decoded copy for each map bank. The
  // second holds each bank's read, kept up to date with every write after it,
  // and the decision stage takes the one of the line's bank.
  reg        first_valid;
  reg        first_update;
  reg        first_begin;
  reg [2:0]  first_slot;
  reg [5:0]  first_line;
  reg [5:0]  first_id;
  reg [7:0]  first_kept;
  reg [63:0] first_slots;
  reg [63:0] first_words;

  reg        second_valid;
  reg        second_update;
  reg        second_begin;
  reg [2:0]  second_slot;
  reg [7:0]  second_slots;
  reg [7:0]  second_banks;
  reg [5:0]  second_line;
  reg [5:0]  second_id;
  reg [7:0]  second_kept;
  reg [79:0] second_entries;
  reg [7:0]  second_written;
  reg [7:0]  second_pending;
  reg        second_bound;
  reg        loaded_now;
  reg        fix_hit;
  reg        fix_copy;
  reg        fix_begin;
  reg [79:0] read_entries;
  reg [7:0]  read_written;
  reg [7:0]  read_pending;
  reg        read_bound;

  // Decision stage
  reg        stage_valid;
  reg        stage_update;
  reg        stage_begin;
  reg [2:0]  stage_slot;
  reg [5:0]  stage_line;
  reg [5:0]  stage_id;
  reg [7:0]  stage_pools;
  reg [3:0]  stage_parts;
  reg [7:0]  stage_slots;
  reg [9:0]  found_entry;
  reg        found_written;
  reg        found_pending;
  reg        found_bound;
  reg        kept;
  reg        fresh;
  reg        fresh_cleared;
  reg        cleared_last;

  // An increment of the second stage's line taken on the edge that loads the
  // stage is registered apart, off the load path, and applies in the cycle
  // after the load only.
  wire       load_cleared = fresh & fresh_cleared;

  // Operation that went on the edge that loaded the stage, compared with the
  // stage's slot and line as it went
  reg        same_slot;
  reg        same_line;
  reg        copied;
  reg        begun;
  reg [9:0]  last_entry;

  // Lookup corrected for the last operation
  // The lookup was taken before the last operation wrote the slot table. A
  // slot that the last operation gave a new version is unbound, whatever
  // releases are still on their way.
  wire [9:0] entry     = same_line ? last_entry : found_entry;
  wire       written   = same_line | (~copied & found_written);
  // An increment sent on this edge is no longer pending, so it is not
  // cancelled and the replaced line gets its decrement.
  // An increment of the stage's line taken on the last edge is registered
  // apart, so the stage's own copy takes it a cycle late.
  wire       pending_held = ~same_line & (copied ? found_entry[9] : found_pending) & ~load_cleared & ~cleared_last;
  wire       pending      = pending_held & ~stage_cleared;
  wire       bound     = begun | (~copied & (found_bound | kept));

  // Decision
  wire       new_version = stage_update & bound;
  wire       in_place    = stage_update & ~new_version & written;
  wire       new_line    = stage_update & ~in_place;
  wire       replaced    = new_line & ~new_version & entry[9] & ~pending;

  wire [1:0] part = stage_line[1:0];
  wire [2:0] pool = {part, stage_line[2]};

  // Resources of the stage's line and slot, selected by decoded registers
  wire       pool_ok    = ~new_line | (|(stage_pools & pool_avail));
  wire       credit_ok  = |(stage_pools & credit_avail);
  wire       queue_ok   = ~new_line | (|(stage_parts & queue_room));
  // A new version right after an update of its slot needs that update's word
  // read on this edge, and right after the slot's own copy the copied row
  wire       version_ok = ~new_version | ((|(stage_slots & slot_copy_ready_q & ~slot_pending_any_q)) & ~copied &
                                          (~same_slot | stage_read_q) & free_valid);
  wire       update_ok  = ~stage_update | (pool_ok & credit_ok & queue_ok & version_ok);
  wire       begin_ok   = ~stage_begin | bind_room;
  wire       go         = stage_valid & update_ok & begin_ok;

  wire [8:0] storage_line = pool_line[pool*9 +: 9];

  // Stage moves
  wire       second_move = second_valid & (~stage_valid | go);
  wire       first_move  = first_valid & (~second_valid | second_move);

  assign look_take = look_valid & (~first_valid | first_move);
  assign head_pop  = go;

  // Second lookup stage
  // The reads are registered as read. The write of the edge that loaded them
  // is kept in flags and applied in the next cycle, with the last entry
  // written, and the reads held here take each later write and increment.
  wire [9:0]  written_entry = new_line ? {1'b1, storage_line} : entry;
  wire        read_slot     = write_valid & (stage_slot == first_slot);
  wire        held_slot     = write_valid & (stage_slot == second_slot);
  wire        read_hit      = read_slot & (stage_line == first_line);
  wire        held_hit      = held_slot & (stage_line == second_line);
  wire        read_copy     = read_slot & new_version;
  wire        held_copy     = held_slot & new_version;
  wire        fixed_bound   = fix_begin | (~fix_copy & (loaded_now ? read_bound : second_bound));
  wire        held_bound    = begin_now | (~held_copy & fixed_bound);
  wire [79:0] fixed_entries;
  wire [7:0]  fixed_written;
  wire [7:0]  fixed_pending;
  wire [79:0] held_entries;
  wire [7:0]  held_written;
  wire [7:0]  held_pending;
  wire [7:0]  read_cleared;
  wire [7:0]  held_cleared;

  genvar bank;

  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      wire [9:0] loaded     = loaded_now ? read_entries[bank*10 +: 10] : second_entries[bank*10 +: 10];
      wire [9:0] fixed_base = fix_hit ? last_entry : loaded;
      wire       was_written = loaded_now ? read_written[bank] : second_written[bank];
      wire       was_pending = loaded_now ? read_pending[bank] : second_pending[bank];

      assign read_cleared[bank] = clear_valid[bank] & (clear_slot[bank*3 +: 3] == first_slot) &
                                  (clear_line[bank*6 +: 6] == first_line);
      assign held_cleared[bank] = clear_valid[bank] & (clear_slot[bank*3 +: 3] == second_slot) &
                                  (clear_line[bank*6 +: 6] == second_line);

      assign fixed_entries[bank*10 +: 10] = fixed_base;
      assign fixed_written[bank] = fix_hit | (~fix_copy & was_written);
      assign fixed_pending[bank] = ~fix_hit & (fix_copy ? loaded[9] : was_pending);

      assign held_entries[bank*10 +: 10] = held_hit ? written_entry : fixed_base;
      assign held_written[bank] = held_hit | (~held_copy & fixed_written[bank]);
      assign held_pending[bank] = ~held_hit & (held_copy ? fixed_base[9] : fixed_pending[bank]) & ~held_cleared[bank];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      loaded_now <= 1'b0;
      fix_hit    <= 1'b0;
      fix_copy   <= 1'b0;
      fix_begin  <= 1'b0;
    end else begin
      loaded_now <= first_move;
      fix_hit    <= first_move & read_hit;
      fix_copy   <= first_move & read_copy;
      fix_begin  <= first_move & begin_now;
    end
  end

  // The bank reads are registered in every cycle, without an enable, so the
  // reads need not wait for the move. They are used in the cycle after a move.
  always @(posedge clk) begin
    read_entries <= bank_entries;
    read_written <= bank_written;
    read_pending <= bank_pending & ~read_cleared;
    read_bound   <= slot_bound[first_slot];
  end

  always @(posedge clk) begin
    if (first_move) begin
      second_update  <= first_update;
      second_begin   <= first_begin;
      second_slot    <= first_slot;
      second_slots   <= 8'd1 << first_slot;
      second_banks   <= 8'd1 << first_line[2:0];
      second_line    <= first_line;
      second_id      <= first_id;
      second_kept    <= (first_kept | bound_released) & ~version_renewed;
    end else begin
      second_kept    <= (second_kept | bound_released) & ~version_renewed;
    end
    second_entries <= held_entries;
    second_written <= held_written;
    second_pending <= held_pending;
    second_bound   <= held_bound;
  end

  // Read of the line's bank
  reg [9:0] select_entry;
  reg       select_written;
  reg       select_pending;
  integer   bank_index;

  always @(*) begin
    select_entry   = 10'd0;
    select_written = 1'b0;
    select_pending = 1'b0;
    for (bank_index = 0; bank_index < 8; bank_index = bank_index + 1) begin
      select_entry   = select_entry | ({10{second_banks[bank_index]}} & fixed_entries[bank_index*10 +: 10]);
      select_written = select_written | (second_banks[bank_index] & fixed_written[bank_index]);
      select_pending = select_pending | (second_banks[bank_index] & fixed_pending[bank_index]);
    end
  end

  // First lookup stage
  always @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= look_take | (first_valid & ~first_move);
      second_valid <= first_move | (second_valid & ~second_move);
    end
  end

  always @(posedge clk) begin
    if (look_take) begin
      first_update <= look_update;
      first_begin  <= look_begin;
      first_slot   <= look_slot;
      first_line   <= look_line;
      first_id     <= look_id;
      first_kept   <= (look_kept | bound_released) & ~version_renewed;
      first_slots  <= {8{8'd1 << look_slot}};
      first_words  <= {8{8'd1 << look_line[5:3]}};
    end else begin
      first_kept   <= (first_kept | bound_released) & ~version_renewed;
    end
  end

  assign look_slots = first_slots;
  assign look_words = first_words;

  always @(posedge clk) begin
    fresh_cleared <= |(second_banks & held_cleared);
  end

  // Stage
  wire next_slot = stage_slot == second_slot;
  wire next_line = next_slot & (stage_line == second_line);

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid  <= 1'b0;
      fresh        <= 1'b0;
      cleared_last <= 1'b0;
      same_slot   <= 1'b0;
      same_line   <= 1'b0;
      copied      <= 1'b0;
      begun       <= 1'b0;
    end else begin
      stage_valid  <= second_move | (stage_valid & ~go);
      fresh        <= second_move;
      cleared_last <= stage_cleared & ~second_move;
      same_slot   <= go & stage_update & next_slot;
      same_line   <= go & stage_update & next_line;
      copied      <= go & new_version & next_slot;
      begun       <= go & stage_begin;
    end
  end

  always @(posedge clk) begin
    if (second_move) begin
      stage_update  <= second_update;
      stage_begin   <= second_begin;
      stage_slot    <= second_slot;
      stage_line    <= second_line;
      stage_id      <= second_id;
      stage_pools   <= 8'd1 << {second_line[1:0], second_line[2]};
      stage_parts   <= 4'd1 << second_line[1:0];
      stage_slots   <= second_slots;
      found_entry   <= select_entry;
      found_written <= select_written;
      found_pending <= select_pending;
      found_bound   <= fixed_bound;
      kept          <= |(second_slots & (second_kept | bound_released) & ~version_renewed);
    end else if (stage_valid & ~go) begin
      found_entry   <= entry;
      found_written <= written;
      found_pending <= pending_held;
      found_bound   <= bound;
      kept          <= (kept | bound_released[stage_slot]) & ~version_renewed[stage_slot];
    end
    if (go)
      last_entry <= written_entry;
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
  assign version_wait       = stage_valid & new_version;

  assign stage_slot_out   = stage_slot;
  assign stage_line_out   = stage_line;
  assign stage_update_out = stage_valid & stage_update;
  assign stage_fresh_out  = fresh & stage_update;

  // Pools, credits and count commands
  genvar index;

  generate
    for (index = 0; index < 8; index = index + 1) begin : g_pool
      assign pool_pop[index]     = go & new_line & (pool == index);
      assign credit_spend[index] = go & stage_update & (pool == index);
    end
  endgenerate

  // Count commands are registered here and enter their queue on the next
  // edge, which counts them as queued meanwhile.
  always @(posedge clk) begin
    if (!rst_n) begin
      push_set       <= 4'd0;
      push_decrement <= 4'd0;
    end else begin
      push_set       <= {4{go & new_line}} & (4'd1 << part);
      push_decrement <= {4{go & replaced}} & (4'd1 << part);
    end
    set_line       <= storage_line;
    decrement_line <= entry[8:0];
  end

  // Begin capture after the update of the same edge
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_begin
      assign bind_versions[index*7 +: 7] = (new_version & (stage_slot == index)) ? free_version : slot_versions[index*7 +: 7];
    end
  endgenerate

  assign bind_push = go & stage_begin;
  assign bind_id   = stage_id;

  // Injection
  // The ingress gives the armed injection to the first update accepted after
  // it, with the setting of that edge, and the update carries it here.
  wire        inject_use    = go & stage_update & head_inject;
  wire        inject_single = head_inject_mode == 2'd1;
  wire        inject_double = head_inject_mode == 2'd2;
  wire [15:0] line_flip;

  generate
    for (index = 0; index < 8; index = index + 1) begin : g_flip
      assign line_flip[2*index]   = head_inject_words[index] & (inject_single | inject_double);
      assign line_flip[2*index+1] = head_inject_words[index] & inject_double;
    end
  endgenerate

  assign map_inject_set   = inject_use & head_inject_target & (inject_single | inject_double);
  assign map_inject_check = inject_double ? 6'h03 : 6'h01;

  // Merge command
  wire [9:0] source_entry = entry[9] ? entry : 10'd0;
  wire [5:0] source_check;

  cbr_ecc16_encode u_source_encode (
    .data  (source_entry),
    .check (source_check)
  );

  // The command registers are clocked whenever the stage holds an update, so
  // that their gates' enables come from registers. A stalled update loads
  // them without its valid, and the partitions take them only with the valid.
  wire merge_clk;

  cbr_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (stage_valid & stage_update),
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
    mq_data <= head_data;
    mq_be   <= head_be;
  end

  // Command fields, one copy for each partition
  // Each copy selects its line from its own partition's two pools only.
  genvar copy;

  generate
    for (copy = 0; copy < 4; copy = copy + 1) begin : g_command
      wire       command_clk;
      wire [8:0] copy_storage_line = stage_line[2] ? pool_line[(2*copy+1)*9 +: 9] : pool_line[2*copy*9 +: 9];
      wire [8:0] merge_line        = new_line ? copy_storage_line : entry[8:0];
      reg  [8:0] line;
      reg        fresh_line;
      reg [15:0] source;
      reg        full;
      reg [15:0] flip;

      cbr_clock_gate u_gate (
        .clk       (clk),
        .enable    (stage_valid & stage_update & stage_parts[copy]),
        .scan_en   (scan_en),
        .gated_clk (command_clk)
      );

      always @(posedge command_clk) begin
        line       <= merge_line;
        fresh_line <= new_line;
        source     <= {source_check, source_entry};
        full       <= head_full;
        flip       <= (head_inject & ~head_inject_target) ? line_flip : 16'd0;
      end

      assign mq_line[copy*9 +: 9]    = line;
      assign mq_new[copy]            = fresh_line;
      assign mq_entry[copy*16 +: 16] = source;
      assign mq_full[copy]           = full;
      assign mq_flip[copy*16 +: 16]  = flip;
    end
  endgenerate

  // ==========================================================================
  // Assertions
  // ==========================================================================
`ifndef SYNTHESIS
  // Checks start once the reset has been low for eight edges. From a random
  // start the reset copies can read low for a few edges before the pin's
  // reset reaches them, while other registers still hold random values.
  reg       checked;
  reg [3:0] low_edges;

  initial checked = 1'b0;
  initial low_edges = 4'd0;

  always @(posedge clk) begin
    if (rst_n !== 1'b0)
      low_edges <= 4'd0;
    else if (low_edges != 4'd8)
      low_edges <= low_edges + 4'd1;
    if (low_edges == 4'd8)
      checked <= 1'b1;
  end

  // A new version copies a row whose 16 map words are read for their writes
  // and whose increments are all sent
  new_version_on_read_row: assert property (@(posedge clk) disable iff (!rst_n || !checked)
    version_take |-> slot_copy_ready_q[stage_slot] & ~slot_pending_any_q[stage_slot] & ~copied &
                     (~same_slot | stage_read_q) & free_valid)
    else $error("slot %0d took a new version over unread words or unsent increments", stage_slot);

  // A replaced line whose increment is unsent gets no decrement
  no_decrement_for_unsent_increment: assert property (@(posedge clk) disable iff (!rst_n || !checked)
    (go & replaced) |-> ~pending & ~new_version)
    else $error("decrement sent for slot %0d line %0d with its increment unsent", stage_slot, stage_line);
`endif

endmodule
