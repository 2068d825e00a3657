// ============================================================================
// cbr_status_sum.v  Partition status sums for the ring stop
// ============================================================================

module cbr_status_sum (
  input            clk,
  input            rst_n,

  // Partition status
  input  [11:0]    st_corrected,
  input  [11:0]    st_uncorrectable,
  input  [3:0]     st_lost,
  input  [39:0]    st_free,

  // Ring stop inputs
  output reg [4:0] corrected_events,
  output reg [4:0] uncorrectable_events,
  output reg [2:0] lost_events,
  output reg [9:0] free_lines0,
  output reg [9:0] free_lines1,
  output reg [9:0] free_lines2,
  output reg [9:0] free_lines3
);

  reg [11:0] corrected;
  reg [11:0] uncorrectable;
  reg [3:0]  lost;

  always @(posedge clk) begin
    if (!rst_n) begin
      corrected            <= 12'd0;
      uncorrectable        <= 12'd0;
      lost                 <= 4'd0;
      corrected_events     <= 5'd0;
      uncorrectable_events <= 5'd0;
      lost_events          <= 3'd0;
      free_lines0          <= 10'd0;
      free_lines1          <= 10'd0;
      free_lines2          <= 10'd0;
      free_lines3          <= 10'd0;
    end else begin
      corrected            <= st_corrected;
      uncorrectable        <= st_uncorrectable;
      lost                 <= st_lost;
      corrected_events     <= {2'd0, corrected[2:0]} + {2'd0, corrected[5:3]} +
                              {2'd0, corrected[8:6]} + {2'd0, corrected[11:9]};
      uncorrectable_events <= {2'd0, uncorrectable[2:0]} + {2'd0, uncorrectable[5:3]} +
                              {2'd0, uncorrectable[8:6]} + {2'd0, uncorrectable[11:9]};
      lost_events          <= {2'd0, lost[0]} + {2'd0, lost[1]} + {2'd0, lost[2]} + {2'd0, lost[3]};
      free_lines0          <= st_free[9:0];
      free_lines1          <= st_free[19:10];
      free_lines2          <= st_free[29:20];
      free_lines3          <= st_free[39:30];
    end
  end

endmodule
