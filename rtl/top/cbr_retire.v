// ============================================================================
// cbr_retire.v  Retire engine, map row reads and count decrements
// ============================================================================

module cbr_retire (
  input             clk,
  input             rst_n,
  input             scan_en,
  input  [1:0]      phase,
  input  [3:0]      queue_idle,
  output [3:0]      decrement_send,

  // Retire mask and free versions
  input             retire_valid,
  input  [6:0]      retire_version,
  output            retire_take,
  output            release_valid,
  output [6:0]      release_version,

  // Fences
  input  [3:0]      port_waiting,
  input  [1:0]      port_issue,
  input  [15:0]     queue_occupancy,
  input  [3:0]      queue_sent,
  input  [7:0]      slot_pending_any,
  input  [55:0]     slot_predecessors,

  // Map banks
  output [7:0]      retire_request,
  output [63:0]     retire_address,
  input  [7:0]      retire_grant,
  input  [511:0]    bank_rdata,

  // Decrement channels
  output reg [3:0]  rd_valid,
  output reg [63:0] rd_entry
);

  reg       busy;
  reg [6:0] version;
  reg       fenced;
  reg [1:0] port_left  [0:1];
  reg [3:0] queue_left [0:3];

  wire [3:0] read_done;
  wire [3:0] read_idle;
  wire [3:0] part_request;
  wire [1:0] next_phase = phase + 2'd1;

  // Fence
  // Every fetch accepted before the take reads the map first, every count
  // command queued before it leaves first, and the successor's increments are
  // all sent, so no decrement here can pass them on the way to a partition.
  // The pending flags are registered, so they clear a cycle late.
  wire [7:0] successor_busy;

  genvar s;

  generate
    for (s = 0; s < 8; s = s + 1) begin : g_successor
      assign successor_busy[s] = slot_pending_any[s] & (slot_predecessors[s*7 +: 7] == version);
    end
  endgenerate

  // The drained flags are registered, and cleared on the edge of a take, so
  // the fence closes a cycle after the last fetch and command have left.
  reg  drained;
  wire ports_drained  = (port_left[0] == 2'd0) & (port_left[1] == 2'd0);
  wire queues_drained = (queue_left[0] == 4'd0) & (queue_left[1] == 4'd0) &
                        (queue_left[2] == 4'd0) & (queue_left[3] == 4'd0);
  wire finished       = busy & fenced & (&read_done) & (&read_idle);

  assign retire_take     = ~busy & retire_valid;
  assign release_valid   = finished;
  assign release_version = version;

  integer n;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      fenced  <= 1'b0;
      drained <= 1'b0;
    end else begin
      busy    <= retire_take | (busy & ~finished);
      fenced  <= busy & ~finished & (fenced | (drained & ~(|successor_busy)));
      drained <= ports_drained & queues_drained & ~retire_take;
    end
    if (retire_take)
      version <= retire_version;
    for (n = 0; n < 2; n = n + 1) begin
      if (retire_take)
        port_left[n] <= port_waiting[n*2 +: 2] - {1'b0, port_issue[n]};
      else if (port_issue[n] & (port_left[n] != 2'd0))
        port_left[n] <= port_left[n] - 2'd1;
    end
    for (n = 0; n < 4; n = n + 1) begin
      if (retire_take)
        queue_left[n] <= queue_occupancy[n*4 +: 4] - {3'd0, queue_sent[n]};
      else if (queue_sent[n] & (queue_left[n] != 4'd0))
        queue_left[n] <= queue_left[n] - 4'd1;
    end
  end

  // Per partition: words from banks p and p+4, two word buffer
  genvar p;

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_part
      reg  [2:0]  read_count;
      reg         in_flight;
      reg         flight_high;
      reg  [1:0]  words;
      reg         word_head;
      reg  [1:0]  entry_index;
      reg  [63:0] word0;
      reg  [63:0] word1;
      wire        grant;
      wire        capture;
      wire        send;
      wire        tail;
      wire        word0_clk;
      wire        word1_clk;

      assign part_request[p] = busy & fenced & (read_count != 3'd4) & (({1'b0, words} + {2'd0, in_flight}) < 3'd2);
      assign grant           = read_count[1] ? retire_grant[p+4] : retire_grant[p];
      assign read_done[p]    = read_count == 3'd4;
      assign read_idle[p]    = ~in_flight;

      assign retire_request[p]   = part_request[p] & ~read_count[1];
      assign retire_request[p+4] = part_request[p] & read_count[1];
      assign retire_address[p*8 +: 8]     = {version, read_count[0]};
      assign retire_address[(p+4)*8 +: 8] = {version, read_count[0]};

      assign capture = in_flight;
      assign tail    = word_head ^ words[0];
      // A decrement goes in its partition's phase, and in any cycle after one
      // in which the count queue had nothing to send.
      assign send              = (words != 2'd0) & ((next_phase == p) | queue_idle[p]);
      assign decrement_send[p] = send;

      cbr_clock_gate u_gate0 (
        .clk       (clk),
        .enable    (capture & ~tail),
        .scan_en   (scan_en),
        .gated_clk (word0_clk)
      );

      cbr_clock_gate u_gate1 (
        .clk       (clk),
        .enable    (capture & tail),
        .scan_en   (scan_en),
        .gated_clk (word1_clk)
      );

      always @(posedge word0_clk) begin
        word0 <= flight_high ? bank_rdata[(p+4)*64 +: 64] : bank_rdata[p*64 +: 64];
      end

      always @(posedge word1_clk) begin
        word1 <= flight_high ? bank_rdata[(p+4)*64 +: 64] : bank_rdata[p*64 +: 64];
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          read_count  <= 3'd0;
          in_flight   <= 1'b0;
          words       <= 2'd0;
          word_head   <= 1'b0;
          entry_index <= 2'd0;
          rd_valid[p] <= 1'b0;
        end else begin
          if (retire_take)
            read_count <= 3'd0;
          else if (part_request[p] & grant)
            read_count <= read_count + 3'd1;
          in_flight   <= part_request[p] & grant;
          words       <= words + {1'b0, capture} - {1'b0, send & (entry_index == 2'd3)};
          word_head   <= word_head ^ (send & (entry_index == 2'd3));
          entry_index <= entry_index + {1'b0, send};
          rd_valid[p] <= send;
        end
        flight_high <= read_count[1];
        if (send)
          rd_entry[p*16 +: 16] <= word_head ? word1[entry_index*16 +: 16] : word0[entry_index*16 +: 16];
      end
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

  // Every fetch and count command accepted before the take goes first, so
  // the row is read only once they have left
  read_after_fence: assert property (@(posedge clk) disable iff (!rst_n || !checked)
    (|part_request) |-> ports_drained & queues_drained)
    else $error("retire of version %0d read its row before its fence", version);
`endif

endmodule
