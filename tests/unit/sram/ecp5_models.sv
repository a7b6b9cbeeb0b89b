// Behavioural models of the ECP5 I/O primitives for unit tests
// Latency as in the vendor library: ODDRX1F shows D0 in the high phase and D1 in
// the low phase that follow the second rising edge after loading them, and
// IDDRX1F presents its rising-edge sample on Q0 one rising edge later.
`timescale 1ns/1ps
/* verilator lint_off DECLFILENAME */

module ODDRX1F (input logic D0, D1, SCLK, RST, output logic Q);
  logic [2:0] rise_stage, fall_stage;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_stage <= '0;
      fall_stage <= '0;
    end else begin
      rise_stage <= {rise_stage[1:0], D0};
      fall_stage <= {fall_stage[1:0], D1};
    end
  end

  assign Q = SCLK ? rise_stage[2] : fall_stage[2];
endmodule

module IDDRX1F (input logic D, SCLK, RST, output logic Q0, Q1);
  logic rise_sample, fall_sample;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_sample <= 1'b0;
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      rise_sample <= D;
      Q0 <= rise_sample;
      Q1 <= fall_sample;
    end
  end

  always @(negedge SCLK) fall_sample <= D;
endmodule

module BB (input logic I, T, output logic O, inout wire B);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule
