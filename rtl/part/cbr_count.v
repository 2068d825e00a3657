// ============================================================================
// cbr_count.v  Reference count read-modify-write pipeline
// ============================================================================

module cbr_count (
  input            clk,
  input            rst_n,

  input            command_valid,
  input      [1:0] command_op,
  input      [8:0] command_line,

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
  // Zero detection
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n)
      free_valid <= 1'b0;
    else
      free_valid <= stage_valid & ~stage_set & ~stage_increment & (new_count == 8'd0);
  end

  always @(posedge clk) begin
    free_line <= stage_line;
  end

endmodule
