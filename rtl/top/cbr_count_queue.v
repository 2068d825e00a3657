// ============================================================================
// cbr_count_queue.v  Count commands to one partition, increments last
// ============================================================================

module cbr_count_queue #(
  parameter URGENT_WAIT = 12
) (
  input            clk,
  input            rst_n,

  // Set and decrement from the issue stage, set first
  input            push_set,
  input  [8:0]     set_line,
  input            push_decrement,
  input  [8:0]     decrement_line,
  output           room,

  // Increments from the partition's two map banks
  input  [1:0]     increment_valid,
  input  [17:0]    increment_line,
  output [1:0]     increment_take,

  // Channel turn: a retire decrement takes this cycle, and this queue was
  // idle in the last one
  input            decrement_send,
  output reg       idle,

  // Retire fence
  output [3:0]     occupancy,
  output           sent,

  // Channel register
  output reg       ri_valid,
  output reg [1:0] ri_op,
  output reg [8:0] ri_line
);

  localparam OP_INCREMENT = 2'd0;
  localparam OP_SET       = 2'd1;
  localparam OP_DECREMENT = 2'd2;
  localparam DEPTH        = 8;

  reg [10:0] command [0:DEPTH-1];
  reg [3:0]  count;
  reg [3:0]  waited;
  reg        urgent;

  // Queued commands go first. An increment goes only when the queue is empty,
  // so it never passes the set of a line that it counts.
  wire       slot_open      = ~decrement_send;
  wire       queue_send     = slot_open & (count != 4'd0);
  wire       increment_send = slot_open & (count == 4'd0) & (|increment_valid);
  wire       from_second    = ~increment_valid[0];
  wire [8:0] increment_pick = from_second ? increment_line[17:9] : increment_line[8:0];

  assign increment_take[0] = increment_send & ~from_second;
  assign increment_take[1] = increment_send & from_second;

  // Shift queue, head at entry 0
  wire [3:0] base = count - {3'd0, queue_send};

  integer index;

  always @(posedge clk) begin
    if (queue_send) begin
      for (index = 0; index < DEPTH - 1; index = index + 1)
        command[index] <= command[index+1];
    end
    if (push_set)
      command[base[2:0]] <= {OP_SET, set_line};
    if (push_decrement)
      command[base[2:0] + {2'b0, push_set}] <= {OP_DECREMENT, decrement_line};
  end

  // An increment kept waiting too long holds back new sets and decrements
  always @(posedge clk) begin
    if (!rst_n) begin
      count  <= 4'd0;
      waited <= 4'd0;
      urgent <= 1'b0;
      idle   <= 1'b0;
    end else begin
      idle   <= (count == 4'd0) & ~(|increment_valid);
      count  <= base + {3'd0, push_set} + {3'd0, push_decrement};
      waited <= (increment_send | ~(|increment_valid)) ? 4'd0 : (waited + {3'd0, waited != 4'd15});
      urgent <= waited >= URGENT_WAIT;
    end
  end

  // Channel register
  always @(posedge clk) begin
    if (!rst_n)
      ri_valid <= 1'b0;
    else
      ri_valid <= queue_send | increment_send;
    if (queue_send) begin
      ri_op   <= command[0][10:9];
      ri_line <= command[0][8:0];
    end else begin
      ri_op   <= OP_INCREMENT;
      ri_line <= increment_pick;
    end
  end

  // Commands arriving on the next edge count as queued
  wire [3:0] arriving = {3'd0, push_set} + {3'd0, push_decrement};

  assign room      = ((count + arriving) <= DEPTH - 2) & ~urgent;
  assign occupancy = count + arriving;
  assign sent      = queue_send;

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

  queue_within_depth: assert property (@(posedge clk) disable iff (!rst_n || !checked)
    count <= DEPTH && !(decrement_send && (queue_send || increment_send)))
    else $error("count queue holds %0d commands, or shares the channel with a decrement", count);
`endif

endmodule
