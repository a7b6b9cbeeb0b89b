// RGMII transmit: DDR output cells in clk125, with TXC leaving edge-aligned to the data
module rgmii_tx (
  input  logic       clk125,
  input  logic       tx_en,
  input  logic       tx_ctl_fall,
  input  logic [7:0] tx_data,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  // Every D input comes straight from a register of the TX MAC, so a reset can change
  // what the cells sample only on a clock edge. TX_CTL carries TX_EN on the rising edge
  // and TX_EN xor TX_ER on the falling edge.
  for (genvar i = 0; i < 4; i++) begin : data_out
    ODDRX1F drive (
      .D0(tx_data[i]), .D1(tx_data[i+4]), .SCLK(clk125), .RST(1'b0), .Q(rgmii_txd[i])
    );
  end

  ODDRX1F control_out (
    .D0(tx_en), .D1(tx_ctl_fall), .SCLK(clk125), .RST(1'b0), .Q(rgmii_tx_ctl)
  );

  // The PHY adds the transmit clock delay, so TXC goes out through the same cell
  // type as the data and with the same launch edge.
  ODDRX1F clock_out (
    .D0(1'b1), .D1(1'b0), .SCLK(clk125), .RST(1'b0), .Q(rgmii_txc)
  );

endmodule
