// ============================================================================
// cbr_regfile_64x64.v Reference count register file wrapper
// ============================================================================

module cbr_regfile_64x64 (
  input         clk,
  input         ren,
  input  [5:0]  raddr,
  output [63:0] rdata,
  input         wen,
  input  [5:0]  waddr,
  input  [63:0] wmask,
  input  [63:0] wdata
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wmask_in  (wmask),
    .wdata_in  (wdata)
  );

endmodule
