// ============================================================================
// cbr_version_alloc.v  Free version mask and next free version
// ============================================================================

module cbr_version_alloc (
  input            clk,
  input            rst_n,
  input            quarantine_rst_n,
  input            take,
  input            release_valid,
  input  [6:0]     release_version,

  // Versions entering the retire mask
  input  [127:0]   retire_set,

  // Ingress entries not yet decided, and decisions
  input  [2:0]     queued,
  input            queue_write,
  input            decided,
  input            starving,

  output reg       free_valid,
  output reg [6:0] free_version
);

  reg  [127:0] free;
  reg  [127:0] aged;
  reg  [127:0] open;
  reg  [127:0] closed;
  reg  [3:0]   ahead;
  wire         found;
  wire [6:0]   first;

  cbr_find_first u_first (
    .mask  (free & aged),
    .found (found),
    .index (first)
  );

  // Ageing
  // A version that retires is taken again only by an update decided after
  // every entry that was queued when its last done took effect. An update
  // that transferred before that done therefore never gets its number.
  // Retiring versions collect in the open mask, and the closed mask waits
  // for the entries counted in ahead. Where no aged version is left to
  // retire, an update waiting for a version ages the rest at once.
  wire closed_any = |closed;
  wire close      = ~closed_any & (|open | |retire_set);
  wire drained    = closed_any & (ahead == 4'd0);
  wire flush      = starving & ~found & ~(|(aged & ~free));

  always @(posedge clk) begin
    if (!quarantine_rst_n) begin
      open   <= 128'd0;
      closed <= 128'd0;
      ahead  <= 4'd0;
    end else if (flush) begin
      open   <= 128'd0;
      closed <= 128'd0;
      ahead  <= 4'd0;
    end else if (close) begin
      open   <= 128'd0;
      closed <= open | retire_set;
      ahead  <= {1'b0, queued} + {3'd0, queue_write};
    end else begin
      open   <= open | retire_set;
      closed <= drained ? 128'd0 : closed;
      ahead  <= ahead - {3'd0, decided & (ahead != 4'd0)};
    end
  end

  // The candidate is registered, so after a take it is invalid for a cycle
  wire [127:0] taken    = take ? (128'd1 << free_version) : 128'd0;
  wire [127:0] released = release_valid ? (128'd1 << release_version) : 128'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      free         <= {{120{1'b1}}, 8'd0};
      aged         <= {{120{1'b1}}, 8'd0};
      free_valid   <= 1'b0;
      free_version <= 7'd0;
    end else begin
      free         <= (free & ~taken) | released;
      aged         <= (aged & ~taken) | (drained ? closed : 128'd0) | (flush ? (open | closed | retire_set) : 128'd0);
      free_valid   <= found & ~take;
      free_version <= first;
    end
  end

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

  take_free_version: assert property (@(posedge clk) disable iff (!rst_n || !checked)
    take |-> free_valid & free[free_version] & aged[free_version])
    else $error("version %0d taken while in use or not aged", free_version);
`endif

endmodule
