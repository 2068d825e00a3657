// ============================================================================
// cbr_return_mux.v  Fetch return selection and return pin register
// ============================================================================

module cbr_return_mux #(
  parameter LANES = 2
) (
  input                    clk,
  input                    rst_n,
  input                    scan_en,

  // Fetch at the pin stage
  input                    fetch_valid,
  input                    fetch_port,
  input                    fetch_lane,
  input                    fetch_read,
  input                    fetch_error,

  // Lane lines, three edges after the pin stage
  input  [512*LANES-1:0]   lane_data,
  input  [8*LANES-1:0]     lane_word_corrected,
  input  [8*LANES-1:0]     lane_word_uncorrectable,

  output reg               fr_valid,
  output reg               fr_port,
  output reg [511:0]       fr_data,
  output reg               fr_err,

  output reg               line_corrected,
  output reg               line_uncorrectable,

  // Next value of the return pin register's valid, for the count fence
  output                   return_next
);

  // ==========================================================================
  // Fetch tags
  // ==========================================================================

  reg  [3:1] tag_valid;
  reg  [3:1] tag_port;
  reg  [3:1] tag_read;
  reg  [3:1] tag_error;

  always @(posedge clk) begin
    if (!rst_n)
      tag_valid <= 3'd0;
    else
      tag_valid <= {tag_valid[2:1], fetch_valid};
  end

  always @(posedge clk) begin
    tag_port  <= {tag_port[2:1], fetch_port};
    tag_read  <= {tag_read[2:1], fetch_read};
    tag_error <= {tag_error[2:1], fetch_error};
  end

  // ==========================================================================
  // Lane selection
  // ==========================================================================

  wire [511:0] selected_data;
  wire [7:0]   selected_corrected;
  wire [7:0]   selected_uncorrectable;
  wire         return_clk;

  generate
    if (LANES == 2) begin : g_two_lanes
      reg [3:1] tag_lane;

      always @(posedge clk) begin
        tag_lane <= {tag_lane[2:1], fetch_lane};
      end

      assign selected_data          = tag_lane[3] ? lane_data[1023:512] : lane_data[511:0];
      assign selected_corrected     = tag_lane[3] ? lane_word_corrected[15:8] : lane_word_corrected[7:0];
      assign selected_uncorrectable = tag_lane[3] ? lane_word_uncorrectable[15:8] : lane_word_uncorrectable[7:0];
    end else begin : g_one_lane
      assign selected_data          = lane_data;
      assign selected_corrected     = lane_word_corrected;
      assign selected_uncorrectable = lane_word_uncorrectable;
    end
  endgenerate

  // ==========================================================================
  // Return pin register
  // ==========================================================================

  // An invalid entry returns zeros, and an uncorrectable one returns zeros flagged.
  always @(posedge clk) begin
    if (!rst_n) begin
      fr_valid           <= 1'b0;
      fr_port            <= 1'b0;
      fr_err             <= 1'b0;
      line_corrected     <= 1'b0;
      line_uncorrectable <= 1'b0;
    end else begin
      fr_valid           <= tag_valid[3];
      line_corrected     <= tag_valid[3] & tag_read[3] & (|selected_corrected);
      line_uncorrectable <= tag_valid[3] & tag_read[3] & (|selected_uncorrectable);
      if (tag_valid[3]) begin
        fr_port <= tag_port[3];
        fr_err  <= tag_error[3] | (tag_read[3] & (|selected_uncorrectable));
      end
    end
  end

  assign return_next = tag_valid[3];

  cbr_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (tag_valid[3]),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always @(posedge return_clk) begin
    fr_data <= tag_read[3] ? selected_data : 512'd0;
  end

endmodule
