// ============================================================================
// cbr_ingress.v  Update and draw-begin ports, ordered entry queue
// ============================================================================

module cbr_ingress (
  input            clk,
  input            rst_n,
  input            entry_rst_n,
  input            scan_en,

  // Ports
  input            upd_valid,
  input  [2:0]     upd_slot,
  input  [5:0]     upd_line,
  input  [511:0]   upd_data,
  input  [63:0]    upd_be,
  output           upd_ready,
  input            drw_begin_valid,
  input  [5:0]     drw_begin_id,
  output           drw_begin_ready,

  // Lookup side
  output           look_valid,
  output           look_update,
  output           look_begin,
  output [2:0]     look_slot,
  output [5:0]     look_line,
  output [5:0]     look_id,
  output [7:0]     look_kept,
  input            look_take,

  // Slot table events
  input  [7:0]     bound_released,
  input  [7:0]     version_renewed,

  // Injection armed in the core, and an update accepted on the last edge
  input            inject_armed,
  input  [1:0]     inject_mode,
  input            inject_target,
  input  [7:0]     inject_words,
  output           update_accepted,

  // Issue side
  output [511:0]   head_data,
  output [63:0]    head_be,
  output           head_full,
  output           head_inject,
  output [1:0]     head_inject_mode,
  output           head_inject_target,
  output [7:0]     head_inject_words,
  input            head_pop,

  // Entries not yet decided, and decisions a cycle late
  output [2:0]     queued,
  output           queue_write,
  output           decided
);

  // The entries are the pin registers. Every cycle with the ready high writes
  // one entry, an empty one when neither port is valid, so the ready needs no
  // pin input and the queue stays in transfer order. Seven entries cover the
  // two lookup stages, the decision stage, the pop that reaches the ready two
  // cycles late and the registered ready at the full rate.
  localparam ENTRIES = 7;

  reg        ready;
  reg [1:0]  port_ready;
  reg [2:0]  write_pointer;
  reg [2:0]  look_pointer;
  reg [2:0]  head_pointer;
  reg [2:0]  held;
  reg [2:0]  unlooked;
  reg        look_taken;
  reg        head_popped;
  reg        head_freed;

  // The entry written on the next edge is decoded a cycle ahead, so neither
  // its clock gate nor its flags wait for a pin. The flags and begin number
  // cross the die from pin registers on the edge after, and the entry written
  // last reads them there until then.
  reg [ENTRIES-1:0] armed;
  reg [ENTRIES-1:0] written;
  reg               pin_update;
  reg               pin_begin;
  reg [5:0]         pin_id;

  reg        entry_update [0:ENTRIES-1];
  reg        entry_begin  [0:ENTRIES-1];
  reg [5:0]  entry_id     [0:ENTRIES-1];
  reg [7:0]  entry_kept   [0:ENTRIES-1];
  reg        entry_full   [0:ENTRIES-1];
  reg        entry_inject [0:ENTRIES-1];
  reg [10:0] entry_setting [0:ENTRIES-1];

  wire [511:0] entry_data [0:ENTRIES-1];
  wire [63:0]  entry_be   [0:ENTRIES-1];
  wire [2:0]   entry_slot [0:ENTRIES-1];
  wire [5:0]   entry_line [0:ENTRIES-1];

  wire         current_update [0:ENTRIES-1];
  wire         current_begin  [0:ENTRIES-1];
  wire [5:0]   current_id     [0:ENTRIES-1];

  function [2:0] next_entry;
    input [2:0] pointer;
    begin
      next_entry = (pointer == ENTRIES - 1) ? 3'd0 : pointer + 3'd1;
    end
  endfunction

  genvar e;

  // Update fields, gated
  // An entry is clocked whenever it is written, with or without an update, so
  // that the gate's enable comes from a register. Only its flags tell whether
  // the fields hold one.
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      wire         entry_clk;
      reg  [511:0] data;
      reg  [63:0]  be;
      reg  [2:0]   slot;
      reg  [5:0]   line;

      cbr_clock_gate u_gate (
        .clk       (clk),
        .enable    (armed[e]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= upd_data;
        be   <= upd_be;
        slot <= upd_slot;
        line <= upd_line;
      end

      assign entry_data[e] = data;
      assign entry_be[e]   = be;
      assign entry_slot[e] = slot;
      assign entry_line[e] = line;

      assign current_update[e] = written[e] ? pin_update : entry_update[e];
      assign current_begin[e]  = written[e] ? pin_begin : entry_begin[e];
      assign current_id[e]     = written[e] ? pin_id : entry_id[e];
    end
  endgenerate

  // Pin registers
  always @(posedge clk) begin
    pin_update <= upd_valid;
    pin_begin  <= drw_begin_valid;
    pin_id     <= drw_begin_id;
  end

  // Entry flags and begin number
  integer index;

  always @(posedge clk) begin
    for (index = 0; index < ENTRIES; index = index + 1) begin
      if (!entry_rst_n) begin
        entry_update[index] <= 1'b0;
        entry_begin[index]  <= 1'b0;
      end else if (written[index]) begin
        entry_update[index] <= pin_update;
        entry_begin[index]  <= pin_begin;
      end
      if (written[index])
        entry_id[index] <= pin_id;
    end
  end

  // Injection
  // The first update accepted after an INJECT write reaches the core takes
  // the armed injection with the setting of that edge, and the core disarms
  // on the same edge unless a new write arrives on it. The update carries the
  // setting, so a later write changes only what the next update takes.
  assign update_accepted = pin_update & (|written);

  always @(posedge clk) begin
    for (index = 0; index < ENTRIES; index = index + 1) begin
      if (!entry_rst_n)
        entry_inject[index] <= 1'b0;
      else if (written[index])
        entry_inject[index] <= pin_update & inject_armed;
      if (written[index])
        entry_setting[index] <= {inject_words, inject_target, inject_mode};
    end
  end

  // Full-line flags, from the byte enables a cycle after the write, long
  // before the entry is decided
  always @(posedge clk) begin
    for (index = 0; index < ENTRIES; index = index + 1)
      entry_full[index] <= &entry_be[index];
  end

  // Slots released by a done while an entry waits
  // A done overtakes the entries queued before it, so an update that
  // transferred while its version was bound must still see it bound. The mask
  // starts empty at the write and forgets a slot that takes a new version.
  always @(posedge clk) begin
    for (index = 0; index < ENTRIES; index = index + 1) begin
      if (armed[index])
        entry_kept[index] <= 8'd0;
      else
        entry_kept[index] <= (entry_kept[index] | bound_released) & ~version_renewed;
    end
  end

  // Pointers and ready
  // A take and a pop from the issue stage are registered here and applied a
  // cycle late, which keeps the issue decision off the pointers. Meanwhile
  // the entry after a taken one is presented, and a popped entry is still
  // counted as held. The count of held entries takes the pop once more
  // registered, so the pins' ready is computed from registers beside it.
  // The registers from the issue stage select last.
  wire [2:0] look_index = look_taken ? next_entry(look_pointer) : look_pointer;
  wire [2:0] look_next  = next_entry(look_pointer);
  wire [2:0] head_index = head_popped ? next_entry(head_pointer) : head_pointer;
  wire [2:0] head_next  = next_entry(head_pointer);
  wire [3:0] filled     = {1'b0, held} + {3'd0, ready};
  wire       room_kept  = filled <= ENTRIES - 1;
  wire       room_freed = filled <= ENTRIES;
  wire       ready_next = head_freed ? room_freed : room_kept;
  wire [2:0] write_next = ready ? next_entry(write_pointer) : write_pointer;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready         <= 1'b0;
      port_ready    <= 2'd0;
      write_pointer <= 3'd0;
      armed         <= {ENTRIES{1'b0}};
      written       <= {ENTRIES{1'b0}};
      look_pointer  <= 3'd0;
      head_pointer  <= 3'd0;
      held          <= 3'd0;
      unlooked      <= 3'd0;
      look_taken    <= 1'b0;
      head_popped   <= 1'b0;
      head_freed    <= 1'b0;
    end else begin
      ready         <= ready_next;
      port_ready    <= {2{ready_next}};
      write_pointer <= write_next;
      for (index = 0; index < ENTRIES; index = index + 1)
        armed[index] <= ready_next & (write_next == index[2:0]);
      written       <= armed;
      look_pointer  <= look_index;
      head_pointer  <= head_index;
      held          <= head_freed ? filled[2:0] - 3'd1 : filled[2:0];
      unlooked      <= unlooked + {2'd0, ready} - {2'd0, look_taken};
      look_taken    <= look_take;
      head_popped   <= head_pop;
      head_freed    <= head_popped;
    end
  end

  assign queued      = held;
  assign queue_write = ready;
  assign decided     = head_popped;

  // The pins have their own copies of the ready, placed at the west edge
  assign upd_ready       = port_ready[0];
  assign drw_begin_ready = port_ready[1];

  assign look_valid  = unlooked != {2'd0, look_taken};
  assign look_update = look_taken ? current_update[look_next] : current_update[look_pointer];
  assign look_begin  = look_taken ? current_begin[look_next] : current_begin[look_pointer];
  assign look_slot   = look_taken ? entry_slot[look_next] : entry_slot[look_pointer];
  assign look_line   = look_taken ? entry_line[look_next] : entry_line[look_pointer];
  assign look_id     = look_taken ? current_id[look_next] : current_id[look_pointer];
  assign look_kept   = look_taken ? entry_kept[look_next] : entry_kept[look_pointer];

  assign head_data = head_popped ? entry_data[head_next] : entry_data[head_pointer];
  assign head_be   = head_popped ? entry_be[head_next] : entry_be[head_pointer];
  assign head_full = head_popped ? entry_full[head_next] : entry_full[head_pointer];

  wire [10:0] head_setting = head_popped ? entry_setting[head_next] : entry_setting[head_pointer];

  assign head_inject        = head_popped ? entry_inject[head_next] : entry_inject[head_pointer];
  assign head_inject_mode   = head_setting[1:0];
  assign head_inject_target = head_setting[2];
  assign head_inject_words  = head_setting[10:3];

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

  no_entry_overwritten: assert property (@(posedge clk) disable iff (!rst_n || !checked)
    held <= ENTRIES && unlooked <= held)
    else $error("ingress holds %0d entries, %0d not looked up", held, unlooked);
`endif

endmodule
