// ============================================================================
// cbr_tracker.v  Draw tracker, binding counts and retire mask
// ============================================================================

module cbr_tracker (
  input             clk,
  input             rst_n,
  input  [3:0]      count_rst_n,
  input             mask_rst_n,
  input             scan_en,

  // Done port
  input             drw_done_valid,
  input  [5:0]      drw_done_id,
  output reg        dropped_event,

  // Bind port
  output reg        drw_bind_valid,
  output reg [5:0]  drw_bind_id,
  output reg [55:0] drw_bind_version,

  // Begins from the issue stage
  input             bind_push,
  input  [5:0]      bind_id,
  input  [55:0]     bind_versions,
  output reg        bind_room,

  // Slot state
  input  [55:0]     slot_versions,
  input  [7:0]      slot_clean,
  input  [7:0]      slot_old,

  // Versions
  input             alloc_valid,
  input  [6:0]      alloc_version,
  output [127:0]    version_nonzero,
  output            begin_count_pending,

  // Retire mask
  output reg        retire_valid,
  output reg [6:0]  retire_version,
  input             retire_take,
  output [127:0]    retire_entering
);

  // Done pin register
  reg       done_valid;
  reg [5:0] done_id;

  always @(posedge clk) begin
    if (!rst_n)
      done_valid <= 1'b0;
    else
      done_valid <= drw_done_valid;
    done_id <= drw_done_id;
  end

  reg  [63:0] in_flight;
  wire        done_hit = done_valid & in_flight[done_id];

  // Bind queue
  reg  [2:0]  queue_count;
  reg  [1:0]  queue_head;
  reg  [3:0]  head_select;
  reg  [1:0]  queue_tail;
  wire [61:0] queue_entry [0:3];

  genvar e;

  generate
    for (e = 0; e < 4; e = e + 1) begin : g_queue
      wire        entry_clk;
      reg  [61:0] entry;

      cbr_clock_gate u_gate (
        .clk       (clk),
        .enable    (bind_push & (queue_tail == e)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= {bind_id, bind_versions};
      end

      assign queue_entry[e] = entry;
    end
  endgenerate

  wire [61:0] head          = queue_entry[queue_head];
  wire [5:0]  head_id       = head[61:56];
  wire [55:0] head_versions = head[55:0];

  // A slot that has moved on has every word of the bound version written once
  // no word of a superseded version waits in a bank. The clean flags come
  // from registers, so they lag by a cycle. Each entry finds its own
  // readiness, and the head's is selected after the register.
  wire [3:0] entry_ready;

  generate
    for (e = 0; e < 4; e = e + 1) begin : g_entry_ready
      wire [7:0] slot_ready;
      genvar k;
      for (k = 0; k < 8; k = k + 1) begin : g_slot
        assign slot_ready[k] = ((queue_entry[e][k*7 +: 7] != slot_versions[k*7 +: 7]) & ~slot_old[k]) | slot_clean[k];
      end
      assign entry_ready[e] = ~in_flight[queue_entry[e][61:56]] & (&slot_ready);
    end
  endgenerate

  // Readiness of the head is registered. It only rises while one begin is at
  // the head, so it is used when that begin was already the head in the last
  // cycle.
  reg  [3:0] ready_q;
  reg        head_held;
  // Any done in the pin register holds the tracker port for a cycle, dropped
  // or not, which keeps the in-flight lookup of the done off the bind.
  wire       bind_go = (|(ready_q & head_select)) & head_held & ~done_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q   <= 4'd0;
      head_held <= 1'b0;
    end else begin
      ready_q   <= entry_ready;
      head_held <= (queue_count != 3'd0) & ~bind_go;
    end
  end

  // Room is registered, and counts a begin pushed on the same edge as
  // certain, so the queue takes three begins ahead of its head at most.
  always @(posedge clk) begin
    if (!rst_n)
      bind_room <= 1'b0;
    else
      bind_room <= (queue_count - {2'd0, bind_go}) <= 3'd2;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      queue_head  <= 2'd0;
      head_select <= 4'd1;
      queue_tail  <= 2'd0;
      in_flight   <= 64'd0;
    end else begin
      queue_count <= queue_count + {2'd0, bind_push} - {2'd0, bind_go};
      queue_head  <= queue_head + {1'b0, bind_go};
      head_select <= bind_go ? {head_select[2:0], head_select[3]} : head_select;
      queue_tail  <= queue_tail + {1'b0, bind_push};
      in_flight   <= (in_flight & ~(done_hit ? (64'd1 << done_id) : 64'd0)) |
                     (bind_go ? (64'd1 << head_id) : 64'd0);
    end
  end

  // Bind output
  // A dropped done is counted a cycle late. The in-flight lookup is split at
  // a register, eight candidates by the low number bits, then the group, so
  // that the event register can sit beside the ring stop's counters.
  reg  [7:0] dropped_part;
  reg  [2:0] dropped_group;
  wire       bind_clk;
  integer    group;

  cbr_clock_gate u_bind_gate (
    .clk       (clk),
    .enable    (bind_go),
    .scan_en   (scan_en),
    .gated_clk (bind_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      drw_bind_valid <= 1'b0;
      dropped_part   <= 8'd0;
    end else begin
      drw_bind_valid <= bind_go;
      for (group = 0; group < 8; group = group + 1)
        dropped_part[group] <= done_valid & ~in_flight[{group[2:0], done_id[2:0]}];
    end
  end

  // The event needs no reset of its own: it follows the reset candidates a
  // cycle later.
  always @(posedge clk) begin
    dropped_group <= done_id[5:3];
    dropped_event <= dropped_part[dropped_group];
  end

  always @(posedge bind_clk) begin
    drw_bind_id      <= head_id;
    drw_bind_version <= head_versions;
  end

  // Tracker rows, written at the bind and read at the done
  wire [27:0] row_low;
  wire [27:0] row_high;

  cbr_sram_64x28 u_slots_low (
    .clk   (clk),
    .ce    (done_hit | bind_go),
    .we    (bind_go),
    .addr  (done_hit ? done_id : head_id),
    .wdata (head_versions[27:0]),
    .rdata (row_low)
  );

  cbr_sram_64x28 u_slots_high (
    .clk   (clk),
    .ce    (done_hit | bind_go),
    .we    (bind_go),
    .addr  (done_hit ? done_id : head_id),
    .wdata (head_versions[55:28]),
    .rdata (row_high)
  );

  // Counted begins and dones
  reg         begin_valid;
  reg         done_read;
  reg         done_count;
  reg  [55:0] begin_versions;
  reg  [55:0] done_versions;
  wire        begin_clk;
  wire        done_clk;

  cbr_clock_gate u_begin_gate (
    .clk       (clk),
    .enable    (bind_push),
    .scan_en   (scan_en),
    .gated_clk (begin_clk)
  );

  cbr_clock_gate u_done_gate (
    .clk       (clk),
    .enable    (done_read),
    .scan_en   (scan_en),
    .gated_clk (done_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      begin_valid <= 1'b0;
      done_read   <= 1'b0;
      done_count  <= 1'b0;
    end else begin
      begin_valid <= bind_push;
      done_read   <= done_hit;
      done_count  <= done_read;
    end
  end

  always @(posedge begin_clk) begin
    begin_versions <= bind_versions;
  end

  always @(posedge done_clk) begin
    done_versions <= {row_high, row_low};
  end

  assign begin_count_pending = begin_valid;

  // Binding counts
  // One version belongs to one slot, so a begin or a done counts a version
  // at most once.
  reg  [127:0] increment;
  reg  [127:0] decrement;
  reg  [127:0] current;

  integer slot;

  always @(*) begin
    increment = 128'd0;
    decrement = 128'd0;
    current   = 128'd0;
    for (slot = 0; slot < 8; slot = slot + 1) begin
      increment = increment | (128'd1 << begin_versions[slot*7 +: 7]);
      decrement = decrement | (128'd1 << done_versions[slot*7 +: 7]);
      current   = current | (128'd1 << slot_versions[slot*7 +: 7]);
    end
    increment = increment & {128{begin_valid}};
    decrement = decrement & {128{done_count}};
  end

  // Each count keeps a registered nonzero flag beside it, so the slot
  // table's lookup of its current versions starts at a register.
  genvar v;

  generate
    for (v = 0; v < 128; v = v + 1) begin : g_count
      reg [6:0] count;
      reg       nonzero;

      always @(posedge clk) begin
        if (!count_rst_n[v/32]) begin
          count   <= 7'd0;
          nonzero <= 1'b0;
        end else if (increment[v] & ~decrement[v]) begin
          count   <= count + 7'd1;
          nonzero <= ~(&count);
        end else if (decrement[v] & ~increment[v]) begin
          count   <= count - 7'd1;
          nonzero <= count != 7'd1;
        end
      end

      assign version_nonzero[v] = nonzero;
    end
  endgenerate

  // Retire mask
  // A version that is no longer current and has no binding left retires.
  // While a begin's increments are on their way nothing enters the mask.
  reg  [127:0] in_use;
  reg  [127:0] retire_mask;
  wire [127:0] retire_set = in_use & ~current & ~version_nonzero & {128{~begin_valid}};

  assign retire_entering = retire_set;
  wire         retire_found;
  wire [6:0]   retire_first;

  cbr_find_first u_retire_first (
    .mask  (retire_mask),
    .found (retire_found),
    .index (retire_first)
  );

  always @(posedge clk) begin
    if (!mask_rst_n) begin
      in_use         <= {120'd0, 8'hff};
      retire_mask    <= 128'd0;
      retire_valid   <= 1'b0;
      retire_version <= 7'd0;
    end else begin
      in_use         <= (in_use & ~retire_set) | (alloc_valid ? (128'd1 << alloc_version) : 128'd0);
      retire_mask    <= (retire_mask | retire_set) & ~(retire_take ? (128'd1 << retire_version) : 128'd0);
      retire_valid   <= retire_found & ~retire_take;
      retire_version <= retire_first;
    end
  end

endmodule
