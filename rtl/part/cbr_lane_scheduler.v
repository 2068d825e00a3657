// ============================================================================
// cbr_lane_scheduler.v  Merge slot reservation and lane slot timeline
// ============================================================================

module cbr_lane_scheduler (
  input        clk,
  input        rst_n,

  // Merge entered in the buffer at the last edge
  input        request_valid,
  input        request_read,
  input  [1:0] request_entry,

  // Fetch at the pin stage, and a fetch that may have read at the last edge
  input        fetch_here,
  input        fetch_seen,

  output       lb_busy,

  // Sub-bank operation at the next edge
  output       slot_valid,
  output       slot_write,
  output [1:0] slot_entry,
  output       slot_offer,

  // Write two edges ahead, for the encoder
  output       encode_valid,
  output [1:0] encode_entry
);

  // Slot t of the timeline is the sub-bank edge t edges after the last one.
  localparam SLOTS    = 24;
  localparam EARLIEST = 6;
  localparam NOTICE   = 5;
  localparam DISTANCE = 5;
  localparam PATIENCE = 7;

  reg  [SLOTS:1]   reserved;
  reg  [SLOTS:1]   write_op;
  reg  [2*SLOTS:1] entry_op;
  reg  [4:0]       last_write;
  reg  [1:0]       pending;
  reg  [1:0]       head;
  reg              head_held;
  reg              head_held_read;
  reg  [2:0]       pending_read;
  reg  [2:0]       waited;
  reg              forced;
  reg  [2:1]       fetch_history;

  wire             head_valid;
  wire             head_read;
  wire             offer;
  wire             offer_taken;
  wire             planned_read;
  wire             planned_only;
  wire             decided;
  wire [SLOTS:1]   quiet;
  wire [SLOTS:1]   read_fit;
  wire [SLOTS:1]   write_fit;
  wire [SLOTS:1]   quiet_fit;
  wire [SLOTS:1]   read_pick;
  wire [SLOTS:1]   write_pick;
  wire [SLOTS:1]   read_slot;
  wire [SLOTS:1]   planned_write;
  wire [SLOTS:1]   offer_write;
  wire [SLOTS:1]   write_slot;
  wire [1:0]       pending_next;
  wire [1:0]       head_next;

  // ==========================================================================
  // Oldest merge without slots
  // ==========================================================================

  // Merges take their slots in arrival order. They hold the buffer's entries in ring
  // order, so the head entry is the oldest undecided merge, or the next to arrive.
  assign head_valid = head_held | request_valid;
  assign head_read  = head_held ? head_held_read : request_read;

  // ==========================================================================
  // Slot search
  // ==========================================================================

  // A fetch stream that visits the lanes in turn comes back to this lane eight edges
  // later, so slots 6 to 8 count as wanted where a fetch arrived eight edges before.
  assign quiet = {{SLOTS-8{1'b1}}, ~fetch_seen, ~fetch_history[1], ~fetch_history[2], {EARLIEST-1{1'b1}}};

  // A reading merge offers its read for the next slot when that slot is free and a write
  // slot fits as for a merge that only writes, so the write lands five to seven slots
  // after the read and the entry holds the merged line until then. Fetches every other
  // cycle leave free slots of one parity only, where a write exactly five slots after
  // the read would never fit. A fetch at the pin stage takes the read slot instead.
  // After PATIENCE cycles without a read the merge reserves its read at the first fit
  // from EARLIEST on. Only earlier writes can block that read, so the search ends within
  // two slots.
  assign offer       = head_valid & head_read & ~forced & ~reserved[1] & (quiet_fit[8:EARLIEST] != 3'b000);
  assign offer_taken = offer & ~fetch_here;

  genvar slot;
  generate
    for (slot = 1; slot <= SLOTS; slot = slot + 1) begin : g_fit
      if (slot >= EARLIEST && slot + DISTANCE <= SLOTS) begin : g_read
        assign read_fit[slot] = ~reserved[slot] & ~reserved[slot+DISTANCE] & (slot + DISTANCE > last_write);
      end else begin : g_no_read
        assign read_fit[slot] = 1'b0;
      end
      if (slot >= EARLIEST) begin : g_write
        assign write_fit[slot] = ~reserved[slot] & (slot > last_write);
      end else begin : g_no_write
        assign write_fit[slot] = 1'b0;
      end
    end
  endgenerate

  // A merge that only writes takes the first free slot after the last write among slots
  // 6 to 8 that no fetch wants, and waits while there is none. After PATIENCE cycles it
  // takes the first free slot after the last write. An offered read's write takes the
  // same pick.
  assign quiet_fit  = write_fit & (forced ? {SLOTS{1'b1}} : {{SLOTS-8{1'b0}}, quiet[8:1]});
  assign read_pick  = read_fit & ~(read_fit - 1'b1);
  assign write_pick = quiet_fit & ~(quiet_fit - 1'b1);

  assign planned_read = head_valid & head_read & forced;
  assign planned_only = head_valid & ~head_read & (forced | (quiet_fit[8:EARLIEST] != 3'b000));
  assign decided      = planned_read | planned_only | offer_taken;

  assign read_slot     = {SLOTS{planned_read}} & read_pick;
  assign planned_write = head_read ? {read_slot[SLOTS-DISTANCE:1], {DISTANCE{1'b0}}}
                                   : {SLOTS{head_valid}} & write_pick;
  assign offer_write   = {{SLOTS-8{1'b0}}, write_pick[8:EARLIEST], {EARLIEST-1{1'b0}}};
  assign write_slot    = planned_write | ({SLOTS{offer_taken}} & offer_write);

  // ==========================================================================
  // Undecided merges
  // ==========================================================================

  assign pending_next = pending + {1'b0, request_valid} - {1'b0, decided};
  assign head_next    = ~decided ? head : (head == 2'd2) ? 2'd0 : head + 2'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      pending        <= 2'd0;
      head           <= 2'd0;
      head_held      <= 1'b0;
      head_held_read <= 1'b0;
      waited         <= 3'd0;
      forced         <= 1'b0;
      fetch_history  <= 2'd0;
    end else begin
      pending        <= pending_next;
      head           <= head_next;
      head_held      <= pending_next != 2'd0;
      head_held_read <= (request_valid & (request_entry == head_next)) ? request_read : pending_read[head_next];
      fetch_history  <= {fetch_history[1], fetch_seen};
      if (decided | ~head_valid) begin
        waited <= 3'd0;
        forced <= 1'b0;
      end else begin
        waited <= waited + {2'd0, ~forced};
        forced <= forced | (waited == PATIENCE - 1);
      end
    end
  end

  always @(posedge clk) begin
    if (request_valid)
      pending_read[request_entry] <= request_read;
  end

  // ==========================================================================
  // Timeline
  // ==========================================================================

  integer index;

  always @(posedge clk) begin
    if (!rst_n) begin
      reserved   <= {SLOTS{1'b0}};
      last_write <= 5'd0;
    end else begin
      reserved <= {1'b0, reserved[SLOTS:2] | read_slot[SLOTS:2] | write_slot[SLOTS:2]};
      if (offer_taken)
        last_write <= slot_number({1'b0, offer_write[SLOTS:2]});
      else if (planned_write != {SLOTS{1'b0}})
        last_write <= slot_number({1'b0, planned_write[SLOTS:2]});
      else if (last_write != 5'd0)
        last_write <= last_write - 5'd1;
    end
  end

  // Operation fields are meaningful only where the slot is reserved.
  always @(posedge clk) begin
    for (index = 1; index < SLOTS; index = index + 1) begin
      if (read_slot[index+1] | write_slot[index+1]) begin
        write_op[index]           <= write_slot[index+1];
        entry_op[2*index-1 +: 2]  <= head;
      end else begin
        write_op[index]           <= write_op[index+1];
        entry_op[2*index-1 +: 2]  <= entry_op[2*index+1 +: 2];
      end
    end
    write_op[SLOTS]              <= 1'b0;
    entry_op[2*SLOTS-1 +: 2]     <= 2'd0;
  end

  // An offered read names the head entry, since no slot is reserved then.
  assign lb_busy      = reserved[NOTICE];
  assign slot_valid   = reserved[1];
  assign slot_write   = reserved[1] & write_op[1];
  assign slot_entry   = reserved[1] ? entry_op[2:1] : head;
  assign slot_offer   = offer;
  assign encode_valid = reserved[2] & write_op[2];
  assign encode_entry = entry_op[4:3];

  // ==========================================================================
  // Slot number of a one-hot slot vector
  // ==========================================================================

  function [4:0] slot_number;
    input [SLOTS:1] one_hot;
    integer position;
    begin
      slot_number = 5'd0;
      for (position = 1; position <= SLOTS; position = position + 1)
        if (one_hot[position])
          slot_number = slot_number | position[4:0];
    end
  endfunction

endmodule
