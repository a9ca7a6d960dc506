`timescale 1ns/1ps

module scan_flop (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  // The kit's SDFH model runs about three times slower in Icarus, so it is replaced here, and the
  // bench compares the two before the shift. The clock-to-QN delay keeps a flop behind a deeper
  // clock branch from seeing its neighbour's new QN in the same time step.
  always @(posedge CLK)
    QN <= #0.05 !(SE ? SI : D);

endmodule
