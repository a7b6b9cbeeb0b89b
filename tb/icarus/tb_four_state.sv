// Four-state run of ackf_top: no unknown on any control output after reset
module tb_four_state;
  timeunit 1ns;
  timeprecision 1ps;

  logic        ref_clk = 1'b0;
  logic [7:0]  rgmii_rxc = '0;
  logic [7:0]  rgmii_rx_ctl = '0;
  logic [31:0] rgmii_rxd = {8{4'hD}};
  logic        card_reset_n = 1'b0;
  logic        spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;

  wire  [7:0]  rgmii_txc, rgmii_tx_ctl, phy_reset_n, led_n;
  wire  [31:0] rgmii_txd;
  wire  [1:0]  mdc, mdio;
  wire  [18:0] sram_a;
  wire  [71:0] sram_dq;
  wire         sram_clk, sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n;
  wire         spi_miso, host_int_n;
  wire  [3:0]  relay;

  // board: pulls on the open-drain and tristate nets
  assign (weak1, weak0) mdio = 2'b11;

  ackf_top dut (
    .ref_clk, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .phy_reset_n, .phy_int_n(2'b11), .led_n, .mdc, .mdio, .sram_a, .sram_dq, .sram_clk,
    .sram_ce_n, .sram_we_n, .sram_adv_ld, .sram_oe_n, .sram_clk_fb(sram_clk),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .host_int_n, .relay, .card_reset_n
  );

  // clocks: 25 MHz reference, idle RGMII receive clocks with in-band link status
  always #20 ref_clk = !ref_clk;
  always #4 rgmii_rxc = ~rgmii_rxc;

  // control outputs, every one of which must be 0 or 1
  wire [94:0]  control = {rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_reset_n, led_n, mdc, sram_a, sram_clk,
                          sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, host_int_n, relay};

  integer checks = 0;
  integer unknown = 0;
  realtime settle = 30000.0;
  realtime finish_time = 60000.0;

  // bits seen unknown at any sample after the settle time
  logic [94:0]  ever_unknown = '0;
  logic         miso_unknown = 1'b0;

  initial begin
    #3000 card_reset_n = 1'b1;
  end

  always @(posedge ref_clk) begin
    if ($realtime > settle) begin
      checks = checks + 1;
      for (int i = 0; i < 95; i++)
        if (control[i] !== 1'b0 && control[i] !== 1'b1) ever_unknown[i] = 1'b1;
      if (spi_miso === 1'bx) miso_unknown = 1'b1;
      if ((^control) === 1'bx || spi_miso === 1'bx) unknown = unknown + 1;
    end
  end

  // names of the bits of control, from bit 94 down
  task automatic report_group(input string name, input int high, input int width);
    for (int i = 0; i < width; i++)
      if (ever_unknown[high - width + 1 + i]) $display("  unknown after reset: %s[%0d]", name, i);
  endtask

  initial begin
    #(finish_time);
    report_group("rgmii_txc", 94, 8);
    report_group("rgmii_tx_ctl", 86, 8);
    report_group("rgmii_txd", 78, 32);
    report_group("phy_reset_n", 46, 8);
    report_group("led_n", 38, 8);
    report_group("mdc", 30, 2);
    report_group("sram_a", 28, 19);
    report_group("sram_clk", 9, 1);
    report_group("sram_ce_n", 8, 1);
    report_group("sram_we_n", 7, 1);
    report_group("sram_adv_ld", 6, 1);
    report_group("sram_oe_n", 5, 1);
    report_group("host_int_n", 4, 1);
    report_group("relay", 3, 4);
    if (miso_unknown) $display("  unknown after reset: spi_miso");
    $display("four-state: %0d samples after %0.0f ns, %0d with an unknown control output", checks, settle, unknown);
    if (checks > 0 && unknown == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end
endmodule
