// ============================================================================
// scan_shift_tb.v  Shift harness for a layout netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // Shift clock of 100 MHz
  reg                 clk = 1'b0;
  reg                 scan_en = 1'b1;
  reg  [`CHAINS-1:0]  scan_in = {`CHAINS{1'b0}};
  wire [`CHAINS-1:0]  scan_out;
  reg  [`CHAINS-1:0]  pattern [0:`CYCLES-1];
  integer             cycle;
  integer             response;

  always #5 clk = ~clk;

  // The ring clock, where there is one, shifts with the core clock: no chain crosses
  // the two domains.
  `TOP dut (
`ifdef RING_CLOCK
    .ring_clk (clk),
`endif
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Each output sampled and the next input bit set 2.5 ns after a rising edge
  initial begin
    $readmemh(`STIMULUS, pattern);
    response = $fopen(`RESPONSE, "w");
    for (cycle = 0; cycle < `CYCLES; cycle = cycle + 1) begin
      #7.5;
      $fdisplay(response, "%b", scan_out);
      scan_in = pattern[cycle];
      #2.5;
    end
    $fclose(response);
    $finish;
  end

endmodule
