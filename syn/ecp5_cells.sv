// Black-box declarations of the ECP5 primitives the RTL instantiates, for read_slang.
// synth_ecp5 replaces them with its own cell library, so only names, parameters and
// port directions matter here.

(* blackbox *)
module EHXPLLL #(
  parameter integer CLKI_DIV         = 1,
  parameter integer CLKFB_DIV        = 1,
  parameter integer CLKOP_DIV        = 8,
  parameter integer CLKOS_DIV        = 8,
  parameter integer CLKOS2_DIV       = 8,
  parameter integer CLKOS3_DIV       = 8,
  parameter         CLKOP_ENABLE     = "ENABLED",
  parameter         CLKOS_ENABLE     = "DISABLED",
  parameter         CLKOS2_ENABLE    = "DISABLED",
  parameter         CLKOS3_ENABLE    = "DISABLED",
  parameter integer CLKOP_CPHASE     = 0,
  parameter integer CLKOS_CPHASE     = 0,
  parameter integer CLKOS2_CPHASE    = 0,
  parameter integer CLKOS3_CPHASE    = 0,
  parameter integer CLKOP_FPHASE     = 0,
  parameter integer CLKOS_FPHASE     = 0,
  parameter integer CLKOS2_FPHASE    = 0,
  parameter integer CLKOS3_FPHASE    = 0,
  parameter         FEEDBK_PATH      = "CLKOP",
  parameter         OUTDIVIDER_MUXA  = "DIVA",
  parameter         OUTDIVIDER_MUXB  = "DIVB",
  parameter         OUTDIVIDER_MUXC  = "DIVC",
  parameter         OUTDIVIDER_MUXD  = "DIVD",
  parameter         STDBY_ENABLE     = "DISABLED",
  parameter         DPHASE_SOURCE    = "DISABLED",
  parameter         PLLRST_ENA       = "DISABLED",
  parameter         INTFB_WAKE       = "DISABLED"
) (
  input  logic CLKI, CLKFB,
  input  logic PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  logic STDBY, PLLWAKESYNC, RST,
  input  logic ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3,
  output logic LOCK, INTLOCK, REFCLK, CLKINTFB
);
endmodule

(* blackbox *)
module OSCG #(
  parameter integer DIV = 128
) (
  output logic OSC
);
endmodule

(* blackbox *)
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D, SCLK, RST,
  output logic Q0, Q1
);
endmodule

(* blackbox *)
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D0, D1, SCLK, RST,
  output logic Q
);
endmodule

(* blackbox *)
module BB (
  input  logic I, T,
  output logic O,
  inout  wire  B
);
endmodule

(* blackbox *)
module DELAYG #(
  parameter         DEL_MODE  = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);
endmodule

(* blackbox *)
module DELAYF #(
  parameter         DEL_MODE  = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  logic A, LOADN, MOVE, DIRECTION,
  output logic Z, CFLAG
);
endmodule

(* blackbox *)
module DCCA (
  input  logic CLKI, CE,
  output logic CLKO
);
endmodule
