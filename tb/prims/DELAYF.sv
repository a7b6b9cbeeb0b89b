// Behavioural model of the ECP5 DELAYF adjustable input delay, simulation only
// verilator lint_off UNUSEDPARAM
module DELAYF #(
  parameter         DEL_MODE  = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);
// verilator lint_on UNUSEDPARAM

  // verilator lint_off UNUSEDSIGNAL
  logic unused_inputs;
  assign unused_inputs = ^{LOADN, MOVE, DIRECTION};
  // verilator lint_on UNUSEDSIGNAL

  // The delay taps are not modelled in zero-delay simulation.
  assign Z     = A;
  assign CFLAG = 1'b0;

endmodule
