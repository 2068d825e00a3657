// ============================================================================
// cbr_ingress.v  Update and draw-begin ports, ordered entry queue
// ============================================================================

module cbr_ingress (
  input            clk,
  input            rst_n,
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
  input            look_take,

  // Issue side
  output [511:0]   head_data,
  output [63:0]    head_be,
  input            head_pop
);

  // The entries are the pin registers. Every cycle with the ready high writes
  // one entry, an empty one when neither port is valid, so the ready needs no
  // pin input and the queue stays in transfer order.
  reg        ready;
  reg [1:0]  write_pointer;
  reg [1:0]  look_pointer;
  reg [1:0]  head_pointer;
  reg [2:0]  held;
  reg [2:0]  unlooked;

  reg        entry_update [0:3];
  reg        entry_begin  [0:3];
  reg [5:0]  entry_id     [0:3];

  wire [511:0] entry_data [0:3];
  wire [63:0]  entry_be   [0:3];
  wire [2:0]   entry_slot [0:3];
  wire [5:0]   entry_line [0:3];

  genvar e;

  // Update fields, gated
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_entry
      wire         entry_clk;
      wire         armed;
      reg  [511:0] data;
      reg  [63:0]  be;
      reg  [2:0]   slot;
      reg  [5:0]   line;

      assign armed = ready & (write_pointer == e);

      cbr_clock_gate u_gate (
        .clk       (clk),
        .enable    (armed & upd_valid),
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
    end
  endgenerate

  // Entry flags and begin number
  integer index;

  always @(posedge clk) begin
    for (index = 0; index < 4; index = index + 1) begin
      if (!rst_n) begin
        entry_update[index] <= 1'b0;
        entry_begin[index]  <= 1'b0;
      end else if (ready & (write_pointer == index[1:0])) begin
        entry_update[index] <= upd_valid;
        entry_begin[index]  <= drw_begin_valid;
      end
      if (ready & (write_pointer == index[1:0]) & drw_begin_valid)
        entry_id[index] <= drw_begin_id;
    end
  end

  // Pointers and ready
  always @(posedge clk) begin
    if (!rst_n) begin
      ready         <= 1'b0;
      write_pointer <= 2'd0;
      look_pointer  <= 2'd0;
      head_pointer  <= 2'd0;
      held          <= 3'd0;
      unlooked      <= 3'd0;
    end else begin
      ready         <= ({1'b0, held} + {3'd0, ready}) <= 4'd3;
      write_pointer <= write_pointer + {1'b0, ready};
      look_pointer  <= look_pointer + {1'b0, look_take};
      head_pointer  <= head_pointer + {1'b0, head_pop};
      held          <= held + {2'd0, ready} - {2'd0, head_pop};
      unlooked      <= unlooked + {2'd0, ready} - {2'd0, look_take};
    end
  end

  assign upd_ready       = ready;
  assign drw_begin_ready = ready;

  assign look_valid  = unlooked != 3'd0;
  assign look_update = entry_update[look_pointer];
  assign look_begin  = entry_begin[look_pointer];
  assign look_slot   = entry_slot[look_pointer];
  assign look_line   = entry_line[look_pointer];
  assign look_id     = entry_id[look_pointer];

  assign head_data = entry_data[head_pointer];
  assign head_be   = entry_be[head_pointer];

endmodule
