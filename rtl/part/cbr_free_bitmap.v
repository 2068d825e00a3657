// ============================================================================
// cbr_free_bitmap.v  Free storage lines, find-first grants and credits
// ============================================================================

module cbr_free_bitmap #(
  parameter LANES = 2
) (
  input              clk,
  input              rst_n,

  input              free_valid,
  input      [8:0]   free_line,
  input  [LANES-1:0] free_ready,

  output reg         fl_valid,
  output reg [8:0]   fl_line,
  output reg [9:0]   st_free
);

  localparam [9:0] LINES = 256 * LANES;

  // Grant of the edge before fl_line, whose bit is cleared only now
  reg             previous_valid;
  reg     [8:4]   previous_group;

  wire [LANES-1:0] lane_candidate;
  wire [4*LANES-1:0] lane_group;
  wire [4*LANES-1:0] lane_first;
  wire             grant;
  wire             grant_lane;
  wire     [7:0]   grant_row;

  genvar lane;
  genvar group;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane

      reg  [255:0] bitmap;
      reg  [15:0]  group_any;
      reg  [63:0]  group_first;
      reg  [2:0]   credit;

      wire [15:0]  available;
      wire [15:0]  fresh_first;
      wire [3:0]   chosen_group;
      wire         lane_grant;
      wire         clear_now;
      wire         set_now;

      // ======================================================================
      // Bitmap
      // ======================================================================

      // The grant registered on fl_line is cleared one edge later, and a freed line is
      // set one edge after its count reached zero.
      assign clear_now = fl_valid & (fl_line[8] == lane);
      assign set_now   = free_valid & (free_line[8] == lane);

      always @(posedge clk) begin
        if (!rst_n)
          bitmap <= {256{1'b1}};
        else begin
          if (clear_now)
            bitmap[fl_line[7:0]] <= 1'b0;
          if (set_now)
            bitmap[free_line[7:0]] <= 1'b1;
        end
      end

      // ======================================================================
      // Group summary
      // ======================================================================

      // First level of the find-first, registered: one flag and one index per 16 lines.
      for (group = 0; group < 16; group = group + 1) begin : g_group
        wire [15:0] bits;
        assign bits = bitmap[16*group +: 16];

        always @(posedge clk) begin
          group_any[group]           <= |bits;
          group_first[4*group +: 4]  <= first_one(bits);
        end

        // The summary lags the bitmap by one edge and the clear by another, so the
        // groups of the two latest grants are left out.
        assign fresh_first[group] = ~(fl_valid & (fl_line[8] == lane) & (fl_line[7:4] == group))
                                  & ~(previous_valid & (previous_group[8] == lane) & (previous_group[7:4] == group));
      end

      assign available = group_any & fresh_first;

      // ======================================================================
      // Credits
      // ======================================================================

      assign lane_grant = grant & (grant_lane == lane);

      always @(posedge clk) begin
        if (!rst_n)
          credit <= 3'd4;
        else
          credit <= credit - {2'b00, lane_grant} + {2'b00, free_ready[lane]};
      end

      // ======================================================================
      // Second level
      // ======================================================================

      assign chosen_group                = first_one(available);
      assign lane_candidate[lane]        = (credit != 3'd0) & (available != 16'd0);
      assign lane_group[4*lane +: 4]     = chosen_group;
      assign lane_first[4*lane +: 4]     = group_first[4*chosen_group +: 4];
    end
  endgenerate

  // ==========================================================================
  // Lane choice
  // ==========================================================================

  // Lanes take turns when both can be granted.
  generate
    if (LANES == 2) begin : g_two_lanes
      reg last_lane;

      always @(posedge clk) begin
        if (!rst_n)
          last_lane <= 1'b0;
        else if (grant)
          last_lane <= grant_lane;
      end

      assign grant_lane = lane_candidate[1] & (~lane_candidate[0] | ~last_lane);
    end else begin : g_one_lane
      assign grant_lane = 1'b0;
    end
  endgenerate

  assign grant     = |lane_candidate;
  assign grant_row = grant_lane ? {lane_group[4*LANES-1 -: 4], lane_first[4*LANES-1 -: 4]}
                                : {lane_group[3:0], lane_first[3:0]};

  always @(posedge clk) begin
    if (!rst_n) begin
      fl_valid       <= 1'b0;
      previous_valid <= 1'b0;
      st_free        <= LINES;
    end else begin
      fl_valid       <= grant;
      previous_valid <= fl_valid;
      st_free        <= st_free + {9'd0, free_valid} - {9'd0, fl_valid};
    end
  end

  always @(posedge clk) begin
    fl_line       <= {grant_lane, grant_row};
    previous_group <= fl_line[8:4];
  end

  // ==========================================================================
  // Index of the lowest set bit of 16
  // ==========================================================================

  function [3:0] first_one;
    input [15:0] bits;
    integer index;
    begin
      first_one = 4'd0;
      for (index = 15; index >= 0; index = index - 1)
        if (bits[index])
          first_one = index[3:0];
    end
  endfunction

endmodule
