// ============================================================================
// cbr_count.v  Reference count read-modify-write pipeline
// ============================================================================

module cbr_count (
  input            clk,
  input            rst_n,

  input            command_valid,
  input      [1:0] command_op,
  input      [8:0] command_line,

  // Fetch at the pin register, and the next value of the return pin register's
  // valid
  input            fetch_valid,
  input            return_next,

  output reg       free_valid,
  output reg [8:0] free_line
);

  localparam OP_INCREMENT = 2'd0;
  localparam OP_SET       = 2'd1;

  reg        stage_valid;
  reg        stage_set;
  reg        stage_increment;
  reg  [8:0] stage_line;
  reg  [7:0] stage_field;
  reg        stage_forward;
  reg  [7:0] written_count;

  wire [63:0] count_word;
  wire [63:0] write_mask;
  wire [63:0] write_data;
  wire [7:0]  field_select;
  wire [63:0] field_counts;
  wire [7:0]  read_count;
  wire [7:0]  old_count;
  wire [7:0]  new_count;

  // ==========================================================================
  // Read
  // ==========================================================================

  // A set writes 1 through the mask and needs no read.
  cbr_regfile_64x64 u_counts (
    .clk   (clk),
    .ren   (command_valid & (command_op != OP_SET)),
    .raddr (command_line[8:3]),
    .rdata (count_word),
    .wen   (stage_valid),
    .waddr (stage_line[8:3]),
    .wmask (write_mask),
    .wdata (write_data)
  );

  // The read on the edge of the previous command's write returns the old word, so
  // back-to-back commands to one line take the count just written.
  always @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= command_valid;
  end

  // The field is kept one-hot to keep the select off the path from the read data.
  genvar field;
  generate
    for (field = 0; field < 8; field = field + 1) begin : g_select
      assign field_select[field] = (command_line[2:0] == field);
    end
  endgenerate

  always @(posedge clk) begin
    stage_set       <= (command_op == OP_SET);
    stage_increment <= (command_op == OP_INCREMENT);
    stage_line      <= command_line;
    stage_field     <= field_select;
    stage_forward   <= stage_valid & (stage_line == command_line);
  end

  // ==========================================================================
  // Modify and write
  // ==========================================================================

  generate
    for (field = 0; field < 8; field = field + 1) begin : g_field
      assign field_counts[8*field +: 8] = count_word[8*field +: 8] & {8{stage_field[field]}};
      assign write_mask[8*field +: 8]   = {8{stage_field[field]}};
      assign write_data[8*field +: 8]   = new_count;
    end
  endgenerate

  assign read_count = field_counts[7:0] | field_counts[15:8] | field_counts[23:16] | field_counts[31:24]
                    | field_counts[39:32] | field_counts[47:40] | field_counts[55:48] | field_counts[63:56];
  assign old_count  = stage_forward ? written_count : read_count;
  assign new_count  = stage_set       ? 8'd1
                    : stage_increment ? old_count + 8'd1
                    :                   old_count - 8'd1;

  always @(posedge clk) begin
    written_count <= new_count;
  end

  // ==========================================================================
  // Fetch fence
  // ==========================================================================

  // A line whose count reaches zero waits here until every fetch that reached the
  // pin register no later than its decrement has left the return pin register, so
  // that a fetch in flight never reads a line that was granted again. Fetches and
  // returns are counted modulo 8. In the cycle after a decrement's read, the fetch
  // count holds exactly the fetches up to the decrement's pin edge, and a line waits
  // until the return count reaches that mark. Returns come in order with a fixed
  // latency, so a line waits at most three edges here, and four entries take one
  // zero every cycle.
  reg         zero_valid;
  reg  [8:0]  zero_line;
  reg  [2:0]  zero_mark;
  reg  [2:0]  fetches_taken;
  reg         return_seen;
  reg  [2:0]  fetches_returned;
  reg  [35:0] hold_line;
  reg  [11:0] hold_mark;
  reg  [1:0]  hold_write;
  reg  [1:0]  hold_read;
  reg  [2:0]  hold_count;

  wire        release_now;

  // Zero detection, registered with the line and the fetch mark, since the count
  // comes late from the register file and the fence's entries load on it
  always @(posedge clk) begin
    if (!rst_n)
      zero_valid <= 1'b0;
    else
      zero_valid <= stage_valid & ~stage_set & ~stage_increment & (new_count == 8'd0);
  end

  always @(posedge clk) begin
    zero_line <= stage_line;
    zero_mark <= fetches_taken;
  end

  // Fetch and return counts
  // The return is seen in a copy of the return pin register's valid, so the
  // fence adds no load to the fr_valid pin's register.
  always @(posedge clk) begin
    if (!rst_n) begin
      fetches_taken    <= 3'd0;
      return_seen      <= 1'b0;
      fetches_returned <= 3'd0;
    end else begin
      fetches_taken    <= fetches_taken + {2'b00, fetch_valid};
      return_seen      <= return_next;
      fetches_returned <= fetches_returned + {2'b00, return_seen};
    end
  end

  // Waiting lines, oldest first
  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_hold
      always @(posedge clk) begin
        if (zero_valid & (hold_write == entry)) begin
          hold_line[9*entry +: 9] <= zero_line;
          hold_mark[3*entry +: 3] <= zero_mark;
        end
      end
    end
  endgenerate

  assign release_now = (hold_count != 3'd0) & (hold_mark[3*hold_read +: 3] == fetches_returned);

  always @(posedge clk) begin
    if (!rst_n) begin
      hold_write <= 2'd0;
      hold_read  <= 2'd0;
      hold_count <= 3'd0;
    end else begin
      hold_write <= hold_write + {1'b0, zero_valid};
      hold_read  <= hold_read + {1'b0, release_now};
      hold_count <= hold_count + {2'b00, zero_valid} - {2'b00, release_now};
    end
  end

  // Released line to the bitmap
  always @(posedge clk) begin
    if (!rst_n)
      free_valid <= 1'b0;
    else
      free_valid <= release_now;
  end

  always @(posedge clk) begin
    free_line <= hold_line[9*hold_read +: 9];
  end

`ifndef SYNTHESIS
  // Checks start with the first reset
  reg checked;

  initial checked = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checked <= 1'b1;
  end

  // Four entries cover the return latency
  fence_room: assert property (@(posedge clk) disable iff (!rst_n || !checked)
    !(zero_valid & (hold_count == 3'd4) & ~release_now))
    else $error("count fence: a fifth line waits for fetch returns");
`endif

endmodule
