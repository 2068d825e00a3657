// ============================================================================
// cbr_line_pools.v  Free storage lines ahead per lane, merge credits
// ============================================================================

module cbr_line_pools (
  input            clk,
  input            rst_n,
  input            scan_en,

  // Partition grants and credit returns
  input  [3:0]     fl_valid,
  input  [35:0]    fl_line,
  output reg [7:0] fl_ready,
  input  [7:0]     mq_ready,

  // Issue stage
  output [7:0]     pool_avail,
  output [71:0]    pool_line,
  input  [7:0]     pool_pop,
  output [7:0]     credit_avail,
  input  [7:0]     credit_spend
);

  // Pool k holds lines of partition k/2, lane k%2
  reg [3:0]  grant_valid;
  reg [35:0] grant_line;
  reg [7:0]  returned;

  always @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 4'd0;
      returned    <= 8'd0;
      fl_ready    <= 8'd0;
    end else begin
      grant_valid <= fl_valid;
      returned    <= mq_ready;
      fl_ready    <= pool_pop;
    end
    grant_line <= fl_line;
  end

  genvar k;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_pool
      wire       push;
      wire       pool_clk;
      wire [1:0] after_pop;
      reg  [2:0] count;
      reg  [1:0] credit;
      reg  [7:0] row [0:3];

      localparam LANE = k % 2;

      assign push      = grant_valid[k/2] & (grant_line[(k/2)*9+8] == LANE[0]);
      assign after_pop = count[1:0] - {1'b0, pool_pop[k]};

      cbr_clock_gate u_gate (
        .clk       (clk),
        .enable    (push | pool_pop[k]),
        .scan_en   (scan_en),
        .gated_clk (pool_clk)
      );

      // Rows shift toward entry 0, the head
      always @(posedge pool_clk) begin
        if (pool_pop[k]) begin
          row[0] <= row[1];
          row[1] <= row[2];
          row[2] <= row[3];
        end
        if (push)
          row[after_pop] <= grant_line[(k/2)*9 +: 8];
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          count  <= 3'd0;
          credit <= 2'd3;
        end else begin
          count  <= count + {2'd0, push} - {2'd0, pool_pop[k]};
          credit <= credit + {1'b0, returned[k]} - {1'b0, credit_spend[k]};
        end
      end

      assign pool_avail[k]       = count != 3'd0;
      assign pool_line[k*9 +: 9] = {LANE[0], row[0]};
      assign credit_avail[k]     = credit != 2'd0;
    end
  endgenerate

endmodule
