// Behavioural model of the ECP5 IDDRX1F input DDR cell, simulation only
// verilator lint_off UNUSEDPARAM
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);
// verilator lint_on UNUSEDPARAM

  // Q0 is the bit taken at a rising edge and Q1 the bit taken at the falling edge
  // after it. Both appear together at the next rising edge, one SCLK cycle late.
  logic rising_bit;
  logic falling_bit;

  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rising_bit <= 1'b0;
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      rising_bit <= D;
      Q0 <= rising_bit;
      Q1 <= falling_bit;
    end
  end

  always_ff @(negedge SCLK or posedge RST) begin
    if (RST) falling_bit <= 1'b0;
    else     falling_bit <= D;
  end

endmodule
