// ============================================================================
// cbr_fetch_arb.v  Partition arbitration, map read, partition fetch channel
// ============================================================================

module cbr_fetch_arb (
  input             clk,
  input             rst_n,

  // Port candidates
  input  [1:0]      candidate_valid,
  input  [13:0]     candidate_version,
  input  [11:0]     candidate_line,
  output [1:0]      issue,

  // Lane slots announced by the partitions, lane k of partition p at 2p+k
  input  [7:0]      lb_busy,

  // Map banks
  input  [7:0]      bank_reserved,
  output [7:0]      fetch_hit,
  output [63:0]     fetch_address,
  input  [511:0]    bank_rdata,

  // Partition fetch channels
  output reg [3:0]  fq_valid,
  output reg [3:0]  fq_port,
  output reg [63:0] fq_entry
);

  // Lane slots
  // The partition raises lb_busy in the cycle after its edge E for a merge at
  // E+5. Registered here, it is seen in the cycle after E+1, whose grant puts
  // the map address at E+2 and the entry at the partition's pin at E+4.
  reg [7:0] lane_busy;

  always @(posedge clk) begin
    if (!rst_n)
      lane_busy <= 8'd0;
    else
      lane_busy <= lb_busy;
  end

  // Arbitration
  // A candidate that lost a cycle already goes before a fresh one, so a fetch
  // held by a lane slot or a map write is not held again by a later fetch of
  // the other port. Candidates of equal age take turns.
  reg       turn;
  reg [1:0] waited;

  wire [2:0] bank0 = candidate_line[2:0];
  wire [2:0] bank1 = candidate_line[8:6];
  wire [1:0] part0 = bank0[1:0];
  wire [1:0] part1 = bank1[1:0];

  // A reserved bank holds back only a fresh candidate, and a candidate that it
  // held counts as fresh again, so the bank's own wait stays bounded.
  wire free0     = candidate_valid[0] & ~lane_busy[{part0, bank0[2]}];
  wire free1     = candidate_valid[1] & ~lane_busy[{part1, bank1[2]}];
  wire eligible0 = free0 & (~bank_reserved[bank0] | waited[0]);
  wire eligible1 = free1 & (~bank_reserved[bank1] | waited[1]);
  wire [1:0] held_by_bank = {free1 & ~eligible1, free0 & ~eligible0};
  wire conflict  = eligible0 & eligible1 & (part0 == part1);

  wire first1    = (waited[1] & ~waited[0]) | (~(waited[0] ^ waited[1]) & turn);

  assign issue[0] = eligible0 & ~(conflict & first1);
  assign issue[1] = eligible1 & ~(conflict & ~first1);

  always @(posedge clk) begin
    if (!rst_n) begin
      turn   <= 1'b0;
      waited <= 2'd0;
    end else begin
      if (conflict)
        turn <= ~first1;
      waited <= candidate_valid & ~issue & ~held_by_bank;
    end
  end

  // Map read
  genvar b;

  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      wire hit0 = issue[0] & (bank0 == b);
      wire hit1 = issue[1] & (bank1 == b);
      assign fetch_hit[b]           = hit0 | hit1;
      assign fetch_address[b*8 +: 8] = hit1 ? {candidate_version[13:7], candidate_line[11]} : {candidate_version[6:0], candidate_line[5]};
    end
  endgenerate

  // Read in flight per partition
  reg [3:0] read_valid;
  reg [3:0] read_port;
  reg [3:0] read_lane;
  reg [7:0] read_entry;

  integer p;

  always @(posedge clk) begin
    for (p = 0; p < 4; p = p + 1) begin
      if (!rst_n)
        read_valid[p] <= 1'b0;
      else
        read_valid[p] <= (issue[0] & (part0 == p[1:0])) | (issue[1] & (part1 == p[1:0]));
      read_port[p]        <= issue[1] & (part1 == p[1:0]);
      read_lane[p]        <= (issue[1] & (part1 == p[1:0])) ? bank1[2] : bank0[2];
      read_entry[p*2 +: 2] <= (issue[1] & (part1 == p[1:0])) ? candidate_line[10:9] : candidate_line[4:3];
    end
  end

  // Raw entry to the partition channel register
  always @(posedge clk) begin
    for (p = 0; p < 4; p = p + 1) begin
      if (!rst_n)
        fq_valid[p] <= 1'b0;
      else
        fq_valid[p] <= read_valid[p];
      fq_port[p]           <= read_port[p];
      fq_entry[p*16 +: 16] <= bank_rdata[{read_lane[p], p[1:0], read_entry[p*2 +: 2], 4'd0} +: 16];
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

  one_fetch_per_partition: assert property (@(posedge clk) disable iff (!rst_n || !checked)
    &issue |-> part0 != part1)
    else $error("two fetches issued to partition %0d in one cycle", part0);

  no_fetch_into_merge_slot: assert property (@(posedge clk) disable iff (!rst_n || !checked)
    (~issue[0] | ~lane_busy[{part0, bank0[2]}]) & (~issue[1] | ~lane_busy[{part1, bank1[2]}]))
    else $error("fetch issued into an announced merge slot");
`endif

endmodule
