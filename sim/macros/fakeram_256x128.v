// ============================================================================
// fakeram_256x128.v    Simulation model of the 1RW SRAM macro
// ============================================================================

// Upsets for fault-injection tests, seen by every instance. A test lists stored words
// with the row that holds them (negative for any row) and the bits to invert in each,
// then raises the request number.
package fakeram_256x128_upset;
  bit [127:0] match [$];
  int         address [$];
  bit [127:0] flip [$];
  int         request = 0;
  int         hits = 0;
endpackage

// The read port returns the old word on a write edge, as the macro does.
module fakeram_256x128 (
  input               clk,
  input               ce_in,
  input               we_in,
  input      [7:0]    addr_in,
  input      [127:0]  wd_in,
  output reg [127:0]  rd_out
);

  reg [127:0] mem [0:255];
  int         upset_seen = 0;
  int         upset_row [$];
  bit [127:0] upset_flip [$];

  always @(posedge clk) begin
    // Upsets, found when requested and applied one a cycle
    if (upset_row.size() > 0) begin
      mem[upset_row[0]] <= mem[upset_row[0]] ^ upset_flip[0];
      upset_row.delete(0);
      upset_flip.delete(0);
      fakeram_256x128_upset::hits++;
    end else if (fakeram_256x128_upset::request != upset_seen) begin
      upset_seen = fakeram_256x128_upset::request;
      for (int row = 0; row < 256; row++)
        foreach (fakeram_256x128_upset::match[i])
          if ((fakeram_256x128_upset::address[i] < 0 || fakeram_256x128_upset::address[i] == row)
              && mem[row] === fakeram_256x128_upset::match[i]) begin
            upset_row.push_back(row);
            upset_flip.push_back(fakeram_256x128_upset::flip[i]);
          end
    end

    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
