// ============================================================================
// cbr_part.v  Gozo-CBR partition: counts, free lines, lanes, returns
// ============================================================================

module cbr_part #(
  parameter LANES = 2
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input      [7:0]   scan_in,
  output     [7:0]   scan_out,

  // Fetch read and return
  input              fq_valid,
  input              fq_port,
  input      [15:0]  fq_entry,
  output             fr_valid,
  output             fr_port,
  output     [511:0] fr_data,
  output             fr_err,

  // Lane slots and merges
  output [LANES-1:0] lb_busy,
  input              mq_valid,
  input      [8:0]   mq_line,
  input              mq_new,
  input      [15:0]  mq_entry,
  input              mq_full,
  input      [511:0] mq_data,
  input      [63:0]  mq_be,
  input      [15:0]  mq_flip,
  output [LANES-1:0] mq_ready,

  // Counts and free lines
  input              ri_valid,
  input      [1:0]   ri_op,
  input      [8:0]   ri_line,
  input              rd_valid,
  input      [15:0]  rd_entry,
  output             fl_valid,
  output     [8:0]   fl_line,
  input  [LANES-1:0] fl_ready,

  // Status
  output     [2:0]   st_corrected,
  output     [2:0]   st_uncorrectable,
  output             st_lost,
  output     [9:0]   st_free
);

  localparam EVENTS = 4 + LANES;

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // ==========================================================================
  // Command input
  // ==========================================================================

  wire             fetch_valid;
  wire             fetch_port;
  wire     [8:0]   fetch_line;
  wire             fetch_read;
  wire             fetch_present;
  wire             fetch_error;
  wire             fetch_entry_corrected;
  wire             fetch_entry_uncorrectable;
  wire             merge_valid;
  wire     [8:0]   merge_line;
  wire             merge_full;
  wire     [511:0] merge_data;
  wire     [63:0]  merge_be;
  wire     [15:0]  merge_flip;
  wire     [7:0]   merge_source_row;
  wire             merge_source_zero;
  wire             merge_source_poison;
  wire             merge_entry_corrected;
  wire             merge_entry_uncorrectable;
  wire             count_valid;
  wire     [1:0]   count_op;
  wire     [8:0]   count_line;
  wire             count_lost;
  wire             count_entry_corrected;
  wire             count_entry_uncorrectable;
  wire [LANES-1:0] free_ready;

  cbr_part_input #(
    .LANES (LANES)
  ) u_input (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .scan_en                   (scan_en),
    .fq_valid                  (fq_valid),
    .fq_port                   (fq_port),
    .fq_entry                  (fq_entry),
    .mq_valid                  (mq_valid),
    .mq_line                   (mq_line),
    .mq_new                    (mq_new),
    .mq_entry                  (mq_entry),
    .mq_full                   (mq_full),
    .mq_data                   (mq_data),
    .mq_be                     (mq_be),
    .mq_flip                   (mq_flip),
    .ri_valid                  (ri_valid),
    .ri_op                     (ri_op),
    .ri_line                   (ri_line),
    .rd_valid                  (rd_valid),
    .rd_entry                  (rd_entry),
    .fl_ready                  (fl_ready),
    .fetch_valid               (fetch_valid),
    .fetch_port                (fetch_port),
    .fetch_line                (fetch_line),
    .fetch_read                (fetch_read),
    .fetch_present             (fetch_present),
    .fetch_error               (fetch_error),
    .fetch_entry_corrected     (fetch_entry_corrected),
    .fetch_entry_uncorrectable (fetch_entry_uncorrectable),
    .merge_valid               (merge_valid),
    .merge_line                (merge_line),
    .merge_full                (merge_full),
    .merge_data                (merge_data),
    .merge_be                  (merge_be),
    .merge_flip                (merge_flip),
    .merge_source_row          (merge_source_row),
    .merge_source_zero         (merge_source_zero),
    .merge_source_poison       (merge_source_poison),
    .merge_entry_corrected     (merge_entry_corrected),
    .merge_entry_uncorrectable (merge_entry_uncorrectable),
    .count_valid               (count_valid),
    .count_op                  (count_op),
    .count_line                (count_line),
    .count_lost                (count_lost),
    .count_entry_corrected     (count_entry_corrected),
    .count_entry_uncorrectable (count_entry_uncorrectable),
    .free_ready                (free_ready)
  );

  // ==========================================================================
  // Reference counts and free lines
  // ==========================================================================

  wire       free_valid;
  wire [8:0] free_line;
  wire       return_next;

  cbr_count u_count (
    .clk           (clk),
    .rst_n         (rst_n),
    .command_valid (count_valid),
    .command_op    (count_op),
    .command_line  (count_line),
    .fetch_valid   (fetch_valid),
    .return_next   (return_next),
    .free_valid    (free_valid),
    .free_line     (free_line)
  );

  cbr_free_bitmap #(
    .LANES (LANES)
  ) u_bitmap (
    .clk        (clk),
    .rst_n      (rst_n),
    .free_valid (free_valid),
    .free_line  (free_line),
    .free_ready (free_ready),
    .fl_valid   (fl_valid),
    .fl_line    (fl_line),
    .st_free    (st_free)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  wire                 fetch_lane;
  wire                 merge_lane;
  wire [512*LANES-1:0] lane_data;
  wire [8*LANES-1:0]   lane_word_corrected;
  wire [8*LANES-1:0]   lane_word_uncorrectable;
  wire [LANES-1:0]     lane_read_corrected;
  wire [LANES-1:0]     lane_read_uncorrectable;

  assign fetch_lane = (LANES == 2) & fetch_line[8];
  assign merge_lane = (LANES == 2) & merge_line[8];

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      cbr_lane u_lane (
        .clk                      (clk),
        .rst_n                    (rst_n),
        .scan_en                  (scan_en),
        .fetch_valid              (fetch_read & (fetch_lane == lane)),
        .fetch_here               (fetch_present & (fetch_lane == lane)),
        .fetch_claim              (fetch_valid & (~fetch_read | (fetch_lane == lane))),
        .fetch_row                (fetch_line[7:0]),
        .merge_valid              (merge_valid & (merge_lane == lane)),
        .merge_row                (merge_line[7:0]),
        .merge_full               (merge_full),
        .merge_source_zero        (merge_source_zero),
        .merge_source_poison      (merge_source_poison),
        .merge_source_row         (merge_source_row),
        .merge_data               (merge_data),
        .merge_be                 (merge_be),
        .merge_flip               (merge_flip),
        .lb_busy                  (lb_busy[lane]),
        .mq_ready                 (mq_ready[lane]),
        .fetch_data               (lane_data[512*lane +: 512]),
        .fetch_word_corrected     (lane_word_corrected[8*lane +: 8]),
        .fetch_word_uncorrectable (lane_word_uncorrectable[8*lane +: 8]),
        .read_corrected           (lane_read_corrected[lane]),
        .read_uncorrectable       (lane_read_uncorrectable[lane])
      );
    end
  endgenerate

  // ==========================================================================
  // Returns and status
  // ==========================================================================

  wire line_corrected;
  wire line_uncorrectable;

  cbr_return_mux #(
    .LANES (LANES)
  ) u_return (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .fetch_valid             (fetch_valid),
    .fetch_port              (fetch_port),
    .fetch_lane              (fetch_lane),
    .fetch_read              (fetch_read),
    .fetch_error             (fetch_error),
    .lane_data               (lane_data),
    .lane_word_corrected     (lane_word_corrected),
    .lane_word_uncorrectable (lane_word_uncorrectable),
    .fr_valid                (fr_valid),
    .fr_port                 (fr_port),
    .fr_data                 (fr_data),
    .fr_err                  (fr_err),
    .line_corrected          (line_corrected),
    .line_uncorrectable      (line_uncorrectable),
    .return_next             (return_next)
  );

  cbr_status #(
    .EVENTS (EVENTS)
  ) u_status (
    .clk              (clk),
    .rst_n            (rst_n),
    .corrected        ({lane_read_corrected, line_corrected, fetch_entry_corrected,
                        merge_entry_corrected, count_entry_corrected}),
    .uncorrectable    ({lane_read_uncorrectable, line_uncorrectable, fetch_entry_uncorrectable,
                        merge_entry_uncorrectable, count_entry_uncorrectable}),
    .lost             (count_lost),
    .st_corrected     (st_corrected),
    .st_uncorrectable (st_uncorrectable),
    .st_lost          (st_lost)
  );

endmodule
