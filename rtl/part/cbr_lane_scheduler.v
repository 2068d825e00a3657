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

  output       lb_busy,

  // Sub-bank operation at the next edge
  output       slot_valid,
  output       slot_write,
  output [1:0] slot_entry,

  // Write two edges ahead, for the encoder
  output       encode_valid,
  output [1:0] encode_entry
);

  // Slot t of the timeline is the sub-bank edge t edges after the last one.
  localparam SLOTS    = 24;
  localparam EARLIEST = 6;
  localparam NOTICE   = 5;
  localparam DISTANCE = 5;

  reg  [SLOTS:1]   reserved;
  reg  [SLOTS:1]   write_op;
  reg  [2*SLOTS:1] entry_op;
  reg  [4:0]       last_write;

  wire [SLOTS:1]   read_fit;
  wire [SLOTS:1]   write_fit;
  wire [SLOTS:1]   read_pick;
  wire [SLOTS:1]   write_pick;
  wire [SLOTS:1]   read_slot;
  wire [SLOTS:1]   write_slot;
  wire [4:0]       chosen_write;

  // ==========================================================================
  // Slot search
  // ==========================================================================

  // A merge that reads takes slot t and writes at t+5, after every write scheduled before
  // it, so that the lane writes in arrival order. Only those earlier writes can block its
  // read, so the search ends within two slots of its earliest one. A merge that only
  // writes takes the first slot after the last write, which is always free.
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

  assign read_pick  = read_fit & ~(read_fit - 1'b1);
  assign write_pick = write_fit & ~(write_fit - 1'b1);

  assign read_slot  = {SLOTS{request_valid & request_read}} & read_pick;
  assign write_slot = request_read ? {read_slot[SLOTS-DISTANCE:1], {DISTANCE{1'b0}}}
                                   : {SLOTS{request_valid}} & write_pick;

  assign chosen_write = slot_number(write_slot);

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
      if (write_slot != {SLOTS{1'b0}})
        last_write <= chosen_write - 5'd1;
      else if (last_write != 5'd0)
        last_write <= last_write - 5'd1;
    end
  end

  // Operation fields are meaningful only where the slot is reserved.
  always @(posedge clk) begin
    for (index = 1; index < SLOTS; index = index + 1) begin
      if (read_slot[index+1] | write_slot[index+1]) begin
        write_op[index]           <= write_slot[index+1];
        entry_op[2*index-1 +: 2]  <= request_entry;
      end else begin
        write_op[index]           <= write_op[index+1];
        entry_op[2*index-1 +: 2]  <= entry_op[2*index+1 +: 2];
      end
    end
    write_op[SLOTS]              <= 1'b0;
    entry_op[2*SLOTS-1 +: 2]     <= 2'd0;
  end

  assign lb_busy      = reserved[NOTICE];
  assign slot_valid   = reserved[1];
  assign slot_write   = write_op[1];
  assign slot_entry   = entry_op[2:1];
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
