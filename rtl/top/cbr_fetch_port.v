// ============================================================================
// cbr_fetch_port.v  Fetch request port register and two-entry skid
// ============================================================================

module cbr_fetch_port (
  input            clk,
  input            rst_n,
  input            scan_en,

  // Port
  input            req_valid,
  input  [6:0]     req_version,
  input  [5:0]     req_line,
  output reg       req_ready,

  // Oldest request not yet issued
  output           candidate_valid,
  output [6:0]     candidate_version,
  output [5:0]     candidate_line,
  input            issue,

  // Accepted and not yet issued, and accepted on the last edge
  output [1:0]     waiting,
  output           accepted
);

  reg        port_valid;
  reg [12:0] port_request;
  reg [1:0]  held;
  reg [12:0] skid [0:1];

  wire from_skid = held != 2'd0;
  wire pop       = issue & from_skid;
  wire push      = port_valid & (from_skid | ~issue);
  wire [1:0] held_next = held - {1'b0, pop} + {1'b0, push};

  // Port register
  always @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= req_valid & req_ready;
    port_request <= {req_version, req_line};
  end

  // Skid, head at entry 0
  wire skid_clk;

  cbr_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (push | pop),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always @(posedge skid_clk) begin
    if (pop)
      skid[0] <= skid[1];
    if (push)
      skid[held[0] ^ pop] <= port_request;
  end

  // The ready is registered, so it allows for a request in the port register
  // and one on the pins, neither of which may issue.
  always @(posedge clk) begin
    if (!rst_n) begin
      held      <= 2'd0;
      req_ready <= 1'b0;
    end else begin
      held      <= held_next;
      req_ready <= ({1'b0, held_next} + {2'd0, req_ready}) <= 3'd1;
    end
  end

  assign candidate_valid   = from_skid | port_valid;
  assign candidate_version = from_skid ? skid[0][12:6] : port_request[12:6];
  assign candidate_line    = from_skid ? skid[0][5:0] : port_request[5:0];
  assign waiting           = held + {1'b0, port_valid};
  assign accepted          = port_valid;

endmodule
