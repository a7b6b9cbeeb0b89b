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

  // Both bits are loaded at a rising edge and reach the pin after the second
  // rising edge that follows, D0 in the high phase and D1 in the low phase. A
  // forwarded clock (constant D0 = 1, D1 = 0) therefore stays in phase with SCLK.
  // The pin is a register updated on both edges rather than a multiplexer on SCLK,
  // because a clock-selected multiplexer is re-evaluated by Verilator on every
  // input change of the whole design.
  logic [1:0] high_stage;
  logic [2:0] low_stage;

  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) begin
      high_stage <= '0;
      low_stage  <= '0;
    end else begin
      high_stage <= {high_stage[0], D0};
      low_stage  <= {low_stage[1:0], D1};
    end
  end

  // pin
  always @(posedge SCLK or negedge SCLK or posedge RST) begin
    if (RST)       Q <= 1'b0;
    else if (SCLK) Q <= high_stage[1];
    else           Q <= low_stage[2];
  end

endmodule
