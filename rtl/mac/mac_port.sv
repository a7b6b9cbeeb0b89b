// RGMII port: receive and transmit MACs with their clock-crossing FIFOs
// verilator lint_off UNUSEDPARAM
module mac_port #(
  parameter int PORT = 0
) (
// verilator lint_on UNUSEDPARAM
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        clk125,
  input  logic        tx_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        rx_rst_req,
  output logic        rx_word_valid,
  output logic [35:0] rx_word,
  input  logic        rx_word_ready,
  input  logic        tx_word_valid,
  input  logic [35:0] tx_word,
  output logic [10:0] tx_free,
  output logic        link_up,
  output logic        link_duplex,
  output logic [1:0]  link_speed,
  output logic        rxc_present,
  output logic        tx_underrun
);

  // placeholder outputs until the MAC is filled in
  assign rgmii_txc     = 1'b0;
  assign rgmii_tx_ctl  = 1'b0;
  assign rgmii_txd     = '0;
  assign rx_word_valid = 1'b0;
  assign rx_word       = '0;
  assign tx_free       = '0;
  assign link_up       = 1'b0;
  assign link_duplex   = 1'b0;
  assign link_speed    = '0;
  assign rxc_present   = 1'b0;
  assign tx_underrun   = 1'b0;

  // verilator lint_off UNUSEDSIGNAL
  logic unused_inputs;
  assign unused_inputs = ^{rgmii_rxc, rgmii_rx_ctl, rgmii_rxd, clk125, tx_rst, core_clk,
                           core_rst, rx_rst_req, rx_word_ready, tx_word_valid, tx_word};
  // verilator lint_on UNUSEDSIGNAL

endmodule
