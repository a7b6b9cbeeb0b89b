// Behavioural model of the ECP5 OSCG on-chip oscillator, simulation only
// verilator lint_off UNUSEDPARAM
module OSCG #(
  parameter integer DIV = 128
) (
  output logic OSC
);
// verilator lint_on UNUSEDPARAM

`ifndef VERILATOR
  timeunit 1ns;
  timeprecision 1fs;
`endif

  // nominal 310 MHz divided by DIV

`ifdef VERILATOR
`ifdef ACKF_TB_TOP
  import "DPI-C" function void ackf_sim_oscg_config(input int divider);
  initial ackf_sim_oscg_config(DIV);
  assign OSC = `ACKF_TB_TOP.sim_osc_clk;
`else
  assign OSC = 1'b0;
`endif
`else
  logic clock;
  initial begin
    clock = 1'b0;
    forever begin
      #(1000.0 * DIV / 310.0 / 2.0);
      clock = !clock;
    end
  end
  assign OSC = clock;
`endif

endmodule
