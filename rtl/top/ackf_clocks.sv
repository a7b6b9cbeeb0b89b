// Internal clocks: one PLL from the 25 MHz reference and the on-chip oscillator
module ackf_clocks #(
  parameter bit CAPTURE_ENABLE = 1'b0,
  parameter int CAPTURE_CPHASE = 5,   // VCO periods of 1.33 ns
  parameter int CAPTURE_FPHASE = 0    // eighths of a VCO period
) (
  input  logic ref_clk,
  output logic clk125,
  output logic core_clk,
  output logic capture_clk,
  output logic pll_locked,
  output logic osc_clk
);

  // PLL: VCO 750 MHz = 25 MHz x 5 x 6, feedback from CLKOP
  // CLKOP /6 = 125 MHz, CLKOS /10 = 75 MHz, CLKOS2 /6 = 125 MHz at its own phase.
  // A zero phase offset is CPHASE = DIV - 1. CLKOS2 stays off while the SRAM read
  // capture works on clk125.
  logic clk125_pll;

  // verilator lint_off PINCONNECTEMPTY
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (5),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (6),
    .CLKOP_CPHASE     (5),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (10),
    .CLKOS_CPHASE     (9),
    .CLKOS_FPHASE     (0),
    .CLKOS2_ENABLE    (CAPTURE_ENABLE ? "ENABLED" : "DISABLED"),
    .CLKOS2_DIV       (6),
    .CLKOS2_CPHASE    (CAPTURE_CPHASE),
    .CLKOS2_FPHASE    (CAPTURE_FPHASE),
    .CLKOS3_ENABLE    ("DISABLED"),
    .CLKOS3_DIV       (1),
    .CLKOS3_CPHASE    (0),
    .CLKOS3_FPHASE    (0)
  ) pll (
    .CLKI         (ref_clk),
    .CLKFB        (clk125_pll),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk125_pll),
    .CLKOS        (core_clk),
    .CLKOS2       (capture_clk),
    .CLKOS3       (),
    .LOCK         (pll_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );
  // verilator lint_on PINCONNECTEMPTY

  assign clk125 = clk125_pll;

  // on-chip oscillator, 310 MHz / 128 = 2.4 MHz nominal
  OSCG #(
    .DIV (128)
  ) oscillator (
    .OSC (osc_clk)
  );

endmodule
