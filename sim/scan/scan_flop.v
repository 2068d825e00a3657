// ============================================================================
// scan_flop.v  Kit scan flop models with a clock-to-output delay
// ============================================================================

// The kit models switch in zero time, so a flop on a deeper clock branch would take
// the new value of the flop before it. The 10 ps delay holds every output until all
// flops have sampled.
`timescale 1ns/1ps

module scan_flop_x1 (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  wire   state;
  SDFHx1_ASAP7_75t_R model (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;
endmodule

module scan_flop_x2 (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  wire   state;
  SDFHx2_ASAP7_75t_R model (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;
endmodule

module scan_flop_x3 (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  wire   state;
  SDFHx3_ASAP7_75t_R model (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;
endmodule

module scan_flop_x4 (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  wire   state;
  SDFHx4_ASAP7_75t_R model (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;
endmodule
