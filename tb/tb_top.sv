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
  // verdicts, insert-queue grants and discards, and resets of the flow engine
  import "DPI-C" function void ackf_engine_verdict(input int port, input int handle, input int pass, input int age);
  import "DPI-C" function void ackf_insert_grant(input int port, input int handle, input int age);
  import "DPI-C" function void ackf_relookup_take(input int port, input int handle, input int age, input int discard,
    input int slot);
  import "DPI-C" function void ackf_engine_reset();

  localparam int HANDLE_W = ackf_pkg::HANDLE_W;
  localparam int TIME_W   = ackf_pkg::TIME_W;
  localparam int CYCLE_W  = 24;

  // insert queue entry: re-lookup flag, learning flag, cookie scale, request, port, allocation cycle
  localparam int QUEUE_REQUEST = 6;
  localparam int QUEUE_PORT    = QUEUE_REQUEST + ackf_pkg::REQ_W;
  localparam int QUEUE_BORN    = QUEUE_PORT + 3;

  initial
    if ($bits(dut.engine.iq_head) != QUEUE_BORN + CYCLE_W)
      $fatal(1, "tb_top: insert queue entry of %0d bits, expected %0d", $bits(dut.engine.iq_head),
             QUEUE_BORN + CYCLE_W);

  // Allocation cycle of every lookup taken at S1, by port and handle, from its request
  // time, so the ages below do not rest on the engine's own count for a re-lookup. A
  // frame keeps its handle until it is resolved, which comes after its last verdict.
  logic [CYCLE_W-1:0] lookup_born [8][1 << HANDLE_W];
  logic [ackf_pkg::REQ_W-1:0] taken_request;

  assign taken_request = dut.engine.held_request[dut.engine.take_choice];

  always_ff @(posedge dut.engine.core_clk)
    if (dut.engine.take_lookup)
      lookup_born[dut.engine.take_choice][taken_request[ackf_pkg::RQ_HANDLE +: HANDLE_W]] <=
        dut.engine.cycle_count - CYCLE_W'(TIME_W'(dut.engine.now - taken_request[ackf_pkg::RQ_TIME +: TIME_W]));

  logic [2:0]          queue_port;
  logic [HANDLE_W-1:0] queue_handle;
  logic [2:0]          slot_port;
  logic [HANDLE_W-1:0] slot_handle;
  logic                engine_was_reset;

  assign queue_port   = dut.engine.iq_head[QUEUE_PORT +: 3];
  assign slot_port    = dut.engine.again_slot[ackf_pkg::REQ_W +: 3];
  assign slot_handle  = dut.engine.again_slot[ackf_pkg::RQ_HANDLE +: HANDLE_W];
  assign queue_handle = dut.engine.iq_head[QUEUE_REQUEST + ackf_pkg::RQ_HANDLE +: HANDLE_W];

  always_ff @(posedge dut.engine.core_clk) begin
    engine_was_reset <= dut.engine.rst;
    if (dut.engine.rst && !engine_was_reset)
      ackf_engine_reset();
    if (!dut.engine.rst && dut.engine.verdict_valid)
      ackf_engine_verdict(int'(dut.engine.verdict_port), int'(dut.engine.verdict_handle),
        int'(dut.engine.verdict_pass),
        int'(dut.engine.cycle_count - lookup_born[dut.engine.verdict_port][dut.engine.verdict_handle]));
    if (!dut.engine.rst && dut.engine.take_insert && !dut.engine.take_again)
      ackf_insert_grant(int'(queue_port), int'(queue_handle),
        int'(dut.engine.cycle_count - dut.engine.iq_head[QUEUE_BORN +: CYCLE_W]));
    if (!dut.engine.rst && (dut.engine.take_again || dut.engine.again_stale))
      ackf_relookup_take(int'(queue_port), int'(queue_handle),
        int'(dut.engine.cycle_count - lookup_born[queue_port][queue_handle]), int'(dut.engine.again_stale), 0);
    if (!dut.engine.rst && (dut.engine.take_slot || dut.engine.slot_stale))
      ackf_relookup_take(int'(slot_port), int'(slot_handle),
        int'(dut.engine.cycle_count - lookup_born[slot_port][slot_handle]), int'(dut.engine.slot_stale), 1);
  end
`endif

endmodule
