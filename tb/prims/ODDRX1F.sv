// Behavioural model of the ECP5 ODDRX1F output DDR cell, simulation only
// verilator lint_off UNUSEDPARAM
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D0,
  input  logic D1,
  input  logic SCLK,
  input  logic RST,
  output logic Q
);
// verilator lint_on UNUSEDPARAM

  // Both bits are registered at the rising edge. D0 drives the pin while SCLK
  // is high and D1 while it is low, so a forwarded clock (D0 = 1, D1 = 0) is in
  // phase with SCLK.
  logic high_bit;
  logic low_bit;

  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) begin
      high_bit <= 1'b0;
      low_bit  <= 1'b0;
    end else begin
      high_bit <= D0;
      low_bit  <= D1;
    end
  end

  assign Q = SCLK ? high_bit : low_bit;

endmodule
