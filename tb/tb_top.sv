// Simulation wrapper around ackf_top carrying the testbench clock sources
module tb_top (
  // PLL outputs and on-chip oscillator, read by the primitive models
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  sim_pll_clk,
  input  logic        sim_osc_clk,
  // verilator lint_on UNUSEDSIGNAL

  input  logic        ref_clk,
  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,
  output logic [7:0]  phy_reset_n,
  input  logic [1:0]  phy_int_n,
  output logic [7:0]  led_n,
  output logic [1:0]  mdc,
  inout  wire  [1:0]  mdio,
  output logic [18:0] sram_a,
  inout  wire  [71:0] sram_dq,
  output logic        sram_clk,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld,
  output logic        sram_oe_n,
  input  logic        sram_clk_fb,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output wire         spi_miso,
  output logic        host_int_n,
  output logic [3:0]  relay,
  input  logic        card_reset_n
);

  // 20 us of good link ends quarantine instead of 10 ms; the production value is
  // exercised by the link_monitor unit testbench. The gate-level netlist is
  // synthesized with the same value.
`ifdef ACKF_GATE
  ackf_top dut (.*);
`else
  ackf_top #(.LINK_GOOD_CYCLES(1500)) dut (.*);
`endif

`ifdef ACKF_TRACE
  // insert grants and verdicts of the flow engine
  import "DPI-C" function void ackf_insert_grant(input int port, input int handle, input int seq,
    input int now, input int born);
  import "DPI-C" function void ackf_engine_verdict(input int port, input int handle, input int pass);
  import "DPI-C" function void ackf_insert_verdict_slot(input int port, input int handle, input int now);

  localparam int GRANT_REQUEST = 5;

  // An insert's pass verdict is loaded from the grant queue or withheld in the cycle
  // of the pop, so the cycle after it is the verdict's slot on the bus. The slot is
  // reported after the bus, so the testbench sees whether a verdict filled it.
  logic                         slot_valid;
  logic [2:0]                   slot_port;
  logic [ackf_pkg::HANDLE_W-1:0] slot_handle;

  always_ff @(posedge dut.engine.core_clk) begin
    slot_valid  <= !dut.engine.rst && dut.engine.gq_pop;
    slot_port   <= dut.engine.gq_head[ackf_pkg::HANDLE_W +: 3];
    slot_handle <= dut.engine.gq_head[0 +: ackf_pkg::HANDLE_W];
  end

  always_ff @(posedge dut.engine.core_clk) begin
    if (!dut.engine.rst && dut.engine.take_insert)
      ackf_insert_grant(int'(dut.engine.iq_head[GRANT_REQUEST + ackf_pkg::REQ_W +: 3]),
        int'(dut.engine.iq_head[GRANT_REQUEST + ackf_pkg::RQ_HANDLE +: ackf_pkg::HANDLE_W]),
        int'(dut.engine.iq_head[GRANT_REQUEST + ackf_pkg::RQ_SEQ +: 32]), int'(dut.engine.now),
        int'(dut.engine.iq_head[GRANT_REQUEST + ackf_pkg::RQ_TIME +: ackf_pkg::TIME_W]));
    if (!dut.engine.rst && dut.engine.verdict_valid)
      ackf_engine_verdict(int'(dut.engine.verdict_port), int'(dut.engine.verdict_handle),
        int'(dut.engine.verdict_pass));
    if (!dut.engine.rst && slot_valid)
      ackf_insert_verdict_slot(int'(slot_port), int'(slot_handle), int'(dut.engine.now));
  end
`endif

endmodule
