// ============================================================================
// cbr_part_input.v  Partition pin registers and map entry correction
// ============================================================================

module cbr_part_input #(
  parameter LANES = 2
) (
  input              clk,
  input              rst_n,
  input              scan_en,

  // Fetch read pins
  input              fq_valid,
  input              fq_port,
  input      [15:0]  fq_entry,

  // Merge pins
  input              mq_valid,
  input      [8:0]   mq_line,
  input              mq_new,
  input      [15:0]  mq_entry,
  input              mq_full,
  input      [511:0] mq_data,
  input      [63:0]  mq_be,
  input      [15:0]  mq_flip,

  // Count pins
  input              ri_valid,
  input      [1:0]   ri_op,
  input      [8:0]   ri_line,
  input              rd_valid,
  input      [15:0]  rd_entry,
  input  [LANES-1:0] fl_ready,

  // Fetch after correction
  output             fetch_valid,
  output             fetch_port,
  output     [8:0]   fetch_line,
  output             fetch_read,
  output             fetch_present,
  output             fetch_error,
  output             fetch_entry_corrected,
  output             fetch_entry_uncorrectable,

  // Merge after correction
  output             merge_valid,
  output     [8:0]   merge_line,
  output             merge_full,
  output     [511:0] merge_data,
  output     [63:0]  merge_be,
  output     [15:0]  merge_flip,
  output     [7:0]   merge_source_row,
  output             merge_source_zero,
  output             merge_source_poison,
  output             merge_entry_corrected,
  output             merge_entry_uncorrectable,

  // Count command after correction
  output             count_valid,
  output     [1:0]   count_op,
  output     [8:0]   count_line,
  output             count_lost,
  output             count_entry_corrected,
  output             count_entry_uncorrectable,

  output [LANES-1:0] free_ready
);

  localparam OP_DECREMENT = 2'd2;
  localparam OP_UNUSED    = 2'd3;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  reg             fq_valid_q;
  reg             fq_port_q;
  reg     [15:0]  fq_entry_q;
  reg             mq_valid_q;
  reg     [8:0]   mq_line_q;
  reg             mq_new_q;
  reg     [15:0]  mq_entry_q;
  reg             mq_full_q;
  reg     [511:0] mq_data_q;
  reg     [63:0]  mq_be_q;
  reg     [15:0]  mq_flip_q;
  reg             ri_valid_q;
  reg     [1:0]   ri_op_q;
  reg     [8:0]   ri_line_q;
  reg             rd_valid_q;
  reg     [15:0]  rd_entry_q;
  reg [LANES-1:0] fl_ready_q;

  wire            fetch_clk;
  wire            merge_clk;
  wire            retire_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      fq_valid_q <= 1'b0;
      mq_valid_q <= 1'b0;
      ri_valid_q <= 1'b0;
      rd_valid_q <= 1'b0;
      fl_ready_q <= {LANES{1'b0}};
    end else begin
      fq_valid_q <= fq_valid;
      mq_valid_q <= mq_valid;
      ri_valid_q <= ri_valid;
      rd_valid_q <= rd_valid;
      fl_ready_q <= fl_ready;
    end
  end

  // Increment fields are narrow and load every cycle
  always @(posedge clk) begin
    ri_op_q   <= ri_op;
    ri_line_q <= ri_line;
  end

  cbr_clock_gate u_retire_gate (
    .clk       (clk),
    .enable    (rd_valid),
    .scan_en   (scan_en),
    .gated_clk (retire_clk)
  );

  always @(posedge retire_clk) begin
    rd_entry_q <= rd_entry;
  end

  cbr_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (fq_valid),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always @(posedge fetch_clk) begin
    fq_port_q  <= fq_port;
    fq_entry_q <= fq_entry;
  end

  cbr_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (mq_valid),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always @(posedge merge_clk) begin
    mq_line_q  <= mq_line;
    mq_new_q   <= mq_new;
    mq_entry_q <= mq_entry;
    mq_full_q  <= mq_full;
    mq_data_q  <= mq_data;
    mq_be_q    <= mq_be;
    mq_flip_q  <= mq_flip;
  end

  // ==========================================================================
  // Entry correction
  // ==========================================================================

  wire [9:0] fetch_entry_data;
  wire       fetch_corrected;
  wire       fetch_uncorrectable;
  wire [9:0] merge_entry_data;
  wire       merge_corrected;
  wire       merge_uncorrectable;
  wire [9:0] retire_entry_data;
  wire       retire_corrected;
  wire       retire_uncorrectable;

  cbr_ecc16_decode u_fetch_decode (
    .entry         (fq_entry_q),
    .data          (fetch_entry_data),
    .corrected     (fetch_corrected),
    .uncorrectable (fetch_uncorrectable)
  );

  cbr_ecc16_decode u_merge_decode (
    .entry         (mq_entry_q),
    .data          (merge_entry_data),
    .corrected     (merge_corrected),
    .uncorrectable (merge_uncorrectable)
  );

  cbr_ecc16_decode u_retire_decode (
    .entry         (rd_entry_q),
    .data          (retire_entry_data),
    .corrected     (retire_corrected),
    .uncorrectable (retire_uncorrectable)
  );

  // Fetch
  assign fetch_valid               = fq_valid_q;
  assign fetch_port                = fq_port_q;
  assign fetch_line                = fetch_entry_data[8:0];
  assign fetch_error               = fetch_uncorrectable;
  assign fetch_read                = fq_valid_q & fetch_entry_data[9] & ~fetch_uncorrectable;
  assign fetch_present             = fq_valid_q & fetch_entry_data[9];
  assign fetch_entry_corrected     = fq_valid_q & fetch_corrected;
  assign fetch_entry_uncorrectable = fq_valid_q & fetch_uncorrectable;

  // Merge
  // The inherited entry is decoded only for a newly taken line, where it names the source.
  assign merge_valid               = mq_valid_q;
  assign merge_line                = mq_line_q;
  assign merge_full                = mq_full_q;
  assign merge_data                = mq_data_q;
  assign merge_be                  = mq_be_q;
  assign merge_flip                = mq_flip_q;
  assign merge_source_row          = mq_new_q ? merge_entry_data[7:0] : mq_line_q[7:0];
  assign merge_source_zero         = mq_new_q & ~merge_entry_data[9] & ~merge_uncorrectable;
  assign merge_source_poison       = mq_new_q & merge_uncorrectable;
  assign merge_entry_corrected     = mq_valid_q & mq_new_q & merge_corrected;
  assign merge_entry_uncorrectable = mq_valid_q & mq_new_q & merge_uncorrectable;

  // Count command
  // Increment, set and decrement share one pipeline; ri and rd never arrive together.
  assign count_valid               = (ri_valid_q & (ri_op_q != OP_UNUSED))
                                   | (rd_valid_q & retire_entry_data[9] & ~retire_uncorrectable);
  assign count_op                  = rd_valid_q ? OP_DECREMENT : ri_op_q;
  assign count_line                = rd_valid_q ? retire_entry_data[8:0] : ri_line_q;
  assign count_lost                = rd_valid_q & retire_uncorrectable;
  assign count_entry_corrected     = rd_valid_q & retire_corrected;
  assign count_entry_uncorrectable = rd_valid_q & retire_uncorrectable;

  assign free_ready                = fl_ready_q;

endmodule
