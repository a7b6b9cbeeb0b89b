// Behavioural model of the ECP5 DELAYG fixed input delay, simulation only
// verilator lint_off UNUSEDPARAM
module DELAYG #(
  parameter         DEL_MODE  = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);
// verilator lint_on UNUSEDPARAM

  // The delay taps are not modelled in zero-delay simulation.
  assign Z = A;

endmodule
