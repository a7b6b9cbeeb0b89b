// Placement harness for timing mac_port on port 0's RGMII pins
module mac_timing_top (
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,
  input  logic       clk125, core_clk, port_rst,
  output logic       observe
);

  logic tx_rst, core_rst;

  reset_sync tx_reset   (.clk(clk125),   .rst_in(port_rst), .rst_out(tx_rst));
  reset_sync core_reset (.clk(core_clk), .rst_in(port_rst), .rst_out(core_rst));

  // pseudo-random words of every kind into the TX FIFO, and a reader that stalls
  logic [31:0] lfsr;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) lfsr <= 32'h1;
    else          lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
  end

  logic        rx_word_valid;
  logic [35:0] rx_word;
  logic [10:0] tx_free;
  logic        link_up, link_duplex, rxc_present, tx_sent, tx_error;
  logic [1:0]  link_speed;

  mac_port #(.PORT(0)) port (
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .clk125, .tx_rst, .core_clk, .core_rst, .power_up_rst(core_rst), .rx_rst_req(core_rst),
    .rx_word_valid, .rx_word, .rx_word_ready(lfsr[7]),
    .tx_word_valid(lfsr[0] && tx_free != '0), .tx_word({lfsr[5:4], lfsr[31:0], lfsr[9:8]}), .tx_free,
    .link_up, .link_duplex, .link_speed, .rxc_present, .tx_sent, .tx_error
  );

  always_ff @(posedge core_clk)
    observe <= ^{rx_word_valid, rx_word, link_up, link_duplex, link_speed, rxc_present, tx_sent, tx_error};

endmodule
