// Behavioural model of the ECP5 BB bidirectional buffer, simulation only
module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);

  // T = 1 releases the pin
  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
