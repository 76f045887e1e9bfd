`timescale 1ns/1ps

// The kit's scan flop switches QN in zero time, so a flop whose clock passes a
// clock gate or buffer could take its neighbour's new value on the same edge.
// Every SDFH of the netlist copy is placed in this wrapper, which delays QN by 20 ps.
module delayed_scan_flop #(
  parameter integer STRENGTH = 1
) (
  input  wire CLK,
  input  wire D,
  input  wire SE,
  input  wire SI,
  output wire QN
);

  wire state;

  generate
    case (STRENGTH)
      1: SDFHx1_ASAP7_75t_R flop (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(state));
      2: SDFHx2_ASAP7_75t_R flop (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(state));
      3: SDFHx3_ASAP7_75t_R flop (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(state));
      4: SDFHx4_ASAP7_75t_R flop (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(state));
    endcase
  endgenerate

  assign #0.02 QN = state;

endmodule
