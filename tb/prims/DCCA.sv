// Behavioural model of the ECP5 DCCA clock buffer with enable, simulation only
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  assign CLKO = CLKI && CE;

endmodule
