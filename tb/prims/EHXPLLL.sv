// Behavioural model of the ECP5 EHXPLLL, simulation only
// verilator lint_off UNUSEDPARAM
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
  parameter         CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA  = "DIVA",
  parameter         OUTDIVIDER_MUXB  = "DIVB",
  parameter         OUTDIVIDER_MUXC  = "DIVC",
  parameter         OUTDIVIDER_MUXD  = "DIVD",
  parameter integer PLL_LOCK_MODE    = 0,
  parameter integer PLL_LOCK_DELAY   = 200,
  parameter         STDBY_ENABLE     = "DISABLED",
  parameter         REFIN_RESET      = "DISABLED",
  parameter         SYNC_ENABLE      = "DISABLED",
  parameter         INT_LOCK_STICKY  = "ENABLED",
  parameter         DPHASE_SOURCE    = "DISABLED",
  parameter         PLLRST_ENA       = "DISABLED",
  parameter         MRST_ENA         = "DISABLED",
  parameter         DCRST_ENA        = "DISABLED",
  parameter         DDRST_ENA        = "DISABLED",
  parameter         INTFB_WAKE       = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

`ifndef VERILATOR
  timeunit 1ns;
  timeprecision 1fs;
`endif

  // The model makes static frequencies and phases only. Dynamic phase steps,
  // the output enables and the trim settings are not modelled, and CLKFB is not
  // followed: the feedback divider is taken from FEEDBK_PATH.

  // verilator lint_off UNUSEDSIGNAL
  logic unused_inputs;
  assign unused_inputs = ^{CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
                           PLLWAKESYNC, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3};
  // verilator lint_on UNUSEDSIGNAL

  // feedback divider and output settings
  // verilator lint_off WIDTHEXPAND
  localparam integer FEEDBACK_DIV =
      (FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "INT_OP")   ? CLKOP_DIV  :
      (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS")   ? CLKOS_DIV  :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : 1;

  localparam logic [3:0] ENABLED = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
                                    CLKOS_ENABLE == "ENABLED", CLKOP_ENABLE == "ENABLED"};
  // verilator lint_on WIDTHEXPAND

  // Output phase in eighths of a VCO period. CPHASE = DIV - 1 is zero phase.
  localparam integer PHASE_OP  = 8 * (CLKOP_CPHASE - (CLKOP_DIV - 1)) + CLKOP_FPHASE;
  localparam integer PHASE_OS  = 8 * (CLKOS_CPHASE - (CLKOS_DIV - 1)) + CLKOS_FPHASE;
  localparam integer PHASE_OS2 = 8 * (CLKOS2_CPHASE - (CLKOS2_DIV - 1)) + CLKOS2_FPHASE;
  localparam integer PHASE_OS3 = 8 * (CLKOS3_CPHASE - (CLKOS3_DIV - 1)) + CLKOS3_FPHASE;

  // verilator lint_off UNUSEDSIGNAL
  logic running;
  // verilator lint_on UNUSEDSIGNAL
  assign running = !(RST === 1'b1) && !(STDBY === 1'b1);

  assign REFCLK = CLKI;

`ifdef VERILATOR
`ifdef ACKF_TB_TOP
  // The testbench scheduler makes the four outputs from the settings reported here.
  import "DPI-C" function void ackf_sim_pll_config(input int clki_div, input int clkfb_div,
    input int feedback_div, input int op_div, input int os_div, input int os2_div,
    input int os3_div, input int enabled, input int phase_op, input int phase_os,
    input int phase_os2, input int phase_os3);

  initial ackf_sim_pll_config(CLKI_DIV, CLKFB_DIV, FEEDBACK_DIV, CLKOP_DIV, CLKOS_DIV,
                              CLKOS2_DIV, CLKOS3_DIV, {28'd0, ENABLED}, PHASE_OP, PHASE_OS,
                              PHASE_OS2, PHASE_OS3);

  logic [3:0] source;
  assign source = `ACKF_TB_TOP.sim_pll_clk;

  assign CLKOP  = running && ENABLED[0] && source[0];
  assign CLKOS  = running && ENABLED[1] && source[1];
  assign CLKOS2 = running && ENABLED[2] && source[2];
  assign CLKOS3 = running && ENABLED[3] && source[3];

  // Lock after 32 reference edges. The VCO keeps running when the reference
  // stops, so the loss is detected on the free-running output.
  localparam integer LOSS_LIMIT = 8 * CLKFB_DIV * FEEDBACK_DIV / (CLKI_DIV * CLKOP_DIV) + 8;

  logic [5:0]  reference_count;
  logic        reference_toggle;
  logic [2:0]  toggle_seen;
  logic [15:0] silent_count;
  logic        reference_lost;

  always_ff @(posedge CLKI or negedge running) begin
    if (!running) begin
      reference_toggle <= 1'b0;
      reference_count  <= '0;
    end else begin
      reference_toggle <= !reference_toggle;
      if (reference_lost)
        reference_count <= '0;
      else if (reference_count != 6'd32)
        reference_count <= reference_count + 6'd1;
    end
  end

  always_ff @(posedge source[0]) begin
    toggle_seen <= {toggle_seen[1:0], reference_toggle};
    if (toggle_seen[2] != toggle_seen[1])
      silent_count <= '0;
    else if (silent_count != 16'hFFFF)
      silent_count <= silent_count + 16'd1;
  end

  assign reference_lost = silent_count > 16'(LOSS_LIMIT);
  assign LOCK     = running && reference_count == 6'd32 && !reference_lost;
  assign INTLOCK  = LOCK;
  assign CLKINTFB = CLKOP;
`else
  // Without the testbench clocks (lint, unit tests) the outputs stay low.
  assign CLKOP    = 1'b0;
  assign CLKOS    = 1'b0;
  assign CLKOS2   = 1'b0;
  assign CLKOS3   = 1'b0;
  assign LOCK     = 1'b0;
  assign INTLOCK  = 1'b0;
  assign CLKINTFB = 1'b0;
`endif
`else
  // event-driven simulators: the model times its own outputs
  realtime reference_period;
  realtime last_reference_edge;
  integer  reference_count;
  logic    locked;
  logic    clock_op, clock_os, clock_os2, clock_os3;

  initial begin
    reference_period    = 0.0;
    last_reference_edge = -1.0;
    reference_count     = 0;
    locked              = 1'b0;
    {clock_op, clock_os, clock_os2, clock_os3} = 4'b0;
  end

  // lock after 32 reference edges of a steady period
  always @(posedge CLKI) begin
    if (last_reference_edge >= 0.0)
      reference_period = $realtime - last_reference_edge;
    last_reference_edge = $realtime;
    if (!running)
      reference_count = 0;
    else if (reference_count < 32)
      reference_count = reference_count + 1;
  end

  // loss of the reference: no edge for four periods
  always begin
    #(1.0);
    if (reference_period > 0.0 && $realtime - last_reference_edge > 4.0 * reference_period)
      reference_count = 0;
    locked = running && reference_count >= 32;
  end

  function automatic realtime vco_period();
    return reference_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
  endfunction

  task automatic run_output(input integer index, input integer divider, input integer phase);
    realtime half;
    begin
      forever begin
        @(posedge locked);
        half = vco_period() * divider / 2.0;
        #(vco_period() * phase / 8.0 + (phase < 0 ? 2.0 * half : 0.0));
        while (locked) begin
          case (index)
            0: clock_op = 1'b1;
            1: clock_os = 1'b1;
            2: clock_os2 = 1'b1;
            default: clock_os3 = 1'b1;
          endcase
          #(half);
          case (index)
            0: clock_op = 1'b0;
            1: clock_os = 1'b0;
            2: clock_os2 = 1'b0;
            default: clock_os3 = 1'b0;
          endcase
          #(half);
        end
      end
    end
  endtask

  initial if (ENABLED[0]) run_output(0, CLKOP_DIV, PHASE_OP);
  initial if (ENABLED[1]) run_output(1, CLKOS_DIV, PHASE_OS);
  initial if (ENABLED[2]) run_output(2, CLKOS2_DIV, PHASE_OS2);
  initial if (ENABLED[3]) run_output(3, CLKOS3_DIV, PHASE_OS3);

  assign CLKOP    = clock_op;
  assign CLKOS    = clock_os;
  assign CLKOS2   = clock_os2;
  assign CLKOS3   = clock_os3;
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign CLKINTFB = clock_op;
`endif

endmodule
