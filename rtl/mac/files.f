rtl/mac/rgmii_rx.sv
rtl/mac/rx_mac.sv
rtl/mac/tx_mac.sv
rtl/mac/rgmii_tx.sv
rtl/mac/mac_port.sv
