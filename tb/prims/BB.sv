// Behavioural model of the ECP5 BB bidirectional buffer, simulation only
// verilator lint_off UNUSEDPARAM
module BB #(
  parameter DIR = "BIDIR"   // set on cells of the gate-level netlist
) (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);
// verilator lint_on UNUSEDPARAM

  // T = 1 releases the pin
  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
