// ============================================================================
// cbr_top.v  Gozo-CBR top level
// ============================================================================

module cbr_top (
  // Clocks, resets and scan
  input          clk,
  input          rst_n,
  input          ring_clk,
  input          ring_rst_n,
  input          scan_en,
  input  [39:0]  scan_in,
  output [39:0]  scan_out,

  // Update port
  input          upd_valid,
  input  [2:0]   upd_slot,
  input  [5:0]   upd_line,
  input  [511:0] upd_data,
  input  [63:0]  upd_be,
  output         upd_ready,

  // Draw ports
  input          drw_begin_valid,
  input  [5:0]   drw_begin_id,
  output         drw_begin_ready,
  input          drw_done_valid,
  input  [5:0]   drw_done_id,
  output         drw_bind_valid,
  output [5:0]   drw_bind_id,
  output [55:0]  drw_bind_version,

  // Fetch port 0
  input          fch0_req_valid,
  input  [6:0]   fch0_req_version,
  input  [5:0]   fch0_req_line,
  output         fch0_req_ready,
  output         fch0_ret_valid,
  output [511:0] fch0_ret_data,
  output         fch0_ret_err,

  // Fetch port 1
  input          fch1_req_valid,
  input  [6:0]   fch1_req_version,
  input  [5:0]   fch1_req_line,
  output         fch1_req_ready,
  output         fch1_ret_valid,
  output [511:0] fch1_ret_data,
  output         fch1_ret_err,

  // Register ring
  input          ring_in_valid,
  input          ring_in_write,
  input  [15:0]  ring_in_addr,
  input  [31:0]  ring_in_data,
  output         ring_out_valid,
  output         ring_out_write,
  output [15:0]  ring_out_addr,
  output [31:0]  ring_out_data
);

  // ==========================================================================
  // Resets and phase
  // ==========================================================================

  // Reset tree
  // The synchronized reset is registered again for each column and for the
  // partitions, then once more on each branch (a column, a partition), then
  // for each unit or each part of a large unit. No register drives more than
  // a few hundred resets, and no branch spans the die in one cycle. Every
  // leaf is three edges behind the synchronizer, the partitions' reset pins
  // included, so all units leave reset together.
  wire        core_rst_n;
  wire [2:0]  region_rst_n;
  wire [1:0]  column_rst_n;
  wire [3:0]  group_rst_n;
  wire [16:0] west_rst_n;
  wire [13:0] east_rst_n;
  wire [3:0]  part_rst_n;
  reg  [1:0]  phase;
  wire [1:0]  next_phase = phase + 2'd1;

  cbr_reset_sync #(
    .STAGES (3)
  ) u_reset_sync (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .rst_n       (core_rst_n)
  );

  cbr_reset_copies #(
    .COPIES (3)
  ) u_reset_regions (
    .clk        (clk),
    .reset_in_n (core_rst_n),
    .rst_n      (region_rst_n)
  );

  cbr_reset_copies #(
    .COPIES (1)
  ) u_reset_west_column (
    .clk        (clk),
    .reset_in_n (region_rst_n[0]),
    .rst_n      (column_rst_n[0])
  );

  cbr_reset_copies #(
    .COPIES (1)
  ) u_reset_east_column (
    .clk        (clk),
    .reset_in_n (region_rst_n[1]),
    .rst_n      (column_rst_n[1])
  );

  cbr_reset_copies #(
    .COPIES (4)
  ) u_reset_part_groups (
    .clk        (clk),
    .reset_in_n (region_rst_n[2]),
    .rst_n      (group_rst_n)
  );

  cbr_reset_copies #(
    .COPIES (17)
  ) u_reset_west (
    .clk        (clk),
    .reset_in_n (column_rst_n[0]),
    .rst_n      (west_rst_n)
  );

  cbr_reset_copies #(
    .COPIES (14)
  ) u_reset_east (
    .clk        (clk),
    .reset_in_n (column_rst_n[1]),
    .rst_n      (east_rst_n)
  );

  genvar part_index;

  generate
    for (part_index = 0; part_index < 4; part_index = part_index + 1) begin : g_reset_part
      cbr_reset_copies #(
        .COPIES (1)
      ) u_reset_part (
        .clk        (clk),
        .reset_in_n (group_rst_n[part_index]),
        .rst_n      (part_rst_n[part_index])
      );
    end
  endgenerate

  // Count channel phase, a cycle count from reset
  always @(posedge clk) begin
    if (!west_rst_n[15])
      phase <= 2'd0;
    else
      phase <= next_phase;
  end

  // Top chains are stitched after synthesis
  assign scan_out[7:0] = 8'd0;

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Ingress
  wire         look_valid;
  wire         look_update;
  wire         look_begin;
  wire [2:0]   look_slot;
  wire [5:0]   look_line;
  wire [5:0]   look_id;
  wire [7:0]   look_kept;
  wire [63:0]  look_slots;
  wire [63:0]  look_words;
  wire         look_take;
  wire [511:0] head_data;
  wire [63:0]  head_be;
  wire         head_full;
  wire         head_inject;
  wire [1:0]   head_inject_mode;
  wire         head_inject_target;
  wire [7:0]   head_inject_words;
  wire         head_pop;
  wire [2:0]   queued;
  wire         queue_write;
  wire         decided;

  // Slot table
  wire [79:0]   bank_entries;
  wire [7:0]    bank_written;
  wire [7:0]    bank_pending;
  wire [7:0]    slot_bound;
  wire [7:0]    clear_valid;
  wire [23:0]   clear_slot;
  wire [47:0]   clear_line;
  wire [7:0]    bound_released;
  wire [7:0]    version_renewed;
  wire          write_valid;
  wire [2:0]    write_slot;
  wire [5:0]    write_line;
  wire          write_new_version;
  wire [6:0]    write_version;
  wire          write_new_line;
  wire [8:0]    write_storage_line;
  wire          begin_now;
  wire          begin_count_pending;
  wire [127:0]  version_nonzero;
  wire [511:0]  pending_clear;
  wire [127:0]  dirty_clear;
  wire [55:0]   slot_versions;
  wire [55:0]   slot_predecessors;
  wire [7:0]    slot_pending_any_q;
  wire [511:0]  slot_pending;
  wire [127:0]  slot_dirty;
  wire [5119:0] slot_entries;
  wire [7:0]    slot_bind_clean;
  wire [7:0]    slot_old;
  wire [7:0]    slot_copy_ready_q;
  wire          stage_read_q;
  wire          stage_cleared;
  wire [2:0]    stage_slot;
  wire [5:0]    stage_line;
  wire          stage_update;
  wire          stage_fresh;

  // Versions, pools and counts
  wire        free_valid;
  wire [6:0]  free_version;
  wire        version_take;
  wire        version_wait;
  wire        release_valid;
  wire [6:0]  release_version;
  wire [7:0]  pool_avail;
  wire [71:0] pool_line;
  wire [7:0]  pool_pop;
  wire [7:0]  credit_avail;
  wire [7:0]  credit_spend;
  wire [3:0]  queue_room;
  wire [3:0]  push_set;
  wire [8:0]  set_line;
  wire [3:0]  push_decrement;
  wire [8:0]  decrement_line;
  wire [15:0] queue_occupancy;
  wire [3:0]  queue_sent;
  wire [7:0]  increment_valid;
  wire [71:0] increment_line;
  wire [7:0]  increment_take;
  wire [3:0]  queue_idle;
  wire [3:0]  decrement_send;

  // Draws
  wire        bind_room;
  wire        bind_push;
  wire [5:0]  bind_id;
  wire [55:0] bind_versions;
  wire        retire_valid;
  wire [6:0]  retire_version;
  wire        retire_take;
  wire [127:0] retire_entering;
  wire        dropped_event;

  // Injection
  wire        inject_armed;
  wire [1:0]  inject_mode;
  wire        inject_target;
  wire [7:0]  inject_words;
  wire        update_accepted;
  wire        map_inject_set;
  wire [5:0]  map_inject_check;

  // Fetches and map banks
  wire [1:0]   candidate_valid;
  wire [13:0]  candidate_version;
  wire [11:0]  candidate_line;
  wire [1:0]   issue;
  wire [3:0]   port_waiting;
  wire [1:0]   port_accepted;
  wire [7:0]   fetch_hit;
  wire [63:0]  fetch_address;
  wire [7:0]   retire_request;
  wire [63:0]  retire_address;
  wire [7:0]   retire_grant;
  wire [7:0]   bank_reserved;
  wire [511:0] bank_rdata;

  // Partition channels
  wire [3:0]    fq_valid;
  wire [3:0]    fq_port;
  wire [63:0]   fq_entry;
  wire [3:0]    fr_valid;
  wire [3:0]    fr_port;
  wire [2047:0] fr_data;
  wire [3:0]    fr_err;
  wire [7:0]    lb_busy;
  wire [3:0]    mq_valid;
  wire [35:0]   mq_line;
  wire [3:0]    mq_new;
  wire [63:0]   mq_entry;
  wire [3:0]    mq_full;
  wire [511:0]  mq_data;
  wire [63:0]   mq_be;
  wire [63:0]   mq_flip;
  wire [7:0]    mq_ready;
  wire [3:0]    ri_valid;
  wire [7:0]    ri_op;
  wire [35:0]   ri_line;
  wire [3:0]    rd_valid;
  wire [63:0]   rd_entry;
  wire [3:0]    fl_valid;
  wire [35:0]   fl_line;
  wire [7:0]    fl_ready;
  wire [11:0]   st_corrected;
  wire [11:0]   st_uncorrectable;
  wire [3:0]    st_lost;
  wire [39:0]   st_free;

  // Status
  wire [4:0] corrected_events;
  wire [4:0] uncorrectable_events;
  wire [2:0] lost_events;
  wire [9:0] free_lines0;
  wire [9:0] free_lines1;
  wire [9:0] free_lines2;
  wire [9:0] free_lines3;

  // ==========================================================================
  // Update side
  // ==========================================================================

  cbr_ingress u_ingress (
    .clk                (clk),
    .rst_n              (west_rst_n[0]),
    .entry_rst_n        (west_rst_n[16]),
    .scan_en            (scan_en),
    .upd_valid          (upd_valid),
    .upd_slot           (upd_slot),
    .upd_line           (upd_line),
    .upd_data           (upd_data),
    .upd_be             (upd_be),
    .upd_ready          (upd_ready),
    .drw_begin_valid    (drw_begin_valid),
    .drw_begin_id       (drw_begin_id),
    .drw_begin_ready    (drw_begin_ready),
    .look_valid         (look_valid),
    .look_update        (look_update),
    .look_begin         (look_begin),
    .look_slot          (look_slot),
    .look_line          (look_line),
    .look_id            (look_id),
    .look_kept          (look_kept),
    .look_take          (look_take),
    .bound_released     (bound_released),
    .version_renewed    (version_renewed),
    .inject_armed       (inject_armed),
    .inject_mode        (inject_mode),
    .inject_target      (inject_target),
    .inject_words       (inject_words),
    .update_accepted    (update_accepted),
    .head_data          (head_data),
    .head_be            (head_be),
    .head_full          (head_full),
    .head_inject        (head_inject),
    .head_inject_mode   (head_inject_mode),
    .head_inject_target (head_inject_target),
    .head_inject_words  (head_inject_words),
    .head_pop           (head_pop),
    .queued             (queued),
    .queue_write        (queue_write),
    .decided            (decided)
  );

  cbr_slot_table u_slot_table (
    .clk                 (clk),
    .rst_n               (west_rst_n[2]),
    .slot_rst_n          (west_rst_n[10:3]),
    .scan_en             (scan_en),
    .look_slots          (look_slots),
    .look_words          (look_words),
    .bank_entries        (bank_entries),
    .bank_written        (bank_written),
    .bank_pending        (bank_pending),
    .slot_bound          (slot_bound),
    .bound_released      (bound_released),
    .version_renewed     (version_renewed),
    .write_valid         (write_valid),
    .write_slot          (write_slot),
    .write_line          (write_line),
    .write_new_version   (write_new_version),
    .write_version       (write_version),
    .write_new_line      (write_new_line),
    .write_storage_line  (write_storage_line),
    .fetch_accepted      (port_accepted),
    .fetch_returned      ({fch1_ret_valid, fch0_ret_valid}),
    .begin_now           (begin_now),
    .begin_count_pending (begin_count_pending),
    .version_nonzero     (version_nonzero),
    .pending_clear       (pending_clear),
    .dirty_clear         (dirty_clear),
    .slot_versions       (slot_versions),
    .slot_predecessors   (slot_predecessors),
    .slot_pending_any_q  (slot_pending_any_q),
    .slot_pending        (slot_pending),
    .slot_dirty          (slot_dirty),
    .slot_entries        (slot_entries)
  );

  cbr_update_issue u_update_issue (
    .clk                (clk),
    .rst_n              (west_rst_n[1]),
    .scan_en            (scan_en),
    .look_valid         (look_valid),
    .look_update        (look_update),
    .look_begin         (look_begin),
    .look_slot          (look_slot),
    .look_line          (look_line),
    .look_id            (look_id),
    .look_kept          (look_kept),
    .look_take          (look_take),
    .head_data          (head_data),
    .head_be            (head_be),
    .head_full          (head_full),
    .head_inject        (head_inject),
    .head_inject_mode   (head_inject_mode),
    .head_inject_target (head_inject_target),
    .head_inject_words  (head_inject_words),
    .head_pop           (head_pop),
    .look_slots         (look_slots),
    .look_words         (look_words),
    .bank_entries       (bank_entries),
    .bank_written       (bank_written),
    .bank_pending       (bank_pending),
    .slot_bound         (slot_bound),
    .clear_valid        (clear_valid),
    .clear_slot         (clear_slot),
    .clear_line         (clear_line),
    .bound_released     (bound_released),
    .version_renewed    (version_renewed),
    .slot_versions      (slot_versions),
    .slot_copy_ready_q  (slot_copy_ready_q),
    .stage_read_q       (stage_read_q),
    .slot_pending_any_q (slot_pending_any_q),
    .write_valid        (write_valid),
    .write_slot         (write_slot),
    .write_line         (write_line),
    .write_new_version  (write_new_version),
    .write_version      (write_version),
    .write_new_line     (write_new_line),
    .write_storage_line (write_storage_line),
    .begin_now          (begin_now),
    .stage_slot_out     (stage_slot),
    .stage_line_out     (stage_line),
    .stage_update_out   (stage_update),
    .stage_fresh_out    (stage_fresh),
    .stage_cleared      (stage_cleared),
    .free_valid         (free_valid),
    .free_version       (free_version),
    .version_take       (version_take),
    .version_wait       (version_wait),
    .pool_avail         (pool_avail),
    .pool_line          (pool_line),
    .pool_pop           (pool_pop),
    .credit_avail       (credit_avail),
    .credit_spend       (credit_spend),
    .queue_room         (queue_room),
    .push_set           (push_set),
    .set_line           (set_line),
    .push_decrement     (push_decrement),
    .decrement_line     (decrement_line),
    .bind_room          (bind_room),
    .bind_push          (bind_push),
    .bind_id            (bind_id),
    .bind_versions      (bind_versions),
    .map_inject_set     (map_inject_set),
    .map_inject_check   (map_inject_check),
    .mq_valid           (mq_valid),
    .mq_line            (mq_line),
    .mq_new             (mq_new),
    .mq_entry           (mq_entry),
    .mq_full            (mq_full),
    .mq_data            (mq_data),
    .mq_be              (mq_be),
    .mq_flip            (mq_flip)
  );

  cbr_version_alloc u_version_alloc (
    .clk              (clk),
    .rst_n            (west_rst_n[11]),
    .quarantine_rst_n (west_rst_n[12]),
    .take             (version_take),
    .release_valid    (release_valid),
    .release_version  (release_version),
    .retire_set       (retire_entering),
    .queued           (queued),
    .queue_write      (queue_write),
    .decided          (decided),
    .starving         (version_wait),
    .free_valid       (free_valid),
    .free_version     (free_version)
  );

  cbr_line_pools u_line_pools (
    .clk          (clk),
    .rst_n        (west_rst_n[13]),
    .scan_en      (scan_en),
    .fl_valid     (fl_valid),
    .fl_line      (fl_line),
    .fl_ready     (fl_ready),
    .mq_ready     (mq_ready),
    .pool_avail   (pool_avail),
    .pool_line    (pool_line),
    .pool_pop     (pool_pop),
    .credit_avail (credit_avail),
    .credit_spend (credit_spend)
  );

  // Count queues, bank b feeding partition b mod 4
  genvar p;

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_count
      wire [1:0] take;

      cbr_count_queue u_count_queue (
        .clk             (clk),
        .rst_n           (west_rst_n[14]),
        .push_set        (push_set[p]),
        .set_line        (set_line),
        .push_decrement  (push_decrement[p]),
        .decrement_line  (decrement_line),
        .room            (queue_room[p]),
        .increment_valid ({increment_valid[p+4], increment_valid[p]}),
        .increment_line  ({increment_line[(p+4)*9 +: 9], increment_line[p*9 +: 9]}),
        .increment_take  (take),
        .decrement_send  (decrement_send[p]),
        .idle            (queue_idle[p]),
        .occupancy       (queue_occupancy[p*4 +: 4]),
        .sent            (queue_sent[p]),
        .ri_valid        (ri_valid[p]),
        .ri_op           (ri_op[p*2 +: 2]),
        .ri_line         (ri_line[p*9 +: 9])
      );

      assign increment_take[p]   = take[0];
      assign increment_take[p+4] = take[1];
    end
  endgenerate

  // ==========================================================================
  // Fetch side
  // ==========================================================================

  cbr_fetch_port u_fetch_port0 (
    .clk               (clk),
    .rst_n             (east_rst_n[0]),
    .scan_en           (scan_en),
    .req_valid         (fch0_req_valid),
    .req_version       (fch0_req_version),
    .req_line          (fch0_req_line),
    .req_ready         (fch0_req_ready),
    .candidate_valid   (candidate_valid[0]),
    .candidate_version (candidate_version[6:0]),
    .candidate_line    (candidate_line[5:0]),
    .issue             (issue[0]),
    .waiting           (port_waiting[1:0]),
    .accepted          (port_accepted[0])
  );

  cbr_fetch_port u_fetch_port1 (
    .clk               (clk),
    .rst_n             (east_rst_n[1]),
    .scan_en           (scan_en),
    .req_valid         (fch1_req_valid),
    .req_version       (fch1_req_version),
    .req_line          (fch1_req_line),
    .req_ready         (fch1_req_ready),
    .candidate_valid   (candidate_valid[1]),
    .candidate_version (candidate_version[13:7]),
    .candidate_line    (candidate_line[11:6]),
    .issue             (issue[1]),
    .waiting           (port_waiting[3:2]),
    .accepted          (port_accepted[1])
  );

  cbr_fetch_arb u_fetch_arb (
    .clk               (clk),
    .rst_n             (east_rst_n[2]),
    .candidate_valid   (candidate_valid),
    .candidate_version (candidate_version),
    .candidate_line    (candidate_line),
    .issue             (issue),
    .lb_busy           (lb_busy),
    .bank_reserved     (bank_reserved),
    .fetch_hit         (fetch_hit),
    .fetch_address     (fetch_address),
    .bank_rdata        (bank_rdata),
    .fq_valid          (fq_valid),
    .fq_port           (fq_port),
    .fq_entry          (fq_entry)
  );

  cbr_map_ctrl u_map_ctrl (
    .clk               (clk),
    .rst_n             (east_rst_n[3]),
    .scan_en           (scan_en),
    .slot_dirty        (slot_dirty),
    .slot_pending      (slot_pending),
    .slot_entries      (slot_entries),
    .slot_versions     (slot_versions),
    .dirty_clear       (dirty_clear),
    .pending_clear     (pending_clear),
    .version_renewed   (version_renewed),
    .slot_bind_clean   (slot_bind_clean),
    .slot_old          (slot_old),
    .slot_copy_ready_q (slot_copy_ready_q),
    .stage_read_q      (stage_read_q),
    .clear_valid       (clear_valid),
    .clear_slot        (clear_slot),
    .clear_line        (clear_line),
    .stage_slot        (stage_slot),
    .stage_line        (stage_line),
    .stage_update      (stage_update),
    .stage_fresh       (stage_fresh),
    .stage_cleared     (stage_cleared),
    .inject_set        (map_inject_set),
    .update_valid      (write_valid),
    .inject_check      (map_inject_check),
    .increment_valid   (increment_valid),
    .increment_line    (increment_line),
    .increment_take    (increment_take),
    .fetch_hit         (fetch_hit),
    .fetch_address     (fetch_address),
    .retire_request    (retire_request),
    .retire_address    (retire_address),
    .retire_grant      (retire_grant),
    .bank_reserved     (bank_reserved),
    .bank_rdata        (bank_rdata)
  );

  cbr_crossbar u_crossbar (
    .clk            (clk),
    .rst_n          (east_rst_n[4]),
    .scan_en        (scan_en),
    .fr_valid       (fr_valid),
    .fr_port        (fr_port),
    .fr_err         (fr_err),
    .fr_data        (fr_data),
    .fch0_ret_valid (fch0_ret_valid),
    .fch0_ret_data  (fch0_ret_data),
    .fch0_ret_err   (fch0_ret_err),
    .fch1_ret_valid (fch1_ret_valid),
    .fch1_ret_data  (fch1_ret_data),
    .fch1_ret_err   (fch1_ret_err)
  );

  // ==========================================================================
  // Draws and retire
  // ==========================================================================

  cbr_tracker u_tracker (
    .clk                 (clk),
    .rst_n               (east_rst_n[5]),
    .count_rst_n         (east_rst_n[9:6]),
    .mask_rst_n          (east_rst_n[13]),
    .scan_en             (scan_en),
    .drw_done_valid      (drw_done_valid),
    .drw_done_id         (drw_done_id),
    .dropped_event       (dropped_event),
    .drw_bind_valid      (drw_bind_valid),
    .drw_bind_id         (drw_bind_id),
    .drw_bind_version    (drw_bind_version),
    .bind_push           (bind_push),
    .bind_id             (bind_id),
    .bind_versions       (bind_versions),
    .bind_room           (bind_room),
    .slot_versions       (slot_versions),
    .slot_clean          (slot_bind_clean),
    .slot_old            (slot_old),
    .alloc_valid         (version_take),
    .alloc_version       (free_version),
    .version_nonzero     (version_nonzero),
    .begin_count_pending (begin_count_pending),
    .retire_valid        (retire_valid),
    .retire_version      (retire_version),
    .retire_take         (retire_take),
    .retire_entering     (retire_entering)
  );

  cbr_retire u_retire (
    .clk               (clk),
    .rst_n             (east_rst_n[10]),
    .scan_en           (scan_en),
    .phase             (phase),
    .queue_idle        (queue_idle),
    .decrement_send    (decrement_send),
    .retire_valid      (retire_valid),
    .retire_version    (retire_version),
    .retire_take       (retire_take),
    .release_valid     (release_valid),
    .release_version   (release_version),
    .port_waiting      (port_waiting),
    .port_issue        (issue),
    .queue_occupancy   (queue_occupancy),
    .queue_sent        (queue_sent),
    .slot_pending_any  (slot_pending_any_q),
    .slot_predecessors (slot_predecessors),
    .retire_request    (retire_request),
    .retire_address    (retire_address),
    .retire_grant      (retire_grant),
    .bank_rdata        (bank_rdata),
    .rd_valid          (rd_valid),
    .rd_entry          (rd_entry)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  cbr_part u_part0 (
    .clk              (clk),
    .rst_n            (part_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8]),
    .fq_valid         (fq_valid[0]),
    .fq_port          (fq_port[0]),
    .fq_entry         (fq_entry[15:0]),
    .fr_valid         (fr_valid[0]),
    .fr_port          (fr_port[0]),
    .fr_data          (fr_data[511:0]),
    .fr_err           (fr_err[0]),
    .lb_busy          (lb_busy[1:0]),
    .mq_valid         (mq_valid[0]),
    .mq_line          (mq_line[8:0]),
    .mq_new           (mq_new[0]),
    .mq_entry         (mq_entry[15:0]),
    .mq_full          (mq_full[0]),
    .mq_data          (mq_data),
    .mq_be            (mq_be),
    .mq_flip          (mq_flip[15:0]),
    .mq_ready         (mq_ready[1:0]),
    .ri_valid         (ri_valid[0]),
    .ri_op            (ri_op[1:0]),
    .ri_line          (ri_line[8:0]),
    .rd_valid         (rd_valid[0]),
    .rd_entry         (rd_entry[15:0]),
    .fl_valid         (fl_valid[0]),
    .fl_line          (fl_line[8:0]),
    .fl_ready         (fl_ready[1:0]),
    .st_corrected     (st_corrected[2:0]),
    .st_uncorrectable (st_uncorrectable[2:0]),
    .st_lost          (st_lost[0]),
    .st_free          (st_free[9:0])
  );

  cbr_part u_part1 (
    .clk              (clk),
    .rst_n            (part_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16]),
    .fq_valid         (fq_valid[1]),
    .fq_port          (fq_port[1]),
    .fq_entry         (fq_entry[31:16]),
    .fr_valid         (fr_valid[1]),
    .fr_port          (fr_port[1]),
    .fr_data          (fr_data[1023:512]),
    .fr_err           (fr_err[1]),
    .lb_busy          (lb_busy[3:2]),
    .mq_valid         (mq_valid[1]),
    .mq_line          (mq_line[17:9]),
    .mq_new           (mq_new[1]),
    .mq_entry         (mq_entry[31:16]),
    .mq_full          (mq_full[1]),
    .mq_data          (mq_data),
    .mq_be            (mq_be),
    .mq_flip          (mq_flip[31:16]),
    .mq_ready         (mq_ready[3:2]),
    .ri_valid         (ri_valid[1]),
    .ri_op            (ri_op[3:2]),
    .ri_line          (ri_line[17:9]),
    .rd_valid         (rd_valid[1]),
    .rd_entry         (rd_entry[31:16]),
    .fl_valid         (fl_valid[1]),
    .fl_line          (fl_line[17:9]),
    .fl_ready         (fl_ready[3:2]),
    .st_corrected     (st_corrected[5:3]),
    .st_uncorrectable (st_uncorrectable[5:3]),
    .st_lost          (st_lost[1]),
    .st_free          (st_free[19:10])
  );

  cbr_part u_part2 (
    .clk              (clk),
    .rst_n            (part_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24]),
    .fq_valid         (fq_valid[2]),
    .fq_port          (fq_port[2]),
    .fq_entry         (fq_entry[47:32]),
    .fr_valid         (fr_valid[2]),
    .fr_port          (fr_port[2]),
    .fr_data          (fr_data[1535:1024]),
    .fr_err           (fr_err[2]),
    .lb_busy          (lb_busy[5:4]),
    .mq_valid         (mq_valid[2]),
    .mq_line          (mq_line[26:18]),
    .mq_new           (mq_new[2]),
    .mq_entry         (mq_entry[47:32]),
    .mq_full          (mq_full[2]),
    .mq_data          (mq_data),
    .mq_be            (mq_be),
    .mq_flip          (mq_flip[47:32]),
    .mq_ready         (mq_ready[5:4]),
    .ri_valid         (ri_valid[2]),
    .ri_op            (ri_op[5:4]),
    .ri_line          (ri_line[26:18]),
    .rd_valid         (rd_valid[2]),
    .rd_entry         (rd_entry[47:32]),
    .fl_valid         (fl_valid[2]),
    .fl_line          (fl_line[26:18]),
    .fl_ready         (fl_ready[5:4]),
    .st_corrected     (st_corrected[8:6]),
    .st_uncorrectable (st_uncorrectable[8:6]),
    .st_lost          (st_lost[2]),
    .st_free          (st_free[29:20])
  );

  cbr_part u_part3 (
    .clk              (clk),
    .rst_n            (part_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[39:32]),
    .scan_out         (scan_out[39:32]),
    .fq_valid         (fq_valid[3]),
    .fq_port          (fq_port[3]),
    .fq_entry         (fq_entry[63:48]),
    .fr_valid         (fr_valid[3]),
    .fr_port          (fr_port[3]),
    .fr_data          (fr_data[2047:1536]),
    .fr_err           (fr_err[3]),
    .lb_busy          (lb_busy[7:6]),
    .mq_valid         (mq_valid[3]),
    .mq_line          (mq_line[35:27]),
    .mq_new           (mq_new[3]),
    .mq_entry         (mq_entry[63:48]),
    .mq_full          (mq_full[3]),
    .mq_data          (mq_data),
    .mq_be            (mq_be),
    .mq_flip          (mq_flip[63:48]),
    .mq_ready         (mq_ready[7:6]),
    .ri_valid         (ri_valid[3]),
    .ri_op            (ri_op[7:6]),
    .ri_line          (ri_line[35:27]),
    .rd_valid         (rd_valid[3]),
    .rd_entry         (rd_entry[63:48]),
    .fl_valid         (fl_valid[3]),
    .fl_line          (fl_line[35:27]),
    .fl_ready         (fl_ready[7:6]),
    .st_corrected     (st_corrected[11:9]),
    .st_uncorrectable (st_uncorrectable[11:9]),
    .st_lost          (st_lost[3]),
    .st_free          (st_free[39:30])
  );

  // ==========================================================================
  // Status and register ring
  // ==========================================================================

  cbr_status_sum u_status_sum (
    .clk                  (clk),
    .rst_n                (east_rst_n[11]),
    .st_corrected         (st_corrected),
    .st_uncorrectable     (st_uncorrectable),
    .st_lost              (st_lost),
    .st_free              (st_free),
    .corrected_events     (corrected_events),
    .uncorrectable_events (uncorrectable_events),
    .lost_events          (lost_events),
    .free_lines0          (free_lines0),
    .free_lines1          (free_lines1),
    .free_lines2          (free_lines2),
    .free_lines3          (free_lines3)
  );

  cbr_ring u_ring (
    .ring_clk             (ring_clk),
    .ring_rst_n_pin       (ring_rst_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_write        (ring_in_write),
    .ring_in_addr         (ring_in_addr),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_write       (ring_out_write),
    .ring_out_addr        (ring_out_addr),
    .ring_out_data        (ring_out_data),
    .clk                  (clk),
    .rst_n                (east_rst_n[12]),
    .scan_en              (scan_en),
    .corrected_events     (corrected_events),
    .uncorrectable_events (uncorrectable_events),
    .lost_events          (lost_events),
    .dropped_event        (dropped_event),
    .free_lines0          (free_lines0),
    .free_lines1          (free_lines1),
    .free_lines2          (free_lines2),
    .free_lines3          (free_lines3),
    .inject_armed         (inject_armed),
    .inject_mode          (inject_mode),
    .inject_target        (inject_target),
    .inject_words         (inject_words),
    .inject_taken         (update_accepted)
  );

endmodule
